set corner $::env(CORNERS)
if {[llength $corner] != 1 || ![dict exists {slow SS typ TT fast FF} $corner]} {
  puts "FAIL hand-off timing: one corner of slow, typ and fast per session, CORNERS is '$corner'"
  exit 1
}
set corner_name [dict get {slow SS typ TT fast FF} $corner]
set mode $::env(HANDOFF_MODE)
set sdc_file $::env(HANDOFF_SDC)
set work $::env(HANDOFF_WORK)

# LIBRARIES
suppress_message STA 1212

# The kit's clock gates carry a when condition on their CLK to GCLK fall
# arc, and with SE held at 1 by case analysis OpenSTA then clocks none of
# the registers behind them (6,937 of 8,564 clock pins on run R3, whose mode
# shift held scan_en at 1). The SEQ libraries are read from copies without
# that condition.
proc ungated_copy {lib} {
  set copy [file join $::work lib [file rootname [file tail $lib]].lib]
  if {[string match *.gz $lib]} {
    set text [exec gzip -dc $lib]
  } else {
    set file [open $lib]
    set text [read $file]
    close $file
  }
  set removed [regsub -all {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  puts "[file tail $lib]: $removed clock gate conditions removed"
  return $copy
}

file mkdir [file join $work lib]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set lib [ungated_copy $lib]
  }
  read_liberty $lib
}

# DATABASE AND PARASITICS
read_db $::env(HANDOFF_ODB)
set spef $::env(HANDOFF_SPEF)
read_spef $spef

# CONSTRAINTS
# The mode SDC is read as at sign-off: clocks propagated from the start,
# so that the port budgets find the registers' mean arrival, and the SPEF
# read again after it, because a load set after an arrival was asked for
# is not timed until then.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner_name
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef

# PORT PATHS
# The worst path at every endpoint that a port starts or ends, with its
# slack and data arrival in ps. Each search frees the paths of the one
# before, so each is written out before the next.
proc write_port_paths {file_name title} {
  set slacks [open $file_name w]
  puts $slacks "# $title"
  foreach {side check} {max setup min hold} {
    set count 0
    foreach ports {-from -to} {
      set objects [expr {$ports eq "-from" ? [all_inputs] : [all_outputs]}]
      foreach end [find_timing_paths $ports $objects -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
        puts $slacks [format "%s\t%s\t%s\t%.3f\t%.3f" $check [get_full_name [get_property $end startpoint]] \
          [get_full_name [get_property $end endpoint]] [expr {[$end slack] * 1e12}] \
          [expr {[$end data_arrival_time] * 1e12}]]
        incr count
      }
    }
    puts "$title, $check: $count port paths"
  }
  close $slacks
}

write_port_paths $::env(HANDOFF_SLACKS) "$mode $corner_name [file tail $sdc_file]"

# INPUT TRANSITIONS
# The slew that each port driver of the SDC gives at its port, for the
# timing model, whose SDC has no drivers.
if {[info exists ::env(HANDOFF_TRANSITIONS)]} {
  set transitions [open $::env(HANDOFF_TRANSITIONS) w]
  set pins [[sta::top_instance] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::pin_direction $pin] ne "input"} continue
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      puts $transitions [format "set_input_transition -%s %.2f \[get_ports {%s}\]" $edge \
        [expr {[$vertex slew $edge max] * 1e12}] [get_full_name $pin]]
    }
  }
  $pins finish
  close $transitions
}

# RESOLVED BUDGETS
# Every port delay counts from the clock arrival at the reference register
# that the budget script chose. The timer takes the late arrival there for
# -max and the early one for -min, on inputs and outputs alike, and gives
# such paths no common-path credit. The written SDC states that arrival as
# a number, added to input delays and subtracted from output delays.
if {[info exists ::env(HANDOFF_RESOLVED)]} {
  set chosen [array names ::clock_arrival::chosen clk,*]
  if {[llength $chosen] != 1} {
    puts "FAIL hand-off SDC $mode $corner_name: [llength $chosen] reference registers for clk"
    exit 1
  }
  set reference_pin $::clock_arrival::chosen([lindex $chosen 0])
  set reference [get_full_name $reference_pin]
  set vertex [lindex [$reference_pin vertices] 0]
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || ![string match "*(clock prop)*" [$path tag]]} {
      puts "FAIL hand-off SDC $mode $corner_name: no propagated $side arrival at $reference"
      exit 1
    }
    set arrival($side) [expr {[$path arrival] * 1e12}]
  }

  set raw [file join $work $mode.$corner_name.raw.sdc]
  write_sdc -no_timestamp -digits 4 $raw
  set file [open $raw]
  set lines [split [read $file] \n]
  close $file

  set out [open $::env(HANDOFF_RESOLVED) w]
  puts $out "# Royan-CRF, mode $mode, corner $corner_name, run $::env(HANDOFF_RUN)"
  puts $out "# Written by flow/scripts/handoff_timing.tcl from [file tail $sdc_file] on [file tail $::env(HANDOFF_ODB)]."
  puts $out [format "# Port budgets count from the clock arrival at %s:" $reference]
  puts $out [format "# %.2f ps early, %.2f ps late, from the clock source at the clk port." $arrival(min) $arrival(max)]
  set resolved 0
  foreach line $lines {
    if {[string match "*-reference_pin*" $line]} {
      if {![regexp {^(set_input_delay|set_output_delay) (-?[0-9.]+) (-clock \[get_clocks \{clk\}\]) -(min|max) (-add_delay )?-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$} \
          $line -> command budget clock side add pin ports]} {
        puts "FAIL hand-off SDC $mode $corner_name: unparsed line '$line'"
        exit 1
      }
      if {$pin ne $reference} {
        puts "FAIL hand-off SDC $mode $corner_name: $ports counts from $pin, not $reference"
        exit 1
      }
      if {$command eq "set_input_delay"} {
        set delay [expr {$budget + $arrival($side)}]
      } else {
        set delay [expr {$budget - $arrival($side)}]
      }
      set line [format "%s %.2f %s -%s %s%s" $command $delay $clock $side $add $ports]
      incr resolved
    }
    puts $out $line
  }
  close $out
  if {!$resolved} {
    puts "FAIL hand-off SDC $mode $corner_name: no port delay counts from a reference register"
    exit 1
  }
  puts [format "PASS hand-off SDC %s %s: %d port delays from %s (%.1f / %.1f ps), %s" \
    $mode $corner_name $resolved $reference $arrival(min) $arrival(max) $::env(HANDOFF_RESOLVED)]
}

# The same paths without derates, as the timing model sees them.
if {[info exists ::env(HANDOFF_NO_OCV_SLACKS)]} {
  unset_timing_derate
  write_port_paths $::env(HANDOFF_NO_OCV_SLACKS) "$mode $corner_name [file tail $sdc_file], no derates"
}
