set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set third [expr {($core_right - $core_left) / 3.0}]

# Every RAM is placed with its pins facing west. R0 keeps them west on the
# north edge and MX on the south edge, which also turns the read data of
# both rows toward the middle of the core.
proc rams_of {master_name} {
  set rams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend rams [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -index 0 $rams] {lindex $entry 1}]
}

proc ram_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# STAGING RAMS
# The pin keep-out west of each RAM lies inside the middle third, next to
# the lanes that write it.
set pin_keepout 4.0
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set staging [rams_of fakeram7_64x256]
if {[llength $staging] != 2} {
  error "expected 2 fakeram7_64x256, found [llength $staging]"
}
set offset [expr {ceil(($third + $pin_keepout) / $site_width) * $site_width}]
set staging_x [expr {$core_left + $offset}]
lassign [ram_size [lindex $staging 0]] width height
place_macro -macro_name [[lindex $staging 0] getName] \
  -location [list $staging_x [expr {$core_top - $height}]] -orientation R0 -exact
place_macro -macro_name [[lindex $staging 1] getName] \
  -location [list $staging_x $core_bottom] -orientation MX -exact

# SEGMENT BUFFER RAMS
# Bank 0 takes the north row and bank 1 the south row, each flush with the
# east edge, 8 um apart.
set channel 8.0
set segment [rams_of fakeram_256x64]
if {[llength $segment] != 6} {
  error "expected 6 fakeram_256x64, found [llength $segment]"
}
lassign [ram_size [lindex $segment 0]] width height
for {set index 0} {$index < 3} {incr index} {
  set x [expr {$core_right - $width - (2 - $index) * ($width + $channel)}]
  place_macro -macro_name [[lindex $segment $index] getName] \
    -location [list $x [expr {$core_top - $height}]] -orientation R0 -exact
  place_macro -macro_name [[lindex $segment [expr {$index + 3}]] getName] \
    -location [list $x $core_bottom] -orientation MX -exact
}

# KEEP-OUTS
# Each RAM keeps 4 um free on its pin side for the pin escapes and 2 um on
# the sides that face the core. The channels between segment buffer RAMs
# carry the escapes of the RAM east of them and take no cells, because the
# keep-outs would leave only a 2 um strip there.
set side_keepout 2.0
foreach inst [concat $staging $segment] {
  set box [$inst getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  set top [ord::dbu_to_microns [$box yMax]]
  if {$top >= $core_top} {
    set inner_bottom [expr {$bottom - $side_keepout}]
    set inner_top $bottom
  } else {
    set inner_bottom $top
    set inner_top [expr {$top + $side_keepout}]
  }
  create_blockage -region [list [expr {$left - $pin_keepout}] $bottom $left $top]
  create_blockage -region [list [expr {$left - $pin_keepout}] $inner_bottom \
    [expr {min($right + $side_keepout, $core_right)}] $inner_top]
  if {$right < $core_right} {
    create_blockage -region [list $right $bottom [expr {$right + $side_keepout}] $top]
  }
}

foreach row [list [lrange $segment 0 2] [lrange $segment 3 5]] {
  foreach west [lrange $row 0 1] east [lrange $row 1 2] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    create_blockage -region [list \
      [ord::dbu_to_microns [$west_box xMax]] [ord::dbu_to_microns [$west_box yMin]] \
      [ord::dbu_to_microns [$east_box xMin]] [ord::dbu_to_microns [$west_box yMax]]]
  }
}
