`ifndef CRF_LANES
`define CRF_LANES 4
`endif

module royan_crf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int MAX_IN = 4096;
  localparam int MAX_OUT = 16384;
  localparam int MAX_SEG = 256;
  localparam int LATENCY = 57;             // terminating beat to first output beat
  localparam int WATCHDOG = 20000;         // cycles without a transfer on either port
  localparam int RUN_LIMIT = 300000;
  localparam int SETTLE = 300;             // quiet cycles after the last expected beat
  localparam int ERROR_LIMIT = 10;
  localparam int NEVER = 32'h7fffffff;
  localparam int LANES = `CRF_LANES;       // parse lanes of the design under test

  typedef enum int {GAP_NONE, GAP_RANDOM, GAP_BLOCKS} gap_mode_t;
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_STALLS} ready_mode_t;

  // DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [0:0]   s_axis_tuser = '0;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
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
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // CLOCK
  real period_ns = 0.943;

  initial begin : clock
    int period_ps;
    int high_ps;

    if (!$value$plusargs("period_ns=%f", period_ns))
      note("CLOCK no +period_ns given");
    note($sformatf("CLOCK %.3f ns", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(high_ps / 1000.0) clk = 1'b1;
      #((period_ps - high_ps) / 1000.0) clk = 1'b0;
    end
  end

  // CASE DATA
  logic [131:0] in_beats [MAX_IN];         // tlast, tuser, tdata
  logic [143:0] out_beats [MAX_OUT];       // tlast, tuser[12:0], tdata
  logic [63:0]  seg_marks [MAX_SEG];
  logic [31:0]  meta [3];
  bit           completes_block [MAX_IN];
  int           seg_term [MAX_SEG];
  int           seg_first [MAX_SEG];
  int           in_total = 0;
  int           out_total = 0;
  int           seg_total = 0;
  string        case_name = "none";
  int           phase = 0;                 // advances whenever a case is loaded

  // CONTROLS FROM THE SEQUENCE
  gap_mode_t    gap_mode = GAP_NONE;
  ready_mode_t  ready_mode = READY_ALWAYS;
  int           stall_from = NEVER;        // output beat count at which m_axis_tready is held low
  bit           count_every = 1'b0;        // every segment must give its latency
  int           withdraw_beat = -1;        // beat that the source withdraws as rst_n falls
  int           withdraw_lag = 0;          // presentation to the cycle that withdraws it

  // RESULTS
  int           errors = 0;
  int           cycle = 0;
  int           latency_count = 0;
  int           latency_min = 0;
  int           latency_max = 0;

  bit           finished = 1'b0;

  // Nothing is printed once the verdict is out, because $finish only takes
  // effect at the end of the time step and other processes may still run.
  function automatic void note(input string text);
    if (!finished)
      $display("%s", text);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    if (errors == 0 && latency_count > 0) begin
      note($sformatf("LATENCY %0d qualifying segments, %0d to %0d cycles", latency_count, latency_min, latency_max));
      note($sformatf("FIGURE latency_cycles %0d", latency_max));
    end
    note(errors == 0 ? "BENCH PASS" : "BENCH FAIL");
    finished = 1'b1;
    $finish;
  endfunction

  function automatic void error(input string message);
    if (finished)
      return;
    errors++;
    note($sformatf("ERROR cycle %0d, case %s: %s", cycle, case_name, message));
    if (errors >= ERROR_LIMIT) begin
      note($sformatf("ERROR limit of %0d reached", ERROR_LIMIT));
      finish_run();
    end
  endfunction

  // VECTOR FILES
  // Every line must hold exactly the stated number of hex digits, so a file
  // written in an older format fails here instead of loading shifted data.
  function automatic int count_lines(input string path, input int digits);
    int    file;
    int    count;
    int    length;
    string line;

    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    count = 0;
    while ($fgets(line, file) > 0) begin
      length = line.len();
      while (length > 0 && (line[length-1] == "\n" || line[length-1] == "\r" || line[length-1] == " "))
        length--;
      if (length == 0)
        continue;
      if (length != digits) begin
        $fclose(file);
        return -2 - count;
      end
      count++;
    end
    $fclose(file);
    return count;
  endfunction

  function automatic bit check_file(input string path, input int digits, input int expected);
    int lines;

    lines = count_lines(path, digits);
    if (lines == -1)
      error($sformatf("cannot open %s", path));
    else if (lines < -1)
      error($sformatf("%s line %0d does not hold %0d hex digits", path, -1 - lines, digits));
    else if (lines != expected)
      error($sformatf("%s has %0d lines, expected %0d", path, lines, expected));
    return lines == expected;
  endfunction

  function automatic bit load_case(input string name);
    string base;
    int    beat;
    int    segment;

    base = {"tests/cases/", name};
    case_name = name;
    if (!check_file({base, ".meta.hex"}, 8, 3))
      return 1'b0;
    $readmemh({base, ".meta.hex"}, meta);
    in_total = meta[0];
    out_total = meta[1];
    seg_total = meta[2];
    if (in_total < 1 || in_total > MAX_IN || out_total < 1 || out_total > MAX_OUT || seg_total < 1 || seg_total > MAX_SEG) begin
      error($sformatf("case sizes %0d, %0d, %0d outside the bench's memories", in_total, out_total, seg_total));
      return 1'b0;
    end
    if (!check_file({base, ".in.hex"}, 33, in_total) || !check_file({base, ".out.hex"}, 36, out_total)
        || !check_file({base, ".seg.hex"}, 16, seg_total))
      return 1'b0;
    $readmemh({base, ".in.hex"}, in_beats);
    $readmemh({base, ".out.hex"}, out_beats);
    $readmemh({base, ".seg.hex"}, seg_marks);

    // Segment marks
    for (int k = 0; k < seg_total; k++) begin
      seg_term[k] = int'(seg_marks[k][63:32]);
      seg_first[k] = int'(seg_marks[k][31:0]);
      if (seg_term[k] >= in_total || seg_first[k] >= out_total
          || (k > 0 && (seg_term[k] <= seg_term[k-1] || seg_first[k] <= seg_first[k-1]))) begin
        error($sformatf("segment %0d marks %0d, %0d out of order", k, seg_term[k], seg_first[k]));
        return 1'b0;
      end
    end
    if (seg_first[0] != 0) begin
      error("first output beat does not open segment 0");
      return 1'b0;
    end

    // Block-completing beats
    beat = 0;
    segment = 0;
    for (int i = 0; i < in_total; i++) begin
      completes_block[i] = 1'b0;
      if (in_beats[i][128])
        continue;
      completes_block[i] = (128 * (beat + 1)) / 160 > (128 * beat) / 160;
      beat++;
      if (segment < seg_total && i == seg_term[segment]) begin
        beat = 0;
        segment++;
      end
    end
    note($sformatf("CASE %s: %0d input beats, %0d output beats, %0d segments", name, in_total, out_total, seg_total));
    return 1'b1;
  endfunction

  // MONITOR
  int   in_done = 0;
  int   out_done = 0;
  int   term_seen = 0;
  int   first_seen = 0;
  int   term_cycle [MAX_SEG];
  int   first_cycle [MAX_SEG];
  bit   stalled [MAX_SEG];
  int   last_transfer = 0;
  bit   reset_acted = 1'b0;
  logic [1:0] rst_history = 2'b11;         // rst_n one and two cycles back
  int   monitor_phase = 0;
  logic         prev_s_tvalid = 1'b0;
  logic         prev_s_tready = 1'b0;
  logic [129:0] prev_s_beat = '0;
  logic         prev_m_tvalid = 1'b0;
  logic         prev_m_tready = 1'b0;
  logic [141:0] prev_m_beat = '0;

  function automatic string beat_text(input logic [141:0] beat);
    return $sformatf("tlast %b tuser %04h tdata %032h", beat[141], beat[140:128], beat[127:0]);
  endfunction

  task automatic note_input();
    if (in_done >= in_total) begin
      error("input transfer beyond the end of the case");
      return;
    end
    if (term_seen < seg_total && in_done == seg_term[term_seen]) begin
      term_cycle[term_seen] = cycle;
      stalled[term_seen] = 1'b0;
      term_seen++;
    end
    in_done++;
  endtask

  task automatic note_output();
    logic [141:0] got;
    logic [141:0] expected;
    int           segment;

    got = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    if (out_done >= out_total) begin
      error($sformatf("extra output beat after all %0d expected: %s", out_total, beat_text(got)));
      return;
    end
    expected = out_beats[out_done][141:0];
    segment = first_seen - 1;
    if (first_seen < seg_total && out_done == seg_first[first_seen]) begin
      segment = first_seen;
      if (first_seen >= term_seen)
        error($sformatf("segment %0d starts before its terminating beat was transferred", first_seen));
      first_cycle[first_seen] = cycle;
      first_seen++;
    end
    if (got !== expected)
      error($sformatf("output beat %0d (segment %0d, beat %0d of it): expected %s, got %s",
                      out_done, segment, out_done - seg_first[segment], beat_text(expected), beat_text(got)));
    out_done++;
  endtask

  always @(posedge clk) begin : monitor
    bit in_window;

    // rst_n low in cycle t reaches the port registers at the edge that ends
    // cycle t+1, so both ports must be idle from t+2 until two cycles after
    // rst_n returns high.
    in_window = rst_history[1] == 1'b0;
    if (in_window)
      reset_acted = 1'b1;
    rst_history = {rst_history[0], rst_n};

    if (monitor_phase != phase) begin
      monitor_phase = phase;
      in_done = 0;
      out_done = 0;
      term_seen = 0;
      first_seen = 0;
      last_transfer = cycle;
    end

    if (reset_acted) begin
      // Unknown control outputs
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid))
        error($sformatf("unknown control output: s_axis_tready %b, m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
      else if (m_axis_tvalid && ($isunknown(m_axis_tlast) || $isunknown(m_axis_tuser)))
        error($sformatf("unknown m_axis_tlast %b or m_axis_tuser %h on a valid beat", m_axis_tlast, m_axis_tuser));

      if (in_window) begin
        if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
          error($sformatf("s_axis_tready %b, m_axis_tvalid %b while the block is in reset", s_axis_tready, m_axis_tvalid));
      end else begin
        // Stream rules
        if (prev_m_tvalid && !prev_m_tready
            && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tuser, m_axis_tdata} !== prev_m_beat))
          error($sformatf("m_axis beat changed while waiting: was %s, now tvalid %b %s", beat_text(prev_m_beat),
                          m_axis_tvalid, beat_text({m_axis_tlast, m_axis_tuser, m_axis_tdata})));
        // A source in reset may drop its beat: the withdraw run does so in the
        // cycle in which rst_n falls, which these two rules then leave out.
        if (prev_s_tvalid && !prev_s_tready && cycle != withdraw_cycle
            && (s_axis_tvalid !== 1'b1 || {s_axis_tlast, s_axis_tuser, s_axis_tdata} !== prev_s_beat))
          error("bench changed a waiting s_axis beat");
        if (s_axis_tready && !s_axis_tvalid && cycle != withdraw_cycle)
          error("s_axis_tready high with no beat presented");
        if (s_axis_tready && prev_s_tready)
          error("s_axis_tready high in two consecutive cycles");

        // Transfers
        if (s_axis_tvalid && s_axis_tready) begin
          note_input();
          last_transfer = cycle;
        end
        if (m_axis_tvalid && m_axis_tready) begin
          note_output();
          last_transfer = cycle;
        end
      end

      // Segments waiting for their first beat see this cycle's tready
      if (!m_axis_tready)
        for (int k = first_seen; k < term_seen; k++)
          stalled[k] = 1'b1;

      // Watchdog
      if ((in_done < in_total || out_done < out_total) && cycle - last_transfer > WATCHDOG) begin
        error($sformatf("no transfer for %0d cycles: %0d of %0d input beats, %0d of %0d output beats",
                        WATCHDOG, in_done, in_total, out_done, out_total));
        finish_run();
      end
    end
    if (cycle > RUN_LIMIT) begin
      error($sformatf("run exceeds %0d cycles", RUN_LIMIT));
      finish_run();
    end

    prev_s_tvalid = s_axis_tvalid;
    prev_s_tready = s_axis_tready;
    prev_s_beat = {s_axis_tlast, s_axis_tuser, s_axis_tdata};
    prev_m_tvalid = m_axis_tvalid;
    prev_m_tready = m_axis_tready;
    prev_m_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    cycle <= cycle + 1;
  end

  // INPUT SOURCE
  int   source_phase = 0;
  int   source_next = 0;                   // beat presented or next to present
  bit   source_busy = 1'b0;
  int   source_since = 0;                  // first cycle the current beat was presented
  bit   source_halted = 1'b1;
  logic source_rst_prev = 1'b1;
  int   source_wait = 0;                   // earliest cycle for the next beat (random gaps)
  bit   block_seen = 1'b0;
  int   block_cycle = 0;                   // transfer of the last block-completing beat
  int   block_spacing = 8;
  int   block_lag = 2;                     // presentation to transfer, last completing beat
  int   spacing_total = 0;
  int   spacing_planned = 0;
  int   take_lag [MAX_IN];                 // presentation to transfer, per beat of the case
  int   withdraw_cycle = -1;               // cycle in which the source withdrew a beat

  function automatic int random_gap();
    int pick;

    pick = $urandom_range(0, 99);
    if (pick < 55)
      return 0;
    if (pick < 85)
      return $urandom_range(1, 6);
    if (pick < 97)
      return $urandom_range(7, 40);
    return $urandom_range(41, 300);
  endfunction

  // A block-completing beat is presented ahead of its slot by the lag that
  // the input showed on the previous one, so that its transfer lands 8 or 16
  // cycles after the previous completing transfer.
  function automatic bit may_present(input int next_cycle);
    case (gap_mode)
      GAP_RANDOM:
        return next_cycle >= source_wait;
      GAP_BLOCKS:
        return !completes_block[source_next] || !block_seen
               || next_cycle >= block_cycle + block_spacing - block_lag;
      default:
        return 1'b1;
    endcase
  endfunction

  always @(posedge clk) begin : source
    bit sent;

    sent = s_axis_tvalid && s_axis_tready && source_busy;
    if (source_phase != phase) begin
      source_phase = phase;
      source_next = 0;
      source_busy = 1'b0;
      source_halted = 1'b0;
      source_wait = 0;
      block_seen = 1'b0;
      block_spacing = 8;
      block_lag = 2;
      spacing_total = 0;
      spacing_planned = 0;
      sent = 1'b0;
    end

    // The source takes its own reset one cycle late, so a beat presented
    // when rst_n falls stays presented for two cycles.
    if (!rst_n && !source_rst_prev) begin
      source_halted = 1'b1;
      source_busy = 1'b0;
    end
    source_rst_prev = rst_n;

    if (sent) begin
      if (gap_mode == GAP_RANDOM)
        source_wait = cycle + 1 + random_gap();
      if (gap_mode == GAP_BLOCKS && completes_block[source_next]) begin
        if (block_seen) begin
          spacing_total++;
          if (cycle - block_cycle == block_spacing)
            spacing_planned++;
          block_spacing = block_spacing == 8 ? 16 : 8;
        end
        block_seen = 1'b1;
        block_cycle = cycle;
        block_lag = cycle - source_since;
      end
      take_lag[source_next] = cycle - source_since;
      source_next++;
      source_busy = 1'b0;
    end

    if (!source_busy && !source_halted && rst_n && source_next < in_total && may_present(cycle + 1)) begin
      source_busy = 1'b1;
      source_since = cycle + 1;
    end

    // The withdraw run: in the cycle in which the input took this beat on the
    // run before, the source is in reset, drops TVALID and drives TUSER high.
    if (source_busy && source_next == withdraw_beat && cycle + 1 - source_since == withdraw_lag) begin
      source_busy = 1'b0;
      source_halted = 1'b1;
      withdraw_beat = -1;
      withdraw_cycle = cycle + 1;
      s_axis_tvalid <= 1'b0;
      s_axis_tlast <= 1'b0;
      s_axis_tuser <= 1'b1;
      s_axis_tdata <= {$urandom, $urandom, $urandom, $urandom};
    end else if (source_busy) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tlast <= in_beats[source_next][129];
      s_axis_tuser <= in_beats[source_next][128];
      s_axis_tdata <= in_beats[source_next][127:0];
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tlast <= 1'($urandom);
      s_axis_tuser <= 1'($urandom);
      s_axis_tdata <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // OUTPUT SINK
  int sink_phase = 0;
  int sink_count = 0;                      // output beats taken in this case
  int burst_left = 0;
  int burst_kind = 0;                      // 0 ready, 1 random, 2 held low
  int ready_percent = 100;
  int sink_inputs = 0;                     // input beats transferred in this case
  int hold_segment = -1;                   // segment whose terminating beat starts a hold
  int hold_cycles = 0;                     // cycles of m_axis_tready low after that beat
  int hold_last = -1;                      // last edge that drives m_axis_tready low
  int stalls_guard = -1;                   // no new stall before this cycle (READY_STALLS)

  always @(posedge clk) begin : sink
    logic ready;
    bit   term_now;                        // a terminating beat transferred in this cycle

    if (sink_phase != phase) begin
      sink_phase = phase;
      sink_count = 0;
      sink_inputs = 0;
      hold_last = -1;
      stalls_guard = -1;
    end
    if (m_axis_tvalid && m_axis_tready)
      sink_count++;
    // The terminating beat of hold_segment transferred in this cycle: tready
    // is low in the next hold_cycles cycles.
    term_now = 1'b0;
    if (s_axis_tvalid && s_axis_tready && rst_n) begin
      if (hold_segment >= 0 && hold_segment < seg_total && sink_inputs == seg_term[hold_segment])
        hold_last = cycle + hold_cycles - 1;
      for (int k = 0; k < seg_total; k++)
        if (sink_inputs == seg_term[k])
          term_now = 1'b1;
      sink_inputs++;
    end

    ready = 1'b1;
    if (ready_mode == READY_RANDOM) begin
      if (burst_left == 0) begin
        burst_kind = $urandom_range(0, 9);
        burst_kind = burst_kind < 4 ? 0 : burst_kind < 9 ? 1 : 2;
        burst_left = burst_kind == 0 ? $urandom_range(40, 400) : burst_kind == 1 ? $urandom_range(20, 200) : $urandom_range(1, 120);
        ready_percent = $urandom_range(30, 90);
      end
      burst_left--;
      ready = burst_kind == 0 || (burst_kind == 1 && $urandom_range(0, 99) < ready_percent);
    end else if (ready_mode == READY_STALLS) begin
      // After half the terminating beats, chosen at random, a stall of 8 to
      // 54 cycles, then the output stays ready for at least 150 cycles.
      if (term_now && cycle > stalls_guard && $urandom_range(0, 1) == 1) begin
        hold_last = cycle + $urandom_range(8, 54) - 1;
        stalls_guard = hold_last + 150;
      end
    end
    if (sink_count >= stall_from || cycle <= hold_last)
      ready = 1'b0;
    m_axis_tready <= ready;
  end

  // SEQUENCE STEPS
  // Every step acts at the falling edge, half a cycle away from the
  // processes above, so a case is loaded and a mode set between two edges.
  task automatic start_case(input string name, input gap_mode_t gaps, input ready_mode_t ready);
    @(negedge clk);
    if (!load_case(name))
      finish_run();
    gap_mode = gaps;
    ready_mode = ready;
    stall_from = NEVER;
    phase++;
    @(negedge clk);
  endtask

  task automatic report_case(input bit cut);
    int    cycles;
    int    beats;
    string outcome;

    outcome = cut ? "cut by reset" : "done";
    note($sformatf("CASE %s %s: %0d of %0d input beats, %0d of %0d output beats", case_name, outcome,
                   in_done, in_total, out_done, out_total));
    for (int k = 0; k < seg_total; k++) begin
      if (k < first_seen && k < term_seen) begin
        cycles = first_cycle[k] - term_cycle[k];
        beats = (k + 1 < seg_total ? seg_first[k + 1] : out_total) - seg_first[k];
        if (beats % 12 != 0)
          error($sformatf("segment %0d has %0d output beats, not 12 lines", k, beats));
        if (stalled[k]) begin
          note($sformatf("LATENCY segment %0d not counted: output stalled (%0d cycles)", k, cycles));
          if (count_every)
            error($sformatf("segment %0d of the sustained run saw the output stalled", k));
        end else begin
          note($sformatf("SEGMENT %0d width %0d last_in %0d first_out %0d latency %0d",
                         k, beats * 8 / 12, term_cycle[k], first_cycle[k], cycles));
          if (latency_count == 0 || cycles < latency_min)
            latency_min = cycles;
          if (latency_count == 0 || cycles > latency_max)
            latency_max = cycles;
          latency_count++;
          if (cycles != LATENCY)
            error($sformatf("segment %0d latency %0d cycles, expected %0d", k, cycles, LATENCY));
        end
      end else if (cut && !count_every)
        note($sformatf("LATENCY segment %0d not counted: cut by reset", k));
      else
        error($sformatf("segment %0d never completed", k));
    end
    if (gap_mode == GAP_BLOCKS) begin
      note($sformatf("GAPS %0d of %0d block spacings as planned (8 and 16 cycles)", spacing_planned, spacing_total));
      if (spacing_total == 0 || 2 * spacing_planned < spacing_total)
        error("input gaps did not reach the planned block spacing");
    end
  endtask

  task automatic finish_case();
    while (in_done < in_total || out_done < out_total)
      @(negedge clk);
    ready_mode = READY_ALWAYS;
    repeat (SETTLE) @(negedge clk);
    report_case(1'b0);
  endtask

  // rst_n falls within cycle t and rises after hold cycles. The next case is
  // loaded as rst_n rises, and its first beat is presented in the cycle after
  // the first one that samples rst_n high.
  task automatic reset_into(input int hold, input string name, input gap_mode_t gaps, input ready_mode_t ready);
    if (rst_n)
      note($sformatf("RESET at cycle %0d: input beat %0d presented, s_axis_tready %b, %0d output beats taken",
                     cycle, source_next, s_axis_tready, sink_count));
    rst_n = 1'b0;
    repeat (hold) @(negedge clk);
    if (phase > 0)
      report_case(1'b1);
    if (!load_case(name))
      finish_run();
    gap_mode = gaps;
    ready_mode = ready;
    stall_from = NEVER;
    phase++;
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // RUNS
  task automatic run_workload();
    int   areas;
    int   beats;
    real  per_area;

    count_every = 1'b1;
    finish_case();
    if (seg_total < 6) begin
      error("the workload needs at least 6 segments");
      return;
    end
    areas = 0;
    for (int k = 2; k <= 5; k++) begin
      beats = (k + 1 < seg_total ? seg_first[k + 1] : out_total) - seg_first[k];
      areas += beats / 12;
    end
    per_area = real'(term_cycle[5] - term_cycle[1]) / real'(areas);
    note($sformatf("THROUGHPUT %0d cycles for %0d areas in segments 2 to 5", term_cycle[5] - term_cycle[1], areas));
    note($sformatf("FIGURE cycles_per_area %.2f", per_area));
    if (2 * (term_cycle[5] - term_cycle[1]) > 63 * areas)
      error($sformatf("%.2f cycles per area, above 31.5", per_area));
  endtask

  // Segments of W = 8 back to back at full input with the output ready: the
  // throughput between terminating beats once the run has settled (the last
  // 60 intervals, whole rounds of the lanes at four and at five) must be
  // LANES / 42 blocks per cycle, 126 / LANES cycles per area, as at every
  // other width, and every segment gives the latency.
  task automatic run_narrow();
    localparam int MEASURED = 60;
    int   first;
    int   areas;
    int   span;
    int   beats;
    real  per_area;

    count_every = 1'b1;
    finish_case();
    if (seg_total < MEASURED + 16) begin
      error($sformatf("the narrow case needs at least %0d segments", MEASURED + 16));
      return;
    end
    first = seg_total - 1 - MEASURED;
    areas = 0;
    for (int k = first + 1; k < seg_total; k++) begin
      beats = (k + 1 < seg_total ? seg_first[k + 1] : out_total) - seg_first[k];
      areas += beats / 12;
    end
    span = term_cycle[seg_total - 1] - term_cycle[first];
    per_area = real'(span) / real'(areas);
    note($sformatf("NARROW %0d cycles for %0d areas in segments %0d to %0d, %.2f cycles per area with %0d lanes",
                   span, areas, first + 1, seg_total - 1, per_area, LANES));
    if (LANES * span > 126 * areas)
      error($sformatf("%.2f cycles per area at W = 8, above %.2f", per_area, 126.0 / LANES));
  endtask

  // A source in reset drops TVALID. The case runs once to find the cycle in
  // which the input takes its first data beat (beat 1, TUSER 0, after the
  // configuration beat). It runs again from the same reset, and in that
  // cycle, with s_axis_tready high, rst_n falls for two cycles and the source
  // drops TVALID and drives TUSER high, so no transfer takes place. The input
  // must not act on the beat as a transfer (no configuration write meeting a
  // segment start), and the third run after the reset must be bit-exact.
  task automatic run_withdraw();
    finish_case();
    reset_into(10, "withdraw", GAP_NONE, READY_ALWAYS);
    withdraw_lag = take_lag[1];
    withdraw_beat = 1;
    for (int count = 0; count < 2000 && cycle != withdraw_cycle; count++)
      @(negedge clk);
    if (cycle != withdraw_cycle) begin
      error("the source never withdrew beat 1");
      return;
    end
    if (s_axis_tready !== 1'b1 || s_axis_tvalid !== 1'b0 || s_axis_tuser !== 1'b1) begin
      error($sformatf("withdraw cycle reached with s_axis_tready %b, s_axis_tvalid %b, s_axis_tuser %b",
                      s_axis_tready, s_axis_tvalid, s_axis_tuser));
      return;
    end
    note($sformatf("WITHDRAW beat 1 at cycle %0d, %0d cycles after it was presented, s_axis_tready high",
                   cycle, withdraw_lag));
    reset_into(2, "withdraw", GAP_NONE, READY_ALWAYS);
    finish_case();
  endtask

  // The output stops with 20 beats of segment A left. Segment C's blocks
  // then wait for A's bank, staging fills and C's terminating beat waits.
  task automatic run_backpressure();
    int segment;

    if (seg_total < 4) begin
      error("the backpressure case needs at least 4 segments");
      return;
    end
    stall_from = seg_first[1] - 20;
    while (!(source_busy && source_next == seg_term[2] && cycle - source_since >= 200)) begin
      if (source_next > seg_term[2]) begin
        error($sformatf("terminating beat of segment 2 taken with %0d beats of segment 0 still to leave",
                        seg_first[1] - out_done));
        break;
      end
      @(negedge clk);
    end
    note($sformatf("STALL 1 released at cycle %0d after %0d output beats", cycle, sink_count));
    segment = seg_total - 2;
    stall_from = seg_first[segment] + 10;
    while (sink_count < stall_from)
      @(negedge clk);
    wait_cycles(600);
    note($sformatf("STALL 2 released at cycle %0d after %0d output beats", cycle, sink_count));
    stall_from = NEVER;
    finish_case();
  endtask

  // The first reset falls with the output stalled mid-drain, in a cycle that
  // transfers an input beat. The second falls with the output draining, two
  // cycles after a transfer, so the input normally takes the next beat in
  // cycle t+1. Both beats are lost and never sent again. The repeat of
  // reset_b only carries traffic into the second reset. After it, the W = 8
  // segment of reset_c waits on the drain of the W = 256 one, so a drain
  // count kept across the reset shows as a latency above 57.
  task automatic run_reset();
    stall_from = 40;
    while (sink_count < 40)
      @(negedge clk);
    wait_cycles(300);
    for (int count = 0; count < 2000 && !(s_axis_tvalid && s_axis_tready); count++)
      @(negedge clk);
    reset_into(6, "reset_b", GAP_NONE, READY_ALWAYS);
    finish_case();

    start_case("reset_b", GAP_NONE, READY_ALWAYS);
    while (!(out_done >= 30 && s_axis_tvalid && s_axis_tready && source_next + 1 < in_total
             && !completes_block[source_next + 1]))
      @(negedge clk);
    wait_cycles(2);
    reset_into(5, "reset_c", GAP_NONE, READY_ALWAYS);
    finish_case();
  endtask

  // Drains run in order, so a terminating beat must wait for every drain
  // before the previous segment's, not for that one alone. Case chain:
  // segment A (W = 256, bank 0), B (W = 32, bank 1), C (W = 8, bank 0).
  // B's terminating beat goes while A still drains; m_axis_tready is then
  // low for 52 cycles, so A's drain, and B's behind it, end late. From cycle
  // 53 after B's terminating beat on, the output is ready, and C, whose
  // terminating beat the input takes after that, must give the latency.
  // Case chain_random follows without a reset: 72 segments of W = 8 to 256,
  // in rounds of a wide one and two of 8 to 32, at full input. After half
  // the terminating beats, at random, m_axis_tready is low for 8 to 54
  // cycles and then high for at least 150. Every segment that finds the
  // output ready from its terminating beat to its first beat gives the
  // latency, and at least a third of them must qualify.
  task automatic run_chain();
    int left;
    int counted;

    hold_segment = 1;
    hold_cycles = 52;
    while (term_seen < 2)
      @(negedge clk);
    left = seg_first[1] - out_done;
    note($sformatf("CHAIN segment 1 terminated at cycle %0d with %0d beats of segment 0 still to leave",
                   term_cycle[1], left));
    if (left < 24)
      error($sformatf("segment 1 terminated with only %0d beats of segment 0 left: the case misses its condition",
                      left));
    while (term_seen < 3)
      @(negedge clk);
    note($sformatf("CHAIN segment 2 terminated %0d cycles after segment 1", term_cycle[2] - term_cycle[1]));
    finish_case();
    if (first_seen < 3 || stalled[2])
      error("segment 2 did not give a latency with the output ready");
    hold_segment = -1;

    start_case("chain_random", GAP_NONE, READY_STALLS);
    counted = latency_count;
    finish_case();
    note($sformatf("CHAIN_RANDOM %0d of %0d segments found the output ready", latency_count - counted, seg_total));
    if (3 * (latency_count - counted) < seg_total)
      error("too few segments of chain_random found the output ready");
  endtask

  // MAIN
  initial begin : main
    string       test;
    int unsigned seed;

    if (!$value$plusargs("test=%s", test))
      test = "";
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 32'h811c9dc5;
      for (int i = 0; i < test.len(); i++)
        seed = (seed ^ 32'(test[i])) * 32'h01000193;
    end
    void'($urandom(seed));
    note($sformatf("TEST %s, seed %0d", test, seed));

    // Reset for 10 cycles, then the run's first case
    case (test)
      "workload": begin
        reset_into(10, "workload", GAP_NONE, READY_ALWAYS);
        run_workload();
      end
      "widths", "framing", "overrun", "coeffs": begin
        reset_into(10, test, GAP_NONE, READY_ALWAYS);
        finish_case();
      end
      "config": begin
        reset_into(10, "config", GAP_NONE, READY_RANDOM);
        finish_case();
      end
      "backpressure": begin
        reset_into(10, "backpressure", GAP_NONE, READY_ALWAYS);
        run_backpressure();
      end
      "gaps": begin
        reset_into(10, "gaps", GAP_BLOCKS, READY_ALWAYS);
        finish_case();
      end
      "reset": begin
        reset_into(10, "reset_a", GAP_NONE, READY_ALWAYS);
        run_reset();
      end
      "random": begin
        reset_into(10, "random", GAP_RANDOM, READY_RANDOM);
        finish_case();
      end
      "narrow": begin
        reset_into(10, "narrow", GAP_NONE, READY_ALWAYS);
        run_narrow();
      end
      "withdraw": begin
        reset_into(10, "withdraw", GAP_NONE, READY_ALWAYS);
        run_withdraw();
      end
      "chain": begin
        reset_into(10, "chain", GAP_NONE, READY_ALWAYS);
        run_chain();
      end
      default:
        error($sformatf("unknown test '%s'", test));
    endcase
    finish_run();
  end

endmodule
