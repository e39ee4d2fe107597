# Each RAM's clock arrival and the worst slack on its read side (paths from
# the RAM), its write side (paths into the RAM, setup) and its write hold,
# in one corner, with the sign-off's constraints (see load_timing.tcl). The
# tree step sets each RAM's clock from these slacks (floorplan notes, RAM
# clock arrival); this report shows where they end on a database. It is a
# report: a RAM without a propagated clock arrival or without paths on a
# side stops it with an error, and it judges no slack.
source [file join [file dirname [info script]] load_timing.tcl]

set report_file [file join $::env(OWN_CHECKS) ram_slacks_$corner.rpt]
file mkdir $::env(OWN_CHECKS)
file delete $report_file

report_worst_slack -max -digits 1
set rams {}
foreach cell [all_registers -cells] {
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    lappend rams $cell
  }
}
if {![llength $rams]} {
  error "no RAM among the registers of $::env(TIMING_ODB)"
}

proc ps {paths} {
  if {![llength $paths]} { return "" }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

set report [open $report_file w]
puts $report "RAM slacks at $corner, [expr {$clock_tree ? {propagated clock} : {ideal clock, no tree}}], parasitics: $parasitics"
puts $report "database: $::env(TIMING_ODB)"
puts $report "times in ps; the clock arrival is the late arrival of the rising edge at the RAM's clock pin"
puts $report ""
puts $report [format "%-34s %8s %11s %12s %11s" RAM clock "read setup" "write setup" "write hold"]
foreach ram [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $rams] {
  set name [get_full_name $ram]
  set clock_pin ""
  foreach pin [all_registers -clock_pins] {
    if {[get_full_name [$pin instance]] eq $name} { set clock_pin $pin }
  }
  if {$clock_pin eq ""} { error "no clock pin found for $name" }
  set late_path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise max]
  if {$late_path eq "NULL"} { error "no clock arrival at $name" }
  set arrival [expr {[$late_path arrival] * 1e12}]
  set read [ps [find_timing_paths -from $ram -path_delay max]]
  set write [ps [find_timing_paths -to $ram -path_delay max]]
  set hold [ps [find_timing_paths -to $ram -path_delay min]]
  foreach {side value} [list read $read write $write hold $hold] {
    if {$value eq ""} { error "$name: no $side path" }
  }
  puts $report [format "%-34s %8.1f %11.1f %12.1f %11.1f" $name $arrival $read $write $hold]
}
close $report
puts "RAM SLACKS written for [llength $rams] RAMs at $corner: $report_file"
