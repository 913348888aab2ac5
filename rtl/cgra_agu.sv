// -----------------------------------------------------------------------------
// cgra_agu.sv : two-dimensional affine address generator
// -----------------------------------------------------------------------------
module cgra_agu #(
  parameter int ADDRESS_WIDTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Pattern
  input  logic                     set_pattern,
  input  logic [11:0]              stride_j,
  input  logic [11:0]              stride_i,
  input  logic [7:0]               count_j,
  input  logic [7:0]               count_i,

  // Sequence
  input  logic                     start,
  input  logic [ADDRESS_WIDTH-1:0] base,
  input  logic                     advance,
  input  logic                     stop,
  output logic                     busy,
  output logic [ADDRESS_WIDTH-1:0] address,
  output logic                     last
);

  logic                     gated_clk;
  logic [ADDRESS_WIDTH-1:0] step_j;
  logic [ADDRESS_WIDTH-1:0] step_i;
  logic [7:0]               limit_j;
  logic [7:0]               limit_i;
  logic [7:0]               index_j;
  logic [7:0]               index_i;
  logic [ADDRESS_WIDTH-1:0] row_address;
  logic [ADDRESS_WIDTH-1:0] next_row_address;
  logic                     row_end;

  // The whole generator stops while it has nothing to do
  cgra_clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (busy | start | set_pattern | !rst_n),
    .test_enable (scan_en),
    .clk_out     (gated_clk)
  );

  // Pattern registers. Strides wrap at the address width, as the sums do.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      step_j  <= '0;
      step_i  <= '0;
      limit_j <= '0;
      limit_i <= '0;
    end else if (set_pattern) begin
      step_j  <= stride_j[ADDRESS_WIDTH-1:0];
      step_i  <= stride_i[ADDRESS_WIDTH-1:0];
      limit_j <= count_j;
      limit_i <= count_i;
    end
  end

  // Address sequence, i inner and j outer
  assign row_end          = (index_i == limit_i);
  assign last             = busy & row_end & (index_j == limit_j);
  assign next_row_address = row_address + step_j;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (busy && (stop || (advance && last))) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      index_i     <= '0;
      index_j     <= '0;
      row_address <= '0;
      address     <= '0;
    end else if (start) begin
      index_i     <= '0;
      index_j     <= '0;
      row_address <= base;
      address     <= base;
    end else if (busy && advance) begin
      if (row_end) begin
        index_i     <= '0;
        index_j     <= index_j + 8'd1;
        row_address <= next_row_address;
        address     <= next_row_address;
      end else begin
        index_i     <= index_i + 8'd1;
        address     <= address + step_i;
      end
    end
  end

endmodule
