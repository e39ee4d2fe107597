# CLOCK
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The RAMs have a typical view only, so their delays take 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# CASE ANALYSIS
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Functional sign-off holds scan_en low. The flow leaves it free, so that
  # the scan paths between flops get hold repair.
  set_case_analysis 0 [get_ports scan_en]
  set input_hold_margin 0
} else {
  # The flow writes the port budgets into its own SDCs with the reference
  # register chosen when the tree is built, on the placement estimate, and
  # keeps it to the end. Sign-off chooses it again on the routed tree. In
  # run R7 the two choices were 17.9 ps apart at FF, and R8 repaired input
  # hold against a minimum input delay 30 ps earlier than the budget. With
  # the port registers held near the mean since run R9, R9's global routes
  # read +40.2 ps of input hold at FF with the sign-off's choice, against
  # the 10 ps that the repair aims at with the 30 ps margin, so the choices
  # no longer differ. The margin is 10 ps, for the change from global to
  # detailed routes; sign-off and the hand-off SDCs keep the budget.
  set input_hold_margin 10

  # In the flow scan_en is free but still constant in this mode, so its
  # setup paths to the 8,567 scan and clock-gate test enables are not
  # repaired at this period. Mode shift times them at the tester's 10 ns.
  set_false_path -setup -from [get_ports scan_en]

  # Nets of many sinks are split by the flow's repairs. In run R6 the two
  # nets that ended over the slew limit after routing had 65 and 102 sinks;
  # the 102-sink net read 160 ps on the placement estimate and 334 ps at FF
  # on the extracted wires, an error that no slew margin covers. The limit
  # is kept to the flow: sign-off judges slew, not fanout.
  set_max_fanout 48 [current_design]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_inputs]
set_load 2 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# WEST STREAM
set west_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser*}]
set_input_delay {*}$outside -max 424 $west_inputs
set_input_delay {*}$outside -min [expr {-$input_hold_margin}] $west_inputs
set_output_delay {*}$outside -max 424 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# EAST STREAM
set east_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$outside -max 377 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs
set_input_delay {*}$outside -max 377 [get_ports m_axis_tready]
set_input_delay {*}$outside -min [expr {-$input_hold_margin}] [get_ports m_axis_tready]

# SOUTH EDGE
# Reset leaves the same control block as the west stream, so it gets the
# west stream's budget.
set_input_delay {*}$outside -max 424 [get_ports rst_n]
set_input_delay {*}$outside -min [expr {-$input_hold_margin}] [get_ports rst_n]

# The scan ports carry no functional data. Here they take the budget of
# rst_n so that every port is timed at this clock. Their tester budget is
# that of mode shift.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 424 $scan_inputs
set_input_delay {*}$outside -min [expr {-$input_hold_margin}] $scan_inputs
set_output_delay {*}$outside -max 424 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
