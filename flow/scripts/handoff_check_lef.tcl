source [file join [file dirname [info script]] handoff_rows.tcl]

read_db $::env(HANDOFF_ODB)
read_lef -library $::env(HANDOFF_LEF)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster royan_crf]
if {$master eq "NULL"} {
  row FAIL "LEF macro royan_crf" - missing - - -
  finish
}
set units [$block getDbUnitsPerMicron]
proc um {dbu} {
  return [expr {double($dbu) / $::units}]
}

# OUTLINE
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
compare "outline width (um)" - [um [$master getWidth]] [um $width] 0 0 3
compare "outline height (um)" - [um [$master getHeight]] [um $height] 0 0 3

# SIGNAL PINS
# Database pins are taken relative to the die's lower left corner, which
# is the macro's origin.
proc edge_of {box} {
  lassign $box layer x0 y0 x1 y1
  if {$x0 == 0} {
    return west
  } elseif {$x1 == $::width} {
    return east
  } elseif {$y0 == 0} {
    return south
  } elseif {$y1 == $::height} {
    return north
  }
  return inside
}

set database_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] \
        [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }
  dict set database_pins [$bterm getName] [lsort $shapes]
}

set lef_pins {}
set lef_power {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set lef_power [$mterm getName] $shapes
  } else {
    dict set lef_pins [$mterm getName] [lsort $shapes]
  }
}

compare "signal pins" - [dict size $lef_pins] [dict size $database_pins] 0 0 0
set differing {}
dict for {name shapes} $database_pins {
  if {![dict exists $lef_pins $name] || [dict get $lef_pins $name] ne $shapes} {
    lappend differing $name
  }
}
compare "pins whose shape differs from the database" - [llength $differing] 0 0 0 0
if {[llength $differing]} {
  puts "differing pins: [lrange $differing 0 9]"
}

# PINS BY EDGE
# The planned edge and layer of each port group, from the floorplan.
set planned {
  s_axis_* {west M4}
  m_axis_* {east M4}
  clk {south M5}
  rst_n {south M5}
  scan_* {south M5}
}
set counts {}
set positions {}
set misplaced {}
dict for {name shapes} $lef_pins {
  set box [lindex $shapes 0]
  set edge [edge_of $box]
  set layer [lindex $box 0]
  dict incr counts "$edge $layer"
  lassign $box layer x0 y0 x1 y1
  dict lappend positions $edge [expr {$edge in {west east} ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
  set plan ""
  dict for {pattern place} $planned {
    if {$plan eq "" && [string match $pattern $name]} {
      set plan $place
    }
  }
  if {[llength $shapes] != 1 || $plan ne [list $edge $layer]} {
    lappend misplaced $name
  }
}
set database_counts {}
dict for {name shapes} $database_pins {
  set box [lindex $shapes 0]
  dict incr database_counts "[edge_of $box] [lindex $box 0]"
}
foreach key [lsort [dict keys [dict merge $counts $database_counts]]] {
  set view [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
  set reference [expr {[dict exists $database_counts $key] ? [dict get $database_counts $key] : 0}]
  compare "pins on the $key" - $view $reference 0 0 0
}
compare "pins off their planned edge and layer" - [llength $misplaced] 0 0 0 0
if {[llength $misplaced]} {
  puts "misplaced pins: [lrange $misplaced 0 9]"
}

# Centre spacing of neighbouring pins along each edge, for the notes.
foreach edge [lsort [dict keys $positions]] {
  set sorted [lsort -real [dict get $positions $edge]]
  set gaps {}
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    lappend gaps [expr {[lindex $sorted $index] - [lindex $sorted $index-1]}]
  }
  if {[llength $gaps]} {
    puts [format "pitch on the %s edge: %.3f to %.3f um, pins from %.3f to %.3f um" $edge \
      [um [tcl::mathfunc::min {*}$gaps]] [um [tcl::mathfunc::max {*}$gaps]] \
      [um [lindex $sorted 0]] [um [lindex $sorted end]]]
  }
}

# POWER PINS
# The block's supply pins are its M7 straps, which the chip's M8 straps
# cross.
foreach net {VDD VSS} {
  set straps {}
  set swires [[$block findNet $net] getSWires]
  foreach swire $swires {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend straps [list M7 [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
          [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
      }
    }
  }
  set shapes [expr {[dict exists $lef_power $net] ? [dict get $lef_power $net] : {}}]
  compare "$net pin shapes on M7" - [llength [lsearch -all -index 0 $shapes M7]] [llength $straps] 0 0 0
  same "$net pin layers" - [lsort -unique [lmap shape $shapes { lindex $shape 0 }]] M7
  set offset 0
  foreach strap $straps {
    if {$strap ni $shapes} {
      incr offset
    }
  }
  compare "$net straps without a pin shape" - $offset 0 0 0 0
}

# OBSTRUCTIONS
# Every routing layer that holds a wire or a cell's shape in the database
# must be obstructed over the whole outline, and no layer above M7.
set used {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      dict set used [[$decoder getLayer] getName] 1
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set used [[$box getTechLayer] getName] 1
      }
    }
  }
}
foreach inst [$block getInsts] {
  foreach box [[$inst getMaster] getObstructions] {
    dict set used [[$box getTechLayer] getName] 1
  }
}
set routing {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
}

set obstructed {}
set short {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni $routing} continue
  dict set obstructed $layer 1
  if {[$box xMin] > 0 || [$box yMin] > 0 || [$box xMax] < $width || [$box yMax] < $height} {
    lappend short [format "%s %.3f %.3f %.3f %.3f" $layer [um [$box xMin]] [um [$box yMin]] \
      [um [$box xMax]] [um [$box yMax]]]
  }
}
set used_routing [lmap layer $routing { if {![dict exists $used $layer]} continue; set layer }]
same "obstructed routing layers" - [join [lmap layer $routing { if {![dict exists $obstructed $layer]} continue; set layer }] ,] \
  [join $used_routing ,]
compare "obstructions short of the outline" - [llength $short] 0 0 0 0
if {[llength $short]} {
  puts "obstructions short of the outline: [lrange $short 0 9]"
}
set high {}
foreach layer [lrange $routing [lsearch $routing M8] end] {
  if {[dict exists $obstructed $layer] || [lsearch -all -index 0 [concat {*}[dict values $lef_pins] {*}[dict values $lef_power]] $layer] ne ""} {
    lappend high $layer
  }
}
same "layers above M7 in the LEF" - [expr {[llength $high] ? [join $high ,] : "none"}] none

finish
