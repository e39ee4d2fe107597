// Block dispatch to the parse lanes with load spacing and staging credits.
module crf_dispatch
  import crf_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // INPUT
  input  logic             load,          // a block enters a lane this cycle
  input  logic             load_framing,
  input  logic             load_bank,
  output logic             load_ok,       // a load two cycles from now is allowed
  output logic             next_last,     // the next block is the last of its segment

  input  logic [4:0]       active_width,
  input  logic             credit_return,

  // LANES
  input  logic [LANES-1:0] lane_ready,
  input  logic [LANES-1:0] lane_done,
  output logic [LANES-1:0] lane_load,

  // BLOCK ATTRIBUTES OF THE LAST LOAD
  output logic [5:0]       block_slot,
  output logic [1:0]       block_kind,
  output logic [4:0]       block_area,
  output logic             block_first,
  output logic             block_last,
  output logic             block_bank,
  output logic             block_framing
);

  localparam int LANE_BITS = LANES > 4 ? 3 : 2;
  localparam logic [6:0] CREDITS = 7'd64;
  localparam logic [3:0] SPACING = 4'(LOAD_SPACING);

  logic [LANE_BITS-1:0] lane_pointer;
  logic [5:0]           sequence_number;
  logic [1:0]           kind;
  logic [4:0]           area;
  logic [6:0]           credits;
  logic [3:0]           since_load;

  // LOAD RULES
  // The input decides two cycles ahead, so the spacing is checked two short.
  assign load_ok = lane_ready[lane_pointer] && since_load >= SPACING - 4'd2 && credits != '0;
  assign next_last = kind == KIND_CHROMA && area == active_width;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_load[i] = load && lane_pointer == LANE_BITS'(i);
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_pointer <= '0;
      sequence_number <= '0;
      kind <= KIND_LUMA_TOP;
      area <= '0;
      since_load <= SPACING;
    end else if (load) begin
      lane_pointer <= lane_pointer == LANE_BITS'(LANES - 1) ? '0 : lane_pointer + 1'b1;
      sequence_number <= sequence_number + 1'b1;
      since_load <= 4'd1;
      if (next_last) begin
        kind <= KIND_LUMA_TOP;
        area <= '0;
      end else if (kind == KIND_CHROMA) begin
        kind <= KIND_LUMA_TOP;
        area <= area + 1'b1;
      end else begin
        kind <= kind + 1'b1;
      end
    end else if (since_load != SPACING) begin
      since_load <= since_load + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDITS;
    end else if (load && !credit_return) begin
      credits <= credits - 1'b1;
    end else if (credit_return && !load) begin
      credits <= credits + 1'b1;
    end
  end

  // ATTRIBUTES
  // Lanes copy these in the cycle after their load, while the next load is
  // at least 8 cycles away.
  always_ff @(posedge clk) begin
    if (load) begin
      block_slot <= sequence_number;
      block_kind <= kind;
      block_area <= area;
      block_first <= kind == KIND_LUMA_TOP && area == '0;
      block_last <= next_last;
      block_bank <= load_bank;
      block_framing <= next_last && load_framing;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!load || since_load >= SPACING);
      assert (!load || credits != '0);
      assert (!credit_return || credits != CREDITS || load);
      assert ((lane_done & (lane_done - 1'b1)) == '0);
    end
  end

endmodule
