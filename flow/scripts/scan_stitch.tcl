set block [ord::get_db_block]
set chains 8

proc location_of {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A port buffer for each new chain end is placed at its pin, and detailed
# placement legalises it.
proc new_buffer {name input output pin} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set box [$pin getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$box xMin]))}]
  $buffer setLocation $x [$core yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Logic left without loads after a cut goes, back to its tie cell.
proc remove_dangling {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {[llength [$net getITerms]] > ($driver ne "NULL")} {
      return
    }
    set next NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# CHAIN MEMBERS
# Chains are cut from the flops sorted west to east, so chain i lies above
# its pins. Each chain runs north through the west half of its stripe and
# back south through the east half, in rows of 2.7 um taken alternately
# east and west.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [concat [location_of $inst] [list $inst]]
  }
}
set flops [lsort -real -index 0 $flops]
set count [llength $flops]
if {$count < $chains} {
  error "only $count scan flops for $chains chains"
}

proc serpentine {members direction} {
  set rows {}
  foreach member $members {
    dict lappend rows [expr {int(floor([lindex $member 1] / 2.7))}] $member
  }
  set order {}
  set east 1
  foreach row [lsort -integer -$direction [dict keys $rows]] {
    set sorted [lsort -real -index 0 [dict get $rows $row]]
    if {!$east} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set east [expr {!$east}]
  }
  return $order
}

# CHAIN STITCHING
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set stripe [lrange $flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set order [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] increasing] \
    [serpentine [lrange $stripe $half end] decreasing]]

  # Head: scan_in through its port buffer
  set in_pin [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_pin getNet]
  set head NULL
  foreach iterm [$in_net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set head [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$head eq "NULL"} {
    set head [odb::dbNet_create $block "scan_head_$chain"]
    new_buffer "scan_in_buffer_$chain" $in_net $head [lindex [$in_pin getBPins] 0]
  }

  set previous $head
  foreach member $order {
    set flop [lindex $member 2]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$flop getId]"]
      [$flop findITerm QN] connect $previous
    }
  }

  # Tail: the RTL ties scan_out low, so the tie is cut off and the last
  # flop drives the port buffer instead.
  set out_pin [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_pin getNet]
  set driver [driver_of $out_net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set cut [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set cut NULL
    if {$driver ne "NULL"} {
      set cut [odb::dbNet_create $block "scan_cut_$chain"]
      $driver disconnect
      $driver connect $cut
    }
    new_buffer "scan_out_buffer_$chain" $previous $out_net [lindex [$out_pin getBPins] 0]
  }
  remove_dangling $cut

  puts "Scan chain $chain: [llength $order] flops"
}

global_connect
