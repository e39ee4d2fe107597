set block [ord::get_db_block]

# RAM CLOCK PINS
# Each RAM clock pin joins the leaf net of the nearest register that the tree
# reaches from the clock port through buffers alone, not through a clock
# gate, so the RAM is clocked in every cycle and with the registers beside
# it.
proc leaf_nets {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  set pending [list $port_net]
  set nets {}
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
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name]} {
        lappend nets [list [$inst getLocation] $net]
      }
    }
  }
  return $nets
}

set leaves [leaf_nets]
if {[llength $leaves] == 0} {
  error "no register is reached from the clock port through buffers alone"
}

# A leaf net reaches the RAM pin over 25 to 70 um, which made the RAM clock
# 45 ps late with a 100 ps slew. Each RAM gets its own tree buffer beside its
# clock pin instead, driven from the net above the chosen leaf, so that it
# stands in for a leaf buffer.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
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
  set parent_net NULL
  foreach driver [$best_net getITerms] {
    if {[$driver isOutputSignal]} {
      set parent_net [[[$driver getInst] findITerm A] getNet]
    }
  }

  set name "ram_clkbuf_$index"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set ram_net [odb::dbNet_create $block "ram_clk_$index"]
  $ram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $ram_net
  $iterm connect $ram_net
  $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] - [ord::microns_to_dbu 4.5]}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "RAM %s clocked by %s from %s, %.1f um from its nearest register" \
    [$ram getName] $name [$parent_net getName] [ord::dbu_to_microns $best_distance]]
  incr index
}
global_connect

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
