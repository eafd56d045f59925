package pxd_pkg;

  // tile sizing
  localparam int WARP_QUEUE_DEPTH = 6;
  localparam int TAG_BUFFER_ENTRIES = 16;

  // row and warp formats
  localparam int LANES = 8;
  localparam int COVERAGE_BITS = 4;
  localparam int PRIMITIVE_BITS = 20;
  localparam int POSITION_BITS = 8;
  localparam int TAG_BITS = 8;
  localparam int SLOT_BITS = COVERAGE_BITS + PRIMITIVE_BITS + POSITION_BITS;
  localparam int HEADER_BITS = 24;
  localparam int WARP_BITS = LANES * SLOT_BITS + HEADER_BITS;
  localparam int BEAT_BITS = WARP_BITS / 2;

  // block
  localparam int TILES = 8;
  localparam int CORES = 8;
  localparam int CORE_BITS = 3;
  localparam int CREDIT_BITS = 6;

  // scan chains
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int SPINE_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + SPINE_SCAN_CHAINS;

  // configuration ring
  localparam int RING_ADDRESS_BITS = 16;
  localparam int RING_DATA_BITS = 32;
  localparam logic [3:0] NODE_SPINE = 4'd8;
  localparam logic [3:0] NODE_ALL = 4'd15;

  // register offsets
  localparam logic [11:0] REG_HASH_MASK0 = 12'h000;
  localparam logic [11:0] REG_HASH_MASK1 = 12'h001;
  localparam logic [11:0] REG_HASH_MASK2 = 12'h002;
  localparam logic [11:0] REG_CORE_MAP = 12'h003;
  localparam logic [11:0] REG_FLUSH_IDLE = 12'h004;
  localparam logic [11:0] REG_MERGE_ENABLE = 12'h005;
  localparam logic [11:0] REG_LINK_ENABLE = 12'h010;

  // register reset values
  localparam logic [7:0] HASH_MASK0_RESET = 8'h01;
  localparam logic [7:0] HASH_MASK1_RESET = 8'h02;
  localparam logic [7:0] HASH_MASK2_RESET = 8'h04;
  localparam logic [23:0] CORE_MAP_RESET = 24'hFAC688;
  localparam logic [7:0] FLUSH_IDLE_RESET = 8'd16;
  localparam logic MERGE_ENABLE_RESET = 1'b1;
  localparam logic [7:0] LINK_ENABLE_RESET = 8'hFF;

  // tile bookkeeping
  localparam int TAG_INDEX_BITS = $clog2(TAG_BUFFER_ENTRIES);
  localparam int IDLE_COUNT_BITS = 8;

endpackage
