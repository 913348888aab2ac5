// -----------------------------------------------------------------------------
// cgra_reset_tree.sv : core reset synchronizer and registered distribution
// -----------------------------------------------------------------------------
module cgra_reset_tree
  import cgra_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  output logic [TILE_COUNT-1:0]   tile_rst_n,
  output logic                    dispatch_rst_n,
  output logic                    fill_rst_n,
  output logic [1:0]              operand_rst_n,
  output logic                    drain_rst_n,
  output logic [TILE_COUNT/2-1:0] feed_rst_n,
  output logic [TILE_COUNT/2-1:0] writeback_rst_n
);

  logic synced_rst_n;
  logic root_rst_n;

  cgra_reset_sync u_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_n_sync  (synced_rst_n)
  );

  // Root stage
  always_ff @(posedge core_clk) begin
    root_rst_n <= synced_rst_n;
  end

  // Branch stage, one register for each tile, each central unit and each
  // slice under a tile pair
  always_ff @(posedge core_clk) begin
    tile_rst_n      <= {TILE_COUNT{root_rst_n}};
    dispatch_rst_n  <= root_rst_n;
    fill_rst_n      <= root_rst_n;
    operand_rst_n   <= {2{root_rst_n}};
    drain_rst_n     <= root_rst_n;
    feed_rst_n      <= {(TILE_COUNT/2){root_rst_n}};
    writeback_rst_n <= {(TILE_COUNT/2){root_rst_n}};
  end

endmodule
