# LEAF SPLIT
# The tree builder's clusters reach 27 to 51 registers on one leaf buffer,
# and in run R10 four such leaves (BUFx6f with 27, 31 and 36 registers,
# BUFx12 with 51) gave 66 clock pins over the sign-off's 60 ps slew limit
# at TT, up to 83.8 ps, and leaves of 17 and 24 registers reached 57.4
# and 59.6 ps. In run R12, with at most 20 registers a leaf, one leaf of
# 20 reached 60.0 ps (each register adds about 1 ps). Each leaf with more
# than 16 registers is split: its registers are sorted along the longer side of their
# bounding box and cut into equal groups of at most 16, and
# each group after the first gets a copy of the leaf buffer, driven from
# the same net and placed at the group's centre. The sink balance that
# follows adds no register to a leaf that holds 16.
set block [ord::get_db_block]
set ::leaf_max 16
set leaf_split 16

proc leaf_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_tree_cell $iterm]} {
      return {}
    }
    if {[is_register $iterm]} {
      lappend registers $iterm
    }
  }
  return $registers
}

set splits 0
set added 0
foreach net [lrange [clock_network] 1 end] {
  set registers [leaf_registers $net]
  set count [llength $registers]
  if {$count <= $::leaf_max} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  set driver_inst [$driver getInst]
  set input [[$driver_inst findITerm A] getNet]
  if {$input eq "NULL"} continue
  set xs {}
  set ys {}
  set points {}
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend points [list $x $y $iterm]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set groups [expr {int(ceil(double($count) / $leaf_split))}]
  set size [expr {int(ceil(double($count) / $groups))}]
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $points [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {![llength $members]} continue
    set name "clksplit_${splits}_$group"
    set buffer [odb::dbInst_create $block [$driver_inst getMaster] $name]
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $out
    set sx 0
    set sy 0
    foreach member $members {
      lassign $member x y iterm
      $iterm disconnect
      $iterm connect $out
      incr sx $x
      incr sy $y
    }
    $buffer setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts [format "Leaf %s: %d registers split into %d groups" [$net getName] $count $groups]
  incr splits
}
puts "Leaf split: $splits leaves over $::leaf_max registers, $added leaf buffers added"
if {$added} {
  global_connect
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
}

# BRANCH SPLIT
# A buffer that drives many leaf buffers passes a slow edge to all of them:
# in run R12 the ungated branch's buffers with 8 to 20 leaf buffers had
# input slews at the leaves of 37 to 88 ps at SS and their groups came 25
# to 45 ps later than those with 1 to 5. A tree buffer (clkbuf_*) that
# drives more than 8 tree buffers and nothing else is split the same way
# as a leaf, into groups of at most 8, each after the first on a copy of
# the buffer driven from the same net, where a buffer drives that net.
set branch_max 8
set branch_splits 0
set branch_added 0
foreach net [lrange [clock_network] 1 end] {
  set buffers {}
  set other 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master_name]} {
      lappend buffers $iterm
    } else {
      incr other
    }
  }
  set count [llength $buffers]
  if {$other || $count <= $branch_max} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  set driver_inst [$driver getInst]
  if {![string match clkbuf_* [$driver_inst getName]]} continue
  set input [[$driver_inst findITerm A] getNet]
  if {$input eq "NULL"} continue
  # A clock gate would drive the copies itself, and its weak output would
  # slow the whole branch (run R13's first trial: the scale branch 25 ps
  # late at SS)
  set input_driver [driver_of $input]
  if {$input_driver eq "NULL" || ![string match BUF* [[[$input_driver getInst] getMaster] getName]]} continue
  set xs {}
  set ys {}
  set points {}
  foreach iterm $buffers {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend points [list $x $y $iterm]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set groups [expr {int(ceil(double($count) / $branch_max))}]
  set size [expr {int(ceil(double($count) / $groups))}]
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $points [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {![llength $members]} continue
    set name "clkbranch_${branch_splits}_$group"
    set buffer [odb::dbInst_create $block [$driver_inst getMaster] $name]
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $out
    set sx 0
    set sy 0
    foreach member $members {
      lassign $member x y iterm
      $iterm disconnect
      $iterm connect $out
      incr sx $x
      incr sy $y
    }
    $buffer setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
    $buffer setPlacementStatus PLACED
    incr branch_added
  }
  puts [format "Branch %s: %d tree buffers split into %d groups" [$net getName] $count $groups]
  incr branch_splits
}
puts "Branch split: $branch_splits buffers over $branch_max tree buffers, $branch_added buffers added"
if {$branch_added} {
  global_connect
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
}
