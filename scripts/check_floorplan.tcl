set failures 0

# Listed misses: CHECK_MISSES names a file whose lines are "ITEM | reason",
# ITEM the start of a row's text. A failing row so listed prints MISS and
# does not fail the check; a listed row that passes is stale and fails, and
# so does a listed item that no row reports.
set misses {}
if {[info exists ::env(CHECK_MISSES)] && $::env(CHECK_MISSES) ne ""} {
  if {![file readable $::env(CHECK_MISSES)]} {
    puts "FAIL input misses: $::env(CHECK_MISSES) is not readable"
    puts "FLOORPLAN CHECK FAIL (1)"
    exit 1
  }
  set list [open $::env(CHECK_MISSES)]
  while {[gets $list line] >= 0} {
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {![regexp {^\s*(.+?)\s*\|\s*(\S.*?)\s*$} $line -> key reason]} {
      puts "FAIL misses line not understood: $line"
      puts "FLOORPLAN CHECK FAIL (1)"
      exit 1
    }
    dict set misses $key $reason
  }
  close $list
}
set misses_seen {}

proc listed {item} {
  global misses misses_seen
  dict for {key reason} $misses {
    if {[string first $key $item] == 0} {
      lappend misses_seen $key
      return $reason
    }
  }
  return ""
}

proc report {ok item {detail ""}} {
  global failures
  set reason [listed $item]
  if {$ok && $reason ne ""} {
    puts "FAIL $item: passes but is listed as a miss ($reason)"
    incr failures
  } elseif {$ok} {
    puts "PASS $item"
  } elseif {$reason ne ""} {
    puts "MISS $item: $detail; listed: $reason"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc finish {} {
  global failures misses misses_seen
  dict for {key reason} $misses {
    if {[lsearch -exact $misses_seen $key] < 0} {
      puts "FAIL listed miss '$key' matches no row"
      incr failures
    }
  }
  if {$failures} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
    exit 1
  }
  set listed [llength [lsort -unique $misses_seen]]
  if {$listed} {
    puts "FLOORPLAN CHECK PASS with $listed listed miss(es), see MISS rows"
  } else {
    puts "FLOORPLAN CHECK PASS"
  }
  exit 0
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# INPUTS
foreach {variable file} [list CHECK_ODB placed CHECK_SYNTH_ODB synthesized CHECK_CONFIG config] {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    report 0 "input $file" "set $variable to a readable file"
    finish
  }
}

set settings {}
set config [open $::env(CHECK_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(CHECK_SYNTH_ODB)
set synth_block [[$synth_db getChip] getBlock]

# ROUTING LAYERS
set top_layer [$tech findLayer M7]
set top_level [$top_layer getRoutingLevel]
set configured [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
report [expr {$configured eq "M7"}] "MAX_ROUTING_LAYER is M7" "flow/config.mk gives $configured"
set database_level [$block getMaxRoutingLayer]
report [expr {$database_level == $top_level}] "database routing layers end at M7" \
  "the database allows routing level $database_level"

set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
report [expr {![llength $high_pins]}] "no pin above M7" [join [lrange $high_pins 0 4] ", "]

# OUTLINE
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
report [expr {abs($aspect - 2.0) <= 0.02}] "core aspect 2:1 within 1%" \
  [format "core is %.3f x %.3f um, aspect %.4f" $core_width $core_height $aspect]

set outline [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set configured_die [expr {[dict exists $settings DIE_AREA] ? [dict get $settings DIE_AREA] : ""}]
set same [expr {[llength $configured_die] == 4}]
foreach a $outline b $configured_die {
  if {$b eq "" || abs($a - $b) > 0.001} {
    set same 0
  }
}
report $same "die as DIE_AREA" "database $outline, flow/config.mk $configured_die"

set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set cell_area 0.0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
report [expr {abs($utilization - 54.0) <= 1.0}] \
  [format "utilization at floorplan %.2f%%, 54%% within 1 point" $utilization] \
  [format "(%.0f um2 of cells + %.0f um2 of RAMs) / %.0f um2 = %.2f%%" \
    $cell_area $macro_area [expr {$core_width * $core_height}] $utilization]

# MACROS
set third [expr {[$core dx] / 3.0}]
set staging {}
set segment {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend staging $inst }
    fakeram_256x64 { lappend segment $inst }
  }
}
report [expr {[llength $staging] == 2 && [llength $segment] == 6 && [llength $macros] == 8}] \
  "two staging and six segment buffer RAMs" \
  "[llength $staging] fakeram7_64x256, [llength $segment] fakeram_256x64, [llength $macros] macros"

set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set on_north [expr {[$box yMax] == [$core yMax]}]
  set on_south [expr {[$box yMin] == [$core yMin]}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  report $inside "$name inside the core" "at [um [$box xMin]] [um [$box yMin]]"
  report [expr {$on_north || $on_south}] "$name flush with the north or south core edge" \
    "spans [um [$box yMin]] to [um [$box yMax]] um"
  set facing [expr {($on_north && $orient eq "R0") || ($on_south && $orient eq "MX")}]
  report $facing "$name pins face west" "orientation $orient"
  lassign [$inst getLocation] x y
  report [expr {$x % $grid == 0 && $y % $grid == 0 && [$inst isFixed]}] "$name fixed on the manufacturing grid" \
    "at $x $y, status [$inst getPlacementStatus]"
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set in_third [expr {[$box xMin] >= [$core xMin] + $third && [$box xMax] <= [$core xMin] + 2 * $third}]
    report $in_third "$name in the middle third" "spans [um [$box xMin]] to [um [$box xMax]] um"
  } else {
    set in_third [expr {[$box xMin] >= [$core xMin] + 2 * $third}]
    report $in_third "$name in the east third" "starts at [um [$box xMin]] um"
  }
}

proc overlap {first second} {
  set dx [expr {min([$first xMax], [$second xMax]) - max([$first xMin], [$second xMin])}]
  set dy [expr {min([$first yMax], [$second yMax]) - max([$first yMin], [$second yMin])}]
  return [expr {$dx > 0 && $dy > 0}]
}

set overlaps {}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] < [$second getId] && [overlap [$first getBBox] [$second getBBox]]} {
      lappend overlaps "[$first getName] and [$second getName]"
    }
  }
}
report [expr {![llength $overlaps]}] "no macro overlap" [join $overlaps ", "]

foreach row {north south} {
  set members {}
  foreach inst $segment {
    set box [$inst getBBox]
    if {($row eq "north") == ([$box yMax] == [$core yMax])} {
      lappend members [list [$box xMin] $inst]
    }
  }
  set members [lmap entry [lsort -integer -index 0 $members] {lindex $entry 1}]
  set gaps {}
  foreach west [lrange $members 0 end-1] east [lrange $members 1 end] {
    lappend gaps [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  }
  set east_edge [expr {[llength $members] ? [[[lindex $members end] getBBox] xMax] : 0}]
  set ok [expr {[llength $members] == 3 && $east_edge == [$core xMax]}]
  foreach gap $gaps {
    if {abs($gap - 8.0) > 0.001} {
      set ok 0
    }
  }
  report $ok "$row segment buffer row of three, 8 um apart, flush east" \
    "[llength $members] RAMs, gaps $gaps um, east edge [um $east_edge] um"
}

# KEEP-OUTS
# A keep-out is present when hard placement blockages cover it and no row
# reaches into it.
proc covered {block x1 y1 x2 y2} {
  set area [expr {($x2 - $x1) * ($y2 - $y1)}]
  set sum 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set dx [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
    set dy [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set sum [expr {$sum + $dx * $dy}]
    }
  }
  return [expr {$sum >= $area}]
}

proc rows_in {block x1 y1 x2 y2} {
  set found 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      incr found
    }
  }
  return $found
}

set keepout [ord::microns_to_dbu 4.0]
foreach inst $macros {
  set box [$inst getBBox]
  set region [list [expr {[$box xMin] - $keepout}] [$box yMin] [$box xMin] [$box yMax]]
  report [covered $block {*}$region] "[$inst getName] keeps 4 um clear on its pin side" \
    "blockages do not cover [lmap value $region {um $value}]"
}

foreach west $segment {
  foreach east $segment {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set gap [expr {[$east_box xMin] - [$west_box xMax]}]
    if {[$west_box yMin] != [$east_box yMin] || $gap <= 0 || $gap > [ord::microns_to_dbu 8.0]} continue
    set region [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
    set rows [rows_in $block {*}$region]
    report [expr {[covered $block {*}$region] && !$rows}] \
      "channel between [$west getName] and [$east getName] closed to cells" \
      "blockage incomplete or $rows rows inside"
  }
}

# PINS
proc pin_side {bterm die} {
  set sides {}
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] == [$die xMin]} { lappend sides west }
    if {[$box xMax] == [$die xMax]} { lappend sides east }
    if {[$box yMin] == [$die yMin]} { lappend sides south }
    if {[$box yMax] == [$die yMax]} { lappend sides north }
  }
  return [lsort -unique $sides]
}

foreach {pattern side direction} {
  s_axis_* west HORIZONTAL
  m_axis_* east HORIZONTAL
  clk south VERTICAL
  rst_n south VERTICAL
  scan_* south VERTICAL
} {
  set wrong {}
  set total 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern [$bterm getName]]} continue
    incr total
    set sides [pin_side $bterm $die]
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getDirection]
      }
    }
    if {$sides ne $side || [lsort -unique $layers] ne $direction} {
      lappend wrong "[$bterm getName] ($sides, [lsort -unique $layers])"
    }
  }
  report [expr {$total > 0 && ![llength $wrong]}] "$pattern on the $side edge, [string tolower $direction] layers" \
    "$total pins, misplaced: [join [lrange $wrong 0 4] {, }]"
}

# SCAN
set plain {}
set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    lappend flops $inst
  } elseif {[string match DFF* $name]} {
    lappend plain [$inst getName]
  }
}
report [expr {[llength $flops] > 0 && ![llength $plain]}] "every flop is an SDFH scan flop" \
  "[llength $flops] scan flops, [llength $plain] plain: [lrange $plain 0 4]"

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Loads of a net, seen through buffers.
proc loads_through_buffers {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        lappend loads [list pin $iterm]
      }
    }
  }
  return $loads
}

set enable_loads {}
foreach load [loads_through_buffers [[$block findBTerm scan_en] getNet]] {
  lassign $load kind iterm
  if {$kind eq "pin"} {
    dict set enable_loads [[$iterm getInst] getId] [[$iterm getMTerm] getName]
  }
}
set loose {}
foreach flop $flops {
  if {![dict exists $enable_loads [$flop getId]] || [dict get $enable_loads [$flop getId]] ne "SE"} {
    lappend loose [$flop getName]
  }
}
report [expr {![llength $loose]}] "SE of every scan flop on scan_en" "[llength $loose] not: [lrange $loose 0 4]"

set chained {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_name "scan_out\[$chain\]"
  set net [$in_port getNet]
  set length 0
  set ended ""
  while {$ended eq ""} {
    set next {}
    foreach load [loads_through_buffers $net] {
      lassign $load kind term
      if {$kind eq "port"} {
        if {[$term getName] eq $out_name} {
          set ended ok
        }
      } elseif {[[$term getMTerm] getName] eq "SI"} {
        lappend next [$term getInst]
      }
    }
    if {$ended ne ""} break
    if {[llength $next] != 1} {
      set ended "[llength $next] scan inputs follow after $length flops"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $chained [$flop getId]]} {
      set ended "[$flop getName] reached twice"
      break
    }
    dict set chained [$flop getId] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  lappend lengths $length
  report [expr {$ended eq "ok"}] "chain $chain runs from scan_in\[$chain\] to $out_name" $ended
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
report [expr {$longest - $shortest <= 1}] "chains balanced within one flop" "lengths $lengths"
report [expr {[dict size $chained] == [llength $flops]}] "every scan flop on a chain" \
  "[dict size $chained] of [llength $flops] chained"

finish
