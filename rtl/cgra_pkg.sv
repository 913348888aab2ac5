// -----------------------------------------------------------------------------
// cgra_pkg.sv : sizing parameters and shared constants
// -----------------------------------------------------------------------------
package cgra_pkg;

  // Sizing
  localparam int FU_COUNT        = 5;
  localparam int TILE_COUNT      = 8;

  // Tile streams
  localparam int FEED_WIDTH      = 64;
  localparam int RESULT_WIDTH    = 128;
  localparam int RESULT_FLAGS    = 4;
  localparam int IN_FIFO_DEPTH   = 16;
  localparam int RESULT_CREDITS  = 4;

  // Output entries of one elementwise write, four units to an entry. The
  // output FIFO has room for the entries of eight firings, the firing and
  // the seven unit stages behind it, which advance only when the tile fires.
  localparam int ELEMENT_ENTRIES = (FU_COUNT + 3) / 4;
  localparam int OUT_FIFO_DEPTH  = 8 * ELEMENT_ENTRIES;

  // Reduction chain
  localparam int PSUM_WIDTH      = 80;
  localparam int PSUM_FLAGS      = 3;
  localparam int PSUM_CREDITS    = 4;
  localparam int SEGMENT_FIRINGS = 256;

  // One chain sum adds at most TILE_COUNT x FU_COUNT x SEGMENT_FIRINGS
  // products, each below 2^(PSUM_WIDTH - 1 - GUARD_BITS)
  localparam int GUARD_BITS      = $clog2(TILE_COUNT * FU_COUNT * SEGMENT_FIRINGS);

  // Configuration chain
  localparam int CFG_WIDTH       = 40;
  localparam int TOKEN_WIDTH     = 4;

  // Functional unit timing, in firing steps
  localparam int FU_ACC_DISTANCE = 6;
  localparam int FU_LATENCY      = 7;

  // Scan
  localparam int TILE_CHAINS     = 4;
  localparam int CLUSTER_CHAINS  = 5;

  // Memories
  localparam int SPAD_BANKS      = 16;
  localparam int SPAD_ROWS       = 256;
  localparam int STAGE_BANKS     = 4;
  localparam int STAGE_ROWS      = 256;

  // Command queue
  localparam int CMD_WIDTH       = 64;
  localparam int CMD_DEPTH       = 8;

endpackage
