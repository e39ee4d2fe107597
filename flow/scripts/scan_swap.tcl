set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOP SWAP
# Each DFFHQN flop becomes the SDFH scan flop of the same drive and Vt. The
# two masters differ in pins, so the flop is rebuilt under its own name
# rather than swapped in place. SE goes to scan_en and SI stays open until
# the chains are stitched after global placement.
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]} {
      lappend others "[$inst getName] ($name)"
    }
    continue
  }
  set scan_master [$db findMaster "SDFH$drive$suffix"]
  if {$scan_master eq "NULL"} {
    error "no scan flop SDFH$drive$suffix for [$inst getName]"
  }

  set inst_name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  incr swapped
}

if {[llength $others]} {
  error "flops without a scan twin: [join [lrange $others 0 9] {, }]"
}
puts "Scan swap: $swapped flops replaced by SDFH"
