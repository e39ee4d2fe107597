source [file join [file dirname [info script]] handoff_rows.tcl]

set corner $::env(HANDOFF_CORNER)
set tolerance $::env(HANDOFF_TOLERANCE_PS)

# TOP AROUND THE MODEL
# The block stands as one cell in a top with the same ports, so that the
# hand-off SDC applies unchanged.
set netlist [open $::env(HANDOFF_NETLIST)]
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*);} $line -> direction range name]} {
    if {$name ni {VDD VSS}} {
      lappend declarations [list $direction $range $name]
    }
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $netlist
set top_file [file join $::env(HANDOFF_WORK) check_top.v]
set top [open $top_file w]
puts $top "module royan_crf_top ([join [lmap port $declarations { lindex $port 2 }] {, }]);"
foreach port $declarations {
  lassign $port direction range name
  puts $top "  $direction $range$name;"
}
puts $top "  royan_crf u_block ([join [lmap port $declarations { format {.%s(%s)} [lindex $port 2] [lindex $port 2] }] {, }]);"
puts $top "endmodule"
close $top

read_liberty $::env(HANDOFF_LIB)
foreach lib $::env(HANDOFF_DRIVER_LIBS) {
  read_liberty $lib
}
read_verilog $top_file
link_design royan_crf_top

# The model has no derates, so it is timed without the SDC's; the RAM
# derates also name cells inside the block, which the model hides.
set sdc [open $::env(HANDOFF_SDC)]
set text [read $sdc]
close $sdc
regsub -all -line {^set_timing_derate .*$} $text "" text
regsub -all -line {^current_design .*$} $text "" text
eval $text

# REFERENCES
# The routed block's port paths at the same corner: sign-off's worst path
# at each endpoint (slack side check port slack endpoint startpoint), and
# the hand-off session's paths from and to every port without derates
# (check startpoint endpoint slack arrival), which is what the model
# stands for. The session reproduces sign-off's port slacks with derates.
set signoff {}
set facts [open $::env(HANDOFF_SIGNOFF_TSV)]
while {[gets $facts line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} continue
  lassign $fields - side - - slack endpoint startpoint
  dict lappend signoff [dict get {max setup min hold} $side] [list $startpoint $endpoint [expr {$slack * 1000.0}]]
}
close $facts

set bare {}
set paths [open $::env(HANDOFF_NO_OCV_SLACKS)]
while {[gets $paths line] >= 0} {
  if {[string match #* $line]} continue
  lassign [split $line \t] check startpoint endpoint slack arrival
  dict lappend bare $check [list $startpoint $endpoint $slack $arrival]
}
close $paths

# The worst slack among paths that start (-from) or end (-to) at ports
# matching a pattern; with late, a hold slack is taken with the data's
# late arrival, as a model with one clock-to-output gives it.
proc worst {paths check option pattern {late 0}} {
  set field [expr {$option eq "-from" ? 0 : 1}]
  set values {}
  foreach path [dict get $paths $check] {
    if {![string match $pattern [lindex $path $field]]} continue
    set slack [lindex $path 2]
    if {$late} {
      set slack [expr {$slack + [latest $path] - [lindex $path 3]}]
    }
    lappend values $slack
  }
  return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
}

proc latest {hold_path} {
  foreach path [dict get $::bare setup] {
    if {[lindex $path 1] eq [lindex $hold_path 1]} {
      return [lindex $path 3]
    }
  }
  error "no setup path to [lindex $hold_path 1]"
}

proc model_worst {side option pattern} {
  set ends [find_timing_paths $option [get_ports $pattern] -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [tcl::mathfunc::min {*}[lmap end $ends { expr {[$end slack] * 1e12} }]]
}

# PORT SLACKS
# Each figure is the worst slack of the named ports. The model's clock to
# output is the late one, so its hold slack at an output is held to the
# session's hold slack with the late arrival.
set checks {
  "clk to m_axis_tvalid, setup" setup -to m_axis_tvalid 0
  "clk to m_axis_tvalid, hold" hold -to m_axis_tvalid 1
  "clk to m_axis_tdata, setup" setup -to m_axis_tdata* 0
  "s_axis_tdata, setup" setup -from s_axis_tdata* 0
  "s_axis_tdata, hold" hold -from s_axis_tdata* 0
  "m_axis_tready, setup" setup -from m_axis_tready 0
  "m_axis_tready, hold" hold -from m_axis_tready 0
}
foreach {item check option pattern late} $checks {
  set view [model_worst [dict get {setup max hold min} $check] $option $pattern]
  set reference [worst $bare $check $option $pattern $late]
  set signed [worst $signoff $check $option $pattern]
  if {$view eq "" || $reference eq ""} {
    row FAIL "$item (ps)" $corner [expr {$view eq "" ? "no path" : [format %.1f $view]}] \
      [expr {$reference eq "" ? "no path" : [format %.1f $reference]}] - "+-$tolerance"
    continue
  }
  compare "$item (ps)" $corner $view $reference -$tolerance $tolerance
  # The sign-off's table keeps one path an endpoint, its worst, so a port
  # whose endpoints all have a worse path from elsewhere has no row there
  # (run R16 at FF: the hold paths from m_axis_tready). The figure is only
  # a note; the session's own paths are the reference, and the SDC rows
  # below hold the session to the sign-off's slacks.
  if {$signed eq ""} {
    note "sign-off: no endpoint's worst path [expr {$option eq "-from" ? "starts at" : "ends at"}] these ports at this corner"
  } else {
    note [format "sign-off %.1f ps, model less sign-off %+.1f ps" $signed [expr {$view - $signed}]]
  }
}

finish
