// Sizes, field positions and codes shared by the accumulator units.
package cre_pkg;

  // ELEMENT FORMAT
  localparam int LANES = 4;
  localparam int LANE_BITS = 64;
  localparam int LANE_STRIDE = 52;                          // anchor step between lanes
  localparam int OVERLAP_BITS = LANE_BITS - LANE_STRIDE;    // carry bits that a lane holds for the next
  localparam int TOP_FIELD_BITS = 40;                       // input field of the top lane
  localparam int WINDOW_BITS = LANE_STRIDE * (LANES - 1) + TOP_FIELD_BITS;
  localparam int RANGE_BITS = LANE_STRIDE * (LANES - 1) + LANE_BITS;
  localparam int EXP_BITS = 12;                             // base exponent, two's complement

  // STORE
  localparam int ELEMENTS = 1024;
  localparam int ELEMENT_BITS = 10;
  localparam int WORDS = 256;                               // per bank
  localparam int WORD_ADDR_BITS = 8;
  localparam int MACRO_BITS = 128;
  localparam int GRANULES = 32;
  localparam int GRANULE_BITS = 5;
  localparam int GRANULE_COUNT_BITS = 11;
  localparam int SWEEP_THRESHOLD = 1022;
  localparam int SWEEP_WORDS = 16;
  localparam int WINDOWS = 8;
  localparam int WINDOW_ID_BITS = 3;

  // FLAGS
  localparam int FLAG_BITS = 4;
  localparam int FLAG_NAN = 0;
  localparam int FLAG_POS_INF = 1;
  localparam int FLAG_NEG_INF = 2;
  localparam int FLAG_RANGE = 3;

  // INGRESS OPERATIONS
  localparam logic [2:0] OP_ACC_FP64 = 3'd0;
  localparam logic [2:0] OP_ACC_PEER_LOW = 3'd1;
  localparam logic [2:0] OP_ACC_PEER_HIGH = 3'd2;
  localparam logic [2:0] OP_DRAIN_FP64 = 3'd3;
  localparam logic [2:0] OP_DRAIN_PEER = 3'd4;
  localparam logic [2:0] OP_CLEAR = 3'd5;

  // S_AXIS_TUSER FIELDS
  localparam int S_USER_BITS = 22;
  localparam int S_USER_OP_LSB = 19;
  localparam int S_USER_WINDOW_LSB = 16;
  localparam int S_USER_OFFSET_LSB = 6;
  localparam int S_USER_HALF_LSB = 4;
  localparam int S_USER_FLAGS_LSB = 0;

  // M_AXIS_TUSER FIELDS
  localparam int M_USER_BITS = 23;
  localparam int M_USER_KIND_LSB = 21;
  localparam int M_USER_WINDOW_LSB = 18;
  localparam int M_USER_OFFSET_LSB = 8;
  localparam int M_USER_FLAGS_HIGH_LSB = 4;
  localparam int M_USER_FLAGS_LOW_LSB = 0;
  localparam logic [1:0] KIND_FP64 = 2'd0;
  localparam logic [1:0] KIND_PEER_LOW = 2'd1;
  localparam logic [1:0] KIND_PEER_HIGH = 2'd2;

  // RING FRAME
  localparam int RING_BITS = 48;
  localparam logic [3:0] RING_READ = 4'h1;
  localparam logic [3:0] RING_WRITE = 4'h2;
  localparam logic [3:0] RING_REPLY = 4'h3;

  // RING REGISTERS
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_COMMIT = 8'h02;
  localparam logic [7:0] REG_WINDOW_BASE = 8'h10;           // 0x10 + 2w range, 0x11 + 2w exponent
  localparam logic [31:0] ID_VALUE = 32'h5246_4352;

  // WINDOW TABLE ENTRY: enable, base granule, granule count, base exponent
  localparam int WINDOW_ENTRY_BITS = 1 + GRANULE_BITS + 6 + EXP_BITS;

  // PIPELINE
  localparam int NORMALIZE_LATENCY = 4;
  localparam int EGRESS_DEPTH = 16;

endpackage
