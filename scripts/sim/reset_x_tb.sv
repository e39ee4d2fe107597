// Four-state check that no control output is unknown once reset has settled.
`timescale 1ns/1ps

module reset_x_tb;

  // The spec sets no shortest reset, so rst_n is low for one cycle only.
  localparam int RESET = 1;
  localparam int IDLE = 8;
  localparam int SETTLE = 2;              // first cycle with the units in reset
  localparam int TIMEOUT = 64;
  localparam int OUTPUTS = 5;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [0:0]   s_axis_tuser = 1'b0;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [12:0]  m_axis_tuser;
  logic [7:0]   scan_out;

  royan_crf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  always #5 clk = ~clk;

  // CYCLE COUNT
  // Cycle n runs from rising edge n to rising edge n + 1.
  int    cycle = 0;
  string phase = "reset";

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // UNKNOWN OUTPUTS
  // Each output is sampled in the middle of every cycle from cycle 2 on.
  // rst_n is low from cycle 0, with all state unknown, and the spec puts the
  // units in reset from cycle 2.
  string names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "scan_out"};
  int    unknown [OUTPUTS];
  int    first_unknown [OUTPUTS];
  string first_phase [OUTPUTS];
  bit    checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      logic [OUTPUTS-1:0] bad;
      bad[0] = ^s_axis_tready === 1'bx;
      bad[1] = ^m_axis_tvalid === 1'bx;
      bad[2] = ^m_axis_tlast === 1'bx;
      bad[3] = ^m_axis_tuser === 1'bx;
      bad[4] = ^scan_out === 1'bx;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (bad[i]) begin
          if (unknown[i] == 0) begin
            first_unknown[i] = cycle;
            first_phase[i] = phase;
          end
          unknown[i]++;
        end
      end
    end
  end

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  initial begin
    int wait_cycles;
    bit taken;
    int failures;

    // RESET
    // The units stay in reset one cycle after rst_n rises.
    for (int n = 1; n <= RESET + 2; n++) begin
      next_cycle();
      if (n == RESET) begin
        rst_n = 1'b1;
      end
      if (n == SETTLE) begin
        checking = 1'b1;
      end
    end

    // IDLE
    phase = "idle";
    repeat (IDLE) next_cycle();

    // ONE DATA BEAT
    // The first beat of a segment at the reset width, held until taken
    phase = "beat";
    s_axis_tdata = {4{32'h5a3c_96e1}};
    s_axis_tvalid = 1'b1;
    taken = 1'b0;
    wait_cycles = 0;
    while (!taken && wait_cycles < TIMEOUT) begin
      @(posedge clk);
      taken = s_axis_tready === 1'b1;
      #1;
      wait_cycles++;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    if (!taken) begin
      $display("RESET X FAIL: beat not taken within %0d cycles", TIMEOUT);
      $finish;
    end

    phase = "after beat";
    repeat (IDLE) next_cycle();
    checking = 1'b0;

    // REPORT
    $display("rst_n low from cycle 0 for %0d cycle(s), outputs checked from cycle %0d to %0d",
             RESET, SETTLE, cycle - 1);
    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] == 0) begin
        $display("%-14s known  PASS", names[i]);
      end else begin
        failures++;
        $display("%-14s unknown in %0d cycles, first in cycle %0d (%s)  FAIL",
                 names[i], unknown[i], first_unknown[i], first_phase[i]);
      end
    end
    if (failures == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d of %0d control outputs unknown", failures, OUTPUTS);
    end
    $finish;
  end

endmodule
