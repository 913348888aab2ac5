// -----------------------------------------------------------------------------
// cgra_pkg.sv : sizing parameters and shared constants
// -----------------------------------------------------------------------------
package cgra_pkg;

  // Sizing
  localparam int FU_COUNT        = 4;
  localparam int TILE_COUNT      = 8;

  // Tile streams
  localparam int FEED_WIDTH      = 64;
  localparam int RESULT_WIDTH    = 128;
  localparam int IN_FIFO_DEPTH   = 16;
  localparam int OUT_FIFO_DEPTH  = 8;
  localparam int RESULT_CREDITS  = 4;

  // Reduction chain
  localparam int PSUM_WIDTH      = 80;
  localparam int PSUM_FLAGS      = 3;
  localparam int PSUM_CREDITS    = 4;
  localparam int GUARD_BITS      = 13;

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
