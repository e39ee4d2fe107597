// Output queue whose head drives the east stream from registers.
module crf_output
  import crf_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  input  logic [12:0]  beat_user,
  output logic [2:0]   out_space,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [12:0]  m_axis_tuser
);

  // Three entries carry one beat per cycle: the head being taken, the beat
  // arriving from the RAMs and the read issued in the same cycle.
  localparam int DEPTH = 3;
  localparam int WIDTH = 142;

  typedef logic [WIDTH-1:0] entry_t;      // {last, user, data}

  logic [DEPTH-1:0] valid;
  entry_t           entry [DEPTH];
  entry_t           beat;

  assign beat = {beat_last, beat_user, beat_data};

  // NEXT ENTRIES
  // Both outcomes are formed ahead of the ready input, which then only picks
  // one of them in front of every register.
  logic [DEPTH-1:0] valid_if_pop;
  logic [DEPTH-1:0] valid_if_hold;
  entry_t           entry_if_pop [DEPTH];
  entry_t           entry_if_hold [DEPTH];
  logic             pop;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic   above;                        // entry i + 1 holds a beat
    logic   below;                        // entry i - 1 holds a beat, or i is the head
    entry_t next_up;

    if (i + 1 < DEPTH) begin : g_inner
      assign above = valid[i+1];
      assign next_up = entry[i+1];
    end else begin : g_tail
      assign above = 1'b0;
      assign next_up = entry[i];
    end

    if (i == 0) begin : g_head
      assign below = 1'b1;
    end else begin : g_body
      assign below = valid[i-1];
    end

    assign entry_if_pop[i] = above ? next_up : (beat_valid && valid[i] ? beat : entry[i]);
    assign valid_if_pop[i] = above || (beat_valid && valid[i]);
    assign entry_if_hold[i] = beat_valid && !valid[i] && below ? beat : entry[i];
    assign valid_if_hold[i] = valid[i] || (beat_valid && below);
  end

  assign pop = valid[0] && m_axis_tready;

  // QUEUE
  // The valid bits take the reset one cycle ahead of the units, so the stream
  // shows no beat while the raster is in reset. They stay in reset as long as
  // the units do, because the raster's beat_valid is unknown until then.
  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      valid <= '0;
    end else begin
      valid <= pop ? valid_if_pop : valid_if_hold;
    end
  end

  // The head's last and user bits are reset too, so that no control output
  // of the stream is unknown before the first beat.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry[i] <= pop ? entry_if_pop[i] : entry_if_hold[i];
    end
    if (port_rst || rst) begin
      entry[0][WIDTH-1 -: 14] <= '0;
    end
  end

  assign m_axis_tvalid = valid[0];
  assign m_axis_tlast = entry[0][WIDTH-1];
  assign m_axis_tuser = entry[0][WIDTH-2 -: 13];
  assign m_axis_tdata = entry[0][127:0];

  // SPACE
  logic [1:0] held;

  always_comb begin
    held = '0;
    for (int i = 0; i < DEPTH; i++) begin
      held = held + 2'(valid[i]);
    end
  end

  assign out_space = 3'(DEPTH) - 3'(held) - 3'(beat_valid);

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(beat_valid && valid == '1 && !pop))
        else $error("output: beat arrives with the queue full");
    end
  end

endmodule
