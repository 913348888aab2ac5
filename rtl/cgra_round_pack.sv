// -----------------------------------------------------------------------------
// cgra_round_pack.sv : FP32 nearest-even rounding and packing
// -----------------------------------------------------------------------------
module cgra_round_pack #(
  parameter int EXPONENT_BITS = 10
) (
  input  logic [23:0]                     significand,
  input  logic                            guard,
  input  logic                            sticky,
  input  logic signed [EXPONENT_BITS-1:0] exponent,
  input  logic                            sign,
  input  logic                            force_nan,
  input  logic                            force_infinity,
  input  logic                            force_zero,
  output logic [31:0]                     result,
  output logic                            overflowed
);

  logic                            round_up;
  logic [24:0]                     rounded;
  logic signed [EXPONENT_BITS-1:0] exponent_rounded;
  logic                            overflow;
  logic                            underflow;

  // Nearest even
  assign round_up = guard & (sticky | significand[0]);
  assign rounded  = {1'b0, significand} + 25'(round_up);

  // A carry out leaves the fraction zero and raises the exponent
  assign exponent_rounded = exponent + EXPONENT_BITS'(rounded[24]);

  // Range of the rounded magnitude
  localparam logic signed [EXPONENT_BITS-1:0] EXPONENT_INFINITY = 255;
  localparam logic signed [EXPONENT_BITS-1:0] EXPONENT_MINIMUM  = 1;

  assign overflow  = exponent_rounded >= EXPONENT_INFINITY;
  assign underflow = exponent_rounded < EXPONENT_MINIMUM;

  // Infinity from the rounding itself, not from a forced result
  assign overflowed = overflow & ~force_nan & ~force_infinity & ~force_zero;

  // A forced zero carries no meaningful exponent, so it ranks above overflow
  always_comb begin
    if (force_nan)
      result = 32'h7FC0_0000;
    else if (force_infinity)
      result = {sign, 8'hFF, 23'd0};
    else if (force_zero)
      result = {sign, 31'd0};
    else if (overflow)
      result = {sign, 8'hFF, 23'd0};
    else if (underflow)
      result = {sign, 31'd0};
    else
      result = {sign, exponent_rounded[7:0], rounded[22:0]};
  end

endmodule
