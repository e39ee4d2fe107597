source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DB) 3_place.sdc
estimate_parasitics -placement

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set block [ord::get_db_block]

proc ps {seconds} {
  return [format "%.1f" [expr {$seconds * 1e12}]]
}

# SUMMARY
set summary [open $report_dir/summary.rpt w]
foreach {scene check} {slow max fast max fast min slow min} {
  set corner [sta::find_scene $scene]
  set wns [expr {min(0.0, [sta::worst_slack_scene $corner $check])}]
  set tns [sta::total_negative_slack_scene_cmd $corner $check]
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  puts $summary [format "%-5s %-4s WNS %8s ps  TNS %10s ps" $kind $scene [ps $wns] [ps $tns]]
}

set cells 0
set cell_area 0.0
set flops 0
set vt {L 0 R 0 SL 0}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr vt $flavour
  }
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $summary [format "cells %d (scan flops %d), cell area %.0f um2, RAM area %.0f um2" \
  $cells $flops $cell_area $macro_area]
puts $summary [format "core %.0f um2, utilization %.1f%%" $core_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "Vt mix: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
  [expr {100.0 * [dict get $vt L] / $cells}] [expr {100.0 * [dict get $vt R] / $cells}] \
  [expr {100.0 * [dict get $vt SL] / $cells}]]
close $summary

report_design_area > $report_dir/design_area.rpt

# WORST PATHS
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $report_dir/worst_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $report_dir/worst_hold.rpt

# FAILING ENDPOINTS BY UNIT
report_checks -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 0 -format end -digits 1 > $report_dir/setup_endpoints.rpt
set handle [open $report_dir/setup_endpoints.rpt]
set units {}
set units_worst {}
foreach line [split [read $handle] \n] {
  if {![regexp {^(\S+)\s.*\s(-[0-9.]+)\s+\(VIOLATED\)} $line -> endpoint slack]} continue
  regsub {/.*} $endpoint {} unit
  regsub {\\?\[.*} $unit {} unit
  dict incr units $unit
  if {![dict exists $units_worst $unit] || $slack < [dict get $units_worst $unit]} {
    dict set units_worst $unit $slack
  }
}
close $handle
set summary [open $report_dir/summary.rpt a]
puts $summary "failing setup endpoints at slow, by unit:"
dict for {unit count} $units {
  puts $summary [format "  %-12s %6d  worst %8s ps" $unit $count [dict get $units_worst $unit]]
}
close $summary

# PATH GROUPS
# Registers are picked by the unit at the head of their instance names,
# which may carry escaped brackets.
proc registers_of {pattern} {
  set found {}
  foreach inst [all_registers -cells] {
    if {[regexp $pattern [get_full_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

proc worst_path {groups title args} {
  set file [file join $::env(REPORT_DIR) worst_path.tmp]
  report_checks -path_delay max -scenes slow -fields {fanout capacitance} -digits 1 {*}$args > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  file delete $file
  set slack none
  regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack
  puts $groups "=== $title: slack $slack ps"
  puts $groups $text
}

set staging_rams {}
set segment_rams {}
foreach inst [get_cells *] {
  switch [get_property $inst ref_name] {
    fakeram7_64x256 { lappend staging_rams $inst }
    fakeram_256x64 { lappend segment_rams $inst }
  }
}

set groups [open $report_dir/path_groups.rpt w]
for {set lane 0} {$lane < 5} {incr lane} {
  set registers [registers_of "^lane\\\\?\\\[$lane\\\\?\\\]"]
  if {![llength $registers]} continue
  set offset [registers_of "^lane\\\\?\\\[$lane\\\\?\\\]\\.u_lane/offset\\\\?\\\["]
  worst_path $groups "lane $lane loop" -from $registers -to $offset
  worst_path $groups "lane $lane, any path" -from $registers -to $registers
  worst_path $groups "lane $lane to staging" -from $registers -to $staging_rams
}
worst_path $groups "staging read to dequantizer" -from $staging_rams -to [registers_of {^u_dequant/}]
worst_path $groups "segment buffer read to output" -from $segment_rams
close $groups

# LAYOUT PICTURE
set dump [open $report_dir/placement.txt w]
set die [$block getDieArea]
puts $dump "die - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $dump "core - [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $dump "keepout - [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind ram
  } elseif {[string match TAPCELL* $master]} {
    continue
  } else {
    set kind cell
  }
  puts $dump "$kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $dump "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $dump
