package rename_pkg;

  // group and tags
  localparam int NUM_LANES = 8;
  localparam int TAG_W = 8;
  localparam int INDEX_W = 5;
  localparam int NUM_SRCS = 3;
  localparam int PAYLOAD_W = 16;

  // physical registers by class
  localparam int NUM_INT_PREGS = 192;
  localparam int NUM_VEC_PREGS = 192;
  localparam int NUM_FLAG_PREGS = 72;

  // map entries: 32 integer, 32 vector, then the flags entry
  localparam int NUM_LOGICAL = 32;
  localparam int NUM_MAP_REGS = 64;
  localparam int NUM_MAP_ENTRIES = 65;
  localparam int MAP_INDEX_W = 7;
  localparam int FLAGS_ENTRY = 64;

  // free-list rings
  localparam int INT_RING = NUM_INT_PREGS - NUM_LOGICAL;
  localparam int VEC_RING = NUM_VEC_PREGS - NUM_LOGICAL;
  localparam int FLAG_RING = ((NUM_FLAG_PREGS - 1 + 7) / 8) * 8;

  // dispatch credits
  localparam int DSP_CREDITS = 8;

  // restore copy
  localparam int RESTORE_BEATS = 8;

  // scan chains: two per tile, ten for the core clock at the top, one for apb_pclk
  localparam int TILE_CHAINS = 2;
  localparam int TOP_CHAINS = 10;
  localparam int SCAN_CHAINS = NUM_LANES * TILE_CHAINS + TOP_CHAINS + 1;

  // apb
  localparam int APB_ADDR_W = 16;
  localparam int APB_DATA_W = 32;

endpackage
