# DOMAIN BALANCE
# The tree builder balances the branches under the clock gates against the
# ungated one a whole buffer at a time, and their mean arrivals end up to
# 30 ps apart. Each branch gets a chain of delay buffers in front of its
# root pin (a clock gate's CLK, or the input of each of the ungated
# branch's first buffers), chosen from a few chains of LVT buffers whose
# delays differ by 2 to 5 ps (one buffer adds 25 to 41 ps, by its size), so
# that every mean comes within a few picoseconds of one target.
# A clock gate whose CLK hangs on a net of more than 25 um of spread always gets at least one buffer beside it: in run R12 lane 1's gate
# sat at the end of a 155 um leaf wire, with 74 ps of slew at its CLK at TT
# against the sign-off's 60, and its branch read 11 ps later in the flow's
# estimate than in sign-off.
set block [ord::get_db_block]
set ::gate_feed_um 25.0
set ::domain_chains {
  {}
  {BUFx6f_ASAP7_75t_L} {BUFx12f_ASAP7_75t_L} {BUFx3_ASAP7_75t_L}
  {BUFx2_ASAP7_75t_L} {BUFx12_ASAP7_75t_L} {BUFx4_ASAP7_75t_L}
  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L}
  {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L}
}

# What a tree net reaches through buffers alone: registers, and whether a
# clock gate is among its sinks
proc reach {net} {
  set registers 0
  set gates 0
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[is_register $iterm]} {
        incr registers
      } elseif {[string match ICG* $master_name]} {
        incr gates
      } elseif {[string match BUF* $master_name]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return [list $registers $gates]
}

# The input pins of the highest tree buffers whose branches hold ungated
# registers and no clock gate
proc ungated_roots {net} {
  set roots {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_tree_cell $iterm]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    lassign [reach $out] registers gates
    if {$gates} {
      lappend roots {*}[ungated_roots $out]
    } elseif {$registers} {
      lappend roots $iterm
    }
  }
  return $roots
}

# The pins that feed a branch: a clock gate's CLK, or the roots of the
# ungated branches.
proc domain_roots {domain} {
  set block [ord::get_db_block]
  if {$domain ne "port"} {
    return [list [[$block findInst $domain] findITerm CLK]]
  }
  set roots [ungated_roots [[$block findBTerm clk] getNet]]
  if {![llength $roots]} {
    error "no tree buffer leads to ungated registers alone"
  }
  return $roots
}

# A chain of buffers named PREFIX_INDEX_STEP goes in front of a root pin,
# beside its cell; remove_chain takes away the buffers of that prefix that
# lie right in front of the pin.
proc insert_chain {iterm masters prefix index} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  $iterm disconnect
  set step 0
  foreach master_name $masters {
    incr step
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name"
    }
    set buffer [odb::dbInst_create $block $master "${prefix}_${index}_$step"]
    set out [odb::dbNet_create $block "${prefix}_${index}_net_$step"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation [expr {$x - $step * [ord::microns_to_dbu 2.0]}] $y
    $buffer setPlacementStatus PLACED
    set net $out
  }
  $iterm connect $net
}

proc remove_chain {iterm prefix} {
  while 1 {
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match ${prefix}_* [[$driver getInst] getName]]} {
      return
    }
    set driver [$driver getInst]
    set input [[$driver findITerm A] getNet]
    $iterm disconnect
    foreach pin [$driver getITerms] {
      $pin disconnect
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $iterm connect $input
  }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Parasitics of the nets from a root pin up through its chain, and the
# timer brought up to date incrementally. On R12's tree database this gave
# the same branch mean as a full estimate and timing update, in 2 s
# against 25.
proc refresh_root {iterm prefix} {
  while 1 {
    est::estimate_parasitic_net [get_nets -of_objects [get_pins [pin_name $iterm]]]
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL" || ![string match ${prefix}_* [[$driver getInst] getName]]} {
      return
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

proc set_chain {roots masters prefix} {
  foreach root $roots {
    remove_chain $root $prefix
    if {[llength $masters]} {
      insert_chain $root $masters $prefix $::delay_index
      incr ::delay_index
    }
    refresh_root $root $prefix
  }
  sta::find_timing_cmd 0
}

proc registers_mean {registers} {
  set sum 0.0
  set count 0
  foreach inst $registers {
    set arrival [clock_arrival $inst]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "no clock arrival at [llength $registers] registers"
  }
  return [expr {$sum / $count}]
}

# Spread of a net's pins, in um
proc net_spread {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# The chain of a dict of options {mean chain} that comes nearest to a
# target; among those within 0.5 ps, the shortest.
proc best_option {options target} {
  set best {}
  foreach option $options {
    lassign $option mean chain
    set error [expr {abs($mean - $target)}]
    if {![llength $best] || $error < [lindex $best 0] - 0.5
        || ($error < [lindex $best 0] + 0.5 && [llength $chain] < [llength [lindex $best 2]])} {
      set best [list $error $mean $chain]
    }
  }
  return $best
}

# The target at which the largest distance of any branch's best chain is
# least, with COST ps a buffer added to it
proc best_target {all_options weights cost_per_buffer} {
  set best_target ""
  set best_cost ""
  dict for {name options} $all_options {
    foreach option $options {
      set target [lindex $option 0]
      set worst 0.0
      set buffers 0
      dict for {other other_options} $all_options {
        lassign [best_option $other_options $target] error mean chain
        set worst [expr {max($worst, $error)}]
        incr buffers [expr {[llength $chain] * [dict get $weights $other]}]
      }
      set cost [expr {$worst + $cost_per_buffer * $buffers}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best_target $target
      }
    }
  }
  return $best_target
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
set ::delay_index 0
set ::domain_registers [dict create]
foreach net [lrange [clock_network] 1 end] {
  set domain ""
  foreach iterm [$net getITerms] {
    if {![is_register $iterm]} continue
    if {$domain eq ""} {
      set domain [clock_domain $net]
    }
    dict lappend ::domain_registers $domain [$iterm getInst]
  }
}
set ::domain_roots [dict create]
set feed [dict create]
set weights [dict create]
dict for {domain registers} $::domain_registers {
  dict set ::domain_roots $domain [domain_roots $domain]
  dict set weights $domain [llength [dict get $::domain_roots $domain]]
  set spread 0.0
  if {$domain ne "port"} {
    set spread [net_spread [[lindex [dict get $::domain_roots $domain] 0] getNet]]
  }
  dict set feed $domain [expr {$spread > $::gate_feed_um}]
  if {[dict get $feed $domain]} {
    puts [format "Clock gate %s: CLK net spreads %.1f um, a buffer beside it" $domain $spread]
  }
}

# Each branch's mean with each chain, measured one branch at a time
set options [dict create]
dict for {domain registers} $::domain_registers {
  set roots [dict get $::domain_roots $domain]
  foreach chain $::domain_chains {
    if {![llength $chain] && [dict get $feed $domain]} continue
    set_chain $roots $chain clkdelay
    dict lappend options $domain [list [registers_mean $registers] $chain]
  }
  set_chain $roots {} clkdelay
  puts "Clock domain $domain: [join [lmap option [dict get $options $domain] {format %.1f [lindex $option 0]}] { }]"
}

set target [best_target $options $weights 0.2]
puts [format "Branch target %.1f ps" $target]
dict for {domain domain_options} $options {
  lassign [best_option $domain_options $target] error mean chain
  set_chain [dict get $::domain_roots $domain] $chain clkdelay
}
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
dict for {domain domain_options} $options {
  lassign [best_option $domain_options $target] error mean chain
  puts [format "Clock domain %s: mean %.1f ps (%.1f alone), target %.1f, chain {%s}" $domain \
    [registers_mean [dict get $::domain_registers $domain]] $mean $target $chain]
}
