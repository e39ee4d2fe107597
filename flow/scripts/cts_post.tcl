set block [ord::get_db_block]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# REGISTER TREE
# The part of the tree that the clock port reaches through buffers alone:
# each net's driving net, and the nets that drive registers.
proc register_tree {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  set parent [dict create [$port_net getName] NULL]
  set pending [list $port_net]
  set leaves {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      if {[string match BUF* $master_name]} {
        set child [[$inst findITerm Y] getNet]
        if {$child ne "NULL"} {
          dict set parent [$child getName] $net
          lappend pending $child
        }
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name]} {
        lappend leaves [list [$inst getLocation] $net]
      }
    }
  }
  return [list $parent $leaves]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# STRAY SINKS
# The tree builder hangs a few registers on nets that also drive tree
# buffers, where they see one level less than their neighbours. Each moves
# to the nearest net below the same clock gate that drives registers only.
proc clock_domain {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return port
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  return port
}

proc is_tree_cell {iterm} {
  set master_name [[[$iterm getInst] getMaster] getName]
  return [expr {[string match BUF* $master_name] || [string match ICG* $master_name]}]
}

# Every net from the clock port through buffers and clock gates
proc clock_network {} {
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm clk] getNet]]
  set nets {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      if {[is_tree_cell $iterm]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

set leaf_nets {}
set stray {}
foreach net [lrange [clock_network] 1 end] {
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [is_tree_cell $iterm]} {
      incr buffers
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
              && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend registers $iterm
    }
  }
  if {![llength $registers]} {
    continue
  }
  set domain [clock_domain $net]
  if {$buffers} {
    foreach iterm $registers {
      lappend stray [list $iterm $domain]
    }
  } else {
    set x 0
    set y 0
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
    }
    set count [llength $registers]
    dict lappend leaf_nets $domain [list [expr {$x / $count}] [expr {$y / $count}] $net]
  }
}
foreach entry $stray {
  lassign $entry iterm domain
  if {![dict exists $leaf_nets $domain]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set best NULL
  set best_distance -1
  foreach leaf [dict get $leaf_nets $domain] {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set old [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $best
  puts [format "Register %s moved from %s to leaf net %s, %.1f um away" \
    [[$iterm getInst] getName] $old [$best getName] [ord::dbu_to_microns $best_distance]]
}
puts "Moved [llength $stray] registers off nets that drive tree buffers"

# RAM CLOCK PINS
# Each RAM gets a buffer of its own beside its clock pin, driven from the
# register tree above the leaf nearest to the pin, never from below a clock
# gate, so that the RAM is clocked in every cycle.
lassign [register_tree] tree_parent leaves
if {[llength $leaves] == 0} {
  error "no register is reached from the clock port through buffers alone"
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set rams {}
set index 0
foreach iterm $::royan_ram_clock_pins {
  set ram [$iterm getInst]
  set pin [$iterm getBBox]
  set pin_x [$pin xMin]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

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

  # Candidate driving nets, from the leaf's own driving net upwards
  set candidates {}
  set net [dict get $tree_parent [$best_net getName]]
  while {$net ne "NULL" && [llength $candidates] < 3} {
    if {[dict get $tree_parent [$net getName]] eq "NULL"} {
      break
    }
    lappend candidates $net
    set net [dict get $tree_parent [$net getName]]
  }

  set buffer [odb::dbInst_create $block $buffer_master "ram_clkbuf_$index"]
  set ram_net [odb::dbNet_create $block "ram_clk_$index"]
  $ram_net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $candidates 0]
  [$buffer findITerm Y] connect $ram_net
  $iterm connect $ram_net
  $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] - [ord::microns_to_dbu 4.5]}] $pin_y
  $buffer setPlacementStatus PLACED
  lappend rams [dict create ram $ram buffer $buffer candidates $candidates \
    distance [ord::dbu_to_microns $best_distance]]
  incr index
}
global_connect

# RAM CLOCK ARRIVAL
# A RAM clocked earlier gains read setup and write hold and loses write
# setup. Hold at the RAM inputs is repaired by delay on the write paths,
# which costs write setup as much as an earlier clock does, so each RAM is
# first moved earlier by its write hold deficit. Any further move balances
# read against write setup. Slacks are taken with the RAM on the first
# candidate net, before any repair.
proc ram_arrival {ram} {
  set vertex [lindex [[get_pins "[$ram getName]/clk"] vertices] 0]
  return [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival] * 1e12}]
}

proc worst_slack {direction ram delay} {
  set ends [find_timing_paths $direction [get_cells [$ram getName]] -path_delay $delay]
  if {![llength $ends]} {
    error "no $delay path $direction RAM [$ram getName]"
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
set hold_margin $::env(HOLD_SLACK_MARGIN)
for {set index 0} {$index < [llength $rams]} {incr index} {
  set entry [lindex $rams $index]
  set ram [dict get $entry ram]
  set read_setup [worst_slack -from $ram max]
  set write_setup [worst_slack -to $ram max]
  set write_hold [worst_slack -to $ram min]
  set advance [expr {max(0.0, $hold_margin - $write_hold, ($write_setup - $read_setup) / 2.0)}]
  set arrival [ram_arrival $ram]
  dict set entry read_setup $read_setup
  dict set entry write_setup $write_setup
  dict set entry write_hold $write_hold
  dict set entry target [expr {$arrival - $advance}]
  dict set entry arrivals [list $arrival]
  lset rams $index $entry
}

# Each candidate level is tried for every RAM at once.
for {set level 1} {$level < 3} {incr level} {
  foreach entry $rams {
    set candidates [dict get $entry candidates]
    if {$level < [llength $candidates]} {
      set input [[dict get $entry buffer] findITerm A]
      $input disconnect
      $input connect [lindex $candidates $level]
    }
  }
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  for {set index 0} {$index < [llength $rams]} {incr index} {
    set entry [lindex $rams $index]
    if {$level < [llength [dict get $entry candidates]]} {
      dict lappend entry arrivals [ram_arrival [dict get $entry ram]]
      lset rams $index $entry
    }
  }
}

foreach entry $rams {
  set target [dict get $entry target]
  set choice 0
  set arrivals [dict get $entry arrivals]
  for {set level 1} {$level < [llength $arrivals]} {incr level} {
    if {abs([lindex $arrivals $level] - $target) < abs([lindex $arrivals $choice] - $target)} {
      set choice $level
    }
  }
  set input [[dict get $entry buffer] findITerm A]
  $input disconnect
  $input connect [lindex [dict get $entry candidates] $choice]
  puts [format "RAM %s: read setup %.1f, write setup %.1f, write hold %.1f ps; clock %.1f ps, target %.1f ps,\
    level %d of %s (%s ps), from %s, %.1f um from its nearest register" \
    [[dict get $entry ram] getName] [dict get $entry read_setup] [dict get $entry write_setup] \
    [dict get $entry write_hold] [lindex $arrivals 0] $target $choice [llength $arrivals] \
    [join [lmap value $arrivals {format %.1f $value}] /] \
    [[lindex [dict get $entry candidates] $choice] getName] [dict get $entry distance]]
}

# SCAN ORDER
# The chains were stitched by location before the tree existed. Each chain
# keeps its flops and is reordered so that flops on one leaf net follow one
# another, which keeps most scan links inside one leaf.
source [file join [file dirname [info script]] scan_reorder.tcl]

# CLOCK NETS
# The tree is complete here, so its nets and cells are fixed, and later
# repairs buffer and resize data paths only.
set clock_cells 0
set clock_nets 0
foreach net [clock_network] {
  $net setDoNotTouch 1
  incr clock_nets
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr clock_cells
    }
  }
}
puts "Fixed $clock_nets clock nets and $clock_cells tree cells"

# TIMING WITH THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again.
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
