// Parse lane that decodes one block payload at one symbol per cycle.
module crf_lane
  import crf_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,

  // LOAD
  input  logic             load,
  input  logic [159:0]     block_data,
  input  logic [5:0]       block_slot,
  input  logic [1:0]       block_kind,
  input  logic [4:0]       block_area,
  input  logic             block_first,
  input  logic             block_last,
  input  logic             block_bank,
  input  logic             block_framing,
  output logic             ready,         // a load two cycles from now is allowed

  // ACTIVE CONFIGURATION
  input  logic [4:0]       active_width,
  input  logic [7:0]       active_tag,
  input  logic [15:0][6:0] active_scales,

  // STAGING
  output logic             done,
  output logic [5:0]       staging_slot,
  output logic [255:0]     word0,
  output logic [255:0]     word1
);

  localparam logic [5:0] LAST_SLOT = 6'(SLOTS - 1);
  localparam logic [5:0] FIRST_LEVEL_SLOT = 6'd10;
  localparam logic [9:0] PAYLOAD_BITS = 10'd160;

  // raster index of each scan position, listed from position 31 down to 0
  localparam logic [159:0] SCAN = {
    5'd31, 5'd23, 5'd30, 5'd15, 5'd22, 5'd29, 5'd7, 5'd14,
    5'd21, 5'd28, 5'd6, 5'd13, 5'd20, 5'd27, 5'd5, 5'd12,
    5'd19, 5'd26, 5'd4, 5'd11, 5'd18, 5'd25, 5'd3, 5'd10,
    5'd17, 5'd24, 5'd2, 5'd9, 5'd16, 5'd1, 5'd8, 5'd0
  };

  // CLOCK GATE
  logic busy;
  logic clock_enable;
  logic gated_clk;

  assign clock_enable = busy || load || done || rst;

  crf_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_en   (test_en),
    .gated_clk (gated_clk)
  );

  // SLOT COUNTER
  logic [5:0] slot;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
      slot <= '0;
      done <= 1'b0;
    end else begin
      done <= busy && slot == LAST_SLOT;
      if (load) begin
        busy <= 1'b1;
        slot <= '0;
      end else if (busy && slot == LAST_SLOT) begin
        busy <= 1'b0;
      end else if (busy) begin
        slot <= slot + 1'b1;
      end
    end
  end

  assign ready = !busy || slot >= LAST_SLOT - 6'd2;

  // SYMBOL TYPE
  // The type of the next slot is registered, so the loop below sees only
  // flops and four window bits ahead of the length decode.
  logic        is_quant;
  logic        is_cfl;
  logic        is_sig;
  logic        is_level;
  logic [31:0] mask;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      is_quant <= 1'b0;
      is_cfl <= 1'b0;
      is_sig <= 1'b0;
      is_level <= 1'b0;
    end else begin
      is_quant <= load;
      is_cfl <= busy && slot == 6'd0 && block_kind == KIND_CHROMA;
      is_sig <= busy && slot >= 6'd1 && slot <= 6'd8;
      is_level <= busy && slot >= 6'd9 && slot < LAST_SLOT && mask[5'(slot - 6'd9)];
    end
  end

  // LENGTH DECODE
  logic [159:0] payload;
  logic [17:0]  window;
  logic shift_0;
  logic shift_1;
  logic shift_2;
  logic shift_4;
  logic shift_6;
  logic shift_7;
  logic shift_10;
  logic shift_16;
  logic shift_18;

  assign window = payload[17:0];

  assign shift_0 = !(is_quant || is_cfl || is_sig || is_level);
  assign shift_1 = is_sig && !window[0];
  assign shift_2 = (is_sig && window[0] && !window[1]) || (is_level && !window[0]);
  assign shift_4 = is_quant || (is_level && window[0] && !window[1]);
  assign shift_6 = is_sig && window[0] && window[1];
  assign shift_7 = is_level && window[0] && window[1] && !window[2];
  assign shift_10 = is_level && window[0] && window[1] && window[2] && !window[3];
  assign shift_16 = is_cfl;
  assign shift_18 = is_level && window[0] && window[1] && window[2] && window[3];

  // PAYLOAD SHIFT
  // The symbol at the current offset is always at bit 0, and zeros enter at
  // the top, so bits past 159 read as zero.
  logic [159:0] shifted;

  always_comb begin
    shifted = {160{shift_0}} & payload;
    shifted |= {160{shift_1}} & (payload >> 1);
    shifted |= {160{shift_2}} & (payload >> 2);
    shifted |= {160{shift_4}} & (payload >> 4);
    shifted |= {160{shift_6}} & (payload >> 6);
    shifted |= {160{shift_7}} & (payload >> 7);
    shifted |= {160{shift_10}} & (payload >> 10);
    shifted |= {160{shift_16}} & (payload >> 16);
    shifted |= {160{shift_18}} & (payload >> 18);
  end

  always_ff @(posedge gated_clk) begin
    payload <= load ? block_data : shifted;
  end

  // OFFSET AND OVERRUN
  logic [4:0] length;
  logic [9:0] offset;
  logic [9:0] offset_next;
  logic       overrun;

  always_comb begin
    length = '0;
    length |= {5{shift_1}} & 5'd1;
    length |= {5{shift_2}} & 5'd2;
    length |= {5{shift_4}} & 5'd4;
    length |= {5{shift_6}} & 5'd6;
    length |= {5{shift_7}} & 5'd7;
    length |= {5{shift_10}} & 5'd10;
    length |= {5{shift_16}} & 5'd16;
    length |= {5{shift_18}} & 5'd18;
  end

  assign offset_next = (is_quant ? 10'd0 : offset) + 10'(length);

  always_ff @(posedge gated_clk) begin
    if (busy) begin
      offset <= offset_next;
      overrun <= offset_next > PAYLOAD_BITS;
    end
  end

  // SIGNIFICANCE
  logic [3:0] group_mask;
  logic [2:0] group;

  assign group_mask = !window[0] ? 4'b0000 : !window[1] ? 4'b0001 : window[5:2];
  assign group = 3'(slot - 6'd2);

  always_ff @(posedge gated_clk) begin
    for (int g = 0; g < 8; g++) begin
      if (is_sig && group == 3'(g)) begin
        mask[4 * g +: 4] <= group_mask;
      end
    end
  end

  // LEVELS
  logic        level_sign;
  logic [12:0] level_magnitude;
  logic [13:0] level_value;
  logic [31:0][13:0] levels;

  always_comb begin
    if (!window[0]) begin
      level_sign = window[1];
      level_magnitude = 13'd1;
    end else if (!window[1]) begin
      level_sign = window[2];
      level_magnitude = 13'd2 + 13'(window[3]);
    end else if (!window[2]) begin
      level_sign = window[3];
      level_magnitude = 13'd4 + 13'(window[6:4]);
    end else if (!window[3]) begin
      level_sign = window[4];
      level_magnitude = 13'd12 + 13'(window[9:5]);
    end else begin
      level_sign = window[4];
      level_magnitude = window[17:5];
    end
  end

  assign level_value = level_sign ? -{1'b0, level_magnitude} : {1'b0, level_magnitude};

  // The token marks the scan position of the current level slot, so the
  // scan table reduces to wiring of the write enables.
  logic [31:0] level_token;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      level_token <= '0;
    end else begin
      level_token <= {level_token[30:0], busy && slot == FIRST_LEVEL_SLOT - 6'd1};
    end
  end

  // A slot without a significant level writes zero, so the previous block
  // leaves nothing behind.
  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < 32; s++) begin
      if (level_token[s]) begin
        levels[SCAN[5 * s +: 5]] <= is_level ? level_value : '0;
      end
    end
  end

  // HEADER
  // The header fields are taken at slot 0, one cycle after a reload, so they
  // stay valid through the staging write of the previous block.
  logic [6:0] scale;
  logic [1:0] kind;
  logic [4:0] area;
  logic       first;
  logic       last;
  logic       framing;
  logic [4:0] width;
  logic [7:0] tag;
  logic       bank;
  logic [15:0] cfl;

  always_ff @(posedge gated_clk) begin
    if (is_quant) begin
      scale <= active_scales[window[3:0]];
      width <= active_width;
      tag <= active_tag;
      kind <= block_kind;
      area <= block_area;
      first <= block_first;
      last <= block_last;
      bank <= block_bank;
      framing <= block_framing;
      staging_slot <= block_slot;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (busy && slot == 6'd1) begin
      cfl <= is_cfl ? window[15:0] : '0;
    end
  end

  // STAGING WORDS
  logic [63:0] info;

  always_comb begin
    info = '0;
    info[INFO_SCALE +: 7] = scale;
    info[INFO_KIND +: 2] = kind;
    info[INFO_FIRST] = first;
    info[INFO_LAST] = last;
    info[INFO_OVERRUN] = overrun;
    info[INFO_FRAMING] = framing;
    info[INFO_AREA +: 5] = area;
    info[INFO_WIDTH +: 5] = width;
    info[INFO_TAG +: 8] = tag;
    info[INFO_BANK] = bank;
    info[INFO_CB_SCALE +: 16] = cfl;
  end

  assign word0 = {info[31:0], levels[15:0]};
  assign word1 = {info[63:32], levels[31:16]};

  // CHECKS
  always_ff @(posedge gated_clk) begin
    if (!rst) begin
      assert (!load || !busy || slot == LAST_SLOT);
    end
  end

endmodule
