// Royan-CRF compressed-reference output formatter, top level.
module royan_crf
  import crf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [0:0]   s_axis_tuser,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [12:0]  m_axis_tuser,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // SCAN
  // The flow stitches the chains and drives scan_out.
  assign scan_out = '0;

  // RESET PIPELINE
  logic port_rst;                         // one stage ahead of the units
  logic front_rst;
  logic back_rst;

  crf_reset u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .port_rst  (port_rst),
    .front_rst (front_rst),
    .back_rst  (back_rst)
  );

  // FRONT TO BACK
  logic [LANES-1:0]        lane_done;
  logic [LANES-1:0][5:0]   lane_slot;
  logic [LANES-1:0][255:0] lane_word0;
  logic [LANES-1:0][255:0] lane_word1;
  logic                    seg_term;      // terminating beat transferred this cycle
  logic                    seg_term_bank;

  // BACK TO FRONT
  logic                    credit_return; // one staging slot freed
  logic [1:0]              term_ok;       // a terminating beat for bank b may go next cycle

  // FRONT: INPUT, CONFIGURATION, DISPATCH, LANES
  logic             config_write;
  logic [4:0]       config_width;
  logic [7:0]       config_tag;
  logic [15:0][6:0] config_scales;
  logic             segment_start;
  logic [4:0]       active_width;
  logic [7:0]       active_tag;
  logic [15:0][6:0] active_scales;

  logic             load;
  logic             load_ok;
  logic             load_framing;
  logic             load_bank;
  logic             next_last;
  logic [159:0]     block_data;
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] lane_load;

  logic [5:0]       block_slot;
  logic [1:0]       block_kind;
  logic [4:0]       block_area;
  logic             block_first;
  logic             block_last;
  logic             block_bank;
  logic             block_framing;

  crf_input u_input (
    .clk           (clk),
    .rst           (front_rst),
    .port_rst      (port_rst),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .config_write  (config_write),
    .config_width  (config_width),
    .config_tag    (config_tag),
    .config_scales (config_scales),
    .segment_start (segment_start),
    .load_ok       (load_ok),
    .next_last     (next_last),
    .load          (load),
    .load_framing  (load_framing),
    .load_bank     (load_bank),
    .block_data    (block_data),
    .term_ok       (term_ok),
    .seg_term      (seg_term),
    .seg_term_bank (seg_term_bank)
  );

  crf_config u_config (
    .clk           (clk),
    .rst           (front_rst),
    .write         (config_write),
    .write_width   (config_width),
    .write_tag     (config_tag),
    .write_scales  (config_scales),
    .segment_start (segment_start),
    .active_width  (active_width),
    .active_tag    (active_tag),
    .active_scales (active_scales)
  );

  crf_dispatch u_dispatch (
    .clk           (clk),
    .rst           (front_rst),
    .load          (load),
    .load_framing  (load_framing),
    .load_bank     (load_bank),
    .load_ok       (load_ok),
    .next_last     (next_last),
    .active_width  (active_width),
    .credit_return (credit_return),
    .lane_ready    (lane_ready),
    .lane_done     (lane_done),
    .lane_load     (lane_load),
    .block_slot    (block_slot),
    .block_kind    (block_kind),
    .block_area    (block_area),
    .block_first   (block_first),
    .block_last    (block_last),
    .block_bank    (block_bank),
    .block_framing (block_framing)
  );

  for (genvar i = 0; i < LANES; i++) begin : lane
    crf_lane u_lane (
      .clk           (clk),
      .rst           (front_rst),
      .test_en       (scan_en),
      .load          (lane_load[i]),
      .block_data    (block_data),
      .block_slot    (block_slot),
      .block_kind    (block_kind),
      .block_area    (block_area),
      .block_first   (block_first),
      .block_last    (block_last),
      .block_bank    (block_bank),
      .block_framing (block_framing),
      .ready         (lane_ready[i]),
      .active_width  (active_width),
      .active_tag    (active_tag),
      .active_scales (active_scales),
      .done          (lane_done[i]),
      .staging_slot  (lane_slot[i]),
      .word0         (lane_word0[i]),
      .word1         (lane_word1[i])
    );
  end

  // STAGING
  logic         stage_valid_next;
  logic [6:0]   stage_scale_next;
  logic         stage_valid;
  logic [255:0] stage_word0;
  logic [255:0] stage_word1;
  logic         stage_empty;
  logic [1:0]   bank_ready;

  crf_staging u_staging (
    .clk            (clk),
    .rst            (back_rst),
    .lane_done      (lane_done),
    .lane_slot      (lane_slot),
    .lane_word0     (lane_word0),
    .lane_word1     (lane_word1),
    .bank_ready     (bank_ready),
    .credit_return  (credit_return),
    .stage_empty    (stage_empty),
    .out_valid_next (stage_valid_next),
    .out_scale_next (stage_scale_next),
    .out_valid      (stage_valid),
    .out_word0      (stage_word0),
    .out_word1      (stage_word1)
  );

  // DEQUANTIZER
  logic         dq_valid;
  logic [511:0] dq_coef;
  logic [31:0]  dq_coef_carry;
  logic [63:0]  dq_info;

  crf_dequant u_dequant (
    .clk            (clk),
    .rst            (back_rst),
    .test_en        (scan_en),
    .in_valid_next  (stage_valid_next),
    .in_scale_next  (stage_scale_next),
    .in_valid       (stage_valid),
    .in_word0       (stage_word0),
    .in_word1       (stage_word1),
    .out_valid      (dq_valid),
    .out_coef       (dq_coef),
    .out_coef_carry (dq_coef_carry),
    .out_info       (dq_info)
  );

  // TRANSFORM
  logic         row_valid;
  logic [255:0] row_coef;
  logic [63:0]  row_info;

  crf_idct_row u_idct_row (
    .clk           (clk),
    .rst           (back_rst),
    .test_en       (scan_en),
    .in_valid      (dq_valid),
    .in_coef       (dq_coef),
    .in_coef_carry (dq_coef_carry),
    .in_info       (dq_info),
    .out_valid     (row_valid),
    .out_coef      (row_coef),
    .out_info      (row_info)
  );

  logic         col_valid_next;
  logic         col_valid;
  logic [319:0] col_residual;
  logic [63:0]  col_info;

  crf_idct_col u_idct_col (
    .clk            (clk),
    .rst            (back_rst),
    .test_en        (scan_en),
    .in_valid       (row_valid),
    .in_coef        (row_coef),
    .in_info        (row_info),
    .out_valid_next (col_valid_next),
    .out_valid      (col_valid),
    .out_residual   (col_residual),
    .out_info       (col_info)
  );

  // PREDICTOR
  logic         cfl_valid;
  logic [319:0] cfl_samples;
  logic [63:0]  cfl_info;

  crf_cfl u_cfl (
    .clk           (clk),
    .rst           (back_rst),
    .test_en       (scan_en),
    .in_valid_next (col_valid_next),
    .in_valid      (col_valid),
    .in_residual   (col_residual),
    .in_info       (col_info),
    .out_valid     (cfl_valid),
    .out_samples   (cfl_samples),
    .out_info      (cfl_info)
  );

  // TILE TO RASTER
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic [12:0]  beat_user;
  logic [2:0]   out_space;

  crf_raster u_raster (
    .clk            (clk),
    .rst            (back_rst),
    .test_en        (scan_en),
    .in_valid_early (col_valid_next),
    .in_info_early  (col_info),
    .in_valid       (cfl_valid),
    .in_samples     (cfl_samples),
    .in_info        (cfl_info),
    .seg_term       (seg_term),
    .seg_term_bank  (seg_term_bank),
    .stage_empty    (stage_empty),
    .out_space      (out_space),
    .bank_ready     (bank_ready),
    .term_ok        (term_ok),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .beat_user      (beat_user)
  );

  // OUTPUT
  crf_output u_output (
    .clk           (clk),
    .rst           (back_rst),
    .port_rst      (port_rst),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_user     (beat_user),
    .out_space     (out_space),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

endmodule
