# CLOCK PATH PROBE
# Prints the clock path of one register on each of a few leaf nets of
# lane 1's branch, from the leaf buffer up to the clk port: each cell's
# master, location, output and input late arrival (ps, rising edge),
# fanout and the bounding box half-perimeter of the net it drives. It was
# run once, at the fast corner, on run R16's final database to find why
# that branch's registers reached 276.8 ps against a mean of 248.4 ps
# (runs/excerpts/r16_lane1_clock_paths.txt, run record R16). It is a
# probe, not a check: it judges nothing. Run it as make report-clock-tree
# runs report_clock_tree.tcl, with RUN_SCRIPT set to this file.
source [file join [file dirname [info script]] load_timing.tcl]
report_worst_slack -max -digits 1
set block [ord::get_db_block]
proc arr {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set v [lindex [$pin vertices] 0]
  set p [sta::vertex_worst_arrival_path_rf $v rise max]
  if {$p eq "NULL" || $p eq ""} {return -1}
  return [format %.1f [expr {[$p arrival]*1e12}]]
}
set targets {}
foreach pin [all_registers -clock_pins] {
  set it [sta::sta_to_db_pin $pin]
  set net [$it getNet]
  set nn [$net getName]
  foreach want {clknet_leaf_43_lane clknet_leaf_0_lane clknet_leaf_20_lane clknet_leaf_60_lane clknet_leaf_84_lane} {
    if {[regexp "^${want}\\\\?\\\[1" $nn] && ![dict exists $targets $want]} { dict set targets $want $it }
  }
}
dict for {want it} $targets {
  puts "=== $want"
  set net [$it getNet]
  while {$net ne "NULL"} {
    set drv NULL
    foreach c [$net getITerms] { if {[$c isOutputSignal]} { set drv $c } }
    if {$drv eq "NULL"} { puts "  port net [$net getName]"; break }
    set inst [$drv getInst]
    set l [$inst getLocation]
    set n 0; set xs {}; set ys {}
    foreach c [$net getITerms] { incr n; set q [[$c getInst] getLocation]; lappend xs [lindex $q 0]; lappend ys [lindex $q 1] }
    set hp [expr {([tcl::mathfunc::max {*}$xs]-[tcl::mathfunc::min {*}$xs]+[tcl::mathfunc::max {*}$ys]-[tcl::mathfunc::min {*}$ys])/1000.0}]
    set a [$inst findITerm A]; if {$a eq "NULL"} { set a [$inst findITerm CLK] }
    puts [format "  %-45s %-22s at (%.1f,%.1f) out_arr %s in_arr %s fanout %d hpwl %.1f" [$inst getName] [[$inst getMaster] getName] [expr {[lindex $l 0]/1000.0}] [expr {[lindex $l 1]/1000.0}] [arr $drv] [expr {$a eq "NULL" ? "-" : [arr $a]}] [expr {$n-1}] $hp]
    if {$a eq "NULL"} break
    set net [$a getNet]
  }
}
