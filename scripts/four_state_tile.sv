// -----------------------------------------------------------------------------
// four_state_tile.sv : tile control outputs after reset, four states
// -----------------------------------------------------------------------------
module four_state_tile;
  timeunit 1ps;
  timeprecision 1ps;

  import cgra_pkg::*;

  localparam int RESET_CYCLES = 20;
  localparam int CHECK_CYCLES = 64;
  localparam int CONTROLS     = 7;

  // Inputs held idle
  logic                    core_clk         = 1'b0;
  logic                    core_rst_n       = 1'b0;
  logic                    scan_en          = 1'b0;
  logic [TILE_CHAINS-1:0]  scan_in          = '0;
  logic                    west_psum_valid  = 1'b0;
  logic [PSUM_WIDTH-1:0]   west_psum_data   = '0;
  logic [PSUM_FLAGS-1:0]   west_psum_flags  = '0;
  logic                    west_cfg_valid   = 1'b0;
  logic [CFG_WIDTH-1:0]    west_cfg_data    = '0;
  logic                    west_token_valid = 1'b0;
  logic [TOKEN_WIDTH-1:0]  west_token_tag   = '0;
  logic                    east_psum_credit = 1'b0;
  logic                    feed_a_valid     = 1'b0;
  logic [FEED_WIDTH-1:0]   feed_a_data      = '0;
  logic                    feed_b_valid     = 1'b0;
  logic [FEED_WIDTH-1:0]   feed_b_data      = '0;
  logic                    result_credit    = 1'b0;

  // Outputs
  logic [TILE_CHAINS-1:0]  scan_out;
  logic                    west_psum_credit;
  logic                    east_psum_valid;
  logic [PSUM_WIDTH-1:0]   east_psum_data;
  logic [PSUM_FLAGS-1:0]   east_psum_flags;
  logic                    east_cfg_valid;
  logic [CFG_WIDTH-1:0]    east_cfg_data;
  logic                    east_token_valid;
  logic [TOKEN_WIDTH-1:0]  east_token_tag;
  logic                    feed_a_credit;
  logic                    feed_b_credit;
  logic                    result_valid;
  logic [RESULT_WIDTH-1:0] result_data;
  logic [RESULT_FLAGS-1:0] result_flags;

  cgra_tile dut (.*);

  always #417 core_clk = ~core_clk;

  // Control outputs
  logic [CONTROLS-1:0] control;
  string               control_name [CONTROLS] = '{
    "west_psum_credit", "east_psum_valid", "east_cfg_valid", "east_token_valid",
    "feed_a_credit", "feed_b_credit", "result_valid"
  };

  assign control = {result_valid, feed_b_credit, feed_a_credit, east_token_valid,
                    east_cfg_valid, east_psum_valid, west_psum_credit};

  int unknown_count = 0;
  int checked       = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
    $display("four_state: reset released at %0d ps", $time);

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          unknown_count++;
          $error("four_state: %s unknown %0d cycles after reset", control_name[index], cycle);
        end
      end
      checked++;
    end

    $display("four_state: cycles %0d outputs %0d unknown %0d", checked, CONTROLS, unknown_count);
    $finish;
  end

endmodule
