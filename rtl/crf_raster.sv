// Tile-to-raster segment buffer, written by block and drained by line.
module crf_raster
  import crf_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         in_valid_early,    // in_info_early holds a block due two cycles later
  input  logic [63:0]  in_info_early,
  input  logic         in_valid,
  input  logic [319:0] in_samples,
  input  logic [63:0]  in_info,
  input  logic         seg_term,
  input  logic         seg_term_bank,
  input  logic         stage_empty,
  input  logic [2:0]   out_space,
  output logic [1:0]   bank_ready,
  output logic [1:0]   term_ok,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_last,
  output logic [12:0]  beat_user
);

  localparam logic [3:0] LAST_LINE = 4'd11;
  localparam int QUEUE_BEATS = 4;         // bound on beats queued at the output or in flight
  localparam logic [9:0] SINCE_LIMIT = 10'h3ff;
  // Cycle after the terminating beat by which the bank must be free of the
  // older segment: LANES blocks ahead of the last one, read at most 4 cycles
  // apart from then on, the last of them by cycle 42 (TERMINATION CHECK).
  localparam int FREE_BY = 42 - 4 * (LANES - 1);

  // Word (row, half) of a block lies in RAM (first + row + half) mod 3. Step t
  // writes the t-th word of each RAM's list, so the words split 3 + 3 + 2.
  // Result: {valid, row, half}.
  function automatic logic [3:0] block_word(input logic [1:0] step, input logic [1:0] offset);
    case ({step, offset})
      4'b00_00: return {1'b1, 2'd0, 1'b0};
      4'b01_00: return {1'b1, 2'd3, 1'b0};
      4'b10_00: return {1'b1, 2'd2, 1'b1};
      4'b00_01: return {1'b1, 2'd1, 1'b0};
      4'b01_01: return {1'b1, 2'd0, 1'b1};
      4'b10_01: return {1'b1, 2'd3, 1'b1};
      4'b00_10: return {1'b1, 2'd2, 1'b0};
      4'b01_10: return {1'b1, 2'd1, 1'b1};
      default:  return 4'b0000;
    endcase
  endfunction

  function automatic logic [1:0] next_ram(input logic [1:0] ram);
    return ram == 2'd2 ? 2'd0 : ram + 2'd1;
  endfunction

  // Words of lines 0 to line-1 in RAM ram, for lines of 3 x third + rest words.
  // The lines that give the RAM one word more are counted before the sum, so
  // the base is a single adder after the product.
  function automatic logic [7:0] line_base(input logic [3:0] line, input logic [1:0] ram,
                                           input logic [4:0] third, input logic [1:0] rest);
    logic [3:0] same;
    logic [3:0] next;
    logic [3:0] longer;

    same = 4'((line + 4'd2 - 4'(ram)) / 4'd3);
    next = 4'((line + 4'd2 - 4'(next_ram(ram))) / 4'd3);
    case (rest)
      2'd1: longer = same;
      2'd2: longer = line - next;
      default: longer = 4'd0;
    endcase
    return 8'(line * third) + 8'(longer);
  endfunction

  // BLOCK FIELDS
  logic [1:0] kind;
  logic [4:0] area;
  logic [4:0] width_code;
  logic [7:0] tag;
  logic       bank;
  logic       first;
  logic       last;
  logic       flagged;

  assign kind = in_info[INFO_KIND +: 2];
  assign area = in_info[INFO_AREA +: 5];
  assign width_code = in_info[INFO_WIDTH +: 5];
  assign tag = in_info[INFO_TAG +: 8];
  assign bank = in_info[INFO_BANK];
  assign first = in_info[INFO_FIRST];
  assign last = in_info[INFO_LAST];
  assign flagged = in_info[INFO_OVERRUN] | in_info[INFO_FRAMING];

  // CLOCK GATE
  logic       gated_clk;
  logic       ahead;                      // step 0 of a block is planned this cycle
  logic [1:0] write_step;
  logic [3:0] term_seen;
  logic       read_valid;

  crf_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (rst | in_valid_early | ahead | in_valid | write_step != 2'd0 | seg_term
                | term_seen != 4'd0 | read_valid),
    .test_en   (test_en),
    .gated_clk (gated_clk)
  );

  // WRITE PLACEMENT
  // The column pass holds a block on in_info_early two cycles before the
  // predictor presents it for its three write steps. The fields that place
  // its words are registered from there, and the RAM controls of each step
  // in the cycle before the step, so the address arithmetic and the word
  // select stay off the RAM inputs. Blocks come at least three cycles apart,
  // so the fields hold until the block's last step is planned.
  logic [1:0] early_kind;
  logic [4:0] early_area;
  logic [6:0] early_words;                // words per line
  logic [6:0] early_first_word;
  logic [1:0] plan_kind;
  logic [4:0] plan_area;
  logic [4:0] plan_third;
  logic [1:0] plan_rest;
  logic [1:0] plan_first_ram;

  assign early_kind = in_info_early[INFO_KIND +: 2];
  assign early_area = in_info_early[INFO_AREA +: 5];
  assign early_words = {1'b0, in_info_early[INFO_WIDTH +: 5], 1'b0} + 7'd2;
  assign early_first_word = {1'b0, early_area, 1'b0} + {3'd0, early_kind, 2'd0};

  // Only the placement fields of the early info are used.
  logic unused_early;

  assign unused_early = ^{in_info_early[63:INFO_TAG], in_info_early[INFO_AREA-1:INFO_FIRST],
                          in_info_early[INFO_KIND-1:0]};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ahead <= 1'b0;
    end else begin
      ahead <= in_valid_early;
    end
    if (in_valid_early) begin
      plan_kind <= early_kind;
      plan_area <= early_area;
      plan_third <= 5'(early_words / 7'd3);
      plan_rest <= 2'(early_words % 7'd3);
      plan_first_ram <= 2'(early_first_word % 7'd3);
    end
  end

  logic       writing;
  logic       plan_valid;                 // a write step follows
  logic [1:0] plan_step;

  assign writing = in_valid | write_step != 2'd0;
  assign plan_valid = ahead | in_valid | write_step == 2'd1;
  assign plan_step = ahead ? 2'd0 : (in_valid ? 2'd1 : 2'd2);

  logic [2:0]       write_word;           // RAM r takes a word this step
  logic [2:0][7:0]  write_addr;
  logic [2:0][1:0]  write_row;
  logic [2:0]       write_half;
  logic [7:0][39:0] block_words;          // word (row, half) at 2 x row + half
  logic [2:0][63:0] write_data;

  assign block_words = in_samples;

  for (genvar r = 0; r < 3; r++) begin : g_place
    logic [1:0]  offset;
    logic [3:0]  placement;
    logic [3:0]  plan_line;
    logic [5:0]  plan_index;
    logic [39:0] samples;

    assign offset = 2'(r) == plan_first_ram ? 2'd0
                  : (2'(r) == next_ram(plan_first_ram) ? 2'd1 : 2'd2);
    assign placement = block_word(plan_step, offset);
    assign plan_line = {plan_kind, 2'd0} + {2'd0, placement[2:1]};
    assign plan_index = {plan_area, placement[0]};

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        write_word[r] <= 1'b0;
      end else begin
        write_word[r] <= plan_valid && placement[3];
      end
      write_addr[r] <= line_base(plan_line, 2'(r), plan_third, plan_rest) + 8'(plan_index / 6'd3);
      write_row[r] <= placement[2:1];
      write_half[r] <= placement[0];
    end

    assign samples = block_words[{write_row[r], write_half[r]}];

    for (genvar s = 0; s < 4; s++) begin : g_sample
      assign write_data[r][16*s +: 16] = {samples[10*s +: 10], 6'd0};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_step <= 2'd0;
    end else begin
      write_step <= in_valid ? 2'd1 : (write_step == 2'd1 ? 2'd2 : 2'd0);
    end
  end

  // BANK AND TERMINATION STATE
  // A bank holds the blocks of one segment at a time. Terminations are kept
  // apart from the banks in four slots, used in turn, so slot s serves bank
  // s mod 2, and a segment may terminate while the previous segment of its
  // bank still waits for or runs its drain. Slots and banks drain in order.
  logic [1:0]      width_known;           // first block of the bank's segment arrived
  logic [1:0]      filled;                // last block of the bank's segment arrived
  logic [1:0]      written;               // every word of the bank's segment is written
  logic [1:0][4:0] bank_width;
  logic [1:0][7:0] bank_tag;
  logic [1:0]      bank_error;
  logic [1:0][6:0] bank_blocks;
  logic [3:0][5:0] due_wait;              // cycles until the slot's drain is due
  logic [3:0][8:0] beat_bound;            // drain beats, bound used before the width arrives
  logic [8:0]      bound_next;
  logic [9:0]      since_term;
  logic [1:0]      term_slot;             // slot of the next terminating beat
  logic [1:0]      drain_slot;            // slot whose drain is next or running
  logic            drain_bank;
  logic            read;
  logic            read_last;

  assign drain_bank = drain_slot[0];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      width_known <= '0;
      filled <= '0;
      bank_error <= '0;
      bank_blocks <= '0;
      written <= '0;
      term_seen <= '0;
      due_wait <= '0;
      term_slot <= '0;
    end else begin
      if (seg_term) begin
        term_slot <= term_slot + 2'd1;
      end
      for (int s = 0; s < 4; s++) begin
        if (seg_term && term_slot == 2'(s)) begin
          term_seen[s] <= 1'b1;
          due_wait[s] <= 6'(DRAIN_START - 1);
          beat_bound[s] <= bound_next;
        end else if (due_wait[s] != 6'd0) begin
          due_wait[s] <= due_wait[s] - 6'd1;
        end

        if (read_last && drain_slot == 2'(s)) begin
          term_seen[s] <= 1'b0;
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (in_valid && bank == 1'(b)) begin
          if (first) begin
            width_known[b] <= 1'b1;
            bank_width[b] <= width_code;
            bank_tag[b] <= tag;
            bank_error[b] <= flagged;
            bank_blocks[b] <= 7'd1;
          end else begin
            bank_error[b] <= bank_error[b] | flagged;
            bank_blocks[b] <= bank_blocks[b] + 7'd1;
          end
          if (last) begin
            filled[b] <= 1'b1;
          end
        end

        // The last block's third write step is its last RAM write.
        if (write_step == 2'd2 && last && bank == 1'(b)) begin
          written[b] <= 1'b1;
        end

        if (read_last && drain_bank == 1'(b)) begin
          width_known[b] <= 1'b0;
          filled[b] <= 1'b0;
          written[b] <= 1'b0;
        end
      end
    end
  end

  // A segment's blocks enter the bank only once its earlier segment has drained.
  assign bank_ready = ~filled;

  // DRAIN
  logic [3:0]      line;
  logic [1:0]      line_ram;              // line mod 3
  logic [4:0]      beat;
  logic [1:0]      ram_low;               // RAM of the beat's low word
  logic [1:0]      ram_high;
  logic [2:0][7:0] read_addr;
  logic [8:0]      drained;
  logic            line_end;
  logic            due;

  // A drain starts when its slot is due and its bank holds the whole
  // segment. With the output ready the segment is always written by then.
  assign due = term_seen[drain_slot] && due_wait[drain_slot] == 6'd0 && written[drain_bank];
  assign read = due && out_space != 3'd0;
  assign line_end = beat == bank_width[drain_bank];
  assign read_last = read && line_end && line == LAST_LINE;
  assign ram_high = next_ram(ram_low);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      drain_slot <= '0;
      line <= '0;
      line_ram <= '0;
      beat <= '0;
      ram_low <= '0;
      read_addr <= '0;
      drained <= '0;
    end else if (read) begin
      read_addr[ram_low] <= read_addr[ram_low] + 8'd1;
      read_addr[ram_high] <= read_addr[ram_high] + 8'd1;
      drained <= drained + 9'd1;
      if (read_last) begin
        drain_slot <= drain_slot + 2'd1;
        line <= '0;
        line_ram <= '0;
        beat <= '0;
        ram_low <= '0;
        read_addr <= '0;
        drained <= '0;
      end else if (line_end) begin
        line <= line + 4'd1;
        line_ram <= next_ram(line_ram);
        beat <= '0;
        ram_low <= next_ram(line_ram);
      end else begin
        beat <= beat + 5'd1;
        ram_low <= next_ram(ram_high);
      end
    end
  end

  // READ DATA SELECT
  logic [5:0] select_low;
  logic [5:0] select_high;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read;
    end
    select_low <= 6'd1 << ((drain_bank ? 3'd3 : 3'd0) + 3'(ram_low));
    select_high <= 6'd1 << ((drain_bank ? 3'd3 : 3'd0) + 3'(ram_high));
    beat_last <= line_end;
    beat_user <= {bank_error[drain_bank], line[2:0], line[3], bank_tag[drain_bank]};
  end

  // RAMS
  logic [5:0]       ram_write;
  logic [5:0]       ram_read;
  logic [5:0][63:0] ram_data;

  for (genvar i = 0; i < 6; i++) begin : g_ram
    localparam logic RAM_BANK = 1'(i / 3);
    localparam int RAM_INDEX = i % 3;

    assign ram_write[i] = write_word[RAM_INDEX] && bank == RAM_BANK;
    assign ram_read[i] = read && drain_bank == RAM_BANK
                      && (ram_low == 2'(RAM_INDEX) || ram_high == 2'(RAM_INDEX));

    crf_sram_256x64 u_ram (
      .clk    (clk),
      .enable (ram_write[i] | ram_read[i]),
      .write  (ram_write[i]),
      .addr   (ram_write[i] ? write_addr[RAM_INDEX] : read_addr[RAM_INDEX]),
      .wdata  (write_data[RAM_INDEX]),
      .rdata  (ram_data[i])
    );
  end

  logic [63:0] low_word;
  logic [63:0] high_word;

  always_comb begin
    low_word = '0;
    high_word = '0;
    for (int i = 0; i < 6; i++) begin
      low_word = low_word | (ram_data[i] & {64{select_low[i]}});
      high_word = high_word | (ram_data[i] & {64{select_high[i]}});
    end
  end

  assign beat_data = {high_word, low_word};

  assign beat_valid = read_valid;

  // TERMINATION CHECK
  // A terminating beat may go when its slot is free (the segment four
  // terminations back has drained), no block waits in staging, and, with
  // the output ready from that beat on, the previous segment's drain would
  // issue its last read by cycle 54. Drains run in order: a slot's drain
  // starts at the later of its due cycle and the end of the drains before
  // it, so the previous segment's drain ends at
  //   max over the slots k that still wait or drain, up to the previous
  //   one: due_wait[k] + the beats left of k and of every slot after it.
  // The check asks that sum to fit for each of them: the previous slot and
  // the two before it, as far as they are still in use (the slot before
  // those is the one the terminating beat takes, which must be free). The
  // check is registered per slot, so it asks for the sum and the output
  // queue to fit in 54 cycles one cycle early; the sums only fall from one
  // cycle to the next.
  // The new segment's blocks enter its bank only once the older of the two
  // earlier segments on that bank has drained; until then they wait in
  // staging. At the terminating beat none waits there, and at most LANES + 1
  // blocks of the segment are not yet written: one written into staging in
  // the cycle before and one in each lane, the last of them in the lane
  // loaded in cycle 1, which reaches staging in cycle 44 and must be read in
  // cycle 45 (Cycle budget). Staging reads keep three cycles apart and give
  // way to a staging write, so the blocks ahead of the last one are all read
  // by cycle 42 if the bank is free by cycle FREE_BY. The check therefore
  // asks the same sums for the bank's older slot, the slot before the
  // previous one, and the slot before that, to fit in FREE_BY cycles.
  // Before a segment's first block arrives its width is unknown. Its blocks
  // entered lanes at least LOAD_SPACING cycles after the previous
  // terminating beat, which bounds its drain by since / 2 + 4 beats.
  // A segment's blocks enter its bank once the bank's previous segment has
  // drained; until then they wait in staging, and a terminating beat waits
  // for staging to be empty.
  logic [3:0]       in_time;              // a termination after slot s's segment is in time
  logic [1:0]       last_slot;            // slot of the previous terminating beat
  logic [9:0]       bound_full;
  logic [3:0][10:0] slot_left;            // beats the slot's drain has still to read, 0 if free
  logic [3:0][10:0] slot_span;            // its due wait and its beats
  logic [3:0]       fits;                 // every sum for slot s as the previous slot fits

  assign bound_full = since_term / 10'(LOAD_SPACING / 4) + 10'd4;
  assign bound_next = bound_full > 10'd384 ? 9'd384 : 9'(bound_full);

  for (genvar s = 0; s < 4; s++) begin : g_slot
    localparam int BANK = s % 2;
    localparam int OLDER = (s + 2) % 4;   // the bank's other slot
    localparam int ONE_BACK = (s + 3) % 4;
    localparam int TWO_BACK = (s + 2) % 4;
    localparam logic [10:0] DRAIN_FIT = 11'(DRAIN_START - 1 - QUEUE_BEATS);
    localparam logic [10:0] FREE_FIT = 11'(FREE_BY - 1 - QUEUE_BEATS);

    logic       known;
    logic [8:0] total;
    logic [8:0] left;

    // The bank holds this slot's segment unless the bank's older slot has
    // not drained yet.
    assign known = width_known[BANK] && !term_seen[OLDER];
    assign total = known ? 9'(bank_width[BANK]) * 9'd12 + 9'd12 : beat_bound[s];
    assign left = total - (drain_slot == 2'(s) ? drained : 9'd0);
    assign slot_left[s] = term_seen[s] ? 11'(left) : 11'd0;
    assign slot_span[s] = 11'(due_wait[s]) + slot_left[s];

    assign fits[s] = slot_span[s] <= DRAIN_FIT
                  && slot_span[ONE_BACK] + slot_left[s] <= DRAIN_FIT
                  && slot_span[TWO_BACK] + slot_left[ONE_BACK] + slot_left[s] <= DRAIN_FIT
                  && slot_span[ONE_BACK] <= FREE_FIT
                  && slot_span[TWO_BACK] + slot_left[ONE_BACK] <= FREE_FIT;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      since_term <= '0;
      in_time <= '0;
      last_slot <= 2'd3;
    end else begin
      if (seg_term) begin
        last_slot <= last_slot + 2'd1;
      end
      if (seg_term) begin
        since_term <= 10'd1;
      end else if (since_term != SINCE_LIMIT) begin
        since_term <= since_term + 10'd1;
      end
      for (int s = 0; s < 4; s++) begin
        if (seg_term && term_slot == 2'(s)) begin
          in_time[s] <= 1'b0;
        end else begin
          in_time[s] <= !term_seen[s] || fits[s];
        end
      end
    end
  end

  // term_ok[b] is for a terminating beat of bank b, which is due only when
  // the next slot serves bank b.
  for (genvar b = 0; b < 2; b++) begin : g_term_ok
    assign term_ok[b] = term_slot[0] == 1'(b) && in_time[last_slot] && !term_seen[term_slot]
                     && stage_empty;
  end

  // CHECKS
  logic       term_parity;                // bank of the next terminating beat
  logic [1:0] step;
  logic [6:0] line_words;
  logic [4:0] third;
  logic [1:0] rest;
  logic [1:0] first_ram;

  // Placement formed from the held block in the write cycle itself
  assign step = in_valid ? 2'd0 : write_step;
  assign line_words = {1'b0, width_code, 1'b0} + 7'd2;
  assign third = 5'(line_words / 7'd3);
  assign rest = 2'(line_words % 7'd3);
  assign first_ram = 2'(({1'b0, area, 1'b0} + {3'd0, kind, 2'd0}) % 7'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      term_parity <= 1'b0;
    end else if (seg_term) begin
      term_parity <= ~term_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!seg_term || seg_term_bank == term_parity)
        else $error("raster: terminating beat for bank %0d out of turn", seg_term_bank);
      for (int i = 0; i < 6; i++) begin
        assert (!(ram_write[i] && ram_read[i]))
          else $error("raster: RAM %0d written and read in one cycle", i);
      end
      for (int r = 0; r < 3; r++) begin
        logic [1:0] offset;
        logic [3:0] placement;
        logic [3:0] write_line;
        logic [5:0] write_index;

        offset = first_ram == 2'(r) ? 2'd0 : (next_ram(first_ram) == 2'(r) ? 2'd1 : 2'd2);
        placement = block_word(step, offset);
        write_line = {kind, 2'd0} + {2'd0, placement[2:1]};
        write_index = {area, placement[0]};
        assert (write_word[r] == (writing && placement[3]))
          else $error("raster: write of RAM %0d out of step", r);
        if (write_word[r]) begin
          assert (write_row[r] == placement[2:1] && write_half[r] == placement[0]
                  && write_addr[r] == line_base(write_line, 2'(r), third, rest)
                                      + 8'(write_index / 6'd3))
            else $error("raster: registered word or address of RAM %0d wrong in step %0d", r, step);
          assert (2'((write_line + 4'(write_index % 6'd3)) % 4'd3) == 2'(r))
            else $error("raster: word of line %0d placed in RAM %0d", write_line, r);
        end
      end
      assert (!(in_valid && write_step != 2'd0))
        else $error("raster: block arrives during the writes of another");
      assert (!(in_valid && first && (width_known[bank] || filled[bank])))
        else $error("raster: segment enters bank %0d before it drained", bank);
      assert (!(seg_term && term_seen[term_slot]))
        else $error("raster: segment terminates on slot %0d before it drained", term_slot);
      if (read && line == 4'd0 && beat == 5'd0) begin
        assert (filled[drain_bank] && !(writing && bank == drain_bank)
                && bank_blocks[drain_bank] == 7'(3 * (int'(bank_width[drain_bank]) + 1)))
          else $error("raster: drain of bank %0d starts before all blocks are written", drain_bank);
      end
    end
  end

endmodule
