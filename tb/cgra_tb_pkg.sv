// -----------------------------------------------------------------------------
// cgra_tb_pkg.sv : record tags of the testbench vector files
// -----------------------------------------------------------------------------
package cgra_tb_pkg;

  // Common tags
  localparam logic [7:0] TAG_END          = 8'h00;
  localparam logic [7:0] TAG_HEADER       = 8'h0A;

  // Tile records
  localparam logic [7:0] TILE_CFG         = 8'h01;
  localparam logic [7:0] TILE_FEED_A      = 8'h02;
  localparam logic [7:0] TILE_FEED_B      = 8'h03;
  localparam logic [7:0] TILE_WEST_PSUM   = 8'h04;
  localparam logic [7:0] TILE_RESULT      = 8'h05;
  localparam logic [7:0] TILE_EAST_PSUM   = 8'h06;
  localparam logic [7:0] TILE_TOKEN       = 8'h07;
  localparam logic [7:0] TILE_EAST_CFG    = 8'h08;
  localparam logic [7:0] TILE_GROUP_END   = 8'h09;

  // Tile group options
  localparam int GROUP_RATE         = 'h01;
  localparam int GROUP_ABANDON      = 'h02;
  localparam int GROUP_NO_GAPS      = 'h04;
  localparam int GROUP_LATENCY      = 'h08;
  localparam int GROUP_NO_TOKEN     = 'h10;
  localparam int GROUP_RESET_IDLE   = 'h20;
  localparam int GROUP_WEST_LATE    = 'h40;
  localparam int GROUP_HOLD_RESULTS = 'h80;
  localparam int GROUP_HOLD_EAST    = 'h100;
  localparam int GROUP_EARLY_TOKEN  = 'h200;

  // Cluster records
  localparam logic [7:0] CLUSTER_CMD      = 8'h01;
  localparam logic [7:0] CLUSTER_LOAD     = 8'h02;
  localparam logic [7:0] CLUSTER_EXPECT   = 8'h03;
  localparam logic [7:0] CLUSTER_SECTION  = 8'h04;
  localparam logic [7:0] CLUSTER_MARK     = 8'h05;

  // Beat flags
  localparam int BEAT_LAST        = 'h01;
  localparam int BEAT_UNKNOWN     = 'h02;

  // Cluster section options
  localparam int SECTION_CORE_RESET = 'h01;
  localparam int SECTION_AHB_RESET  = 'h02;
  localparam int SECTION_TIMING     = 'h04;
  localparam int SECTION_STREAM     = 'h08;
  localparam int SECTION_PRE_BEATS  = 'h10;
  localparam int SECTION_IDLE       = 'h20;
  localparam int SECTION_SLOW_LOAD  = 'h40;
  localparam int SECTION_FULL_LOAD  = 'h80;

  // Marks inside a section
  localparam int MARK_HOLD_BEATS    = 1;
  localparam int MARK_RELEASE_BEATS = 2;
  localparam int MARK_STALL_WRITES  = 3;
  localparam int MARK_GATE_WRITES   = 4;
  localparam int MARK_AHB_RESET     = 5;
  localparam int MARK_LIMIT         = 6;

  // LIMIT of a limit mark: its value, or an offset to the measured wait
  localparam int LIMIT_ABSOLUTE     = 0;
  localparam int LIMIT_MEASURED     = 1;

  // Watchdog checks of a section
  localparam int WATCH_MEASURE      = 'h01;
  localparam int WATCH_KEEP         = 'h02;
  localparam int WATCH_REWRITE      = 'h04;
  localparam int WATCH_READ_RACE    = 'h08;
  localparam int WATCH_CLEAR_RACE   = 'h10;
  localparam int WATCH_LATE_ENABLE  = 'h20;
  localparam int WATCH_LIMIT_WRITE  = 'h40;
  localparam int WATCH_AHB_RESET    = 'h80;
  localparam int WATCH_FULL_QUEUE   = 'h100;
  localparam int WATCH_REPEAT       = 'h200;

  // Register offsets
  localparam logic [11:0] REG_CMD_LO       = 12'h000;
  localparam logic [11:0] REG_CMD_HI       = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_DONE_COUNT   = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h014;
  localparam logic [11:0] REG_WINDOW_FLAGS = 12'h018;
  localparam logic [11:0] REG_WATCHDOG     = 12'h01C;

  // Status bits
  localparam int STATUS_CORE_RESET  = 0;
  localparam int STATUS_QUEUE_FULL  = 1;
  localparam int STATUS_QUEUE_EMPTY = 2;
  localparam int STATUS_STALL       = 3;

  // Interrupt causes
  localparam int IRQ_DONE           = 0;
  localparam int IRQ_STALL          = 1;

  // Width of LIMIT in WATCHDOG
  localparam int LIMIT_BITS         = 20;

endpackage
