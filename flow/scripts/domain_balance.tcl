# DOMAIN BALANCE
# The tree builder balances the branches under the clock gates against the
# ungated one a whole buffer at a time, and their mean arrivals end up to
# 30 ps apart. Each branch whose registers are clocked early on average
# gets delay buffers in front of its root pin (a clock gate's CLK, or the
# input of the ungated branch's first buffer), so that every mean comes
# within a few picoseconds of the latest one.
set block [ord::get_db_block]
set ::domain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc domain_means {} {
  set sums [dict create]
  foreach net [lrange [clock_network] 1 end] {
    set domain ""
    foreach iterm [$net getITerms] {
      if {![is_register $iterm]} continue
      if {$domain eq ""} {
        set domain [clock_domain $net]
      }
      set arrival [clock_arrival [$iterm getInst]]
      if {$arrival eq ""} continue
      dict lappend sums $domain $arrival
    }
  }
  set means [dict create]
  dict for {domain arrivals} $sums {
    dict set means $domain [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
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

proc insert_delay {iterm count index} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  $iterm disconnect
  for {set step 1} {$step <= $count} {incr step} {
    set buffer [odb::dbInst_create $block $::domain_master "clkdelay_${index}_$step"]
    set out [odb::dbNet_create $block "clkdelay_${index}_net_$step"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation [expr {$x - $step * [ord::microns_to_dbu 2.0]}] $y
    $buffer setPlacementStatus PLACED
    set net $out
  }
  $iterm connect $net
}

# Every branch aims at the latest mean before any change, with the number
# of delay buffers that brings its mean before any change nearest to it.
# The first round assumes 28 ps a buffer; once a branch has had buffers,
# the delay that they gave it is kept as its step, also after they are
# removed again, so that a branch does not swing between two counts (in
# run R10 lane 1 got one buffer, lost it and got it again, and ended 38 ps
# late).
proc remove_delay {iterm} {
  set net [$iterm getNet]
  set driver [[driver_of $net] getInst]
  if {![string match clkdelay_* [$driver getName]]} {
    return 0
  }
  set input [[$driver findITerm A] getNet]
  $iterm disconnect
  foreach pin [$driver getITerms] {
    $pin disconnect
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  $iterm connect $input
  return 1
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
set ::delay_index 0
set added [dict create]
set steps [dict create]
set before [domain_means]
set means $before
set latest [tcl::mathfunc::max {*}[dict values $before]]
set roots [dict create]
dict for {domain mean} $before {
  dict set roots $domain [domain_roots $domain]
}
for {set round 1} {$round <= 3} {incr round} {
  set changed 0
  dict for {domain mean} $means {
    set count 0
    if {[dict exists $added $domain]} {
      set count [dict get $added $domain]
    }
    if {$count > 0} {
      set measured [expr {($mean - [dict get $before $domain]) / $count}]
      if {$measured > 5.0} {
        dict set steps $domain $measured
      }
    }
    set step [expr {[dict exists $steps $domain] ? [dict get $steps $domain] : 28.0}]
    set wanted [expr {max(0, int(round(($latest - [dict get $before $domain]) / $step)))}]
    if {$wanted > $count} {
      foreach root [dict get $roots $domain] {
        insert_delay $root [expr {$wanted - $count}] $::delay_index
        incr ::delay_index
      }
    } elseif {$wanted < $count} {
      foreach root [dict get $roots $domain] {
        for {set index $wanted} {$index < $count} {incr index} {
          remove_delay $root
        }
      }
    }
    if {$wanted != $count} {
      dict set added $domain $wanted
      incr changed
    }
  }
  if {!$changed} break
  global_connect
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  set means [domain_means]
}
dict for {domain mean} $means {
  puts [format "Clock domain %s: mean %.1f ps, %.1f ps before, %d delay buffers" $domain $mean \
    [dict get $before $domain] [expr {[dict exists $added $domain] ? [dict get $added $domain] : 0}]]
}
