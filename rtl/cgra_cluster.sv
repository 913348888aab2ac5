// -----------------------------------------------------------------------------
// cgra_cluster.sv : cluster top with eight tiles
// -----------------------------------------------------------------------------
module cgra_cluster
  import cgra_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,

  // Network read stream
  input  logic                      net_rd_valid,
  input  logic [RESULT_WIDTH-1:0]   net_rd_data,
  input  logic                      net_rd_last,
  output logic                      net_rd_ready,

  // Network write stream
  output logic                      net_wr_valid,
  output logic [RESULT_WIDTH-1:0]   net_wr_data,
  output logic                      net_wr_last,
  input  logic                      net_wr_ready,

  // AHB-Lite slave
  input  logic                      ahb_hclk,
  input  logic                      ahb_hresetn,
  input  logic                      ahb_hsel,
  input  logic [31:0]               ahb_haddr,
  input  logic [1:0]                ahb_htrans,
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [2:0]                ahb_hburst,
  input  logic [3:0]                ahb_hprot,
  input  logic [31:0]               ahb_hwdata,
  input  logic                      ahb_hready,
  output logic                      ahb_hreadyout,
  output logic                      ahb_hresp,
  output logic [31:0]               ahb_hrdata,
  output logic                      irq,

  // Scan
  input  logic                      scan_en,
  input  logic [CLUSTER_CHAINS-1:0] scan_in,
  output logic [CLUSTER_CHAINS-1:0] scan_out
);

  localparam int DRAIN_TAG_WIDTH = 3;
  localparam int SLICE_COUNT     = TILE_COUNT / 2;

  // Resets
  logic [TILE_COUNT-1:0]       tile_rst_n;
  logic                        dispatch_rst_n;
  logic                        fill_rst_n;
  logic [1:0]                  operand_rst_n;
  logic                        drain_rst_n;
  logic [SLICE_COUNT-1:0]      feed_rst_n;
  logic [SLICE_COUNT-1:0]      writeback_rst_n;
  logic                        ahb_rst_n;

  // Command queue and completion
  logic                        push;
  logic [CMD_WIDTH-1:0]        push_command;
  logic                        push_ready;
  logic                        queue_full;
  logic                        queue_empty;
  logic                        core_in_reset;
  logic                        command_valid;
  logic [CMD_WIDTH-1:0]        command;
  logic                        command_pop;
  logic                        queue_ahb_closed;
  logic                        queue_core_closed;
  logic                        notify;
  logic                        notify_done;
  logic                        completion;
  logic [RESULT_FLAGS-1:0]     window_flags;
  logic [RESULT_FLAGS-1:0]     notify_flags;

  // Watchdog
  logic [19:0]                 watchdog_limit;
  logic                        watchdog_write;
  logic                        stall_report;

  // Dispatch
  logic [3:0]                  set_pattern;
  logic [11:0]                 stride_j;
  logic [11:0]                 stride_i;
  logic [7:0]                  count_j;
  logic [7:0]                  count_i;
  logic                        fill_start;
  logic [10:0]                 fill_base;
  logic                        operand_a_start;
  logic                        operand_b_start;
  logic [7:0]                  operand_a_base;
  logic [7:0]                  operand_b_base;
  logic                        drain_start;
  logic [9:0]                  drain_base;
  logic                        fill_busy;
  logic                        operand_a_busy;
  logic                        operand_b_busy;
  logic                        drain_busy;
  logic                        results_reset;
  logic                        writeback_idle;
  logic                        dispatch_cfg_valid;
  logic [CFG_WIDTH-1:0]        dispatch_cfg_data;
  logic                        dispatch_token_valid;
  logic [TOKEN_WIDTH-1:0]      dispatch_token_tag;

  // Fill and operands
  logic                        beat_valid;
  logic [RESULT_WIDTH-1:0]     beat_data;
  logic                        beat_last;
  logic                        beat_take;
  logic                        fill_valid;
  logic [10:0]                 fill_address;
  logic [RESULT_WIDTH-1:0]     fill_data;
  logic                        operand_a_issue;
  logic                        operand_b_issue;
  logic [7:0]                  operand_a_address;
  logic [7:0]                  operand_b_address;
  logic [TILE_COUNT-1:0]       credit_ok_a;
  logic [TILE_COUNT-1:0]       credit_ok_b;
  logic [SLICE_COUNT-1:0]      distribute_a;
  logic [SLICE_COUNT-1:0]      distribute_b;
  logic [SPAD_BANKS-1:0]       read_valid;
  logic [FEED_WIDTH-1:0]       read_data [SPAD_BANKS];

  // Write-back and drain
  logic [STAGE_BANKS-1:0]      drain_request;
  logic [7:0]                  drain_row;
  logic [DRAIN_TAG_WIDTH-1:0]  drain_tag;
  logic [STAGE_BANKS-1:0]      drain_return;
  logic [DRAIN_TAG_WIDTH-1:0]  drain_return_tag [STAGE_BANKS];
  logic [RESULT_WIDTH-1:0]     drain_return_data [STAGE_BANKS];

  // Tile ports
  logic [TILE_COUNT-1:0]       feed_a_valid;
  logic [FEED_WIDTH-1:0]       feed_a_data [TILE_COUNT];
  logic [TILE_COUNT-1:0]       feed_b_valid;
  logic [FEED_WIDTH-1:0]       feed_b_data [TILE_COUNT];
  logic [TILE_COUNT-1:0]       feed_a_credit;
  logic [TILE_COUNT-1:0]       feed_b_credit;
  logic [TILE_COUNT-1:0]       result_valid;
  logic [RESULT_WIDTH-1:0]     result_data [TILE_COUNT];
  logic [RESULT_FLAGS-1:0]     result_flags [TILE_COUNT];
  logic [TILE_COUNT-1:0]       result_credit;

  // Chain between tiles, index t is the west side of tile t
  logic [TILE_COUNT:0]         chain_psum_valid;
  logic [PSUM_WIDTH-1:0]       chain_psum_data [TILE_COUNT+1];
  logic [PSUM_FLAGS-1:0]       chain_psum_flags [TILE_COUNT+1];
  logic [TILE_COUNT:0]         chain_psum_credit;
  logic [TILE_COUNT:0]         chain_cfg_valid;
  logic [CFG_WIDTH-1:0]        chain_cfg_data [TILE_COUNT+1];
  logic [TILE_COUNT:0]         chain_token_valid;
  logic [TOKEN_WIDTH-1:0]      chain_token_tag [TILE_COUNT+1];
  logic [TILE_CHAINS-1:0]      chain_scan [TILE_COUNT+1];

  // ===========================================================================
  // Resets
  // ===========================================================================

  cgra_reset_tree u_reset_tree (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .tile_rst_n      (tile_rst_n),
    .dispatch_rst_n  (dispatch_rst_n),
    .fill_rst_n      (fill_rst_n),
    .operand_rst_n   (operand_rst_n),
    .drain_rst_n     (drain_rst_n),
    .feed_rst_n      (feed_rst_n),
    .writeback_rst_n (writeback_rst_n)
  );

  // ===========================================================================
  // AHB-Lite domain and crossings
  // ===========================================================================

  cgra_ahb_slave u_ahb_slave (
    .ahb_hclk       (ahb_hclk),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .irq            (irq),
    .logic_rst_n    (ahb_rst_n),
    .push           (push),
    .push_command   (push_command),
    .push_ready     (push_ready),
    .core_in_reset  (core_in_reset),
    .queue_full     (queue_full),
    .queue_empty    (queue_empty),
    .completion     (completion),
    .notify_flags   (notify_flags),
    .watchdog_limit (watchdog_limit),
    .watchdog_write (watchdog_write),
    .stall_report   (stall_report)
  );

  cgra_cmd_queue u_cmd_queue (
    .ahb_hclk      (ahb_hclk),
    .ahb_rst_n     (ahb_rst_n),
    .push          (push),
    .push_command  (push_command),
    .push_ready    (push_ready),
    .queue_full    (queue_full),
    .queue_empty   (queue_empty),
    .core_in_reset (core_in_reset),
    .ahb_closed    (queue_ahb_closed),
    .core_clk      (core_clk),
    .core_rst_n    (dispatch_rst_n),
    .command_valid (command_valid),
    .command       (command),
    .command_pop   (command_pop),
    .core_closed   (queue_core_closed)
  );

  cgra_watchdog u_watchdog (
    .core_clk      (core_clk),
    .core_rst_n    (dispatch_rst_n),
    .command_valid (command_valid),
    .command_pop   (command_pop),
    .ahb_hclk      (ahb_hclk),
    .ahb_rst_n     (ahb_rst_n),
    .limit         (watchdog_limit),
    .limit_write   (watchdog_write),
    .core_in_reset (core_in_reset),
    .stall_report  (stall_report)
  );

  cgra_completion u_completion (
    .core_clk     (core_clk),
    .core_rst_n   (dispatch_rst_n),
    .notify       (notify),
    .cancel       (queue_core_closed),
    .flags        (window_flags),
    .notify_done  (notify_done),
    .notify_flags (notify_flags),
    .ahb_hclk     (ahb_hclk),
    .ahb_rst_n    (ahb_rst_n),
    .ahb_closed   (queue_ahb_closed),
    .completion   (completion)
  );

  // ===========================================================================
  // Dispatch
  // ===========================================================================

  cgra_dispatch u_dispatch (
    .clk             (core_clk),
    .rst_n           (dispatch_rst_n),
    .command_valid   (command_valid),
    .command         (command),
    .command_pop     (command_pop),
    .queue_closed    (queue_core_closed),
    .cfg_valid       (dispatch_cfg_valid),
    .cfg_data        (dispatch_cfg_data),
    .token_valid     (dispatch_token_valid),
    .token_tag       (dispatch_token_tag),
    .token_return    (chain_token_valid[TILE_COUNT]),
    .set_pattern     (set_pattern),
    .stride_j        (stride_j),
    .stride_i        (stride_i),
    .count_j         (count_j),
    .count_i         (count_i),
    .fill_start      (fill_start),
    .fill_base       (fill_base),
    .operand_a_start (operand_a_start),
    .operand_b_start (operand_b_start),
    .operand_a_base  (operand_a_base),
    .operand_b_base  (operand_b_base),
    .drain_start     (drain_start),
    .drain_base      (drain_base),
    .fill_busy       (fill_busy),
    .operand_a_busy  (operand_a_busy),
    .operand_b_busy  (operand_b_busy),
    .drain_busy      (drain_busy),
    .results_reset   (results_reset),
    .writeback_idle  (writeback_idle),
    .notify          (notify),
    .notify_done     (notify_done)
  );

  // ===========================================================================
  // Network read and fill
  // ===========================================================================

  cgra_net_read u_net_read (
    .clk          (core_clk),
    .rst_n        (fill_rst_n),
    .net_rd_valid (net_rd_valid),
    .net_rd_data  (net_rd_data),
    .net_rd_last  (net_rd_last),
    .net_rd_ready (net_rd_ready),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_take    (beat_take)
  );

  cgra_fill u_fill (
    .clk           (core_clk),
    .rst_n         (fill_rst_n),
    .scan_en       (scan_en),
    .set_pattern   (set_pattern[0]),
    .stride_j      (stride_j),
    .stride_i      (stride_i),
    .count_j       (count_j),
    .count_i       (count_i),
    .start         (fill_start),
    .base          (fill_base),
    .busy          (fill_busy),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_take     (beat_take),
    .operand_issue (operand_a_issue | operand_b_issue),
    .write_valid   (fill_valid),
    .write_address (fill_address),
    .write_data    (fill_data)
  );

  // ===========================================================================
  // Operand streams, scratchpad and feeders
  // ===========================================================================

  cgra_operand u_operand_a (
    .clk         (core_clk),
    .rst_n       (operand_rst_n[0]),
    .scan_en     (scan_en),
    .set_pattern (set_pattern[1]),
    .stride_j    (stride_j),
    .stride_i    (stride_i),
    .count_j     (count_j),
    .count_i     (count_i),
    .start       (operand_a_start),
    .base        (operand_a_base),
    .busy        (operand_a_busy),
    .credit_ok   (credit_ok_a),
    .issue       (operand_a_issue),
    .address     (operand_a_address)
  );

  cgra_operand u_operand_b (
    .clk         (core_clk),
    .rst_n       (operand_rst_n[1]),
    .scan_en     (scan_en),
    .set_pattern (set_pattern[2]),
    .stride_j    (stride_j),
    .stride_i    (stride_i),
    .count_j     (count_j),
    .count_i     (count_i),
    .start       (operand_b_start),
    .base        (operand_b_base),
    .busy        (operand_b_busy),
    .credit_ok   (credit_ok_b),
    .issue       (operand_b_issue),
    .address     (operand_b_address)
  );

  cgra_scratchpad u_scratchpad (
    .clk               (core_clk),
    .rst_n             (feed_rst_n),
    .scan_en           (scan_en),
    .operand_a_issue   (operand_a_issue),
    .operand_a_address (operand_a_address),
    .operand_b_issue   (operand_b_issue),
    .operand_b_address (operand_b_address),
    .fill_valid        (fill_valid),
    .fill_address      (fill_address),
    .fill_data         (fill_data),
    .distribute_a      (distribute_a),
    .distribute_b      (distribute_b),
    .read_valid        (read_valid),
    .read_data         (read_data)
  );

  for (genvar tile = 0; tile < TILE_COUNT; tile++) begin : gen_feeder
    cgra_feeder u_feeder (
      .clk           (core_clk),
      .rst_n         (feed_rst_n[tile/2]),
      .scan_en       (scan_en),
      .distribute_a  (distribute_a[tile/2]),
      .distribute_b  (distribute_b[tile/2]),
      .read_valid_a  (read_valid[2*tile]),
      .read_data_a   (read_data[2*tile]),
      .read_valid_b  (read_valid[2*tile+1]),
      .read_data_b   (read_data[2*tile+1]),
      .feed_a_valid  (feed_a_valid[tile]),
      .feed_a_data   (feed_a_data[tile]),
      .feed_b_valid  (feed_b_valid[tile]),
      .feed_b_data   (feed_b_data[tile]),
      .feed_a_credit (feed_a_credit[tile]),
      .feed_b_credit (feed_b_credit[tile]),
      .credit_ok_a   (credit_ok_a[tile]),
      .credit_ok_b   (credit_ok_b[tile])
    );
  end

  // ===========================================================================
  // Write-back, staging and drain
  // ===========================================================================

  cgra_writeback #(
    .DRAIN_SLOTS (2**DRAIN_TAG_WIDTH)
  ) u_writeback (
    .clk               (core_clk),
    .rst_n             (writeback_rst_n),
    .scan_en           (scan_en),
    .result_valid      (result_valid),
    .result_data       (result_data),
    .result_flags      (result_flags),
    .result_credit     (result_credit),
    .results_reset     (results_reset),
    .idle              (writeback_idle),
    .window_flags      (window_flags),
    .drain_request     (drain_request),
    .drain_row         (drain_row),
    .drain_tag         (drain_tag),
    .drain_return      (drain_return),
    .drain_return_tag  (drain_return_tag),
    .drain_return_data (drain_return_data)
  );

  cgra_drain #(
    .DRAIN_SLOTS (2**DRAIN_TAG_WIDTH)
  ) u_drain (
    .clk               (core_clk),
    .rst_n             (drain_rst_n),
    .scan_en           (scan_en),
    .set_pattern       (set_pattern[3]),
    .stride_j          (stride_j),
    .stride_i          (stride_i),
    .count_j           (count_j),
    .count_i           (count_i),
    .start             (drain_start),
    .base              (drain_base),
    .busy              (drain_busy),
    .drain_request     (drain_request),
    .drain_row         (drain_row),
    .drain_tag         (drain_tag),
    .drain_return      (drain_return),
    .drain_return_tag  (drain_return_tag),
    .drain_return_data (drain_return_data),
    .net_wr_valid      (net_wr_valid),
    .net_wr_data       (net_wr_data),
    .net_wr_last       (net_wr_last),
    .net_wr_ready      (net_wr_ready)
  );

  // ===========================================================================
  // Tiles
  // ===========================================================================

  // Tile 0's west side: configuration and tokens from the dispatcher, no
  // partial sums
  assign chain_psum_valid[0]  = 1'b0;
  assign chain_psum_data[0]   = '0;
  assign chain_psum_flags[0]  = '0;
  assign chain_cfg_valid[0]   = dispatch_cfg_valid;
  assign chain_cfg_data[0]    = dispatch_cfg_data;
  assign chain_token_valid[0] = dispatch_token_valid;
  assign chain_token_tag[0]   = dispatch_token_tag;

  // Tile 7's east side: only the token returns
  assign chain_psum_credit[TILE_COUNT] = 1'b0;

  // Scan chains 0 to 3 pass the tiles in row order
  assign chain_scan[0] = scan_in[TILE_CHAINS-1:0];
  assign scan_out      = {1'b0, chain_scan[TILE_COUNT]};

  for (genvar tile = 0; tile < TILE_COUNT; tile++) begin : gen_tile
    cgra_tile u_tile (
      .core_clk         (core_clk),
      .core_rst_n       (tile_rst_n[tile]),
      .scan_en          (scan_en),
      .scan_in          (chain_scan[tile]),
      .scan_out         (chain_scan[tile+1]),
      .west_psum_valid  (chain_psum_valid[tile]),
      .west_psum_data   (chain_psum_data[tile]),
      .west_psum_flags  (chain_psum_flags[tile]),
      .west_psum_credit (chain_psum_credit[tile]),
      .west_cfg_valid   (chain_cfg_valid[tile]),
      .west_cfg_data    (chain_cfg_data[tile]),
      .west_token_valid (chain_token_valid[tile]),
      .west_token_tag   (chain_token_tag[tile]),
      .east_psum_valid  (chain_psum_valid[tile+1]),
      .east_psum_data   (chain_psum_data[tile+1]),
      .east_psum_flags  (chain_psum_flags[tile+1]),
      .east_psum_credit (chain_psum_credit[tile+1]),
      .east_cfg_valid   (chain_cfg_valid[tile+1]),
      .east_cfg_data    (chain_cfg_data[tile+1]),
      .east_token_valid (chain_token_valid[tile+1]),
      .east_token_tag   (chain_token_tag[tile+1]),
      .feed_a_valid     (feed_a_valid[tile]),
      .feed_a_data      (feed_a_data[tile]),
      .feed_b_valid     (feed_b_valid[tile]),
      .feed_b_data      (feed_b_data[tile]),
      .feed_a_credit    (feed_a_credit[tile]),
      .feed_b_credit    (feed_b_credit[tile]),
      .result_valid     (result_valid[tile]),
      .result_data      (result_data[tile]),
      .result_flags     (result_flags[tile]),
      .result_credit    (result_credit[tile])
    );
  end

endmodule
