source [file join [file dirname [info script]] load_timing.tcl]

set report_file [file join $::env(OWN_CHECKS) clock_tree_$corner.rpt]
file mkdir $::env(OWN_CHECKS)
file delete $report_file

if {!$clock_tree} {
  puts "FAIL clk at $corner: no clock tree, $port_sinks clock pins hang on the clk port net"
  puts "CLOCK TREE FAIL"
  exit 1
}

# ARRIVALS
# Arrivals are those of the rising edge at each register and RAM clock
# pin, early and late with the SDC's derates. Clock gates are not sinks.
# The slack report brings the timing up to date before they are read.
report_worst_slack -max -digits 1

set ram_masters {}
set ram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ram_masters [[$inst getMaster] getName]
    incr ram_count
  }
}
set ram_masters [lsort -unique $ram_masters]

# The clock gate above a sink, found through the tree's buffers, or the
# port for an ungated sink.
set gate_of_net {}
proc clock_gate_of {iterm} {
  global gate_of_net
  set net [$iterm getNet]
  set path {}
  set gate port
  while {$net ne "NULL"} {
    if {[dict exists $gate_of_net [$net getName]]} {
      set gate [dict get $gate_of_net [$net getName]]
      break
    }
    lappend path [$net getName]
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$driver getName]
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set gate [$driver getName]
      break
    }
    set net [$input getNet]
  }
  foreach name $path {
    dict set gate_of_net $name $gate
  }
  return $gate
}

set gated_late {}
set early {registers {} RAMs {}}
set late {registers {} RAMs {}}
set missing {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set early_path [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late_path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early_path eq "NULL" || $late_path eq "NULL" || ![string match "*(clock prop)*" [$late_path tag]]} {
    lappend missing [get_full_name $pin]
    continue
  }
  set group [expr {[[[$pin instance] cell] name] in $ram_masters ? "RAMs" : "registers"}]
  dict lappend early $group [expr {[$early_path arrival] * 1e12}]
  dict lappend late $group [expr {[$late_path arrival] * 1e12}]
  dict lappend gated_late [clock_gate_of [sta::sta_to_db_pin $pin]] [expr {[$late_path arrival] * 1e12}]
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $mean $high]
}

# REPORT
set report [open $report_file w]
puts $report "clock clk at $corner, propagated, parasitics: $parasitics"
puts $report "arrival of the rising edge in ps; skew is the late maximum less the late minimum"
puts $report ""
puts $report [format "%-10s %6s  %8s %8s %8s  %8s %8s %8s  %7s" sinks count \
  "early min" mean max "late min" mean max skew]
dict set early all [concat {*}[dict values $early]]
dict set late all [concat {*}[dict values $late]]
foreach group {registers RAMs all} {
  set count [llength [dict get $late $group]]
  if {!$count} {
    puts $report [format "%-10s %6d" $group 0]
    continue
  }
  lassign [spread [dict get $early $group]] early_min early_mean early_max
  lassign [spread [dict get $late $group]] late_min late_mean late_max
  puts $report [format "%-10s %6d  %8.1f %8.1f %8.1f  %8.1f %8.1f %8.1f  %7.1f" $group $count \
    $early_min $early_mean $early_max $late_min $late_mean $late_max [expr {$late_max - $late_min}]]
}
puts $report ""
puts $report "late arrival by clock gate, registers and RAMs"
puts $report [format "%-40s %6s  %8s %8s %8s  %7s" gate sinks min mean max spread]
foreach gate [lsort [dict keys $gated_late]] {
  lassign [spread [dict get $gated_late $gate]] low mean high
  puts $report [format "%-40s %6d  %8.1f %8.1f %8.1f  %7.1f" $gate [llength [dict get $gated_late $gate]] \
    $low $mean $high [expr {$high - $low}]]
}
close $report
report_clock_latency -digits 1 >> $report_file
report_clock_skew -setup -digits 1 >> $report_file
report_clock_skew -hold -digits 1 >> $report_file

# VERDICT
# Release 1.1 holds the register skew to 50 ps at the slow corner, where
# setup binds. The fast corner's skew is reported and not judged.
set skew_limit 50.0
set registers [llength [dict get $late registers]]
set rams [llength [dict get $late RAMs]]
if {[llength $missing] || !$registers || $rams != $ram_count} {
  puts "FAIL clk at $corner: [llength $missing] clock pins without a propagated arrival\
    ([lrange $missing 0 4]), $registers registers and $rams of $ram_count RAMs timed"
  puts "CLOCK TREE FAIL"
  exit 1
}
lassign [spread [dict get $late registers]] register_low register_mean register_high
set register_skew [expr {$register_high - $register_low}]
if {$corner eq "slow" && $register_skew > $skew_limit} {
  puts [format "FAIL clk at %s: register skew %.1f ps, limit %g ps, register late arrival %.1f to %.1f ps, see %s" \
    $corner $register_skew $skew_limit $register_low $register_high $report_file]
  puts "CLOCK TREE FAIL"
  exit 1
}
set judged [expr {$corner eq "slow" ? [format "limit %g ps" $skew_limit] : "not judged"}]
lassign [spread [dict get $late all]] low mean high
puts [format "PASS clk at %s: %d registers and %d RAMs timed, late insertion %.1f / %.1f / %.1f ps, register skew %.1f ps, %s, see %s" \
  $corner $registers $rams $low $mean $high $register_skew $judged $report_file]
puts "CLOCK TREE PASS"
