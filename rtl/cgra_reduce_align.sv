// -----------------------------------------------------------------------------
// cgra_reduce_align.sv : product placement in the reduction window
// -----------------------------------------------------------------------------
module cgra_reduce_align
  import cgra_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  fire,
  input  logic                  reduce_mode,
  input  logic [9:0]            window,
  input  logic                  in_valid,
  input  logic                  in_sign,
  input  logic [8:0]            in_exp_sum,
  input  logic [15:0]           in_mant,
  input  logic                  in_zero,
  input  logic                  in_special,
  output logic                  out_valid,
  output logic [PSUM_WIDTH-1:0] out_value,
  output logic                  out_increment,
  output logic [PSUM_FLAGS-1:0] out_flags
);

  // Steps from the product tap to the outputs
  localparam int ALIGN_LATENCY = 2;

  // Placed magnitudes stay below 2^(79 - GUARD_BITS), the product limit
  localparam int MAGNITUDE_BITS = PSUM_WIDTH - GUARD_BITS - 1;

  // First positions at or above the limit for a 16-bit and a 15-bit P
  localparam logic signed [10:0] ABOVE_LONG  = 11'(MAGNITUDE_BITS + 1);
  localparam logic signed [10:0] ABOVE_SHORT = 11'(MAGNITUDE_BITS + 2);

  // ===========================================================================
  // Clock gates
  // ===========================================================================

  logic stage_enable;
  logic clk_place;
  logic clk_value;

  assign stage_enable = (fire & reduce_mode) | ~rst_n;

  cgra_clock_gate u_gate_place (
    .clk_in      (clk),
    .enable      (stage_enable),
    .test_enable (test_enable),
    .clk_out     (clk_place)
  );

  cgra_clock_gate u_gate_value (
    .clk_in      (clk),
    .enable      (stage_enable),
    .test_enable (test_enable),
    .clk_out     (clk_value)
  );

  // ===========================================================================
  // Window position
  // ===========================================================================

  // position = k + 16, the left shift of P into a field with 16 fraction bits
  logic signed [10:0] position;
  logic               above;
  logic               far_below;
  logic               placed;

  assign position = $signed({2'd0, in_exp_sum}) + 11'sd16 - $signed({1'b0, window});

  // P x 2^k reaches the limit one position earlier for a 16-bit P
  assign above     = (position >= ABOVE_SHORT) | ((position == ABOVE_LONG) & in_mant[15]);
  assign far_below = position < 11'sd0;
  assign placed    = in_valid & ~in_special & ~in_zero;

  // ===========================================================================
  // Place registers
  // ===========================================================================

  logic        place_valid;
  logic        place_sign;
  logic [15:0] place_mant;
  logic [6:0]  place_shift;
  logic        place_kill;
  logic        place_special;
  logic        place_above;
  logic        place_far_below;

  always_ff @(posedge clk_place) begin
    if (!rst_n)
      place_valid <= 1'b0;
    else
      place_valid <= in_valid;
  end

  // Bubbles leave with a zero value and no flags
  always_ff @(posedge clk_place) begin
    place_sign      <= in_sign;
    place_mant      <= in_mant;
    place_shift     <= position[6:0];
    place_kill      <= ~placed | above | far_below;
    place_special   <= in_valid & in_special;
    place_above     <= placed & above;
    place_far_below <= placed & far_below;
  end

  // ===========================================================================
  // Shift into the window
  // ===========================================================================

  logic [MAGNITUDE_BITS+15:0] field;
  logic [MAGNITUDE_BITS-1:0]  magnitude;
  logic                       truncated;
  logic                       negative;

  assign field     = {{MAGNITUDE_BITS{1'b0}}, place_mant} << place_shift;
  assign magnitude = field[MAGNITUDE_BITS+15:16] & {MAGNITUDE_BITS{~place_kill}};
  assign truncated = ~place_kill & (|field[15:0]);
  assign negative  = place_sign & ~place_kill;

  // ===========================================================================
  // Value registers
  // ===========================================================================

  // Negative values leave in ones' complement, and out_increment adds the one
  always_ff @(posedge clk_value) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= place_valid;
  end

  always_ff @(posedge clk_value) begin
    out_value     <= {{(PSUM_WIDTH - MAGNITUDE_BITS){1'b0}}, magnitude} ^ {PSUM_WIDTH{negative}};
    out_increment <= negative;
    out_flags     <= {place_special, place_above, place_far_below | truncated};
  end

endmodule
