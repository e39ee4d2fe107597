source [file join [file dirname [info script]] load_timing.tcl]

set report_file [file join $::env(OWN_CHECKS) path_groups_$corner.rpt]
file mkdir $::env(OWN_CHECKS)
file delete $report_file

# REGISTERS AND RAMS BY UNIT
# The unit is the head of the instance name, and a lane's name carries its
# index in escaped or plain brackets.
set units {}
set lanes {}
set flops {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[regexp {^lane\\?\[([0-9]+)\\?\]\.u_lane/([A-Za-z0-9_]+)} $name -> lane register]} {
    dict lappend lanes $lane $cell
    if {$register in {payload offset}} {
      dict lappend units "loop $lane" $cell
    }
    set unit lanes
  } else {
    regsub {/.*} $name {} unit
  }
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    dict lappend units "$unit RAMs" $cell
  } else {
    dict lappend units $unit $cell
    lappend flops $cell
  }
}

proc unit_cells {name} {
  if {![dict exists $::units $name]} {
    return {}
  }
  return [dict get $::units $name]
}

# GROUPS
# Each group is a title and the -from and -to of its paths. The payload
# and offset registers make up a lane's loop, as in the lane loop report.
set groups {}
foreach lane [lsort -integer [dict keys $lanes]] {
  lappend groups "lane $lane" [list -from [dict get $lanes $lane] -to [all_registers -cells]]
  lappend groups "lane $lane loop" [list -from [unit_cells "loop $lane"] -to [unit_cells "loop $lane"]]
}
lappend groups "staging write" [list -from [unit_cells lanes] -to [unit_cells "u_staging RAMs"]]
lappend groups "staging read" [list -from [unit_cells "u_staging RAMs"] -to [unit_cells u_dequant]]
lappend groups "dequantizer" [list -from $flops -to [unit_cells u_dequant]]
lappend groups "row transform" [list -to [unit_cells u_idct_row]]
lappend groups "column transform" [list -to [unit_cells u_idct_col]]
lappend groups "predictor" [list -to [unit_cells u_cfl]]
lappend groups "segment buffer write" [list -to [unit_cells "u_raster RAMs"]]
lappend groups "segment buffer read" [list -from [unit_cells "u_raster RAMs"]]
lappend groups "input ports" [list -from [all_inputs -no_clocks]]
lappend groups "output ports" [list -to [all_outputs]]

# PATH DETAIL
# The launch and capture sections each give one clock network delay,
# which at a port is that of the register the port budgets count from.
# Cells are the instances on the data path between the launching and the
# capturing instance.
proc path_detail {text} {
  set section before
  set cells {}
  set clocks {}
  foreach line [split $text \n] {
    if {$section eq "before"} {
      regexp {^Startpoint: (\S+)} $line -> start
      regexp {^Endpoint: (\S+)} $line -> end
      if {[regexp {^-+$} $line]} {
        set section launch
      }
    } elseif {[regexp {^\s*$|^-+$|^\s+-?[0-9.]+\s+data required time$} $line]} {
      continue
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay \((propagated|ideal)\)$} $line -> delay]} {
      lappend clocks $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^]\s+)?(clock \S+ \((rise|fall) edge\)|clock uncertainty|clock reconvergence pessimism|library (setup|hold) time|(input|output) external delay)$} $line]} {
      continue
    } elseif {[regexp {^\s*(-?[0-9.]+\s+)?(-?[0-9.]+)\s+[v^]\s+(\S+) \((\S+)\)$} $line -> delay time pin cell]} {
      if {$section eq "launch" && $cell ni {in out}} {
        set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
        if {$instance ni $cells} {
          lappend cells $instance
        }
      }
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+data arrival time$} $line]} {
      set section [expr {$section eq "launch" ? "capture" : "summary"}]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
      break
    } else {
      error "unparsed path line '$line'"
    }
  }
  foreach value {start end slack} {
    if {![info exists $value]} {
      error "no $value in the path report"
    }
  }
  if {[llength $clocks] != 2} {
    error "[llength $clocks] clock network delays in the path report, expected 2"
  }
  set cells [lsearch -all -inline -exact -not $cells $start]
  set cells [lsearch -all -inline -exact -not $cells $end]
  return [dict create start $start end $end slack $slack cells [llength $cells] \
    launch [lindex $clocks 0] capture [lindex $clocks 1]]
}

# WORST PATH OF EACH GROUP
set clocking [expr {$clock_tree ? "propagated clock" : "ideal clock, no tree"}]
set report [open $report_file w]
puts $report "worst path of each group at $corner, $clocking, parasitics: $parasitics"
puts $report "database: $::env(TIMING_ODB)"
puts $report "times in ps; clock arrivals are the clock network delays at the launch and capture pins,"
puts $report "at a port those of the register that the port budgets count from; cells exclude both ends"
puts $report ""
puts $report [format "%-20s %-5s %8s %6s %8s %8s  %s" group check slack cells launch capture "start -> end"]

set failures {}
set paths ""
foreach {title arguments} $groups {
  if {[lsearch -exact $arguments {}] >= 0} {
    lappend failures "$title: no cells found"
    continue
  }
  foreach {check side} {setup max hold min} {
    with_output_to_variable text [list report_checks {*}$arguments -path_delay $side \
      -format full -fields {input_pins} -digits 3]
    set ends [find_timing_paths {*}$arguments -path_delay $side]
    if {![llength $ends]} {
      lappend failures "$title $check: no path"
      continue
    }
    if {[catch {path_detail $text} detail]} {
      lappend failures "$title $check: $detail"
      continue
    }

    # The slack read back from the report must be the timer's, which also
    # shows that the report is in ps.
    set timer_slack [expr {[[lindex $ends 0] slack] * 1e12}]
    if {abs([dict get $detail slack] - $timer_slack) > 0.01} {
      lappend failures [format "%s %s: report slack %s ps, timer %.3f ps" $title $check \
        [dict get $detail slack] $timer_slack]
      continue
    }
    puts $report [format "%-20s %-5s %8.1f %6d %8.1f %8.1f  %s -> %s" $title $check \
      [dict get $detail slack] [dict get $detail cells] [dict get $detail launch] \
      [dict get $detail capture] [dict get $detail start] [dict get $detail end]]
    append paths "\n[string toupper $title] $check\n$text\n"
    if {[dict get $detail slack] < 0} {
      lappend failures [format "%s %s slack %.1f ps" $title $check [dict get $detail slack]]
    }
  }
}
puts $report $paths
close $report

# VERDICT
if {![dict size $lanes]} {
  lappend failures "no register under lane\[*\].u_lane"
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "PATH GROUPS FAIL at $corner, see $report_file"
  exit 1
}
puts "PATH GROUPS PASS: [expr {[llength $groups] / 2}] groups met at $corner, setup and hold\
  ($clocking, $parasitics), see $report_file"
