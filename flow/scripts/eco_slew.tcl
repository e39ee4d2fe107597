# SLEW REPAIR ON THE ROUTED DATABASE
# The second session of the ECO stage, after eco.tcl. A net whose load
# pins read more slew than ECO_SLEW_FLOOR percent of their limit on the
# base database's extraction, at the slow or the fast corner, and which an
# SLVT driver did not mend, is split: a buffer halfway between the driver
# and the centroid of the loads over the floor takes those loads over. In
# run R13 one placement buffer's net (143 um of wire on M2 to M6, 43 pins)
# gave its far pins 327 ps of slew at FF against the 320 ps limit, with 10
# ps at the driver: the wire, not the driver, made the slew, so the swap
# of eco.tcl could not mend it.
#
# The buffers are legalised with every other cell locked, the split nets
# lose their wires, and the incremental global route and the detailed
# router route them again; the fillers are taken out before and put back
# after. With nothing over the floor the database passes through as it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The swaps of eco.tcl keep every net and wire, so the base database's
# extraction stands for this one.
set spef $::env(RESULTS_DIR)/5_4_eco.spef
if {![file exists $spef]} {
  error "no extraction of the base database: $spef"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Every Liberty slew limit of the kit's cells is 320 ps; the floor is taken
# as a design limit, which report_check_types holds against each pin
# together with the Liberty one.
set floor_pct $::env(ECO_SLEW_FLOOR)
set floor_ps [expr {320.0 * $floor_pct / 100.0}]
set_max_transition $floor_ps [current_design]
with_output_to_variable text {report_check_types -max_slew -violators}
set over [dict create]
foreach line [split $text \n] {
  if {![regexp {^\s*(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name slew]} continue
  set pin [get_pins $pin_name]
  if {[get_property $pin direction] ne "input"} continue
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  dict lappend over $net_name [list $pin_name $slew]
}
puts "ECO slew: [dict size $over] nets with load pins over $floor_ps ps ($floor_pct% of 320 ps)"

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc db_iterm {pin_name} {
  set pin [get_pins $pin_name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  return [$inst findITerm [get_property $pin lib_pin_name]]
}

# Clock nets, nets driven by a port and nets of a clock gate are left to
# the tree step; they are listed and fail the stage.
set plan {}
set refused {}
dict for {net_name loads} $over {
  set dbnet [$block findNet $net_name]
  set driver ""
  foreach iterm [$dbnet getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || [$dbnet getSigType] eq "CLOCK"
      || [regexp {(^|/)(clk|ram_clk)} [[$driver getInst] getName]]
      || [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
    lappend refused $net_name
    continue
  }
  set sx 0.0; set sy 0.0; set pins {}
  foreach load $loads {
    lassign $load pin_name slew
    lassign [pin_xy [db_iterm $pin_name]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend pins $pin_name
    puts "ECO slew: $net_name $pin_name [format %.1f $slew] ps"
  }
  lassign [pin_xy $driver] dx dy
  set n [llength $pins]
  set bx [expr {($dx + $sx / $n) / 2.0}]
  set by [expr {($dy + $sy / $n) / 2.0}]
  lappend plan [list $net_name $pins $bx $by]
}
if {[llength $refused]} {
  error "ECO slew: nets over the floor that this stage does not split: $refused"
}

if {[llength $plan]} {
  # Fillers out, routing state in, every placed cell locked.
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set status [dict create]
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }

  set buffer_cell [get_lib_cells $::env(ECO_SLEW_BUFFER)]
  set i 0
  set touched {}
  foreach item $plan {
    lassign $item net_name pins bx by
    set um [expr {double([$block getDbUnitsPerMicron])}]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] \
      -load_pins [get_pins $pins] -location [list [expr {$bx / $um}] [expr {$by / $um}]] \
      -buffer_name eco_slew_$i -net_name eco_slew_net_$i
    set inst [$block findInst eco_slew_$i]
    if {$inst eq "NULL"} { error "ECO slew: eco_slew_$i was not inserted" }
    puts [format "ECO slew: eco_slew_%d (%s) on %s takes %d loads, at %.2f %.2f um" \
      $i [[$inst getMaster] getName] $net_name [llength $pins] [expr {$bx / $um}] [expr {$by / $um}]]
    lappend touched $net_name
    incr i
  }

  detailed_placement
  dict for {name st} $status {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $st eq "PLACED"} { $inst setPlacementStatus PLACED }
  }
  check_placement

  # The split nets and the buffers' new nets are routed again.
  foreach net [$block getNets] {
    set name [$net getName]
    if {$name in $touched || [string match "eco_slew_net_*" $name]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      puts "ECO slew: $name to be routed again"
    }
  }
  global_route -end_incremental

  set drt_args {}
  append_env_var drt_args dbProcessNode -db_process_node 1
  append_env_var drt_args OR_SEED -or_seed 1
  append_env_var drt_args OR_K -or_k 1
  append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var drt_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var drt_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var drt_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_slew_drc.rpt {*}$drt_args -verbose 1
  # The router writes its report only when markers are left.
  set drc $::env(REPORTS_DIR)/5_4_eco_slew_drc.rpt
  set markers 0
  if {[file exists $drc]} {
    set f [open $drc]
    foreach line [split [read $f] \n] {
      if {[regexp {^\s*violation type:} $line]} { incr markers }
    }
    close $f
  }
  puts "ECO slew: detailed route left $markers markers"
  if {$markers} { error "ECO slew: detailed route left $markers markers, see $drc" }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  puts "ECO slew: [llength $plan] nets split"
} else {
  puts "ECO slew: no net split"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
