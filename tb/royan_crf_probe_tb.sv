module royan_crf_probe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // The sign-off bench may only look at the ports, and its mutant and gate
  // runs have no hierarchy to name. These checks name units inside the RTL,
  // so they wrap the same bench in a top of their own.
  royan_crf_tb bench ();

  // COLUMN PASS CLOCK GATE
  logic column_second_cycle = 1'b0;        // a block entered in the cycle before
  logic column_gate_expected;

  assign column_gate_expected = bench.dut.u_idct_col.rst | bench.dut.u_idct_col.in_valid | column_second_cycle;

  always @(posedge bench.clk) begin
    if (bench.reset_acted && bench.dut.u_idct_col.u_clock_gate.enable !== column_gate_expected)
      bench.error($sformatf("column pass clock gate enable %b, expected %b (rst %b, block entering %b, second cycle %b)",
                            bench.dut.u_idct_col.u_clock_gate.enable, column_gate_expected,
                            bench.dut.u_idct_col.rst, bench.dut.u_idct_col.in_valid, column_second_cycle));
    column_second_cycle <= !bench.dut.u_idct_col.rst && bench.dut.u_idct_col.in_valid;
  end

  // PREDICTOR MEAN
  // A luma bottom block that enters in cycle t lets the mean change at the
  // edge that ends cycle t+1, and at no other edge.
  logic       bottom_one_back = 1'b0;
  logic       bottom_two_back = 1'b0;
  logic       rst_one_back = 1'b0;
  logic [9:0] mean_one_back = '0;
  bit         mean_watched = 1'b0;

  always @(posedge bench.clk) begin
    if (mean_watched && bench.dut.u_cfl.mean !== mean_one_back && !bottom_two_back)
      bench.error($sformatf("predictor mean changed from %0d to %0d at the last edge (rst %b), with no luma bottom block the cycle before",
                            mean_one_back, bench.dut.u_cfl.mean, rst_one_back));
    bottom_two_back = bottom_one_back;
    bottom_one_back = !bench.dut.u_cfl.rst && bench.dut.u_cfl.in_valid
                      && bench.dut.u_cfl.in_info[crf_pkg::INFO_KIND +: 2] == crf_pkg::KIND_LUMA_BOTTOM;
    rst_one_back = bench.dut.u_cfl.rst;
    mean_one_back = bench.dut.u_cfl.mean;
    mean_watched = bench.reset_acted;
  end

endmodule
