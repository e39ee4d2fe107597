read_db $::env(MOVE_PIN_IN)
set die [[ord::get_db_block] getDieArea]
set bpin [lindex [[[ord::get_db_block] findBTerm {s_axis_tdata[0]}] getBPins] 0]
set y [ord::dbu_to_microns [[$bpin getBBox] yMin]]
place_pin -pin_name {s_axis_tdata[0]} -layer M4 -location [list [ord::dbu_to_microns [$die xMax]] $y] \
  -pin_size {0.4 0.048} -force_to_die_boundary
write_db $::env(MOVE_PIN_OUT)
