// Pending and active configuration sets.
module crf_config
  import crf_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  input  logic            write,
  input  logic [4:0]      write_width,
  input  logic [7:0]      write_tag,
  input  logic [15:0][6:0] write_scales,
  input  logic            segment_start,

  output logic [4:0]      active_width,
  output logic [7:0]      active_tag,
  output logic [15:0][6:0] active_scales
);

  localparam logic [4:0] RESET_WIDTH = 5'd31;
  localparam logic [6:0] RESET_SCALE = 7'd4;

  // The pending set equals the active set until a packet arrives, so a
  // segment start copies it without a separate valid flag.
  logic [4:0]       pending_width;
  logic [7:0]       pending_tag;
  logic [15:0][6:0] pending_scales;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_width <= RESET_WIDTH;
      pending_tag <= '0;
      pending_scales <= {16{RESET_SCALE}};
    end else if (write) begin
      pending_width <= write_width;
      pending_tag <= write_tag;
      pending_scales <= write_scales;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_width <= RESET_WIDTH;
      active_tag <= '0;
      active_scales <= {16{RESET_SCALE}};
    end else if (segment_start) begin
      active_width <= pending_width;
      active_tag <= pending_tag;
      active_scales <= pending_scales;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write && segment_start));
    end
  end

endmodule
