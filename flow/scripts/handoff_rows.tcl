set ::check_failures 0

proc row {verdict item corner view reference difference tolerance} {
  set line [format "%-4s  %-44s %-3s %14s %14s %9s  %s" $verdict $item $corner $view $reference $difference $tolerance]
  puts $line
  set file [open $::env(HANDOFF_CHECK) a]
  puts $file $line
  close $file
  if {$verdict ne "PASS"} {
    incr ::check_failures
  }
}

# A figure passes when the view less its reference lies within low to high.
proc compare {item corner view reference low high {digits 1}} {
  set difference [expr {$view - $reference}]
  set verdict [expr {$difference >= $low - 1e-9 && $difference <= $high + 1e-9 ? "PASS" : "FAIL"}]
  set tolerance [expr {$low == -$high ? "+-$high" : "$low to $high"}]
  row $verdict $item $corner [format %.${digits}f $view] [format %.${digits}f $reference] \
    [format %+.${digits}f $difference] $tolerance
}

proc same {item corner view reference} {
  row [expr {$view eq $reference ? "PASS" : "FAIL"}] $item $corner $view $reference - equal
}

# A line under the row before it, not judged.
proc note {text} {
  set line [format "      %s" $text]
  puts $line
  set file [open $::env(HANDOFF_CHECK) a]
  puts $file $line
  close $file
}

proc finish {} {
  if {$::check_failures} {
    puts "HANDOFF CHECK FAIL: $::check_failures rows"
    exit 1
  }
  exit 0
}
