// Row pass of the inverse transform, eight points on each of the four rows.
module crf_idct_row
  import crf_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         in_valid,
  input  logic [511:0] in_coef,
  input  logic [31:0]  in_coef_carry,     // carry into bit 10 of each coefficient, not yet added
  input  logic [63:0]  in_info,
  output logic         out_valid,
  output logic [255:0] out_coef,          // columns 0 to 3, then 7 to 4 in the next cycle
  output logic [63:0]  out_info
);

  // The value fits 16 bits when its bits 17 to 15 are equal.
  function automatic logic [15:0] clip16(input logic [17:0] value);
    if (!value[17] && value[16:15] != 2'b00) begin
      return 16'h7fff;
    end else if (value[17] && value[16:15] != 2'b11) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // VALID PIPELINE
  logic half_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      half_valid <= in_valid;
      out_valid <= half_valid;
    end
  end

  // CLOCK GATE
  logic gated_clk;

  crf_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (in_valid | half_valid | out_valid | rst),
    .test_en   (test_en),
    .gated_clk (gated_clk)
  );

  // ARITHMETIC
  // Sums are formed as carry-save trees with one carry-propagate adder at the
  // end. A product by a basis constant is a set of shifted copies of the
  // coefficient with its sign bit inverted, so every copy is a positive field
  // and a constant offset completes the product. E + O needs 25 bits, and
  // the carry-save pairs are sums modulo 2^25, so they carry 25 bits too.
  localparam int WIDTH = 25;

  // Basis value T8[k][n]. Row k of the basis is even about its center for
  // even k and odd for odd k, so the table holds samples 0 to 3.
  function automatic int basis(input int k, input int n);
    int value;

    case (4 * k + (n < 4 ? n : 7 - n))
      0: value = 64;
      1: value = 64;
      2: value = 64;
      3: value = 64;
      4: value = 89;
      5: value = 75;
      6: value = 50;
      7: value = 18;
      8: value = 83;
      9: value = 36;
      10: value = -36;
      11: value = -83;
      12: value = 75;
      13: value = -18;
      14: value = -89;
      15: value = -50;
      16: value = 64;
      17: value = -64;
      18: value = -64;
      19: value = 64;
      20: value = 50;
      21: value = -89;
      22: value = 18;
      23: value = 75;
      24: value = 36;
      25: value = -83;
      26: value = 83;
      27: value = -36;
      28: value = 18;
      29: value = -50;
      30: value = 75;
      default: value = -89;
    endcase
    return n < 4 || k % 2 == 0 ? value : -value;
  endfunction

  function automatic logic [3:0][WIDTH-1:0] product_terms(input logic [15:0] value, input int coef);
    int         magnitude;
    int         slot;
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

  // Carry-save reduction of the first size terms to two.
  function automatic logic [1:0][WIDTH-1:0] compress(input logic [16:0][WIDTH-1:0] terms, input int size);
    logic [WIDTH-1:0] level [17];
    int               count;

    for (int i = 0; i < 17; i++) begin
      level[i] = terms[i];
    end
    count = size;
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

  // Sum of two carry-save pairs in two 3:2 levels. For a difference the odd
  // pair comes in inverted, and the two increments go into bit 0 of the two
  // carry vectors, which is otherwise zero.
  function automatic logic [1:0][WIDTH-1:0] butterfly(input logic [1:0][WIDTH-1:0] even,
                                                      input logic [1:0][WIDTH-1:0] odd,
                                                      input logic subtract);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;

    sum = even[0];
    carry = even[1];
    for (int i = 0; i < 2; i++) begin
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      a = sum;
      b = carry;
      c = odd[i];
      sum = a ^ b ^ c;
      carry = (((a & b) | (a & c) | (b & c)) << 1) | WIDTH'(subtract);
    end
    return {carry, sum};
  endfunction

  // Both stages load at every gated edge, three per block. A stage input
  // holds between blocks, so a load outside its own cycle writes the value
  // already held.
  logic [63:0] half_info;

  always_ff @(posedge gated_clk) begin
    half_info <= in_info;
    out_info <= half_info;
  end

  for (genvar y = 0; y < 4; y++) begin : g_row
    logic [15:0] c [8];

    for (genvar k = 0; k < 8; k++) begin : g_in
      assign c[k] = in_coef[16*(8*y+k) +: 16] + {5'd0, in_coef_carry[8*y+k], 10'd0};
    end

    // The even part E[n] takes the even coefficients and the odd part O[n]
    // the odd ones. Sample n is E + O and leaves in the first output cycle,
    // sample 7 - n is E - O and leaves in the second, from the same adder.
    for (genvar n = 0; n < 4; n++) begin : g_part
      localparam int EVEN_OFFSET = product_offset(basis(0, n)) + product_offset(basis(2, n))
                                 + product_offset(basis(4, n)) + product_offset(basis(6, n)) + 64;
      localparam int ODD_OFFSET = product_offset(basis(1, n)) + product_offset(basis(3, n))
                                + product_offset(basis(5, n)) + product_offset(basis(7, n));

      logic [16:0][WIDTH-1:0]  even_terms;
      logic [16:0][WIDTH-1:0]  odd_terms;
      logic [3:0][WIDTH-1:0]   dc_terms [2];
      logic [1:0][WIDTH-1:0]   even;        // carry-save, rounding constant included
      logic [1:0][WIDTH-1:0]   odd;         // carry-save
      logic [1:0][WIDTH-1:0]   pair;
      logic [13:0]             low_sum;
      logic [11:0]             high_sum;
      logic [WIDTH-1:0]        sample;

      // FIRST STAGE: EVEN AND ODD PARTS
      // The basis values of c0 and c4 are powers of two, one copy each.
      assign dc_terms[0] = product_terms(c[0], basis(0, n));
      assign dc_terms[1] = product_terms(c[4], basis(4, n));
      assign even_terms[0] = dc_terms[0][0];
      assign even_terms[1] = dc_terms[1][0];
      assign even_terms[5:2] = product_terms(c[2], basis(2, n));
      assign even_terms[9:6] = product_terms(c[6], basis(6, n));
      assign even_terms[10] = WIDTH'(EVEN_OFFSET);
      assign even_terms[16:11] = '0;
      assign odd_terms[3:0] = product_terms(c[1], basis(1, n));
      assign odd_terms[7:4] = product_terms(c[3], basis(3, n));
      assign odd_terms[11:8] = product_terms(c[5], basis(5, n));
      assign odd_terms[15:12] = product_terms(c[7], basis(7, n));
      assign odd_terms[16] = WIDTH'(ODD_OFFSET);

      // Both parts stay in carry-save form, so the first stage has no
      // carry-propagate adder. The odd pair is loaded a second time, inverted,
      // for E - O.
      always_ff @(posedge gated_clk) begin
        even <= compress(even_terms, 11);
        odd <= compress(odd_terms, 17) ^ {2 * WIDTH{half_valid}};
      end

      // SECOND STAGE: BUTTERFLY, ROUND, CLIP
      // The upper half is added in parallel with the lower and then selected
      // by the carry between them.
      assign pair = butterfly(even, odd, out_valid);
      assign low_sum = 14'(pair[0][12:0]) + 14'(pair[1][12:0]);
      assign high_sum = pair[0][24:13] + pair[1][24:13];
      assign sample = {low_sum[13] ? high_sum + 12'd1 : high_sum, low_sum[12:0]};

      always_ff @(posedge gated_clk) begin
        out_coef[16*(4*y+n) +: 16] <= clip16(18'($signed(sample) >>> 7));
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(in_valid && half_valid))
        else $error("row pass: block enters while another is in it");
    end
  end

endmodule
