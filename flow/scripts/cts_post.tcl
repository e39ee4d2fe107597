set block [ord::get_db_block]
# CLOCK WIRE MODEL AFTER THE TREE
# The steps below balance branches and sinks on estimated clock arrivals.
# On run R12's routed database at SS, branch means estimated with M7's
# resistance and capacitance came within 6 ps of sign-off's for eleven of
# the twelve branches (the ungated one 9.7 ps late), against 12 ps off for
# lane 1's branch, whose gate hung on a 155 um wire, with M5's; the
# long clock wires are routed on M6 and M7. The tree builder itself keeps
# the M5 estimate of the pre-tree step.
set_wire_rc -clock -layer M7
set_propagated_clock [all_clocks]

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
# to the nearest net below the same clock gate that drives registers only,
# if the centre of that net's registers lies within stray_radius (20 um)
# of it. A register farther from every such net gets a leaf buffer of its own
# (clkstray_N, the master of that nearest leaf), beside it and driven from
# the net that it hung on, which gives it its neighbours' levels. In run
# R20, u_reset/port_rst, placed beside the rst_n pin, moved to a leaf
# 94.3 um away: its clock came 29.1 ps after the mean register arrival at
# FF in the sign-off, against the port register skew goal of 25 ps, and
# 15.6 ps after the next register.
set stray_radius [ord::microns_to_dbu 20.0]
set stray_buffers 0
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
  set old_net [$iterm getNet]
  set old [$old_net getName]
  if {$best_distance <= $stray_radius} {
    $iterm disconnect
    $iterm connect $best
    puts [format "Register %s moved from %s to leaf net %s, %.1f um away" \
      [[$iterm getInst] getName] $old [$best getName] [ord::dbu_to_microns $best_distance]]
    continue
  }
  set name "clkstray_$stray_buffers"
  set buffer [odb::dbInst_create $block [[[driver_of $best] getInst] getMaster] $name]
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $old_net
  [$buffer findITerm Y] connect $out
  $iterm disconnect
  $iterm connect $out
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr stray_buffers
  puts [format "Register %s on %s: nearest leaf net %s %.1f um away, leaf buffer %s (%s) beside it" \
    [[$iterm getInst] getName] $old [$best getName] [ord::dbu_to_microns $best_distance] \
    $name [[$buffer getMaster] getName]]
}
puts "Moved [llength $stray] registers off nets that drive tree buffers, $stray_buffers of them to leaf buffers of their own"
if {$stray_buffers} {
  global_connect
}

# BALANCE AND RAM CLOCKS
# The RAM clocks are set last, against the registers' final arrivals.
proc clock_arrival {inst} {
  set vertex [lindex [[get_pins "[$inst getName]/CLK"] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
    && [[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

source [file join [file dirname [info script]] domain_balance.tcl]
source [file join [file dirname [info script]] leaf_split.tcl]
source [file join [file dirname [info script]] group_balance.tcl]
source [file join [file dirname [info script]] sink_balance.tcl]
source [file join [file dirname [info script]] ram_clock.tcl]

# SCAN ORDER
# The chains were stitched by location before the tree existed. Each chain
# keeps its flops and is reordered so that flops on one leaf net follow one
# another, which keeps most scan links inside one leaf.
source [file join [file dirname [info script]] scan_reorder.tcl]

# CLOCK INPUT BUFFER
# One buffer beside the clk pin drives every branch (clock_port_buffer.tcl).
source [file join [file dirname [info script]] clock_port_buffer.tcl]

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

source [file join [file dirname [info script]] vt_recover.tcl]

# SETUP AND HOLD REPAIR
# Setup first. Hold then may also use the RVT delay cells HB1 to HB4, which
# the platform's dont-use list bars with every *xp* cell: in release 1.0
# and run R10 the hold repair here strung 924 and 1,451 buffers, most of
# them on the input ports' paths, which need 40 to 90 ps at FF each.
repair_timing_helper -setup
set hold_delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
if {![llength $hold_delay_cells]} {
  error "no HB delay cells in the libraries"
}
unset_dont_use $hold_delay_cells
repair_timing_helper -hold
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
