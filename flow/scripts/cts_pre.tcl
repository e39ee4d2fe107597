# CLOCK WIRE MODEL
# The tree is routed on M4 to M7, so its wires are estimated as M5 rather
# than with the platform's clock average, which is nearly three times the
# M5 resistance.
set_wire_rc -clock -layer M5

# RAM CLOCK PINS
# The tree builder would put the eight RAMs on a macro tree of their own,
# clocked well before the registers beside them. Their clock pins leave the
# clock net here and join the register tree after it is built.
set ::royan_ram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "RAM [$inst getName] has no connected clk pin"
  }
  lappend ::royan_ram_clock_pins $iterm
  $iterm disconnect
}
puts "Disconnected [llength $::royan_ram_clock_pins] RAM clock pins before the tree"
