// Chroma-from-luma predictor and luma level shift.
module crf_cfl
  import crf_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         in_valid_next,     // a block arrives in the next cycle, its info already valid
  input  logic         in_valid,
  input  logic [319:0] in_residual,
  input  logic [63:0]  in_info,
  output logic         out_valid,
  output logic [319:0] out_samples,
  output logic [63:0]  out_info
);

  function automatic logic [9:0] clip_sample(input logic signed [12:0] value);
    if (value > 13'sd1023) begin
      return 10'd1023;
    end else if (value < 13'sd0) begin
      return 10'd0;
    end else begin
      return value[9:0];
    end
  endfunction

  // BLOCK FIELDS
  logic [1:0]        kind;
  logic signed [3:0] cb_scale;
  logic signed [3:0] cb_offset;
  logic signed [3:0] cr_scale;
  logic signed [3:0] cr_offset;

  assign kind = in_info[INFO_KIND +: 2];
  assign cb_scale = in_info[INFO_CB_SCALE +: 4];
  assign cb_offset = in_info[INFO_CB_OFFSET +: 4];
  assign cr_scale = in_info[INFO_CR_SCALE +: 4];
  assign cr_offset = in_info[INFO_CR_OFFSET +: 4];

  // AREA STATE PIPELINE
  // The mean is formed in the cycle after the luma bottom block. The CbCr
  // correction is formed in the cycle before the CbCr block, when the column
  // pass already holds its info, so only the residual is added with the
  // block. Staging keeps blocks three cycles apart, so the mean is ready.
  logic       mean_load;
  logic       prepare;
  logic [1:0] next_kind;

  assign prepare = in_valid_next && kind == KIND_CHROMA;

  always_ff @(posedge clk) begin
    if (rst) begin
      mean_load <= 1'b0;
      next_kind <= KIND_LUMA_TOP;
      out_valid <= 1'b0;
    end else begin
      mean_load <= in_valid && kind == KIND_LUMA_BOTTOM;
      if (in_valid) begin
        next_kind <= kind == KIND_CHROMA ? KIND_LUMA_TOP : kind + 2'd1;
      end
      out_valid <= in_valid;
    end
  end

  // CLOCK GATES
  // The block registers load only with a block, because the column pass
  // output can change in the two cycles after it. The area state has its
  // own gate for the mean and correction cycles.
  logic block_clk;
  logic area_clk;

  crf_clock_gate u_clock_gate_block (
    .clk       (clk),
    .enable    (in_valid | rst),
    .test_en   (test_en),
    .gated_clk (block_clk)
  );

  crf_clock_gate u_clock_gate_area (
    .clk       (clk),
    .enable    (mean_load | prepare | rst),
    .test_en   (test_en),
    .gated_clk (area_clk)
  );

  // LUMA SAMPLES
  logic [9:0] luma [32];

  for (genvar i = 0; i < 32; i++) begin : g_luma
    assign luma[i] = {~in_residual[10*i+9], in_residual[10*i +: 9]};
  end

  // 2X2 AVERAGES
  logic [9:0] average_next [8];
  logic [9:0] average [16];
  logic [9:0] mean;

  for (genvar cy = 0; cy < 2; cy++) begin : g_average_row
    for (genvar cx = 0; cx < 4; cx++) begin : g_average_col
      logic [11:0] sum;

      assign sum = 12'(luma[8*(2*cy)+2*cx])
                 + 12'(luma[8*(2*cy)+2*cx+1])
                 + 12'(luma[8*(2*cy+1)+2*cx])
                 + 12'(luma[8*(2*cy+1)+2*cx+1])
                 + 12'd2;
      assign average_next[4*cy+cx] = 10'(sum >> 2);
    end
  end

  always_ff @(posedge block_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (kind == KIND_LUMA_TOP) begin
        average[i] <= average_next[i];
      end
      if (kind == KIND_LUMA_BOTTOM) begin
        average[8+i] <= average_next[i];
      end
    end
  end

  // MEAN
  logic [13:0] total;

  always_comb begin
    total = 14'd8;
    for (int i = 0; i < 16; i++) begin
      total = total + 14'(average[i]);
    end
  end

  // CHROMA CORRECTION
  // base = 512 + 4 * offset + ((scale * (average - mean) + 4) >> 3) for every
  // chroma sample, registered in the cycle before the CbCr block. The terms
  // added after the shift are added before it at eight times their value, so
  // a single carry-propagate adder follows the product.
  logic signed [11:0] base [32];
  logic signed [11:0] base_next [32];
  logic signed [14:0] cb_bias;            // 4 + 8 * (512 + 4 * offset)
  logic signed [14:0] cr_bias;

  assign cb_bias = 15'sd4 + (15'sd512 + 15'(cb_offset) * 15'sd4) * 15'sd8;
  assign cr_bias = 15'sd4 + (15'sd512 + 15'(cr_offset) * 15'sd4) * 15'sd8;

  for (genvar y = 0; y < 4; y++) begin : g_base_row
    for (genvar x = 0; x < 8; x++) begin : g_base_col
      logic signed [3:0]  scale;
      logic signed [14:0] bias;
      logic signed [10:0] diff;
      logic signed [14:0] sum;

      if (x % 2 == 0) begin : g_cb
        assign scale = cb_scale;
        assign bias = cb_bias;
      end else begin : g_cr
        assign scale = cr_scale;
        assign bias = cr_bias;
      end

      assign diff = $signed({1'b0, average[4*y+x/2]}) - $signed({1'b0, mean});
      assign sum = scale * diff + bias;
      assign base_next[8*y+x] = 12'(sum >>> 3);
    end
  end

  always_ff @(posedge area_clk) begin
    if (mean_load) begin
      mean <= total[13:4];
    end
    if (prepare) begin
      base <= base_next;
    end
  end

  // CHROMA SAMPLES
  logic [9:0] chroma [32];

  for (genvar i = 0; i < 32; i++) begin : g_chroma
    logic signed [12:0] value;

    assign value = 13'($signed(in_residual[10*i +: 10])) + 13'(base[i]);
    assign chroma[i] = clip_sample(value);
  end

  // OUTPUT REGISTERS
  always_ff @(posedge block_clk) begin
    for (int i = 0; i < 32; i++) begin
      out_samples[10*i +: 10] <= kind == KIND_CHROMA ? chroma[i] : luma[i];
    end
    out_info <= in_info;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst && in_valid) begin
      assert (kind == next_kind)
        else $error("predictor: block kind %0d out of order", kind);
    end
    if (!rst && prepare) begin
      assert (!mean_load)
        else $error("predictor: CbCr block before its mean is ready");
    end
  end

endmodule
