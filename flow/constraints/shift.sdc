# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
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

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_inputs]
set_load 2 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SCAN
# The tester drives scan_en and scan_in and samples scan_out at 100 MHz,
# and gives each side half of the 10 ns period. scan_en is left free, so
# that its switch between shift and capture is timed to every scan flop
# and clock gate.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 5000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# STREAMS AND RESET
# These ports keep their functional budgets, so that they stay timed while
# the chains shift.
set west_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser* rst_n}]
set_input_delay {*}$outside -max 424 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 424 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

set east_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$outside -max 377 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs
set_input_delay {*}$outside -max 377 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
