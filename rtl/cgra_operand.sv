// -----------------------------------------------------------------------------
// cgra_operand.sv : operand stream issue against tile FIFO credits
// -----------------------------------------------------------------------------
module cgra_operand
  import cgra_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Commands
  input  logic                  set_pattern,
  input  logic [11:0]           stride_j,
  input  logic [11:0]           stride_i,
  input  logic [7:0]            count_j,
  input  logic [7:0]            count_i,
  input  logic                  start,
  input  logic [7:0]            base,
  output logic                  busy,

  // Feeders
  input  logic [TILE_COUNT-1:0] credit_ok,
  output logic                  issue,
  output logic [7:0]            address
);

  logic                  sequence_busy;
  logic [TILE_COUNT-1:0] credit_ok_q;
  logic [2:0]            read_pending;

  cgra_agu #(
    .ADDRESS_WIDTH (8)
  ) u_agu (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .set_pattern (set_pattern),
    .stride_j    (stride_j),
    .stride_i    (stride_i),
    .count_j     (count_j),
    .count_i     (count_i),
    .start       (start),
    .base        (base),
    .advance     (issue),
    .stop        (1'b0),
    .busy        (sequence_busy),
    .address     (address),
    .last        ()
  );

  // Credit flags are registered at each feeder and again here, so a feeder
  // raises its flag only with room for the two issues it cannot yet see
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_ok_q <= '0;
    else
      credit_ok_q <= credit_ok;
  end

  // Every tile must have room, so all receive the same words
  assign issue = sequence_busy & (&credit_ok_q);

  // Reads in flight until the feeder port registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pending <= '0;
    else
      read_pending <= {read_pending[1:0], issue};
  end

  assign busy = sequence_busy | (|read_pending);

endmodule
