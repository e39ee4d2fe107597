# Slew ECO on the routed database, after the SLVT swaps of eco.tcl.
#
# Reads 5_4_eco_swapped.odb and its extraction (the swaps keep every wire),
# repairs the pins over their slew limit with the resizer, which adds
# buffers or sizes drivers, legalises only the new and resized cells,
# reroutes only the nets whose pins changed and writes 5_route.odb.
#
# Nets to reroute are marked by disconnecting and reconnecting one pin with
# the global router in incremental mode; every other net keeps its wires and
# guides. The global router is not loaded during the repair, since the
# resizer then builds buffer trees from routes read back from the database,
# which miss moved pins (GRT-0703).
#
# The detailed router's first passes visit the whole die however few nets
# changed: on R3 (two buffers, three nets) it held 38.9 GB at its peak and
# took 49 minutes on 8 threads, so this step is kept to what only new
# cells can mend.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_swapped.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc eco_report {tag} {
  puts "ECO $tag:"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

# PARASITICS
# A placement estimate first, so that the nets the repair changes have one;
# the extraction then replaces it on every net that exists.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
eco_report before

# REPAIR
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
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
repair_design -slew_margin 0 -cap_margin 0 -verbose
eco_report repaired

# LEGALISATION
# Only new and resized cells move.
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
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $changed $net] < 0} {
      lappend changed $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed $net] >= 0} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend changed $net
  }
}
puts "ECO: [llength $changed] nets to reroute: [join [lmap n $changed {$n getName}] { }]"

# REROUTE
source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach net $changed {
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_slew_drc.rpt \
  -droute_end_iter 64 -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
