// Sizes and encodings common to both levels.
package sanya_pkg;

  // MICRO-OP AND TAGS
  localparam int TAG_W = 8;
  localparam int REGS = 256;
  localparam int ROB_W = 8;
  localparam int OPCODE_W = 12;
  localparam int LATENCY_W = 2;
  localparam int TYPE_W = 2;
  localparam int SOURCES = 3;                         // src1, src2, flags
  localparam int RESULT_SLOTS = 3;                    // broadcast one, two or three cycles after select

  // WIDTHS OF THE BLOCK
  localparam int LANES = 6;
  localparam int TILES = 8;
  localparam int TILE_W = 3;
  localparam int LOAD_BUSES = 2;
  localparam int SPINE_IN = TILES - 1 + LOAD_BUSES;   // buses a tile takes from the spine
  localparam int SCAN_CHAINS = 2;                     // [0] clk, [1] ring_clk

  // ENTRIES PER TILE
  localparam int ENTRIES = 27;
  localparam int COUNT_W = $clog2(ENTRIES + 1);

  // CREDIT LOOP
  localparam int CREDIT_THRESHOLD = 8;
  localparam int STEER_GRACE = 4;

  // RING PACKET
  localparam int HOP_W = 4;
  localparam int RING_ADDR_W = 4;
  localparam int RING_DATA_W = 16;
  localparam int OCCUPANCY_W = 6;                     // tile STATUS[5:0]

endpackage
