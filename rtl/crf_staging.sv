// Coefficient staging buffer that puts lane output back in block order.
module crf_staging
  import crf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic [LANES-1:0]        lane_done,
  input  logic [LANES-1:0][5:0]   lane_slot,
  input  logic [LANES-1:0][255:0] lane_word0,
  input  logic [LANES-1:0][255:0] lane_word1,
  input  logic [1:0]              bank_ready,
  output logic                    credit_return,
  output logic                    stage_empty,
  output logic                    out_valid_next, // a block is read in this cycle
  output logic [6:0]              out_scale_next, // its scale
  output logic                    out_valid,
  output logic [255:0]            out_word0,
  output logic [255:0]            out_word1
);

  // LANE SELECT
  logic         write;
  logic [5:0]   write_slot;
  logic [255:0] write_word0;
  logic [255:0] write_word1;

  always_comb begin
    write_slot = '0;
    write_word0 = '0;
    write_word1 = '0;
    for (int i = 0; i < LANES; i++) begin
      write_slot = write_slot | (lane_slot[i] & {6{lane_done[i]}});
      write_word0 = write_word0 | (lane_word0[i] & {256{lane_done[i]}});
      write_word1 = write_word1 | (lane_word1[i] & {256{lane_done[i]}});
    end
  end

  assign write = |lane_done;

  // SLOT STATE
  logic [63:0] slot_full;
  logic [63:0] slot_bank;                 // segment parity of the block in each slot
  logic [5:0]  read_slot;
  logic [6:0]  stored;                    // blocks written and not yet read
  logic [1:0]  read_history;              // reads in the two cycles before
  logic        wrote_last;
  logic        read;

  // Reads wait for cycles without a write and keep three cycles apart, so every
  // later stage holds one block at a time.
  assign read = slot_full[read_slot]
              && !write
              && read_history == 2'b00
              && bank_ready[slot_bank[read_slot]];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full <= '0;
      read_slot <= '0;
      stored <= '0;
      read_history <= '0;
      wrote_last <= 1'b0;
      credit_return <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (write) begin
        slot_full[write_slot] <= 1'b1;
      end
      if (read) begin
        slot_full[read_slot] <= 1'b0;
        read_slot <= read_slot + 6'd1;
      end
      if (write && !read) begin
        stored <= stored + 7'd1;
      end else if (read && !write) begin
        stored <= stored - 7'd1;
      end
      read_history <= {read_history[0], read};
      wrote_last <= write;
      credit_return <= read;
      out_valid <= read;
    end
  end

  // SCALE FILE
  // The scale of every block is also kept in flops, and a register holds the
  // scale of the slot at the read pointer, so that the dequantizer gets it
  // from a flop. A write to that slot also loads the register, because the
  // block can be read in the next cycle.
  logic [6:0] scale_file [64];
  logic [6:0] write_scale;
  logic [6:0] head_scale;

  assign write_scale = write_word0[224 + INFO_SCALE +: 7];

  always_ff @(posedge clk) begin
    if (write) begin
      slot_bank[write_slot] <= write_word0[224 + INFO_BANK];
      scale_file[write_slot] <= write_scale;
    end
    if (write && write_slot == read_slot) begin
      head_scale <= write_scale;
    end else if (read) begin
      head_scale <= scale_file[read_slot + 6'd1];
    end
  end

  assign out_valid_next = read;
  assign out_scale_next = head_scale;

  // A block written in the cycle before is read within three cycles, so it
  // does not count as waiting.
  assign stage_empty = stored == 7'd0 || (stored == 7'd1 && wrote_last);

  // RAMS
  logic [5:0] ram_addr;

  assign ram_addr = write ? write_slot : read_slot;

  crf_sram_64x256 u_ram_word0 (
    .clk    (clk),
    .enable (write | read),
    .write  (write),
    .addr   (ram_addr),
    .wdata  (write_word0),
    .rdata  (out_word0)
  );

  crf_sram_64x256 u_ram_word1 (
    .clk    (clk),
    .enable (write | read),
    .write  (write),
    .addr   (ram_addr),
    .wdata  (write_word1),
    .rdata  (out_word1)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((lane_done & (lane_done - 1'b1)) == '0)
        else $error("staging: two lanes write in one cycle");
      assert (!(write && read))
        else $error("staging: read and write in one cycle");
      assert (!(write && slot_full[write_slot]))
        else $error("staging: slot %0d written while full", write_slot);
      assert (!read || head_scale == scale_file[read_slot])
        else $error("staging: scale register out of step with slot %0d", read_slot);
    end
  end

endmodule
