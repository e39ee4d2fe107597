# SINK BALANCE
# The tree builder balances its leaves coarsely, a buffer delay at a time.
# Registers whose clock arrives far from the mean move to a nearby leaf of
# the same clock gate whose registers are clocked nearer the mean. Port
# registers are held to a narrower band, since the port budgets count from
# the mean. Registers that take an input port are aimed ROYAN_INPUT_ADVANCE
# ps before the mean: their setup has over 40 ps to spare, and each
# picosecond earlier is one less of hold delay on the input path.
set block [ord::get_db_block]
set ::balance_radius [ord::microns_to_dbu 40.0]
set ::balance_added 6
set balance_band $::env(ROYAN_SKEW_BAND)
set port_band $::env(ROYAN_PORT_BAND)
set ::input_advance $::env(ROYAN_INPUT_ADVANCE)
set ::balance_moved [dict create]

# The database escapes the brackets of hierarchical names, the timer does not.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# Registers on port paths, as sign-off finds them. A register on both an
# input and an output path counts as an output register.
proc port_registers {} {
  set names {}
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk"} {
      lappend inputs $port
    }
  }
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set names [plain_name [get_full_name [get_cells -of_objects [[$end path] pin]]]] input
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set names [plain_name [get_full_name [get_cells -of_objects [lindex [[$end path] pins] 0]]]] output
  }
  return $names
}

# Leaf nets drive registers and no tree cell.
proc leaf_nets {} {
  set leaves {}
  foreach net [lrange [clock_network] 1 end] {
    set registers {}
    set tree 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_tree_cell $iterm]} {
        set tree 1
      } elseif {[is_register $iterm]} {
        lappend registers [$iterm getInst]
      }
    }
    if {!$tree && [llength $registers]} {
      lappend leaves [list $net $registers]
    }
  }
  return $leaves
}

proc balance_pass {pass band port_band ports} {
  set arrivals [dict create]
  set sum 0.0
  foreach leaf [leaf_nets] {
    lassign $leaf net registers
    foreach inst $registers {
      set arrival [clock_arrival $inst]
      if {$arrival ne ""} {
        dict set arrivals [$inst getName] $arrival
        set sum [expr {$sum + $arrival}]
      }
    }
  }
  set mean [expr {$sum / [dict size $arrivals]}]

  # Each leaf's arrival, driver location, domain and room for more sinks
  set leaves {}
  foreach leaf [leaf_nets] {
    lassign $leaf net registers
    set total 0.0
    foreach inst $registers {
      set total [expr {$total + [dict get $arrivals [$inst getName]]}]
    }
    set driver [[driver_of $net] getInst]
    lassign [$driver getLocation] x y
    lappend leaves [dict create net $net arrival [expr {$total / [llength $registers]}] \
      x $x y $y domain [clock_domain $net] added 0 sinks [llength $registers]]
  }

  set moves 0
  foreach leaf [leaf_nets] {
    lassign $leaf net registers
    set domain [clock_domain $net]
    foreach inst $registers {
      if {[dict exists $::balance_moved [$inst getName]]} continue
      set arrival [dict get $arrivals [$inst getName]]
      set name [plain_name [$inst getName]]
      set target $mean
      set limit $band
      if {[dict exists $ports $name]} {
        set limit $port_band
        if {[dict get $ports $name] eq "input"} {
          set target [expr {$mean - $::input_advance}]
        }
      }
      if {abs($arrival - $target) <= $limit} continue
      lassign [$inst getLocation] x y
      set best -1
      set best_error [expr {abs($arrival - $target)}]
      for {set index 0} {$index < [llength $leaves]} {incr index} {
        set candidate [lindex $leaves $index]
        if {[dict get $candidate domain] ne $domain || [dict get $candidate net] eq $net} continue
        if {[dict get $candidate added] >= $::balance_added} continue
        if {[dict get $candidate sinks] >= $::leaf_max} continue
        set distance [expr {abs([dict get $candidate x] - $x) + abs([dict get $candidate y] - $y)}]
        if {$distance > $::balance_radius} continue
        set error [expr {abs([dict get $candidate arrival] - $target)}]
        if {$error < $best_error - 5.0} {
          set best $index
          set best_error $error
        }
      }
      if {$best < 0} continue
      set candidate [lindex $leaves $best]
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      $iterm connect [dict get $candidate net]
      dict incr candidate added
      dict incr candidate sinks
      dict set ::balance_moved [$inst getName] 1
      lset leaves $best $candidate
      incr moves
    }
  }
  puts [format "Sink balance pass %d: mean %.1f ps, %d registers moved" $pass $mean $moves]
  return $moves
}

set ports [port_registers]
for {set pass 1} {$pass <= 4} {incr pass} {
  if {![balance_pass $pass $balance_band $port_band $ports]} {
    break
  }
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
}

# EMPTY LEAVES
# Registers that moved away can leave a leaf buffer with no sink (61 of them
# in run R12, each still switching). Such buffers go, and so does a tree
# buffer that is left with nothing to drive.
proc remove_empty_tree_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach net [lrange [clock_network] 1 end] {
      set sinks 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr sinks
        }
      }
      if {$sinks || [llength [$net getBTerms]]} continue
      set driver [driver_of $net]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      foreach pin [$inst getITerms] {
        $pin disconnect
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set changed 1
    }
  }
  return $removed
}
set removed [remove_empty_tree_buffers]
puts "Removed $removed clock buffers without sinks"
if {$removed} {
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
}
