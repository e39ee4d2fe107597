// Input port with acceptance rules, framing by count and the 128-to-160-bit gearbox.
module crf_input
  import crf_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             port_rst,

  input  logic [127:0]     s_axis_tdata,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic             s_axis_tlast,
  input  logic [0:0]       s_axis_tuser,

  // CONFIGURATION
  output logic             config_write,
  output logic [4:0]       config_width,
  output logic [7:0]       config_tag,
  output logic [15:0][6:0] config_scales,
  output logic             segment_start,

  // DISPATCH
  input  logic             load_ok,
  input  logic             next_last,
  output logic             load,
  output logic             load_framing,
  output logic             load_bank,
  output logic [159:0]     block_data,

  // BACK END
  input  logic [1:0]       term_ok,
  output logic             seg_term,
  output logic             seg_term_bank
);

  // PORT REGISTERS
  logic [127:0] beat_data;
  logic         beat_valid;
  logic         beat_last;
  logic         beat_config;

  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
    beat_last <= s_axis_tlast;
    beat_config <= s_axis_tuser[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= s_axis_tvalid;
    end
  end

  // SEGMENT STATE
  logic [2:0]   fill;                     // 32-bit words waiting in the gearbox
  logic [127:0] held;
  logic         segment_open;
  logic         padding;                  // zero blocks after an early tlast
  logic         discard;
  logic         segment_bank;

  // DECISION
  logic ready;
  logic taken;                            // s_axis_tready was high last cycle
  logic transfer;                         // beat registers hold the beat transferred last cycle
  logic plan_load;
  logic plan_term;
  logic plan_framing;
  logic plan_store;
  logic step_load;
  logic step_term;
  logic step_framing;
  logic step_store;

  logic fresh;
  logic completes;
  logic terminal;
  logic early;
  logic take;
  logic go;
  logic term;
  logic framing;
  logic store;

  // A beat is judged no earlier than two cycles after the previous transfer
  // or load. This also holds the first beat of a segment to cycle 3 or later
  // after the previous terminating beat, as the configuration switch needs.
  assign fresh = beat_valid && !ready && !taken && !plan_load && !step_load && !port_rst;

  assign completes = fill != '0;
  assign terminal = completes && next_last;
  assign early = padding || (beat_last && !terminal);

  always_comb begin
    take = 1'b0;
    go = 1'b0;
    term = 1'b0;
    framing = 1'b0;
    store = 1'b0;
    if (beat_config || discard) begin
      take = 1'b1;
    end else if (early) begin
      go = load_ok && (!next_last || term_ok[segment_bank]);
      take = go && next_last;
      term = take;
      framing = 1'b1;
    end else if (terminal) begin
      go = load_ok && term_ok[segment_bank];
      take = go;
      term = go;
      framing = !beat_last;
    end else if (completes) begin
      go = load_ok;
      take = go;
    end else begin
      take = 1'b1;
      store = 1'b1;
    end
  end

  // tready comes one cycle after the decision and the beat is in the port
  // registers again one cycle later, so the steps below act two cycles after
  // the decision.
  always_ff @(posedge clk) begin
    if (rst || port_rst) begin
      ready <= 1'b0;
    end else begin
      ready <= fresh && take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
      plan_load <= 1'b0;
      plan_term <= 1'b0;
      plan_framing <= 1'b0;
      plan_store <= 1'b0;
      step_load <= 1'b0;
      step_term <= 1'b0;
      step_framing <= 1'b0;
      step_store <= 1'b0;
    end else begin
      taken <= ready;
      plan_load <= fresh && go;
      plan_term <= fresh && term;
      plan_framing <= fresh && framing;
      plan_store <= fresh && store;
      step_load <= plan_load;
      step_term <= plan_term;
      step_framing <= plan_framing;
      step_store <= plan_store;
    end
  end

  assign s_axis_tready = ready;

  // A source holds its beat until it is transferred, except in a cycle in
  // which rst_n is low, where it may drop TVALID. So tready makes a transfer
  // only together with the registered TVALID, and a step acts on the beat in
  // the port registers only while the source still presents it.
  assign transfer = taken && beat_valid;
  assign seg_term = plan_term;
  assign seg_term_bank = segment_bank;

  // GEARBOX
  // Pad loads after the first one take no new data from the waiting beat.
  logic [127:0] source;
  logic [127:0] remainder;

  assign source = padding ? '0 : beat_data;

  always_comb begin
    case (fill)
      3'd1: begin
        block_data = {source, held[31:0]};
        remainder = '0;
      end
      3'd2: begin
        block_data = {source[95:0], held[63:0]};
        remainder = {96'b0, source[127:96]};
      end
      3'd3: begin
        block_data = {source[63:0], held[95:0]};
        remainder = {64'b0, source[127:64]};
      end
      3'd4: begin
        block_data = {source[31:0], held};
        remainder = {32'b0, source[127:32]};
      end
      default: begin
        block_data = {32'b0, source};
        remainder = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (step_load) begin
      held <= remainder;
    end else if (step_store) begin
      held <= beat_data;
    end
  end

  // STEPS
  assign load = step_load;
  assign load_framing = step_framing;
  assign load_bank = segment_bank;
  assign segment_start = (step_load || step_store) && !segment_open && beat_valid;
  assign config_write = transfer && beat_config;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      segment_open <= 1'b0;
      padding <= 1'b0;
      discard <= 1'b0;
      segment_bank <= 1'b0;
    end else if (step_term) begin
      fill <= '0;
      segment_open <= 1'b0;
      padding <= 1'b0;
      discard <= !beat_last;
      segment_bank <= !segment_bank;
    end else begin
      if (segment_start) begin
        segment_open <= 1'b1;
      end
      if (step_load && fill != '0) begin
        fill <= fill - 1'b1;
      end
      if (step_store) begin
        fill <= 3'd4;
      end
      if (step_load && beat_valid && !taken) begin
        padding <= 1'b1;
      end
      if (transfer && discard && !beat_config && beat_last) begin
        discard <= 1'b0;
      end
    end
  end

  // CONFIGURATION DECODE
  assign config_width = beat_data[4:0];
  assign config_tag = beat_data[15:8];

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      config_scales[q] = beat_data[16 + 7 * q +: 7];
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(step_load && step_store));
      assert (!step_term || (step_load && (transfer || port_rst)));
      assert (!step_term || next_last);
      // Outside the cycle after rst_n is low, tready takes a presented beat.
      assert (!taken || beat_valid || port_rst);
    end
  end

endmodule
