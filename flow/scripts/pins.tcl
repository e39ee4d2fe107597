set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Pins of a list are spread evenly between two heights of the west or east
# edge, in list order. Pins are the layer's minimum width (0.024 um) across:
# the kit forbids M4 and M5 shapes whose narrow side is an even multiple of
# it (M4.W.3, M5.W.3), which the 0.048 um pins of run R2 broke.
proc spread_pins {names x first last} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($last - $first) / ($count - 1.0) : 0.0}]
  set index 0
  foreach name $names {
    set y [expr {$first + $index * $step}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] \
      -pin_size {0.4 0.024} -force_to_die_boundary
    incr index
  }
}

proc south_pin {name x} {
  place_pin -pin_name $name -layer M5 -location [list $x 0] \
    -pin_size {0.024 0.4} -force_to_die_boundary
}

# WEST STREAM
# The input stream is centred on the west edge, 0.48 um (ten M4 tracks)
# apart.
set west [concat [port_names s_axis_tdata*] \
  [port_names {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser*}]]
set middle [expr {($core_bottom + $core_top) / 2.0}]
set half_span [expr {([llength $west] - 1) * 0.48 / 2.0}]
spread_pins $west $die_left [expr {$middle - $half_span}] [expr {$middle + $half_span}]

# EAST STREAM
# The output stream leaves through the channel between the two rows of
# segment buffer RAMs, 1 um clear of their corners.
set channel_bottom $core_bottom
set channel_top $core_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set box [$inst getBBox]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  if {$bottom <= $core_bottom} {
    set channel_bottom [expr {max($channel_bottom, $top)}]
  } else {
    set channel_top [expr {min($channel_top, $bottom)}]
  }
}
set east [concat [port_names m_axis_tdata*] \
  [port_names {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser*}]]
spread_pins $east $die_right [expr {$channel_bottom + 1.0}] [expr {$channel_top - 1.0}]

# SOUTH EDGE
# South pins stay 5 um clear of the RAMs that sit on that edge, and 0.3 um
# clear of the M5 straps, so that each pin has a free M5 track into the
# core.
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[ord::dbu_to_microns [$box yMin]] > $core_bottom} continue
  lappend blocked [list [expr {[ord::dbu_to_microns [$box xMin]] - 5.0}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + 5.0}]]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      lappend blocked [list [expr {[ord::dbu_to_microns [$box xMin]] - 0.3}] \
        [expr {[ord::dbu_to_microns [$box xMax]] + 0.3}]]
    }
  }
}

set slot_pitch 1.344
set slots {}
for {set x [expr {ceil(($die_left + 4.0) / $slot_pitch) * $slot_pitch}]} \
    {$x < $die_right - 4.0} {set x [expr {$x + $slot_pitch}]} {
  set free 1
  foreach span $blocked {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend slots $x
  }
}

# Slots between two RAMs form a run. Clock, reset and scan enable take the
# middle of the run nearest the middle of the die.
set runs {}
set run {}
foreach x $slots {
  if {[llength $run] && $x - [lindex $run end] > 8.0} {
    lappend runs $run
    set run {}
  }
  lappend run $x
}
lappend runs $run
set centre [expr {($die_left + $die_right) / 2.0}]
set best {}
foreach run $runs {
  set distance [expr {abs(([lindex $run 0] + [lindex $run end]) / 2.0 - $centre)}]
  if {[llength $run] >= 3 && ($best eq {} || $distance < $best_distance)} {
    set best $run
    set best_distance $distance
  }
}
set first_control [lsearch -exact -real $slots [lindex $best [expr {[llength $best] / 2 - 1}]]]
foreach name {clk rst_n scan_en} x [lrange $slots $first_control [expr {$first_control + 2}]] {
  south_pin $name $x
}

# The eight scan pairs are spread over the slots that remain, west to east.
set scan_slots [concat [lrange $slots 0 [expr {$first_control - 1}]] \
  [lrange $slots [expr {$first_control + 3}] end]]
set stride [expr {([llength $scan_slots] - 2) / 7.0}]
for {set chain 0} {$chain < 8} {incr chain} {
  set index [expr {int(round($chain * $stride))}]
  south_pin "scan_in\[$chain\]" [lindex $scan_slots $index]
  south_pin "scan_out\[$chain\]" [lindex $scan_slots [expr {$index + 1}]]
}
