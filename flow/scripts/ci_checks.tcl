set failures 0

proc report {ok item {detail ""}} {
  global failures
  if {$ok} {
    puts "PASS $item"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CI_ODB)
set block [ord::get_db_block]

# CONSTRAINTS THAT MATCH NOTHING
# The committed SDC is read with every object query watched, and any query
# that returns nothing fails the check.
set ::empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::watched_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::watched_COMMAND {*}$args]]
    if {![llength $found]} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $found
  }]
}
set read_failed [catch {read_sdc $::env(SDC_FILE)} message]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ::watched_$command $command
}
report [expr {!$read_failed}] "SDC reads without error" $message
report [expr {![llength $::empty_queries]}] "every SDC query matches an object" \
  [join $::empty_queries "; "]

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
set setup_report $::env(CI_REPORT_DIR)/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks \
  -multiple_clock > $setup_report
set file [open $setup_report]
set findings [string trim [read $file]]
close $file
report [expr {$findings eq ""}] "check_setup finds no unconstrained endpoint or unclocked register" \
  "see $setup_report: [lindex [split $findings \n] 0]"

# MACROS
proc overlap {first second} {
  set dx [expr {min([$first xMax], [$second xMax]) - max([$first xMin], [$second xMin])}]
  set dy [expr {min([$first yMax], [$second yMax]) - max([$first yMin], [$second yMin])}]
  return [expr {$dx > 0 && $dy > 0}]
}

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
report [expr {[llength $macros] == 8}] "eight RAMs" "[llength $macros] found"
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  report $inside "[$inst getName] inside the core" "at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  report [expr {$x % $grid == 0 && $y % $grid == 0}] "[$inst getName] on the manufacturing grid" "at $x $y"
  report [$inst isFixed] "[$inst getName] fixed" "status [$inst getPlacementStatus]"
  foreach other $macros {
    if {[$inst getId] < [$other getId] && [overlap $box [$other getBBox]]} {
      report 0 "[$inst getName] clear of [$other getName]" "the two overlap"
    }
  }
}

# SUPPLY PINS
set open_pins {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report [expr {$supply_pins > 0 && ![llength $open_pins]}] "every supply pin on its supply net" \
  "[llength $open_pins] of $supply_pins open: [lrange $open_pins 0 4]"

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set grid_ok [expr {$net ne "NULL" && ![catch {check_power_grid -net $net_name -floorplanning} message]}]
  report $grid_ok "$net_name grid connected" [expr {[info exists message] ? $message : "no net"}]
}

if {$failures} {
  puts "CI CHECKS FAIL ($failures)"
  exit 1
}
puts "CI CHECKS PASS"
