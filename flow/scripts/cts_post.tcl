set block [ord::get_db_block]

# RAM CLOCK PINS
# Each RAM clock pin joins the leaf net of the nearest register that is
# clocked by a tree buffer, not by a clock gate, so the RAM is clocked with
# the registers that feed it and take its read data.
proc leaf_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set clock_pin NULL
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        set clock_pin $iterm
      }
    }
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set net [$clock_pin getNet]
    set driver_master ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_master [[[$iterm getInst] getMaster] getName]
      }
    }
    if {![string match BUF* $driver_master]} {
      continue
    }
    lappend nets [list [$inst getLocation] $net]
  }
  return $nets
}

set leaves [leaf_nets]
if {[llength $leaves] == 0} {
  error "no register is clocked by a tree buffer"
}
foreach entry $::royan_ram_clock_pins {
  lassign $entry iterm old_net
  set ram [$iterm getInst]
  set box [$ram getBBox]

  # Distance is taken to the RAM's pin edge, the west side of each RAM.
  set pin_x [$box xMin]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best_net NULL
  set best_distance -1
  foreach leaf $leaves {
    lassign $leaf location net
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_net $net
    }
  }
  $iterm connect $best_net
  puts [format "RAM %s clock pin on %s, %.1f um from its nearest sink" \
    [$ram getName] [$best_net getName] [ord::dbu_to_microns $best_distance]]
}

# TIMING WITH THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again.
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source $::env(ROYAN_SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# SETUP AND HOLD REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
