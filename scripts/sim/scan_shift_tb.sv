// Shifts a pseudo-random stream through every scan chain of the netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_CYCLES = 2 * MAX_LENGTH + 64;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [12:0]  m_axis_tuser;
  logic         s_axis_tready;

  royan_crf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Shift at 100 MHz
  always #5 clk = ~clk;

  int length [CHAINS];
  bit parity [CHAINS];
  bit stream [CHAINS][MAX_CYCLES];
  bit observed [CHAINS][MAX_CYCLES];
  int cycles;

  // STREAMS
  // Each chain gets its own xorshift sequence, so a chain that reaches the
  // wrong port or holds the wrong number of flops cannot match by chance.
  task automatic make_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state;
      state = 32'h9e37_79b9 * (chain + 1);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain][cycle] = state[0];
      end
    end
  endtask

  function automatic string parity_name(bit odd);
    if (odd) begin
      return "odd";
    end
    return "even";
  endfunction

  // Smallest delay and parity at which the output repeats the input
  function automatic int measured_length(int chain, output bit measured_parity);
    for (int delay = 1; delay < cycles - 64; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit match;
        match = 1'b1;
        for (int cycle = delay; cycle < cycles && match; cycle++) begin
          match = observed[chain][cycle] == (stream[chain][cycle - delay] ^ flip[0]);
        end
        if (match) begin
          measured_parity = flip[0];
          return delay;
        end
      end
    end
    measured_parity = 1'b0;
    return -1;
  endfunction

  initial begin
    int longest;
    int shortest;
    int total;
    int failures;

    // CHAIN FIGURES FROM THE TRACE
    longest = 0;
    shortest = MAX_LENGTH;
    total = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("parity%0d=%%d", chain), value)) begin
        $display("SCAN SIM FAIL: no traced length or parity for chain %0d", chain);
        $finish;
      end
      parity[chain] = value[0];
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN SIM FAIL: chain %0d length %0d outside 1 to %0d", chain, length[chain], MAX_LENGTH);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
      shortest = length[chain] < shortest ? length[chain] : shortest;
      total += length[chain];
    end
    cycles = 2 * longest + 64;
    make_streams();

    // SHIFT
    // The stream enters on the falling edge and scan_out is sampled just
    // before the rising edge that would change it.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
    end

    // COMPARE
    // Bit k leaves the chain length cycles after it entered, inverted when
    // the chain holds an odd number of inversions.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int first_error;
      int delay;
      bit measured_parity;

      errors = 0;
      first_error = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (observed[chain][cycle] != (stream[chain][cycle - length[chain]] ^ parity[chain])) begin
          errors++;
          if (first_error < 0) begin
            first_error = cycle;
          end
        end
      end
      if (errors == 0) begin
        $display("chain %0d  length %0d  parity %s  %0d bits  PASS", chain, length[chain],
                 parity_name(parity[chain]), cycles - length[chain]);
      end else begin
        failures++;
        delay = measured_length(chain, measured_parity);
        $display("chain %0d  length %0d  parity %s  FAIL: %0d of %0d bits wrong, first at shift %0d, %s",
                 chain, length[chain], parity_name(parity[chain]), errors, cycles - length[chain],
                 first_error, delay < 0 ? "no length fits the output"
                 : $sformatf("output fits length %0d parity %s", delay, parity_name(measured_parity)));
      end
    end

    $display("%0d flops in %0d chains of %0d to %0d", total, CHAINS, shortest, longest);
    if (failures == 0) begin
      $display("SCAN SIM PASS");
    end else begin
      $display("SCAN SIM FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
