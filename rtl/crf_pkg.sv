// Sizes and constants shared by the Royan-CRF units.
`ifndef CRF_LANES
`define CRF_LANES 4
`endif

package crf_pkg;

  localparam int LANES = `CRF_LANES;      // parse lanes, 4 or 5
  localparam int LATENCY = 57;            // last input beat to first output beat
  localparam int SLOTS = 42;              // symbol slots per block
  localparam int LOAD_SPACING = 8;        // cycles between lane loads
  localparam int DRAIN_START = 55;        // first drain read after the terminating beat

  // BLOCK KINDS
  localparam logic [1:0] KIND_LUMA_TOP = 2'd0;
  localparam logic [1:0] KIND_LUMA_BOTTOM = 2'd1;
  localparam logic [1:0] KIND_CHROMA = 2'd2;

  // BLOCK INFO (staging word 0 and word 1 bits 255 to 224)
  // info[31:0] is word 0 bits 255:224, info[63:32] is word 1 bits 255:224
  localparam int INFO_SCALE = 0;          // 7 bits
  localparam int INFO_KIND = 7;           // 2 bits
  localparam int INFO_FIRST = 9;
  localparam int INFO_LAST = 10;
  localparam int INFO_OVERRUN = 11;
  localparam int INFO_FRAMING = 12;
  localparam int INFO_AREA = 13;          // 5 bits
  localparam int INFO_WIDTH = 18;         // 5 bits, W/8 - 1
  localparam int INFO_TAG = 23;           // 8 bits
  localparam int INFO_BANK = 31;
  localparam int INFO_CB_SCALE = 32;      // 4 bits signed
  localparam int INFO_CB_OFFSET = 36;     // 4 bits signed
  localparam int INFO_CR_SCALE = 40;      // 4 bits signed
  localparam int INFO_CR_OFFSET = 44;     // 4 bits signed

endpackage
