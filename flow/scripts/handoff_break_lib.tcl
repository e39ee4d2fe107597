set file [open $::env(BREAK_IN)]
set text [read $file]
close $file

set start [string first {pin("m_axis_tvalid")} $text]
set end [string first {pin(} $text [expr {$start + 1}]]
if {$start < 0 || $end < 0} {
  puts "no m_axis_tvalid pin in $::env(BREAK_IN)"
  exit 1
}

# The clk to m_axis_tvalid delays get 100 ps more, the error of a fast
# model that took the slow corner's clock-to-output.
set block [string range $text $start $end-1]
set changed 0
foreach kind {cell_rise cell_fall} {
  set table [string first $kind $block]
  set first [expr {[string first {values("} $block $table] + 8}]
  set last [expr {[string first {")} $block $first] - 1}]
  if {$table < 0 || $first < 8 || $last < $first} {
    puts "no $kind table for m_axis_tvalid"
    exit 1
  }
  set values [split [string range $block $first $last] ,]
  set longer [join [lmap value $values { format %.5f [expr {[string trim $value] + 100.0}] }] ,]
  set block [string replace $block $first $last $longer]
  incr changed
}
set text [string replace $text $start $end-1 $block]

set file [open $::env(BREAK_OUT) w]
puts -nonewline $file $text
close $file
puts "$changed tables of m_axis_tvalid 100 ps longer in $::env(BREAK_OUT)"
