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
# sign-off's SS setup slack to 0.1 ps.
# An extraction newer than the base database is read again as it is.
set spef $::env(RESULTS_DIR)/5_4_eco.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(RESULTS_DIR)/5_route_base.odb]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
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

proc slvt_twin {master} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} {
    return ""
  }
  set twin [$::db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"
      || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]
      || [pin_shapes $twin] ne [pin_shapes $master]} {
    return ""
  }
  return $twin
}

# Registers, clock gates, the clock network and hold buffers stay as they are.
proc swappable {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$inst isDoNotTouch]} { return 0 }
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} { return 0 }
  if {[regexp {(^|/)(hold|clkbuf|delaybuf|ram_clkbuf)} $name]} { return 0 }
  return 1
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
puts "ECO: [dict size $::original] cells swapped to SLVT in all"
set out [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
dict for {name master} $::original {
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
