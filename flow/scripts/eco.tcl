source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

proc eco_report {tag} {
  # Worst over both corners: setup binds at the slow one, hold at the fast.
  puts "ECO $tag:"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

# PARASITICS
# The final report of the base run read the same extraction and gave the
# sign-off's SS setup slack to 0.1 ps. The extraction comes from a session
# of its own (eco_extract.tcl), since extract_parasitics removes the
# router's patches from the database that this session writes.
set spef $::env(RESULTS_DIR)/5_4_eco.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(RESULTS_DIR)/5_route_base.odb]} {
  error "no extraction of the base database newer than it: $spef"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
eco_report before

# SWAPS
# Cells on near-critical paths change to the SLVT twin of their master. A
# twin qualifies only with the same size and the same pin shapes, so that no
# wire changes and the stock finishing steps can follow without routing.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc vt_twin {master vt} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $name -> base own]} {
    return ""
  }
  if {$own eq $vt} { return "" }
  set twin [$::db findMaster ${base}_ASAP7_75t_$vt]
  if {$twin eq "NULL"
      || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]
      || [pin_shapes $twin] ne [pin_shapes $master]} {
    return ""
  }
  return $twin
}

proc slvt_twin {master} {
  if {[regexp {_SL$} [$master getName]]} { return "" }
  return [vt_twin $master SL]
}

# Registers, clock gates, the clock network and hold buffers stay as they are.
proc swappable {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$inst isDoNotTouch]} { return 0 }
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} { return 0 }
  if {[regexp {(^|/)(hold|clk|delaybuf|ram_clk)} $name]} { return 0 }
  return 1
}

proc inst_setup_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

set ::original [dict create]
proc swap_to {inst master} {
  set name [$inst getName]
  if {![dict exists $::original $name]} {
    dict set ::original $name [$inst getMaster]
  }
  $inst swapMaster $master
}

proc path_insts {path_end} {
  set insts {}
  foreach pin [[$path_end path] pins] {
    # Ports and hierarchical pins have no cell of the database.
    if {[catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst] || $inst eq "NULL"} continue
    if {[lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  return $insts
}

# CLOCK TRIM
# The tree step balances its branches on estimated wires. Routed, lane 1's
# branch came out late: in run R16 at FF its registers' late arrivals ran
# from 245.3 to 276.8 ps against a mean of 248.4 over all registers
# (make report-clock-tree), because its gate's root buffer drives 14
# branch buffers over 178 um of wire and the far ones get their edge 15 ps
# after the near ones. The sign-off's port register skew, which in mode
# shift takes every register, read 26.0 ps at FF against the goal of 25.
# Here, on the routed wires, the latest register's clock path is sped up
# one buffer at a time: the buffer nearest the root whose registers all
# arrive at or after the mean changes to its SLVT twin, which keeps every
# wire, until no register is more than ECO_SKEW_TARGET ps after the mean
# at either corner that this session reads (late arrivals, slow and fast,
# each against its own corner's mean). In run R20 the trim read the slow
# corner only: the latest register stood 22.5 ps after the mean there and
# 29.1 ps after it at FF in the sign-off, where the goal is 25 ps.
# Setup and hold of the steps below see the trimmed tree.
proc trim_sinks_below {inst} {
  set found {}
  set pending [list $inst]
  while {[llength $pending]} {
    set cell [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set out [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]
    set net [[$cell findITerm $out] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $iterm
      } elseif {[string match BUF* $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        lappend pending $load
      }
    }
  }
  return $found
}

# Late arrival of the rising edge at a register's clock pin at each
# corner, in ps. The timer keeps one path a corner at the pin; its tag
# names the corner.
proc trim_arrivals {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/CLK]
  set vertex [lindex [$pin vertices] 0]
  set result [dict create]
  set iter [$vertex path_iterator rise max]
  while {[$iter has_next]} {
    set path [$iter next]
    set corner [lindex [$path tag] 1]
    set arrival [expr {[$path arrival] * 1e12}]
    if {![dict exists $result $corner] || $arrival > [dict get $result $corner]} {
      dict set result $corner $arrival
    }
  }
  $iter finish
  foreach corner {slow fast} {
    if {![dict exists $result $corner]} {
      error "ECO clock trim: no $corner arrival at [get_full_name $pin]"
    }
  }
  return $result
}

# The clock path of a register, from its leaf buffer up to the port
proc trim_path {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq "NULL"} break
    lappend cells $driver
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return $cells
}

set skew_target $::env(ECO_SKEW_TARGET)
set trim_sinks {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend trim_sinks [$inst findITerm CLK]
  }
}
set below [dict create]
set trimmed {}
for {set round 1} {$round <= 40} {incr round} {
  # The slack report brings the timing up to date after the last swap.
  report_worst_slack -max -digits 1
  set arrivals [dict create]
  set sums [dict create slow 0.0 fast 0.0]
  foreach iterm $trim_sinks {
    set both [trim_arrivals $iterm]
    dict set arrivals $iterm $both
    foreach corner {slow fast} {
      dict set sums $corner [expr {[dict get $sums $corner] + [dict get $both $corner]}]
    }
  }
  set means [dict create]
  foreach corner {slow fast} {
    dict set means $corner [expr {[dict get $sums $corner] / [llength $trim_sinks]}]
  }
  set latest ""
  set late_corner ""
  set late_by -1e30
  dict for {iterm both} $arrivals {
    foreach corner {slow fast} {
      set by [expr {[dict get $both $corner] - [dict get $means $corner]}]
      if {$by > $late_by} { set late_by $by; set latest $iterm; set late_corner $corner }
    }
  }
  set mean [dict get $means $late_corner]
  puts [format "ECO clock trim round %d: register mean %.1f ps slow, %.1f ps fast; latest %.1f ps (+%.1f) at %s, %s" \
    $round [dict get $means slow] [dict get $means fast] [dict get $arrivals $latest $late_corner] $late_by \
    [[$latest getInst] getName] $late_corner]
  if {$late_by <= $skew_target} break
  # The buffer nearest the root whose registers all arrive at or after the mean
  set choice ""
  foreach cell [trim_path $latest] {
    if {![string match BUF* [[$cell getMaster] getName]]} continue
    if {[slvt_twin [$cell getMaster]] eq ""} continue
    if {![dict exists $below $cell]} { dict set below $cell [trim_sinks_below $cell] }
    set early 1e30
    foreach iterm [dict get $below $cell] {
      set early [expr {min($early, [dict get $arrivals $iterm $late_corner])}]
    }
    if {$early >= $mean} { set choice $cell }
  }
  if {$choice eq ""} {
    puts "ECO clock trim: no buffer on the path of [[$latest getInst] getName] left to trim"
    break
  }
  set touch [$choice isDoNotTouch]
  $choice setDoNotTouch 0
  swap_to $choice [slvt_twin [$choice getMaster]]
  $choice setDoNotTouch $touch
  lappend trimmed [$choice getName]
  puts "ECO clock trim: [$choice getName] to [[$choice getMaster] getName], [llength [dict get $below $choice]] registers"
}
puts "ECO clock trim: [llength $trimmed] clock buffers to SLVT"
eco_report trim

# SETUP
set setup_margin $::env(ECO_SETUP_MARGIN)
for {set pass 1} {$pass <= 8} {incr pass} {
  set ends [find_timing_paths -path_delay max -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $setup_margin]
  set swaps 0
  foreach end $ends {
    foreach inst [path_insts $end] {
      if {![swappable $inst]} continue
      set twin [slvt_twin [$inst getMaster]]
      if {$twin eq ""} continue
      swap_to $inst $twin
      incr swaps
    }
  }
  puts "ECO setup pass $pass: [llength $ends] endpoints under $setup_margin ps, $swaps cells to SLVT"
  if {!$swaps} break
}
eco_report setup

# HOLD
# A swap that leaves a fast-corner path under the hold floor is undone.
set hold_floor $::env(ECO_HOLD_FLOOR)
for {set pass 1} {$pass <= 8} {incr pass} {
  set ends [find_timing_paths -path_delay min -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $hold_floor]
  set undone 0
  foreach end $ends {
    foreach inst [path_insts $end] {
      set name [$inst getName]
      if {[dict exists $::original $name]} {
        $inst swapMaster [dict get $::original $name]
        dict unset ::original $name
        incr undone
      }
    }
  }
  puts "ECO hold pass $pass: [llength $ends] endpoints under $hold_floor ps, $undone swaps undone"
  if {!$undone} break
}

# SLEW
# Each pin over its limit at either corner gets an SLVT driver.
with_output_to_variable text {report_check_types -max_slew -violators}
set slew_swaps 0
foreach line [split $text \n] {
  if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    if {[catch {sta::sta_to_db_inst [get_cells -of_objects $driver]} inst] || $inst eq "NULL"} continue
    if {![swappable $inst]} continue
    set twin [slvt_twin [$inst getMaster]]
    if {$twin ne ""} {
      swap_to $inst $twin
      incr slew_swaps
    }
  }
}
puts "ECO slew: $slew_swaps drivers to SLVT"

# SLEW BY LOAD CAPACITANCE
# Where a long wire, not the driver, makes the slew, an SLVT driver does
# not help. In run R13 one placement buffer's net (43 pins, 143 um of wire)
# gave its far pins 326.9 ps at FF against the 320 ps limit with 10 ps at
# the driver. Each load of a net with a pin over ECO_SLEW_FLOOR percent of
# the limit at either corner changes to its RVT twin, whose inputs have
# about 8% less capacitance than SLVT's and 4% less than LVT's, if its
# worst setup slack is more than ECO_SLEW_LOAD_SLACK ps; no wire changes.
# A changed load on a path that then falls under the setup margin changes
# back. The net of R13 carries the block's worst setup paths: its loads
# have 14 to 60 ps at SS. In own timing sessions of R14's final netlist and
# extraction, changing its loads with more than 40, 30, 25, 20 or 15 ps
# (10 to 18 of them) took its worst pin from 326.7 ps at FF to 322.0,
# 320.0, 318.5, 316.0 and 315.6 ps; 60 ps, the recovery's margin, left
# none. The loads keep their new masters in the steps below, which change
# no cell to a faster Vt than it has unless a setup path needs it.
set slew_floor [expr {320.0 * $::env(ECO_SLEW_FLOOR) / 100.0}]
set_max_transition $slew_floor [current_design]
with_output_to_variable text {report_check_types -max_slew -violators}
set slew_nets {}
foreach line [split $text \n] {
  if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set net [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
  if {$net ni $slew_nets} { lappend slew_nets $net }
}
set ::load_swaps [dict create]
foreach net $slew_nets {
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    if {[catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst] || $inst eq "NULL"} continue
    set name [$inst getName]
    if {![swappable $inst] || [dict exists $::load_swaps $name] || [dict exists $::original $name]} continue
    set twin [vt_twin [$inst getMaster] R]
    if {$twin eq ""} continue
    if {[inst_setup_slack $inst] <= $::env(ECO_SLEW_LOAD_SLACK)} continue
    dict set ::load_swaps $name [$inst getMaster]
    $inst swapMaster $twin
  }
}
puts "ECO slew: [llength $slew_nets] nets with pins over $slew_floor ps, [dict size $::load_swaps] loads to RVT"
for {set pass 1} {$pass <= 4} {incr pass} {
  set ends [find_timing_paths -path_delay max -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $setup_margin]
  set undone 0
  foreach end $ends {
    foreach inst [path_insts $end] {
      set name [$inst getName]
      if {[dict exists $::load_swaps $name]} {
        $inst swapMaster [dict get $::load_swaps $name]
        dict unset ::load_swaps $name
        incr undone
      }
    }
  }
  puts "ECO slew load setup pass $pass: [llength $ends] endpoints under $setup_margin ps, $undone loads back"
  if {!$undone} break
}
report_worst_slack -max -digits 1
# The design limit goes back to the Liberty limits alone.
set_max_transition 1000 [current_design]
report_check_types -max_slew -violators
set out [open $::env(RESULTS_DIR)/5_4_eco_loads.txt w]
dict for {name master} $::load_swaps {
  puts $out "$name [$master getName] [[[$block findInst $name] getMaster] getName]"
}
close $out

# SLVT SHARE
# The specification allows SLVT on at most 25% of the cells (fill, decap and
# tap cells aside, as make check-vt-mix counts). Synthesis and the repairs
# before this stage choose SLVT freely, so the share can end over the
# limit. Cells with the most setup slack at the slow corner change back to
# their LVT twin, which also has the same outline and pin shapes, until the
# share is at ECO_SLVT_TARGET percent. Only cells whose worst path keeps
# more than ECO_RECOVER_MARGIN ps of setup slack qualify, and the cells of
# this stage's own setup swaps stay SLVT. A recovered cell on a path that
# then falls under the setup margin, or whose net then breaks its slew
# limit, changes back to SLVT.
proc vt_counts {} {
  set total 0
  set slvt 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr total
    if {[regexp {_ASAP7_75t_SL$} [$master getName]]} { incr slvt }
  }
  return [list $total $slvt]
}

set slvt_target $::env(ECO_SLVT_TARGET)
set recover_margin $::env(ECO_RECOVER_MARGIN)
lassign [vt_counts] vt_total vt_slvt
set excess [expr {$vt_slvt - int(floor($slvt_target / 100.0 * $vt_total))}]
puts [format "ECO SLVT share before recovery: %d of %d cells, %.2f%%, %d over the %.1f%% target" \
  $vt_slvt $vt_total [expr {100.0 * $vt_slvt / $vt_total}] [expr {max(0, $excess)}] $slvt_target]
set recovered [dict create]
if {$excess > 0} {
  report_worst_slack -max -digits 1
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {_ASAP7_75t_SL$} [$master getName]]} continue
    if {![swappable $inst] || [dict exists $::original [$inst getName]]} continue
    set twin [vt_twin $master L]
    if {$twin eq ""} continue
    set slack [inst_setup_slack $inst]
    if {$slack <= $recover_margin || $slack >= 1e29} continue
    lappend candidates [list $slack $inst $master $twin]
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  puts "ECO SLVT recovery: [llength $candidates] SLVT cells with over $recover_margin ps of setup slack"
  foreach candidate [lrange $candidates 0 [expr {$excess - 1}]] {
    lassign $candidate slack inst master twin
    $inst swapMaster $twin
    dict set recovered [$inst getName] $master
  }
  # Recovered cells on paths under the setup margin go back to SLVT.
  for {set pass 1} {$pass <= 8} {incr pass} {
    set ends [find_timing_paths -path_delay max -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max $setup_margin]
    set undone 0
    foreach end $ends {
      foreach inst [path_insts $end] {
        set name [$inst getName]
        if {[dict exists $recovered $name]} {
          $inst swapMaster [dict get $recovered $name]
          dict unset recovered $name
          incr undone
        }
      }
    }
    puts "ECO SLVT recovery setup pass $pass: [llength $ends] endpoints under $setup_margin ps, $undone cells back to SLVT"
    if {!$undone} break
  }
  # Recovered drivers of pins over their slew limit go back to SLVT.
  with_output_to_variable text {report_check_types -max_slew -violators}
  set undone 0
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      if {[catch {sta::sta_to_db_inst [get_cells -of_objects $driver]} inst] || $inst eq "NULL"} continue
      set name [$inst getName]
      if {[dict exists $recovered $name]} {
        $inst swapMaster [dict get $recovered $name]
        dict unset recovered $name
        incr undone
      }
    }
  }
  puts "ECO SLVT recovery slew: $undone drivers back to SLVT"
}
lassign [vt_counts] vt_total vt_slvt
puts [format "ECO SLVT recovery: %d cells to LVT; share %d of %d cells, %.2f%%" \
  [dict size $recovered] $vt_slvt $vt_total [expr {100.0 * $vt_slvt / $vt_total}]]
set out [open $::env(RESULTS_DIR)/5_4_eco_recovered.txt w]
dict for {name master} $recovered {
  puts $out "$name [$master getName] [[[$block findInst $name] getMaster] getName]"
}
close $out
puts "ECO: [dict size $::original] cells swapped to SLVT in all"
set out [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
dict for {name master} $::original {
  puts $out "$name [$master getName] [[[$block findInst $name] getMaster] getName]"
}
close $out

# HOLD FIX
# The repairs before routing aim at 10 ps of hold, and routing can take
# that away: in run R10 a scan link from a staging register straight to
# the SI pin of a dequantizer register ended at -2.1 ps at FF, with no cell
# between the two flops. Each path that holds by less than the hold floor
# plus 2 ps at the fast corner gets slower cells: every cell that drives
# it, the launching register included but not the capturing one, changes
# to its next slower twin (SLVT to LVT, LVT to RVT) if its worst setup
# slack keeps more than ECO_RECOVER_MARGIN ps. Clock cells, clock gates
# and this stage's setup swaps keep their masters. A changed cell on a
# path that then falls under the setup margin changes back.
proc slower_twin {master} {
  set name [$master getName]
  if {[regexp {_SL$} $name]} { return [vt_twin $master L] }
  if {[regexp {_L$} $name]} { return [vt_twin $master R] }
  return ""
}
proc hold_fixable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} { return 0 }
  if {[regexp {^(ICG|DHL|DLL)} [$master getName]]} { return 0 }
  if {[regexp {(^|/)(clk|delaybuf|ram_clk)} [$inst getName]]} { return 0 }
  if {[dict exists $::original [$inst getName]]} { return 0 }
  return 1
}
set hold_target [expr {$hold_floor + 2.0}]
set hold_fixed [dict create]
for {set pass 1} {$pass <= 4} {incr pass} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $hold_target]
  set fixes 0
  foreach end $ends {
    foreach inst [lrange [path_insts $end] 0 end-1] {
      if {![hold_fixable $inst]} continue
      set twin [slower_twin [$inst getMaster]]
      if {$twin eq ""} continue
      if {[inst_setup_slack $inst] <= $recover_margin} continue
      set name [$inst getName]
      if {![dict exists $hold_fixed $name]} {
        dict set hold_fixed $name [$inst getMaster]
      }
      $inst swapMaster $twin
      incr fixes
    }
  }
  puts "ECO hold fix pass $pass: [llength $ends] endpoints under $hold_target ps, $fixes cells to a slower Vt"
  if {!$fixes} break
}
for {set pass 1} {$pass <= 4} {incr pass} {
  set ends [find_timing_paths -path_delay max -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $setup_margin]
  set undone 0
  foreach end $ends {
    foreach inst [path_insts $end] {
      set name [$inst getName]
      if {[dict exists $hold_fixed $name]} {
        $inst swapMaster [dict get $hold_fixed $name]
        dict unset hold_fixed $name
        incr undone
      }
    }
  }
  puts "ECO hold fix setup pass $pass: [llength $ends] endpoints under $setup_margin ps, $undone cells back"
  if {!$undone} break
}
puts "ECO hold fix: [dict size $hold_fixed] cells to a slower Vt"
set out [open $::env(RESULTS_DIR)/5_4_eco_hold.txt w]
dict for {name master} $hold_fixed {
  puts $out "$name [$master getName] [[[$block findInst $name] getMaster] getName]"
}
close $out

# PIN SHAPES
# The kit forbids M4 and M5 shapes whose narrow side is an even multiple of
# the minimum width (M4.W.3, M5.W.3). Pins drawn 0.048 um wide broke it on
# the stream pins of run R2. Each such pin is narrowed about its centre,
# which is where the router's via lands, so no wire changes.
set n_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set width [$layer getWidth]
      set dx [expr {[$box xMax] - [$box xMin]}]
      set dy [expr {[$box yMax] - [$box yMin]}]
      set narrow [expr {min($dx, $dy)}]
      if {$narrow <= $width || $narrow % $width != 0 || ($narrow / $width) % 2 != 0} continue
      if {$dy < $dx} {
        set mid [expr {([$box yMin] + [$box yMax]) / 2}]
        set shape [list [$box xMin] [expr {$mid - $width / 2}] [$box xMax] [expr {$mid + $width / 2}]]
      } else {
        set mid [expr {([$box xMin] + [$box xMax]) / 2}]
        set shape [list [expr {$mid - $width / 2}] [$box yMin] [expr {$mid + $width / 2}] [$box yMax]]
      }
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer {*}$shape
      incr n_pins
    }
  }
}
puts "ECO: $n_pins pin shapes narrowed"

eco_report after
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
