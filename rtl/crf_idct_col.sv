// Column pass of the inverse transform, four points on four columns per cycle.
module crf_idct_col
  import crf_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         in_valid,
  input  logic [255:0] in_coef,           // columns 0 to 3, then 7 to 4 in the next cycle
  input  logic [63:0]  in_info,
  output logic         out_valid_next,    // out_info already holds the next block
  output logic         out_valid,
  output logic [319:0] out_residual,
  output logic [63:0]  out_info
);

  // The value fits 10 bits when its bits 14 to 9 are equal.
  function automatic logic [9:0] clip10(input logic [14:0] value);
    if (!value[14] && value[13:9] != 5'b00000) begin
      return 10'h1ff;
    end else if (value[14] && value[13:9] != 5'b11111) begin
      return 10'h200;
    end else begin
      return value[9:0];
    end
  endfunction

  // VALID PIPELINE
  // Columns 0 to 3 are formed in the first cycle, columns 7 to 4 in the second.
  logic second_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_half <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      second_half <= in_valid;
      out_valid <= second_half;
    end
  end

  assign out_valid_next = second_half;

  // CLOCK GATE
  logic gated_clk;

  crf_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (in_valid | second_half | rst),
    .test_en   (test_en),
    .gated_clk (gated_clk)
  );

  // ARITHMETIC
  // Each sample is one carry-save tree and one carry-propagate adder. A
  // product by a basis constant is a set of shifted copies of the value with
  // its sign bit inverted, so every copy is a positive field and a constant
  // offset completes the product.
  localparam int WIDTH = 24;

  // Basis value T4[k][m].
  function automatic int basis(input int k, input int m);
    int value;

    case (4 * k + m)
      0: value = 64;
      1: value = 64;
      2: value = 64;
      3: value = 64;
      4: value = 83;
      5: value = 36;
      6: value = -36;
      7: value = -83;
      8: value = 64;
      9: value = -64;
      10: value = -64;
      11: value = 64;
      12: value = 36;
      13: value = -83;
      14: value = 83;
      default: value = -36;
    endcase
    return value;
  endfunction

  function automatic logic [3:0][WIDTH-1:0] product_terms(input logic [15:0] value, input int coef);
    int          magnitude;
    int          slot;
    logic [15:0] field;

    magnitude = coef < 0 ? -coef : coef;
    field = coef < 0 ? value ^ 16'h7fff : value ^ 16'h8000;
    product_terms = '0;
    slot = 0;
    for (int b = 0; b < 7; b++) begin
      if (magnitude[b]) begin
        product_terms[slot] = WIDTH'(field) << b;
        slot++;
      end
    end
  endfunction

  function automatic int product_offset(input int coef);
    int magnitude;
    int offset;

    magnitude = coef < 0 ? -coef : coef;
    offset = 0;
    for (int b = 0; b < 7; b++) begin
      if (magnitude[b]) begin
        offset = offset - (coef < 0 ? 32767 << b : 32768 << b);
      end
    end
    return offset;
  endfunction

  function automatic logic [1:0][WIDTH-1:0] compress(input logic [10:0][WIDTH-1:0] terms);
    logic [WIDTH-1:0] level [11];
    int               count;

    for (int i = 0; i < 11; i++) begin
      level[i] = terms[i];
    end
    count = 11;
    while (count > 2) begin
      int next;

      next = 0;
      for (int i = 0; i + 2 < count; i += 3) begin
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        a = level[i];
        b = level[i+1];
        c = level[i+2];
        level[next] = a ^ b ^ c;
        level[next+1] = ((a & b) | (a & c) | (b & c)) << 1;
        next = next + 2;
      end
      for (int i = count - count % 3; i < count; i++) begin
        level[next] = level[i];
        next = next + 1;
      end
      count = next;
    end
    return {level[1], level[0]};
  endfunction

  // FOUR COLUMN TRANSFORMS
  logic [159:0] columns;                  // sample (m, u) at 10 * (4m + u)

  for (genvar u = 0; u < 4; u++) begin : g_unit
    logic [15:0] e [4];

    for (genvar k = 0; k < 4; k++) begin : g_in
      assign e[k] = in_coef[16*(4*k+u) +: 16];
    end

    for (genvar m = 0; m < 4; m++) begin : g_out
      localparam int OFFSET = product_offset(basis(0, m)) + product_offset(basis(1, m))
                            + product_offset(basis(2, m)) + product_offset(basis(3, m)) + 512;

      logic [10:0][WIDTH-1:0]  terms;
      logic [3:0][WIDTH-1:0]   power_terms [2];
      logic [1:0][WIDTH-1:0]   pair;
      logic [12:0]             low_sum;
      logic [11:0]             high_sum;
      logic [WIDTH-1:0]        sum;

      // The basis values of rows 0 and 2 are powers of two, one copy each.
      assign power_terms[0] = product_terms(e[0], basis(0, m));
      assign power_terms[1] = product_terms(e[2], basis(2, m));
      assign terms[0] = power_terms[0][0];
      assign terms[1] = power_terms[1][0];
      assign terms[5:2] = product_terms(e[1], basis(1, m));
      assign terms[9:6] = product_terms(e[3], basis(3, m));
      assign terms[10] = WIDTH'(OFFSET);
      assign pair = compress(terms);

      // The upper half is added in parallel with the lower and then selected
      // by the carry between them.
      assign low_sum = 13'(pair[0][11:0]) + 13'(pair[1][11:0]);
      assign high_sum = pair[0][23:12] + pair[1][23:12];
      assign sum = {low_sum[12] ? high_sum + 12'd1 : high_sum, low_sum[11:0]};
      assign columns[10*(4*m+u) +: 10] = clip10(15'($signed(sum) >>> 10));
    end
  end

  // OUTPUT REGISTERS
  // Every gated edge shifts: the first cycle's columns move to the left half
  // when the second cycle's columns arrive, so no register needs a load enable.
  logic [159:0] left;
  logic [159:0] right;

  always_ff @(posedge gated_clk) begin
    left <= right;
    right <= columns;
    out_info <= in_info;
  end

  // Unit u forms column u in the first cycle and column 7 - u in the second.
  for (genvar m = 0; m < 4; m++) begin : g_line
    for (genvar u = 0; u < 4; u++) begin : g_sample
      assign out_residual[10*(8*m+u) +: 10] = left[10*(4*m+u) +: 10];
      assign out_residual[10*(8*m+7-u) +: 10] = right[10*(4*m+u) +: 10];
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(in_valid && second_half))
        else $error("column pass: block enters while another is in it");
    end
  end

endmodule
