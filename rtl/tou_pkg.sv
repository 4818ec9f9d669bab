// Balmhorn-TOU sizes and codes
package tou_pkg;

  // Table size, legal 16 to 32
  localparam int ENTRIES = 24;

  // Field widths
  localparam int SLOT_BITS = 5;
  localparam int ROW_BITS = 4;
  localparam int COUNT_BITS = 5;
  localparam int TAG_BITS = 8;
  localparam int L2_TAG_BITS = 10;
  localparam int LINE_BITS = 42;
  localparam int STRIDE_BITS = 26;
  localparam int LOG2_BITS = 5;
  localparam int BYTE_BITS = 6;

  // Line buffer
  localparam int BANKS = 4;
  localparam int BANK_BITS = 2;
  localparam int INDEX_BITS = 7;
  localparam int ROW_DATA_BITS = 512;
  localparam int LANES = 64;
  localparam int LANE_GROUPS = 4;
  localparam int GROUP_BITS = ROW_DATA_BITS / LANE_GROUPS;
  localparam int READ_QUEUE_DEPTH = 3;

  // Dispatch op codes
  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_FENCE = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

endpackage
