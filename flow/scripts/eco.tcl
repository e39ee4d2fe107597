# Timing ECO on the routed database, first half: repair and legalisation.
#
# Reads the routed base database (linked into the ECO variant's results as
# 5_route_base.odb), extracts its wires with the kit's rules, repairs slew,
# setup and hold against those parasitics and legalises only new and
# changed cells. It writes 5_4_eco_repaired.odb and the names of the nets
# whose pins were added, moved or resized (5_4_eco_nets.txt), which
# eco_route.tcl reroutes.
#
# Knobs (environment): ECO_SETUP_MARGIN and ECO_SLEW_MARGIN (ps and %),
# HOLD_SLACK_MARGIN (ps, the flow's), NUM_CORES.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# The clock-wire model of the tree step, for any clock net that is changed.
set_wire_rc -clock -layer M5

proc eco_report {tag} {
  # Worst over both corners: setup binds at the slow one, hold at the fast.
  puts "ECO $tag:"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

# PARASITICS
# Every net first gets a placement estimate, so that the resizer has a
# method for the nets it changes; the extracted wires then replace the
# estimate on every net that exists, for both corners. The final report of
# the base run read the same extraction and gave the sign-off's SS setup
# slack to 0.1 ps.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}
eco_report before

# REPAIR
# Fillers leave room for the new cells. The location and master of every
# cell are recorded, to find what changed. The global router is not loaded
# during the repair: with its routes present, the resizer builds buffer
# trees from them, and routes read back from the database miss moved pins
# (GRT-0703 stopped the first ECO run ten minutes in).
remove_fillers

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# A net's pins, to find the nets that gained or lost one (a removed buffer
# joins two nets).
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
eco_report repaired

# LEGALISATION
# Cells that the repair left alone are locked, so only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
set changed [dict create]
set n_changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr n_changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
set n_by_cells [dict size $changed]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $changed $name]} continue
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}
puts "ECO: $n_changed_cells new, moved or resized cells on $n_by_cells nets,\
  [expr {[dict size $changed] - $n_by_cells}] more nets with other pins, [dict size $changed] nets to reroute"
set out [open $::env(RESULTS_DIR)/5_4_eco_nets.txt w]
puts $out [join [dict keys $changed] \n]
close $out
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
