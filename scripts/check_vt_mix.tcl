if {![info exists ::env(VT_ODB)] || ![file readable $::env(VT_ODB)]} {
  puts "FAIL SLVT share: set VT_ODB to a readable database"
  puts "VT MIX FAIL"
  exit 1
}
read_db $::env(VT_ODB)

# COUNT BY THRESHOLD
# Fill, decap and tap cells (LEF classes CORE SPACER and CORE WELLTAP) carry
# no logic, so the share is taken over the other standard cells. The count
# with them is printed beside it.
set logic {SL 0 L 0 R 0}
set physical {SL 0 L 0 R 0}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    lappend unknown [$master getName]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict incr physical $vt
  } else {
    dict incr logic $vt
  }
}

proc share {counts vt} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  return [expr {$total ? 100.0 * [dict get $counts $vt] / $total : 0.0}]
}

set all [dict map {vt count} $logic {expr {$count + [dict get $physical $vt]}}]
foreach {title counts} [list "without fill, decap and tap" $logic "all standard cells" $all] {
  puts [format "%-28s %7d cells  LVT %5.1f%%  RVT %5.1f%%  SLVT %5.1f%%" $title \
    [tcl::mathop::+ {*}[dict values $counts]] [share $counts L] [share $counts R] [share $counts SL]]
}

# VERDICT
# The specification caps SLVT at 25% of the cells. Release 1.1 holds it to
# 10%, its leakage target.
set slvt_limit 10.0
set cells [tcl::mathop::+ {*}[dict values $logic]]
set slvt [share $logic SL]
if {[llength $unknown]} {
  puts "FAIL SLVT share: [llength $unknown] cells of no known threshold: [lrange [lsort -unique $unknown] 0 4]"
} elseif {!$cells} {
  puts "FAIL SLVT share: no standard cell in $::env(VT_ODB)"
} elseif {$slvt > $slvt_limit} {
  puts [format "FAIL SLVT share %.1f%% of %d cells, limit %g%%" $slvt $cells $slvt_limit]
} else {
  puts [format "PASS SLVT share %.1f%% of %d cells, limit %g%%" $slvt $cells $slvt_limit]
  puts "VT MIX PASS"
  exit 0
}
puts "VT MIX FAIL"
exit 1
