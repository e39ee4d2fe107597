set block [ord::get_db_block]
set chains 8

proc flop_on {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

for {set chain 0} {$chain < $chains} {incr chain} {
  # Members in their present order, from the scan_in port buffer on
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head NULL
  foreach iterm [$in_net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set head [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$head eq "NULL"} {
    error "scan chain $chain: no buffer behind scan_in\[$chain\]"
  }
  set members {}
  set net $head
  while {[set flop [flop_on $net]] ne "NULL"} {
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
  }
  set tail NULL
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      set tail [$iterm getInst]
    }
  }
  if {$tail eq "NULL" || ![llength $members]} {
    error "scan chain $chain: [llength $members] flops and no scan_out buffer at its end"
  }

  # New order: leaf nets by the mean position of their flops in the chain
  set position {}
  set index 0
  foreach flop $members {
    dict lappend position [[[$flop findITerm CLK] getNet] getName] $index
    incr index
  }
  set keyed {}
  set index 0
  foreach flop $members {
    set places [dict get $position [[[$flop findITerm CLK] getNet] getName]]
    lappend keyed [list [expr {double([tcl::mathop::+ {*}$places]) / [llength $places]}] $index $flop]
    incr index
  }
  set order [lmap entry [lsort -real -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

  # Restitch
  foreach flop $members {
    [$flop findITerm SI] disconnect
  }
  set previous $head
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set input [$tail findITerm A]
  $input disconnect
  $input connect $previous

  set links 0
  set shared 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    incr links
    if {[[[[lindex $order $i] findITerm CLK] getNet] getName] eq [[[[lindex $order [expr {$i - 1}]] findITerm CLK] getNet] getName]} {
      incr shared
    }
  }
  puts "Scan chain $chain: [llength $order] flops on [dict size $position] leaf nets, $shared of $links links inside one leaf"
}
