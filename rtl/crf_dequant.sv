// Dequantizer that multiplies every level of a block by its scale.
module crf_dequant
  import crf_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         in_valid_next,     // staging read, the block arrives in the next cycle
  input  logic [6:0]   in_scale_next,
  input  logic         in_valid,
  input  logic [255:0] in_word0,
  input  logic [255:0] in_word1,
  output logic         out_valid,
  output logic [511:0] out_coef,
  output logic [31:0]  out_coef_carry,    // carry into bit 10 of each coefficient, not yet added
  output logic [63:0]  out_info
);

  localparam int GROUPS = 8;              // copies of the Booth digits

  // Smallest level magnitude whose product with scale reaches bound, or
  // 8193, which no level reaches.
  function automatic logic [14:0] clip_limit(input int bound, input int scale);
    if (scale == 0 || (bound + scale - 1) / scale > 8193) begin
      return 15'd8193;
    end else begin
      return 15'((bound + scale - 1) / scale);
    end
  endfunction

  function automatic logic [127:0][14:0] limit_table(input int bound, input logic negate);
    for (int s = 0; s < 128; s++) begin
      limit_table[s] = negate ? -clip_limit(bound, s) : clip_limit(bound, s);
    end
  endfunction

  localparam logic [127:0][14:0] HIGH_LIMITS = limit_table(131070, 1'b0);
  localparam logic [127:0][14:0] LOW_LIMITS = limit_table(131075, 1'b1);

  // Two 3:2 levels reduce four rows to a sum and a carry vector.
  function automatic logic [1:0][15:0] compress(input logic [3:0][15:0] rows);
    logic [15:0] sum;
    logic [15:0] carry;

    sum = rows[0];
    carry = rows[1];
    for (int i = 2; i < 4; i++) begin
      logic [15:0] a;
      logic [15:0] b;
      logic [15:0] c;

      a = sum;
      b = carry;
      c = rows[i];
      sum = a ^ b ^ c;
      carry = ((a & b) | (a & c) | (b & c)) << 1;
    end
    return {carry, sum};
  endfunction

  // CLOCK GATES
  logic gated_clk;
  logic scale_clk;

  crf_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (in_valid | rst),
    .test_en   (test_en),
    .gated_clk (gated_clk)
  );

  crf_clock_gate u_clock_gate_scale (
    .clk       (clk),
    .enable    (in_valid_next | rst),
    .test_en   (test_en),
    .gated_clk (scale_clk)
  );

  // SCALE OPERANDS
  // The Booth digits (-2 to 2) and the clip limits depend on the scale alone.
  // They are registered in the cycle of the staging read, so that only the
  // levels arrive late in the RAM cycle.
  logic [8:0]  scale_bits;
  logic [3:0]  plus_one_next;
  logic [3:0]  minus_one_next;
  logic [3:0]  plus_two_next;
  logic [3:0]  minus_two_next;
  logic [2:0]  negative_next;             // the top digit is never negative
  logic [14:0] high_limit_next;
  logic [14:0] low_limit_next;

  assign scale_bits = {1'b0, in_scale_next, 1'b0};

  for (genvar j = 0; j < 4; j++) begin : g_digit
    logic low;
    logic middle;
    logic high;

    assign low = scale_bits[2*j];
    assign middle = scale_bits[2*j+1];
    assign high = scale_bits[2*j+2];
    assign plus_one_next[j] = !high & (middle ^ low);
    assign minus_one_next[j] = high & (middle ^ low);
    assign plus_two_next[j] = !high & middle & low;
    assign minus_two_next[j] = high & !middle & !low;
    if (j < 3) begin : g_negative
      assign negative_next[j] = high & !(middle & low);
    end
  end

  assign high_limit_next = HIGH_LIMITS[in_scale_next];
  assign low_limit_next = LOW_LIMITS[in_scale_next];

  logic [14:0] high_limit;
  logic [14:0] low_limit;

  always_ff @(posedge scale_clk) begin
    high_limit <= high_limit_next;
    low_limit <= low_limit_next;
  end

  // Each group of four coefficients has its own copy of the digits, which
  // bounds the fan-out of every register. The keep attribute stops synthesis
  // from merging the copies.
  logic [GROUPS-1:0][3:0] plus_one;
  logic [GROUPS-1:0][3:0] minus_one;
  logic [GROUPS-1:0][3:0] plus_two;
  logic [GROUPS-1:0][3:0] minus_two;
  logic [GROUPS-1:0][2:0] negative;

  (* keep *)
  always_ff @(posedge scale_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      plus_one[g] <= plus_one_next;
      minus_one[g] <= minus_one_next;
      plus_two[g] <= plus_two_next;
      minus_two[g] <= minus_two_next;
      negative[g] <= negative_next;
    end
  end

  // MULTIPLY, ROUND, CLIP
  // Only bits 17 to 2 of the product are kept. Sign extensions, bias,
  // rounding and the carry out of bits 1 and 0 sit in free bit positions, so
  // the sum has four rows. The carry from bit 9 into bit 10 is left to the
  // row pass, which keeps the carry chain in this cycle to ten bits.
  logic [511:0] coef;
  logic [31:0]  coef_carry;

  for (genvar i = 0; i < 32; i++) begin : g_coef
    localparam int GROUP = i / (32 / GROUPS);

    logic [13:0]      level;
    logic [14:0]      single;
    logic [14:0]      double;
    logic [3:0][14:0] partial;
    logic             low_carry;
    logic [3:0][15:0] rows;
    logic [15:0]      sum;
    logic [15:0]      carry;
    logic [10:0]      low_part;
    logic [5:0]       high_part;
    logic             clip_high;
    logic             clip_low;

    if (i < 16) begin : g_word0
      assign level = in_word0[14*i +: 14];
    end else begin : g_word1
      assign level = in_word1[14*(i-16) +: 14];
    end

    assign single = {level[13], level};
    assign double = {level, 1'b0};

    for (genvar j = 0; j < 4; j++) begin : g_partial
      assign partial[j] = ({15{plus_one[GROUP][j]}} & single)
                        | ({15{minus_one[GROUP][j]}} & ~single)
                        | ({15{plus_two[GROUP][j]}} & double)
                        | ({15{minus_two[GROUP][j]}} & ~double);
    end

    // Bits 1 and 0 hold partial product 0, the increment of digit 0 and the
    // constant 2, and carry into bit 2 when they reach 4.
    assign low_carry = partial[0][1] | (partial[0][0] & negative[GROUP][0]);
    assign rows[0] = {1'b1, !partial[0][14], partial[0][14], partial[0][14], partial[0][13:2]};
    assign rows[1] = {1'b0, !partial[1][14], partial[1][13:0]};
    assign rows[2] = {partial[2][13:0], 1'b0, negative[GROUP][1]};
    assign rows[3] = {partial[3][11:0], 1'b0, negative[GROUP][2], 1'b0, low_carry};

    assign {carry, sum} = compress(rows);

    // Saturation is decided from the level alone, against limits for
    // level * scale + 2 reaching 2^17 or falling below -2^17.
    assign clip_high = $signed(single) >= $signed(high_limit);
    assign clip_low = $signed(single) <= $signed(low_limit);

    assign low_part = 11'(sum[9:0]) + 11'(carry[9:0]);
    assign high_part = sum[15:10] + carry[15:10];
    assign coef[16*i +: 16] = clip_high ? 16'h7fff : clip_low ? 16'h8000 : {high_part, low_part[9:0]};
    assign coef_carry[i] = low_part[10] && !clip_high && !clip_low;
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    out_coef <= coef;
    out_coef_carry <= coef_carry;
    out_info[47:0] <= {in_word1[239:224], in_word0[255:224]};
  end

  // Bits 255 to 240 of word 1 are zero by format.
  logic unused_info;

  assign unused_info = ^in_word1[255:240];
  assign out_info[63:48] = '0;

endmodule
