# RAM CLOCK BRANCH
# The RAMs are clocked from a branch of their own, which starts at the clk
# port and shares no net with the register tree. A trunk of buffers runs
# from the port to a hub in the middle of the core, and each RAM hangs on
# the hub through a chain whose length sets its clock arrival. The clock
# input buffer that is added after this step (clock_port_buffer.tcl) then
# drives the trunk and the register tree alike.
set block [ord::get_db_block]
set ::ram_chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::ram_driver_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
# Chain buffers stand at most this far apart (um).
set ::ram_spacing 80.0

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc place_cell {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc destroy_chain {insts nets} {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# Buffers spread evenly on the line from (x0, y0) to (x1, y1), the last one
# at the far end. Returns the cells, the nets between them and the output net.
proc build_chain {prefix input_net count master x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set insts {}
  set nets {}
  set net $input_net
  for {set index 1} {$index <= $count} {incr index} {
    set inst [odb::dbInst_create $block $master "${prefix}_$index"]
    set out [odb::dbNet_create $block "${prefix}_net_$index"]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    set fraction [expr {double($index) / $count}]
    place_cell $inst [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]
    lappend insts $inst
    lappend nets $out
    set net $out
  }
  return [list $insts $nets $net]
}

proc ram_arrival {ram} {
  set vertex [lindex [[get_pins "[$ram getName]/clk"] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at RAM [$ram getName]"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc worst_slack {direction ram delay} {
  set ends [find_timing_paths $direction [get_cells [$ram getName]] -path_delay $delay]
  if {![llength $ends]} {
    error "no $delay path $direction RAM [$ram getName]"
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc update_estimate {} {
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
}

# TRUNK
set port_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [$port_box yMax]
set core [$block getCoreArea]
set hub_x $port_x
set hub_y [expr {([$core yMin] + [$core yMax]) / 2}]
set trunk_count [expr {max(1, int(ceil([ord::dbu_to_microns [expr {$hub_y - $port_y}]] / $::ram_spacing)))}]
lassign [build_chain ram_clktrunk $port_net $trunk_count $::ram_driver_master \
  $port_x [expr {$port_y + [um 3]}] $hub_x $hub_y] trunk_insts trunk_nets hub_net

# BRANCHES
# Each chain ends in a strong buffer beside the RAM's clock pin. Pins deep
# in a channel between RAMs get their driver at the channel's mouth once
# legalised, so the chain aims at the mouth.
set ::rams {}
foreach iterm $::royan_ram_clock_pins {
  set ram [$iterm getInst]
  set pin [$iterm getBBox]
  set pin_x [$pin xMin]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [$ram getBBox]
  set end_x [expr {$pin_x - [$::ram_driver_master getWidth] - [um 4.5]}]
  if {$pin_y > $hub_y} {
    set mouth_y [expr {[$box yMin] - [um 3]}]
  } else {
    set mouth_y [expr {[$box yMax] + [um 3]}]
  }
  set length [ord::dbu_to_microns [expr {abs($end_x - $hub_x) + abs($mouth_y - $hub_y)}]]
  set minimum [expr {int($length / $::ram_spacing)}]
  lappend ::rams [dict create ram $ram iterm $iterm end_x $end_x end_y $pin_y mouth_y $mouth_y \
    minimum $minimum count $minimum insts {} nets {}]
}

proc build_branch {index} {
  global hub_net hub_x hub_y
  set entry [lindex $::rams $index]
  destroy_chain [dict get $entry insts] [dict get $entry nets]
  set iterm [dict get $entry iterm]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  lassign [build_chain "ram_clkchain_${index}" $::hub_net [dict get $entry count] $::ram_chain_master \
    $::hub_x $::hub_y [dict get $entry end_x] [dict get $entry mouth_y]] insts nets net
  set driver [odb::dbInst_create [ord::get_db_block] $::ram_driver_master "ram_clkbuf_$index"]
  set ram_net [odb::dbNet_create [ord::get_db_block] "ram_clk_$index"]
  $ram_net setSigType CLOCK
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $ram_net
  $iterm connect $ram_net
  place_cell $driver [dict get $entry end_x] [dict get $entry end_y]
  lappend insts $driver
  lappend nets $ram_net
  dict set entry insts $insts
  dict set entry nets $nets
  lset ::rams $index $entry
}

set ::hub_net $hub_net
set ::hub_x $hub_x
set ::hub_y $hub_y
for {set index 0} {$index < [llength $::rams]} {incr index} {
  build_branch $index
}
global_connect
update_estimate

# ARRIVAL TARGETS
# A RAM clocked earlier gains read setup and write hold and loses write
# setup. Hold at the RAM inputs is repaired by delay on the write paths,
# which costs write setup as much as an earlier clock does, so the clock
# moves earlier by at least the write hold deficit, and otherwise to
# balance read against write setup. Slacks are taken on the shortest chain,
# before any repair.
set hold_margin $::env(HOLD_SLACK_MARGIN)
for {set index 0} {$index < [llength $::rams]} {incr index} {
  set entry [lindex $::rams $index]
  set ram [dict get $entry ram]
  set read_setup [worst_slack -from $ram max]
  set write_setup [worst_slack -to $ram max]
  set write_hold [worst_slack -to $ram min]
  set advance [expr {max($hold_margin - $write_hold, ($write_setup - $read_setup) / 2.0)}]
  set arrival [ram_arrival $ram]
  dict set entry read_setup $read_setup
  dict set entry write_setup $write_setup
  dict set entry write_hold $write_hold
  dict set entry first_arrival $arrival
  dict set entry target [expr {$arrival - $advance}]
  lset ::rams $index $entry
}

# CHAIN LENGTHS
# The first correction assumes 20 ps a chain buffer; later ones
# use the delay that the RAM's own last change gave. Rounds stop when no
# count changes, or after four.
set ::ram_step 20.0
for {set round 1} {$round <= 4} {incr round} {
  set changed 0
  for {set index 0} {$index < [llength $::rams]} {incr index} {
    set entry [lindex $::rams $index]
    set count [dict get $entry count]
    set arrival [ram_arrival [dict get $entry ram]]
    set step $::ram_step
    if {[dict exists $entry last_count] && [dict get $entry last_count] != $count} {
      set measured [expr {($arrival - [dict get $entry last_arrival]) / ($count - [dict get $entry last_count])}]
      if {$measured > 5.0} {
        set step $measured
      }
    }
    dict set entry last_count $count
    dict set entry last_arrival $arrival
    set wanted [expr {$count + int(round(([dict get $entry target] - $arrival) / $step))}]
    set wanted [expr {max([dict get $entry minimum], $wanted)}]
    lset ::rams $index $entry
    if {$wanted != $count} {
      dict set entry count $wanted
      lset ::rams $index $entry
      build_branch $index
      incr changed
    }
  }
  if {!$changed} {
    break
  }
  global_connect
  update_estimate
}

foreach entry $::rams {
  puts [format "RAM %s: read setup %.1f, write setup %.1f, write hold %.1f ps on %.1f ps; target %.1f ps,\
    clocked at %.1f ps through %d chain buffers" \
    [[dict get $entry ram] getName] [dict get $entry read_setup] [dict get $entry write_setup] \
    [dict get $entry write_hold] [dict get $entry first_arrival] [dict get $entry target] \
    [ram_arrival [dict get $entry ram]] [dict get $entry count]]
}
puts "RAM clock branch: [llength $trunk_insts] trunk buffers from the clk port"
