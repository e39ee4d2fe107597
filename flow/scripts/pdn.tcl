# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rows, M5 and M6 form the stock 5.4 um mesh, and M7
# carries the block pins. The M7 straps alternate VDD and VSS every 9.6 um,
# so each rail has a strap every 19.2 um, which the chip's M8 straps cross.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 9.056 -pitch 19.2 -offset 4.8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default M6 to M7 via array puts cuts 34 nm apart, below the 45 nm
# spacing of the deck, so the cuts are spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# RAM GRID
# The RAM supply pins are M4 rails across each macro. The core M5 straps
# pass over the RAMs and drop onto them.
define_pdn_grid -name rams -macro -cells {fakeram7_64x256 fakeram_256x64} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid rams -layers {M4 M5}
