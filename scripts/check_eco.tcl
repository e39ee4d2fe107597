proc fail {message} {
  puts "FAIL $message"
  puts "ECO CHECK FAIL"
  exit 1
}

foreach name {ECO_LOG ECO_SWAPS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "ECO outputs: set $name to a readable file"
  }
}

# ECO LOG
# The stage prints the worst slack of the routed base under "ECO before:",
# before any swap, and the number of its swaps near the end.
set log [open $::env(ECO_LOG)]
set lines [split [read $log] \n]
close $log
set before [lsearch -exact $lines "ECO before:"]
if {$before < 0} {
  fail "no line 'ECO before:' in $::env(ECO_LOG)"
}
set base_slack ""
foreach line [lrange $lines [expr {$before + 1}] end] {
  if {[string match "ECO *" $line]} break
  if {[string match "worst slack max *" $line]} {
    if {![regexp {^worst slack max (-?[0-9]+(\.[0-9]+)?)$} $line -> base_slack]} {
      fail "unparsed line under 'ECO before:' in $::env(ECO_LOG): $line"
    }
    break
  }
}
if {$base_slack eq ""} {
  fail "no setup slack under 'ECO before:' in $::env(ECO_LOG)"
}
set logged_swaps [lsearch -all -inline -regexp $lines {^ECO: [0-9]+ cells swapped to SLVT in all$}]
if {[llength $logged_swaps] != 1} {
  fail "[llength $logged_swaps] lines 'ECO: N cells swapped to SLVT in all' in $::env(ECO_LOG), not one"
}
regexp {^ECO: ([0-9]+) } [lindex $logged_swaps 0] -> logged_count

# SWAP LIST
# One line per swapped cell: instance, master before the stage, master after.
set swaps 0
set list [open $::env(ECO_SWAPS)]
while {[gets $list line] >= 0} {
  if {![regexp {^\S+ \S+ \S+_ASAP7_75t_SL$} $line]} {
    close $list
    fail "unparsed line in $::env(ECO_SWAPS): $line"
  }
  incr swaps
}
close $list
if {$swaps != $logged_count} {
  fail "$swaps lines in $::env(ECO_SWAPS), but the log counts $logged_count swaps"
}

# VERDICT
# Release 1.1 asks the routed base to meet setup without the ECO, which may
# then swap at most 100 cells to SLVT.
set slack_limit 0.0
set swap_limit 100
puts "ECO log $::env(ECO_LOG)"
puts "ECO swaps $::env(ECO_SWAPS)"
set status 0
if {$base_slack < $slack_limit} {
  puts [format "FAIL setup of the routed base before the ECO %s ps, limit %g ps" $base_slack $slack_limit]
  set status 1
} else {
  puts [format "PASS setup of the routed base before the ECO %s ps, limit %g ps" $base_slack $slack_limit]
}
if {$swaps > $swap_limit} {
  puts "FAIL cells swapped to SLVT by the ECO $swaps, limit $swap_limit"
  set status 1
} else {
  puts "PASS cells swapped to SLVT by the ECO $swaps, limit $swap_limit"
}
puts [expr {$status ? "ECO CHECK FAIL" : "ECO CHECK PASS"}]
exit $status
