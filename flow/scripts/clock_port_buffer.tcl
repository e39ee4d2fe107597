# CLOCK INPUT BUFFER
# The clk port drives one BUFx12 beside its pin, and that buffer drives
# the nets that the port drove: the RAM branch's trunk, the register
# tree's root and the delay chains in front of the clock gates' branches.
# Without it, the port itself drove about 200 um of wire to those three
# (25.2 fF on the placement estimate of run R15's tree). A timing model
# gives that load as one lumped pin capacitance, so a driver in the chip
# saw a later clock at the model's pin than at the block's own pin: in run
# R14 the hand-off check found the models' clock 10 to 13 ps late (input
# setup optimistic, output setup and input hold pessimistic). With the
# buffer, the same check on R15's tree placement read 1.3 ps at most
# (run record R15, "Hand-off views"). Every branch sits behind the buffer,
# so the balance of the steps before is kept: all arrivals move together.
# The buffer is added after the tree steps and before the clock nets are
# fixed, so that the repairs see it and its nets are fixed with the rest.
set block [ord::get_db_block]
set port [$block findBTerm clk]
if {$port eq "NULL"} {
  error "clock input buffer: no clk port"
}
set port_net [$port getNet]
set loads [$port_net getITerms]
if {![llength $loads]} {
  error "clock input buffer: the clk port drives nothing"
}
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set buffer [odb::dbInst_create $block $master clkport_0]
set buffered [odb::dbNet_create $block clkport_net]
$buffered setSigType CLOCK
set rule [$port_net getNonDefaultRule]
if {$rule ne "NULL"} {
  $buffered setNonDefaultRule $rule
}

# The loads move to the buffer's output, also where an earlier step marked
# them dont_touch; the marks are restored after the move.
set port_touch [$port_net isDoNotTouch]
$port_net setDoNotTouch 0
foreach iterm $loads {
  set inst [$iterm getInst]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $buffered
  $inst setDoNotTouch $touch
}
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $buffered
$port_net setDoNotTouch $port_touch
# Its supply pins join VDD and VSS by the grid's connection rules, as for
# every cell that a step after the grid adds (run R16's sign-off found
# them on no net without this).
global_connect
foreach {pin net} {VDD VDD VSS VSS} {
  set supply [[$buffer findITerm $pin] getNet]
  if {$supply eq "NULL" || [$supply getName] ne $net} {
    error "clock input buffer: $pin is not on $net"
  }
}

# The buffer stands in the first row above the pin, centred on it, and the
# placement is legalized around it.
set pin_box [$port getBBox]
set core [$block getCoreArea]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$master getWidth] / 2}]
$buffer setLocation $x [$core yMin]
$buffer setPlacementStatus PLACED
detailed_placement
set location [$buffer getLocation]
puts [format "Clock input buffer %s (%s) at (%.2f, %.2f) um drives %d loads; the clk port drives %d pin" \
  [$buffer getName] [$master getName] [ord::dbu_to_microns [lindex $location 0]] \
  [ord::dbu_to_microns [lindex $location 1]] [llength $loads] [llength [$port_net getITerms]]]
