# GROUP BALANCE
# Within a branch the tree builder's groups of leaves (the leaf buffers
# that one buffer drives) are not balanced either: in run R12 at SS the
# ungated branch's groups had mean arrivals from 389 to 435 ps, the late
# ones driving 8 to 20 leaf buffers with input slews of 37 to 88 ps, the
# early ones 1 to 5. Each group that is early gets a chain of buffers in
# front of the buffer that drives it (sourced after domain_balance.tcl,
# whose procedures it uses). The delay of each chain is measured on a few
# groups and taken as the same for all; one more round then corrects the
# groups that missed the target by more than 4 ps with the delays measured.
set ::group_chains {
  {}
  {BUFx6f_ASAP7_75t_L} {BUFx12f_ASAP7_75t_L} {BUFx3_ASAP7_75t_L}
  {BUFx2_ASAP7_75t_L} {BUFx12_ASAP7_75t_L} {BUFx4_ASAP7_75t_L}
  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L}
  {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L}
}

# Groups: the net above each leaf, with the input pin of its driver as root
proc leaf_groups {} {
  set groups [dict create]
  foreach net [lrange [clock_network] 1 end] {
    set leaf_registers {}
    set tree 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_tree_cell $iterm]} {
        set tree 1
      } elseif {[is_register $iterm]} {
        lappend leaf_registers [$iterm getInst]
      }
    }
    if {$tree || ![llength $leaf_registers]} continue
    set leaf_driver [driver_of $net]
    if {$leaf_driver eq "NULL"} continue
    set leaf_inst [$leaf_driver getInst]
    set input [$leaf_inst findITerm A]
    if {$input eq "NULL"} {
      set input [$leaf_inst findITerm CLK]
    }
    set parent [$input getNet]
    set driver [driver_of $parent]
    if {$driver eq "NULL"} continue
    set root_inst [$driver getInst]
    set root [$root_inst findITerm A]
    if {$root eq "NULL"} {
      set root [$root_inst findITerm CLK]
    }
    set key [$parent getName]
    if {![dict exists $groups $key]} {
      dict set groups $key [dict create root $root registers {}]
    }
    set group [dict get $groups $key]
    dict lappend group registers {*}$leaf_registers
    dict set groups $key $group
  }
  return $groups
}

proc group_report {groups target label} {
  set worst 0.0
  set late 0
  set early 0
  dict for {key group} $groups {
    set error [expr {[registers_mean [dict get $group registers]] - $target}]
    set worst [expr {max($worst, abs($error))}]
    if {abs($error) > 8.0} {
      puts [format "  group %s: %d registers, %+.1f ps, chain {%s}" $key \
        [llength [dict get $group registers]] $error [dict get $::group_chosen $key]]
    }
    if {$error > 4.0} {incr late}
    if {$error < -4.0} {incr early}
  }
  puts [format "Group balance %s: %d groups, target %.1f ps, worst distance %.1f ps, %d over 4 ps late, %d early" \
    $label [dict size $groups] $target $worst $late $early]
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
set groups [leaf_groups]
set base [dict create]
set sizes {}
dict for {key group} $groups {
  dict set base $key [registers_mean [dict get $group registers]]
  lappend sizes [list [llength [dict get $group registers]] $key]
}

# Delay of each chain, on the four groups nearest the median size
set sizes [lsort -integer -index 0 $sizes]
set middle [expr {[llength $sizes] / 2}]
set samples [lmap entry [lrange $sizes [expr {max(0, $middle - 2)}] [expr {$middle + 1}]] {lindex $entry 1}]
set delays [dict create]
foreach chain $::group_chains {
  set total 0.0
  foreach key $samples {
    set group [dict get $groups $key]
    set_chain [list [dict get $group root]] $chain clkgroup
    set total [expr {$total + [registers_mean [dict get $group registers]] - [dict get $base $key]}]
    set_chain [list [dict get $group root]] {} clkgroup
  }
  dict set delays $chain [expr {$total / [llength $samples]}]
  puts [format "Group chain {%s}: %.1f ps on %d groups" $chain [dict get $delays $chain] [llength $samples]]
}

set options [dict create]
set weights [dict create]
dict for {key mean} $base {
  dict set options $key [lmap chain $::group_chains {list [expr {$mean + [dict get $delays $chain]}] $chain}]
  dict set weights $key 1
}
set target [best_target $options $weights 0.02]
set chosen [dict create]
set ::group_chosen $chosen
dict for {key group} $groups {
  lassign [best_option [dict get $options $key] $target] error mean chain
  dict set chosen $key $chain
  dict set ::group_chosen $key $chain
  set_chain [list [dict get $group root]] $chain clkgroup
}
estimate_parasitics -placement
report_worst_slack -max -digits 1
group_report $groups $target "round 1"

# Correction, in up to three rounds: the chain whose measured delay is
# nearest to what the group still needs. Chains put in together read a few
# picoseconds earlier than each alone (the new buffers load the nets above).
for {set round 2} {$round <= 4} {incr round} {
  set corrected 0
  dict for {key group} $groups {
    set mean [registers_mean [dict get $group registers]]
    if {abs($mean - $target) <= 4.0} continue
    set chain [dict get $chosen $key]
    set wanted [expr {[dict get $delays $chain] + $target - $mean}]
    set best $chain
    set best_error [expr {abs($mean - $target)}]
    foreach other $::group_chains {
      set error [expr {abs([dict get $delays $other] - $wanted)}]
      if {$error < $best_error - 2.0} {
        set best $other
        set best_error $error
      }
    }
    if {$best ne $chain} {
      set_chain [list [dict get $group root]] $best clkgroup
      dict set chosen $key $best
      dict set ::group_chosen $key $best
      incr corrected
    }
  }
  global_connect
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  group_report $groups $target "round $round ($corrected changed)"
  if {!$corrected} break
}
set buffers 0
dict for {key chain} $chosen {
  incr buffers [llength $chain]
}
puts "Group balance: $buffers buffers in front of [dict size $groups] groups"
