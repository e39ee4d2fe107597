# Timing ECO on the routed database, second half: reroute and fill.
#
# Reads 5_4_eco_repaired.odb and 5_4_eco_nets.txt from eco.tcl. The listed
# nets lose their detailed wires and get new global routes; every other net
# keeps its wires and guides. The detailed router then routes the listed
# nets, the fill goes back, and 5_route.odb is written, from which the stock
# finishing steps run.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_repaired.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

set in [open $::env(RESULTS_DIR)/5_4_eco_nets.txt]
set names [split [string trim [read $in]] \n]
close $in
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO net $name is not in the repaired database"
  }
  lappend nets $net
}
puts "ECO: [llength $nets] nets to reroute"

# PIN SHAPES
# The kit forbids M4 and M5 shapes whose narrow side is an even multiple of
# the minimum width (M4.W.3, M5.W.3). Pins drawn 0.048 um wide broke it on
# every stream and south pin (first seen in the DRC of run R2), so each such
# pin is narrowed to the layer's minimum width about its centre, which stays
# on its track, and its net is rerouted.
set n_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set width [$layer getWidth]
      set dx [expr {[$box xMax] - [$box xMin]}]
      set dy [expr {[$box yMax] - [$box yMin]}]
      set narrow [expr {min($dx, $dy)}]
      if {$narrow <= $width || ($narrow / $width) % 2 != 0 || $narrow % $width != 0} continue
      if {$dy < $dx} {
        set mid [expr {([$box yMin] + [$box yMax]) / 2}]
        set shape [list [$box xMin] [expr {$mid - $width / 2}] [$box xMax] [expr {$mid + $width / 2}]]
      } else {
        set mid [expr {([$box xMin] + [$box xMax]) / 2}]
        set shape [list [expr {$mid - $width / 2}] [$box yMin] [expr {$mid + $width / 2}] [$box yMax]]
      }
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer {*}$shape
      incr n_pins
      set net [$bterm getNet]
      if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
}
puts "ECO: $n_pins pin shapes narrowed, [llength $nets] nets to reroute"

# GLOBAL ROUTE
# The router starts from the guides in the database. Each listed net is
# then disconnected from one pin and connected again, which marks it for
# rerouting without changing the netlist, and loses its detailed wires.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach net $nets {
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# AFTER
# A fresh extraction of the rerouted database, as the final report makes it.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_after.spef
}
puts "ECO routed:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
