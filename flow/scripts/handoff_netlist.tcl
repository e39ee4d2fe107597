read_db $::env(HANDOFF_ODB)

# PHYSICAL CELLS
# Fill, tap and decap cells have no signal pin and stay out of both
# netlists, as in the flow's own.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
puts "physical cells left out: [lsort $physical]"

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_PG_NETLIST)
