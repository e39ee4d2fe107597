source [file join [file dirname [info script]] handoff_rows.tcl]

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set tolerance $::env(HANDOFF_SDC_TOLERANCE_PS)

# SIGN-OFF'S PORT PATHS
# slack side check port slack endpoint startpoint, one line per endpoint
set signoff {}
set facts [open $::env(HANDOFF_SIGNOFF_TSV)]
while {[gets $facts line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} continue
  lassign $fields - side - - slack endpoint startpoint
  dict set signoff [list [dict get {max setup min hold} $side] $startpoint $endpoint] [expr {$slack * 1000.0}]
}
close $facts

# Each session wrote the worst path from every input and to every output;
# those that are also sign-off's worst at their endpoint are compared.
foreach {kind file} [list "mode SDC" $::env(HANDOFF_MODE_SLACKS) "hand-off SDC" $::env(HANDOFF_SLACKS)] {
  set compared 0
  set worst 0.0
  set paths [open $file]
  while {[gets $paths line] >= 0} {
    if {[string match #* $line]} continue
    lassign [split $line \t] check start end slack
    set key [list $check $start $end]
    if {![dict exists $signoff $key]} continue
    set difference [expr {$slack - [dict get $signoff $key]}]
    if {abs($difference) > abs($worst)} {
      set worst $difference
    }
    incr compared
  }
  close $paths
  if {!$compared} {
    row FAIL "$mode port slacks, $kind" $corner "no path" - - "+-$tolerance"
    continue
  }
  row [expr {abs($worst) <= $tolerance ? "PASS" : "FAIL"}] "$mode port slacks, $kind (ps)" $corner \
    "$compared paths" "sign-off" [format %+.2f $worst] "+-$tolerance"
}

finish
