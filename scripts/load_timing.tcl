if {![info exists ::env(TIMING_ODB)] || ![file readable $::env(TIMING_ODB)]} {
  puts "FAIL timing session: set TIMING_ODB to a readable database"
  exit 1
}
if {[llength $::env(CORNERS)] != 1} {
  puts "FAIL timing session: one corner per session, CORNERS is '$::env(CORNERS)'"
  exit 1
}

# LIBRARIES AND DATABASE
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
read_db $::env(TIMING_ODB)
set block [ord::get_db_block]

# CLOCK TREE
# Without a tree every sink hangs on the clk port net, and a propagated
# clock would time that one net only.
set port_sinks 0
set clock_net [[$block findBTerm clk] getNet]
foreach pin [get_pins -of_objects [get_nets [$clock_net getName]]] {
  if {[get_property $pin direction] ne "input"} continue
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
    incr port_sinks
  }
}
set clock_tree [expr {$port_sinks == 0}]

# PARASITICS
# The flow writes its SPEF beside the final database. A routed database
# without a current SPEF is extracted with the kit's rules, and a placed
# one is estimated from placement.
set spef [file rootname $::env(TIMING_ODB)].spef
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[file readable $spef] && [file mtime $spef] >= [file mtime $::env(TIMING_ODB)]} {
  set parasitics "SPEF [file tail $spef]"
} elseif {$routed} {
  # The extraction stays in the database until it is written and read
  # back: without read_spef the timer sees no wire at all.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  file mkdir $::env(OWN_CHECKS)
  set spef [file join $::env(OWN_CHECKS) extracted_$corner.spef]
  write_spef $spef
  set parasitics "extracted with [file tail $::env(RCX_RULES)]"
} else {
  # Clock wires are estimated on M5, as the flow builds and repairs the tree.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set spef ""
  set parasitics "placement estimate, clock wires as M5, no routing"
}

proc load_parasitics {} {
  if {$::spef eq ""} {
    estimate_parasitics -placement
  } else {
    read_spef $::spef
  }
}

load_parasitics

# CONSTRAINTS
# The SDC is read as at sign-off, on the wires and with a built tree
# propagated, so that the port budgets count from the registers' mean clock
# arrival. Port loads set after the parasitics are not timed until these
# are loaded again.
set ::clock_tree_built $clock_tree
read_sdc $::env(SDC_FILE)
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
load_parasitics
