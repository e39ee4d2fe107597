// Dequantizer that multiplies every level of a block by its scale.
module crf_dequant
  import crf_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         in_valid,
  input  logic [255:0] in_word0,
  input  logic [255:0] in_word1,
  output logic         out_valid,
  output logic [511:0] out_coef,
  output logic [63:0]  out_info
);

  function automatic logic [15:0] clip16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7fff;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // CLOCK GATE
  logic gated_clk;

  crf_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (in_valid | rst),
    .test_en   (test_en),
    .gated_clk (gated_clk)
  );

  // SCALE
  logic [6:0]  scale;
  logic [47:0] info;

  assign scale = in_word0[224 + INFO_SCALE +: 7];
  assign info = {in_word1[239:224], in_word0[255:224]};

  // MULTIPLY, ROUND, CLIP
  // The product comes straight off the RAM outputs. Keep the rounding inside
  // the one multiply-add so that synthesis builds a single tree and adder.
  logic [511:0] coef;

  for (genvar i = 0; i < 32; i++) begin : g_coef
    logic signed [13:0] level;
    logic signed [21:0] product;

    if (i < 16) begin : g_word0
      assign level = in_word0[14*i +: 14];
    end else begin : g_word1
      assign level = in_word1[14*(i-16) +: 14];
    end

    assign product = level * $signed({1'b0, scale}) + 22'sd2;
    assign coef[16*i +: 16] = clip16(20'(product >>> 2));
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
    out_info[47:0] <= info;
  end

  // Bits 255 to 240 of word 1 are zero by format.
  logic unused_info;

  assign unused_info = ^in_word1[255:240];
  assign out_info[63:48] = '0;

endmodule
