# Hold of the port paths on a database after global route, with the port
# budgets' reference register chosen as the sign-off chooses it, at one
# corner. The flow's own stages after the tree keep the reference register
# that the tree step chose on the placement estimate (floorplan notes, input
# hold margin in the flow); this report reads the constraints again on the
# global-route estimate of the built tree, so that a run can be judged
# before detailed routing. It is a report: a missing database, a database
# without a tree, or a port group without a hold path stops it with an
# error, and it judges no slack.
if {![info exists ::env(TIMING_ODB)] || ![file readable $::env(TIMING_ODB)]} {
  puts "FAIL port hold at global route: set TIMING_ODB to a readable database"
  exit 1
}
if {[llength $::env(CORNERS)] != 1} {
  puts "FAIL port hold at global route: one corner per session, CORNERS is '$::env(CORNERS)'"
  exit 1
}

# LIBRARIES AND DATABASE
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
read_db $::env(TIMING_ODB)
set block [ord::get_db_block]
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isSequential]} {
    error "[$iterm getName] hangs on the clk port net: $::env(TIMING_ODB) has no clock tree"
  }
}

# GLOBAL ROUTE
# The guides are not kept in the database, so the nets are routed globally
# again with the flow's layers and capacities. Clock wires are estimated on
# M5, as the flow builds the tree.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] .. flow scripts route_layers.tcl]
set_thread_count $::env(NUM_CORES)
global_route -allow_congestion
estimate_parasitics -global_routing

# CONSTRAINTS
# Read as at sign-off (SIGNOFF_MODE is set), with the tree propagated, so
# that the port budgets count from the register nearest the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set report_file [file join $::env(OWN_CHECKS) port_hold_grt_$corner.rpt]
file mkdir $::env(OWN_CHECKS)
set report [open $report_file w]
puts $report "port hold at $corner after global route, database $::env(TIMING_ODB)"
puts $report "parasitics: global-route estimate, clock wires as M5; constraints [file tail $::env(SDC_FILE)] with SIGNOFF_MODE"
foreach name [array names ::clock_arrival::chosen] {
  puts $report "reference register: [lindex [split $name ,] 1]"
}
puts $report ""
puts $report [format "%-22s %9s  %s" "ports" "hold (ps)" "worst endpoint"]
set groups {
  {west stream} {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser*}
  {scan_in} {scan_in*}
  {rst_n} {rst_n}
  {m_axis_tready} {m_axis_tready}
}
foreach {label ports} $groups {
  set ends [find_timing_paths -from [get_ports $ports] -path_delay min -group_path_count 1]
  if {![llength $ends]} {
    close $report
    error "no hold path from $label"
  }
  set end [lindex $ends 0]
  puts $report [format "%-22s %9.1f  %s" $label [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
}
close $report
set file [open $report_file]
puts [read $file]
close $file
