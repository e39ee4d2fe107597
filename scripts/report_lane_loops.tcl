source [file join [file dirname [info script]] load_timing.tcl]

set report_file [file join $::env(OWN_CHECKS) lane_loops.rpt]
file mkdir $::env(OWN_CHECKS)
file delete $report_file

# LOOP REGISTERS
# The payload register keeps the symbol at the current bit offset in its
# low bits, so the loop of a lane runs from payload and offset through the
# length decode back into payload and offset.
set lanes {}
set loop {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![regexp {^lane\\?\[([0-9]+)\\?\]\.u_lane/([A-Za-z0-9_]+)(\\?\[|\$|$)} $name -> lane register]} continue
  dict set lanes $lane 1
  if {$register in {payload offset}} {
    dict lappend loop $lane $cell
  }
}

# PATH DETAIL
# Points between the launch clock pin and the data arrival alternate
# between cell arcs and nets. A point on the instance of the point before
# it ends a cell arc, any other ends a net.
proc path_detail {text} {
  set section before
  set previous ""
  set cells {}
  set masters {}
  set delays {}
  set cell_delay 0.0
  set wire_delay 0.0
  set points 0
  foreach line [split $text \n] {
    if {$section eq "before"} {
      regexp {^Startpoint: (\S+)} $line -> start
      regexp {^Endpoint: (\S+)} $line -> end
      if {[string match "*clock network delay*" $line]} {
        set section points
      }
    } elseif {$section eq "points"} {
      if {[regexp {^\s+(-?[0-9.]+)\s+data arrival time$} $line -> arrival]} {
        set section after
      } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)/\S+\s+\((\S+)\)$} $line -> delay time instance master]} {
        if {!$points} {
          set launch $time
        } elseif {$instance eq $previous} {
          set cell_delay [expr {$cell_delay + $delay}]
          lappend cells $instance
          lappend masters $master
          lappend delays $delay
        } else {
          set wire_delay [expr {$wire_delay + $delay}]
        }
        set previous $instance
        incr points
      } else {
        error "unparsed path line '$line'"
      }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      break
    }
  }
  foreach value {start end launch arrival slack} {
    if {![info exists $value]} {
      error "no $value in the path report"
    }
  }
  if {abs($launch + $cell_delay + $wire_delay - $arrival) > 0.001 * $points + 0.001} {
    error "cell and wire delays do not add up to the data arrival"
  }

  # The launch register's clock to output arc counts as cell delay, but
  # the register is not counted among the cells.
  set listed {}
  foreach instance [lrange $cells 1 end] master [lrange $masters 1 end] delay [lrange $delays 1 end] {
    lappend listed [list $instance $master $delay]
  }
  return [dict create start $start end $end slack $slack \
    cells [expr {[llength [lsort -unique $cells]] - 1}] listed $listed \
    cell_delay $cell_delay wire_delay $wire_delay]
}

# WORST LOOP OF EACH LANE
set clocking [expr {$clock_tree ? "propagated clock" : "ideal clock, no tree"}]
set report [open $report_file w]
puts $report "worst lane loop paths, setup at $corner, $clocking, parasitics: $parasitics"
puts $report "database: $::env(TIMING_ODB)"
puts $report "cells exclude both registers, cell delay includes clock to output, times in ps"
puts $report ""
puts $report [format "%-5s %8s %6s %11s %11s  %-8s  %s" lane slack cells "cell delay" "wire delay" "ends at" "start -> end"]

set failures {}
set paths ""
set cell_lines ""
foreach lane [lsort -integer [dict keys $lanes]] {
  if {![dict exists $loop $lane]} {
    lappend failures "lane $lane has no payload or offset registers"
    continue
  }
  set registers [dict get $loop $lane]
  with_output_to_variable text [list report_checks -from $registers -to $registers \
    -path_delay max -format full -fields {input_pins} -digits 3]
  set ends [find_timing_paths -from $registers -to $registers -path_delay max]
  if {![llength $ends] || [catch {path_detail $text} detail]} {
    lappend failures "lane $lane: [expr {[llength $ends] ? $detail : "no path"}]"
    continue
  }

  # The slack read back from the report must be the timer's, which also
  # shows that the report is in ps.
  set timer_slack [expr {[[lindex $ends 0] slack] * 1e12}]
  if {abs([dict get $detail slack] - $timer_slack) > 0.01} {
    lappend failures [format "lane %s: report slack %s ps, timer %.3f ps" $lane [dict get $detail slack] $timer_slack]
    continue
  }
  if {![regexp {u_lane/([A-Za-z0-9_]+)} [dict get $detail end] -> end_register]} {
    lappend failures "lane $lane: no register name in [dict get $detail end]"
    continue
  }
  puts $report [format "%-5s %8.1f %6d %11.1f %11.1f  %-8s  %s -> %s" $lane [dict get $detail slack] \
    [dict get $detail cells] [dict get $detail cell_delay] [dict get $detail wire_delay] \
    $end_register [dict get $detail start] [dict get $detail end]]
  foreach cell [dict get $detail listed] {
    append cell_lines [format "%-5s %-44s %-22s %8.1f\n" $lane {*}$cell]
  }
  append paths "\nLANE $lane\n$text\n"
  set wire_total [expr {[info exists wire_total] ? $wire_total : 0.0}]
  set wire_total [expr {$wire_total + [dict get $detail wire_delay]}]
  if {[dict get $detail slack] < 0} {
    lappend failures [format "lane %s loop slack %.1f ps" $lane [dict get $detail slack]]
  }
}
puts $report ""
puts $report "cells of each path between the registers, in path order, cell delay in ps"
puts -nonewline $report $cell_lines
puts $report $paths
close $report

# VERDICT
# A routed or placed path has wire delay on its nets; none at all means the
# timer read no parasitics, and the figures would be too good.
if {[info exists wire_total] && $wire_total == 0.0} {
  lappend failures "no wire delay on any lane loop path: the timer has no parasitics ($parasitics)"
}
if {![dict size $lanes]} {
  lappend failures "no register under lane\[*\].u_lane"
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "LANE LOOPS FAIL, see $report_file"
  exit 1
}
puts "PASS [dict size $lanes] lane loops met at $corner ($clocking, $parasitics), see $report_file"
puts "LANE LOOPS PASS"
