# VT RECOVERY
# Synthesis maps freely to SLVT, whose leakage is the product's budget.
# Every SLVT cell whose worst path keeps more than ROYAN_VT_FLOOR ps of
# setup slack at the slow corner changes to its LVT twin, which has the
# same outline and pins, most slack first, until the share reaches
# ROYAN_SLVT_TARGET percent. A recovered cell on a path that falls under
# ROYAN_VT_MARGIN ps, or that drives a pin over its slew limit, changes back.
set block [ord::get_db_block]
set ::vt_floor $::env(ROYAN_VT_FLOOR)
set ::vt_margin $::env(ROYAN_VT_MARGIN)
set ::vt_target $::env(ROYAN_SLVT_TARGET)

proc vt_counts {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr total
    if {[regexp {_ASAP7_75t_SL$} [$master getName]]} {
      incr slvt
    }
  }
  return [list $total $slvt]
}

proc lvt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  return $twin
}

proc output_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc path_cells {path_end} {
  set insts {}
  foreach pin [[$path_end path] pins] {
    if {[catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst] || $inst eq "NULL"} continue
    lappend insts $inst
  }
  return $insts
}

report_worst_slack -max -digits 1
lassign [vt_counts] total slvt
set excess [expr {$slvt - int(floor($::vt_target / 100.0 * $total))}]
set candidates {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} continue
  set twin [lvt_twin [$inst getMaster]]
  if {$twin eq ""} continue
  set slack [output_slack $inst]
  if {$slack <= $::vt_floor || $slack >= 1e29} continue
  lappend candidates [list $slack $inst [$inst getMaster] $twin]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts [format "Vt recovery: %d SLVT of %d cells (%.2f%%), %d with over %s ps of setup slack" \
  $slvt $total [expr {100.0 * $slvt / $total}] [llength $candidates] $::vt_floor]

set recovered [dict create]
foreach candidate [lrange $candidates 0 [expr {$excess - 1}]] {
  lassign $candidate slack inst master twin
  $inst swapMaster $twin
  dict set recovered [$inst getName] $master
}

for {set pass 1} {$pass <= 8} {incr pass} {
  set undone 0
  foreach end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                 -slack_max $::vt_margin] {
    foreach inst [path_cells $end] {
      set name [$inst getName]
      if {[dict exists $recovered $name]} {
        $inst swapMaster [dict get $recovered $name]
        dict unset recovered $name
        incr undone
      }
    }
  }
  puts "Vt recovery pass $pass: $undone cells back to SLVT"
  if {!$undone} break
}

with_output_to_variable text {report_check_types -max_slew -violators}
set undone 0
foreach line [split $text \n] {
  if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] {
    if {[catch {sta::sta_to_db_inst [get_cells -of_objects $driver]} inst] || $inst eq "NULL"} continue
    set name [$inst getName]
    if {[dict exists $recovered $name]} {
      $inst swapMaster [dict get $recovered $name]
      dict unset recovered $name
      incr undone
    }
  }
}
lassign [vt_counts] total slvt
puts [format "Vt recovery: %d cells to LVT, %d back for slew; SLVT %d of %d cells (%.2f%%)" \
  [dict size $recovered] $undone $slvt $total [expr {100.0 * $slvt / $total}]]
estimate_parasitics -placement
report_worst_slack -max -digits 1
