// -----------------------------------------------------------------------------
// four_state_unreset_tile.sv : tile stand-in with one unreset valid
// -----------------------------------------------------------------------------
// Bad input for the four-state check: result_valid comes from a register
// without reset, so it stays unknown after reset and the check must fail.
module cgra_tile
  import cgra_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,
  input  logic [TILE_CHAINS-1:0]  scan_in,
  output logic [TILE_CHAINS-1:0]  scan_out,
  input  logic                    west_psum_valid,
  input  logic [PSUM_WIDTH-1:0]   west_psum_data,
  input  logic [PSUM_FLAGS-1:0]   west_psum_flags,
  output logic                    west_psum_credit,
  input  logic                    west_cfg_valid,
  input  logic [CFG_WIDTH-1:0]    west_cfg_data,
  input  logic                    west_token_valid,
  input  logic [TOKEN_WIDTH-1:0]  west_token_tag,
  output logic                    east_psum_valid,
  output logic [PSUM_WIDTH-1:0]   east_psum_data,
  output logic [PSUM_FLAGS-1:0]   east_psum_flags,
  input  logic                    east_psum_credit,
  output logic                    east_cfg_valid,
  output logic [CFG_WIDTH-1:0]    east_cfg_data,
  output logic                    east_token_valid,
  output logic [TOKEN_WIDTH-1:0]  east_token_tag,
  input  logic                    feed_a_valid,
  input  logic [FEED_WIDTH-1:0]   feed_a_data,
  input  logic                    feed_b_valid,
  input  logic [FEED_WIDTH-1:0]   feed_b_data,
  output logic                    feed_a_credit,
  output logic                    feed_b_credit,
  output logic                    result_valid,
  output logic [RESULT_WIDTH-1:0] result_data,
  input  logic                    result_credit
);

  logic result_valid_q;

  always_ff @(posedge core_clk) begin
    result_valid_q <= result_valid_q | result_credit;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      west_psum_credit <= 1'b0;
      east_psum_valid  <= 1'b0;
      east_cfg_valid   <= 1'b0;
      east_token_valid <= 1'b0;
      feed_a_credit    <= 1'b0;
      feed_b_credit    <= 1'b0;
    end else begin
      west_psum_credit <= west_psum_valid;
      east_psum_valid  <= west_psum_valid;
      east_cfg_valid   <= west_cfg_valid;
      east_token_valid <= west_token_valid;
      feed_a_credit    <= feed_a_valid;
      feed_b_credit    <= feed_b_valid;
    end
  end

  assign result_valid    = result_valid_q;
  assign result_data     = '0;
  assign east_psum_data  = west_psum_data;
  assign east_psum_flags = west_psum_flags;
  assign east_cfg_data   = west_cfg_data;
  assign east_token_tag  = west_token_tag;
  assign scan_out        = scan_in;

endmodule
