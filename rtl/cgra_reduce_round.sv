// -----------------------------------------------------------------------------
// cgra_reduce_round.sv : chain-end rounding of a window total
// -----------------------------------------------------------------------------
module cgra_reduce_round
  import cgra_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic [PSUM_WIDTH-1:0]   in_total,
  input  logic [PSUM_FLAGS-1:0]   in_flags,
  input  logic [9:0]              window,
  output logic                    out_valid,
  output logic [31:0]             out_result,
  output logic [RESULT_FLAGS-1:0] out_flags
);

  // Cycles from the inputs to the outputs
  localparam int ROUND_LATENCY = 4;

  localparam int COUNT_BITS = $clog2(PSUM_WIDTH + 1);

  // ===========================================================================
  // Magnitude
  // ===========================================================================

  logic                  magnitude_valid;
  logic [PSUM_WIDTH-1:0] magnitude;
  logic                  magnitude_sign;
  logic                  magnitude_nan;
  logic                  magnitude_overflow;
  logic [PSUM_FLAGS-1:0] magnitude_flags;
  logic signed [10:0]    magnitude_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n)
      magnitude_valid <= 1'b0;
    else
      magnitude_valid <= in_valid;
  end

  // ABOVE or SPECIAL gives NaN, and ABOVE without SPECIAL sets payload bit 0
  // to mark a window overflow. The biased FP32 exponent of bit 79 is
  // WINDOW - 268 + 79 + 127.
  always_ff @(posedge clk) begin
    magnitude          <= in_total[PSUM_WIDTH-1] ? -in_total : in_total;
    magnitude_sign     <= in_total[PSUM_WIDTH-1];
    magnitude_nan      <= in_flags[2] | in_flags[1];
    magnitude_overflow <= in_flags[1] & ~in_flags[2];
    magnitude_flags    <= in_flags;
    magnitude_exponent <= $signed({1'b0, window}) - 11'sd62;
  end

  // ===========================================================================
  // Leading-zero count
  // ===========================================================================

  logic [COUNT_BITS-1:0] leading_zeros;
  logic                  magnitude_all_zero;

  cgra_lzc #(
    .WIDTH (PSUM_WIDTH)
  ) u_lzc (
    .value    (magnitude),
    .count    (leading_zeros),
    .all_zero (magnitude_all_zero)
  );

  logic                  count_valid;
  logic [PSUM_WIDTH-1:0] count_magnitude;
  logic [COUNT_BITS-1:0] count_shift;
  logic                  count_sign;
  logic                  count_nan;
  logic                  count_overflow;
  logic [PSUM_FLAGS-1:0] count_flags;
  logic                  count_zero;
  logic signed [10:0]    count_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n)
      count_valid <= 1'b0;
    else
      count_valid <= magnitude_valid;
  end

  always_ff @(posedge clk) begin
    count_magnitude <= magnitude;
    count_shift     <= leading_zeros;
    count_sign      <= magnitude_sign;
    count_nan       <= magnitude_nan;
    count_overflow  <= magnitude_overflow;
    count_flags     <= magnitude_flags;
    count_zero      <= magnitude_all_zero;
    count_exponent  <= magnitude_exponent - $signed({4'd0, leading_zeros});
  end

  // ===========================================================================
  // Normalize
  // ===========================================================================

  logic [PSUM_WIDTH-1:0] normalized;

  assign normalized = count_magnitude << count_shift;

  logic                  round_valid;
  logic [23:0]           round_significand;
  logic                  round_guard;
  logic                  round_sticky;
  logic signed [10:0]    round_exponent;
  logic                  round_sign;
  logic                  round_nan;
  logic                  round_overflow;
  logic [PSUM_FLAGS-1:0] round_flags;
  logic                  round_zero;

  always_ff @(posedge clk) begin
    if (!rst_n)
      round_valid <= 1'b0;
    else
      round_valid <= count_valid;
  end

  always_ff @(posedge clk) begin
    round_significand <= normalized[PSUM_WIDTH-1:PSUM_WIDTH-24];
    round_guard       <= normalized[PSUM_WIDTH-25];
    round_sticky      <= |normalized[PSUM_WIDTH-26:0];
    round_exponent    <= count_exponent;
    round_sign        <= count_sign;
    round_nan         <= count_nan;
    round_overflow    <= count_overflow;
    round_flags       <= count_flags;
    round_zero        <= count_zero;
  end

  // ===========================================================================
  // Round and pack
  // ===========================================================================

  logic [31:0] result_next;
  logic        result_infinite;

  cgra_round_pack #(
    .EXPONENT_BITS (11)
  ) u_round_pack (
    .significand    (round_significand),
    .guard          (round_guard),
    .sticky         (round_sticky),
    .exponent       (round_exponent),
    .sign           (round_sign),
    .force_nan      (round_nan),
    .force_infinity (1'b0),
    .force_zero     (round_zero),
    .result         (result_next),
    .overflowed     (result_infinite)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= round_valid;
  end

  // OVERFLOW joins the total's window flags
  always_ff @(posedge clk) begin
    out_result <= {result_next[31:1], result_next[0] | round_overflow};
    out_flags  <= {result_infinite, round_flags};
  end

endmodule
