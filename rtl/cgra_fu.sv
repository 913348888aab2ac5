// -----------------------------------------------------------------------------
// cgra_fu.sv : BF16 multiply with fused FP32 add
// -----------------------------------------------------------------------------
module cgra_fu (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        fire,
  input  logic        in_valid,
  input  logic        feedback_on,
  input  logic        add_enable,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic [1:0]  c_sel,
  input  logic [31:0] bias,
  input  logic [31:0] neighbour_feedback,
  output logic [31:0] own_feedback,
  output logic        out_valid,
  output logic [31:0] out_result,
  output logic        prod_valid,
  output logic        prod_sign,
  output logic [8:0]  prod_exp_sum,
  output logic [15:0] prod_mant,
  output logic        prod_zero,
  output logic        prod_special
);

  // ===========================================================================
  // Clock gates, one per stage
  // ===========================================================================

  logic product_enable;
  logic sum_enable;

  // Reset opens every gate so that the synchronous reset reaches gated flops
  assign product_enable = fire | ~rst_n;
  assign sum_enable     = (fire & add_enable) | ~rst_n;

  logic clk_operand;
  logic clk_product;
  logic clk_addend;
  logic clk_align;
  logic clk_add;
  logic clk_normalize;
  logic clk_round;
  logic clk_result;

  cgra_clock_gate u_gate_operand (
    .clk_in      (clk),
    .enable      (product_enable),
    .test_enable (test_enable),
    .clk_out     (clk_operand)
  );

  cgra_clock_gate u_gate_product (
    .clk_in      (clk),
    .enable      (product_enable),
    .test_enable (test_enable),
    .clk_out     (clk_product)
  );

  cgra_clock_gate u_gate_addend (
    .clk_in      (clk),
    .enable      (sum_enable),
    .test_enable (test_enable),
    .clk_out     (clk_addend)
  );

  cgra_clock_gate u_gate_align (
    .clk_in      (clk),
    .enable      (sum_enable),
    .test_enable (test_enable),
    .clk_out     (clk_align)
  );

  cgra_clock_gate u_gate_add (
    .clk_in      (clk),
    .enable      (sum_enable),
    .test_enable (test_enable),
    .clk_out     (clk_add)
  );

  cgra_clock_gate u_gate_normalize (
    .clk_in      (clk),
    .enable      (sum_enable),
    .test_enable (test_enable),
    .clk_out     (clk_normalize)
  );

  cgra_clock_gate u_gate_round (
    .clk_in      (clk),
    .enable      (sum_enable),
    .test_enable (test_enable),
    .clk_out     (clk_round)
  );

  cgra_clock_gate u_gate_result (
    .clk_in      (clk),
    .enable      (sum_enable),
    .test_enable (test_enable),
    .clk_out     (clk_result)
  );

  // ===========================================================================
  // Operand registers (step n)
  // ===========================================================================

  logic        operand_valid;
  logic        operand_feedback_on;
  logic [1:0]  operand_c_sel;
  logic [15:0] operand_a;
  logic [15:0] operand_b;

  always_ff @(posedge clk_operand) begin
    if (!rst_n)
      operand_valid <= 1'b0;
    else
      operand_valid <= in_valid;
  end

  always_ff @(posedge clk_operand) begin
    operand_feedback_on <= feedback_on;
    operand_c_sel       <= c_sel;
    operand_a           <= a;
    operand_b           <= b;
  end

  // ===========================================================================
  // Multiply and addend select (to step n+1)
  // ===========================================================================

  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic        a_zero;
  logic        b_zero;
  logic        a_max;
  logic        b_max;
  logic        a_nan;
  logic        b_nan;
  logic        product_nan_next;
  logic [15:0] product_next;
  logic [31:0] addend_next;

  assign a_exponent = operand_a[14:7];
  assign b_exponent = operand_b[14:7];

  // Operand classes
  assign a_zero = a_exponent == 8'h00;
  assign b_zero = b_exponent == 8'h00;
  assign a_max  = a_exponent == 8'hFF;
  assign b_max  = b_exponent == 8'hFF;
  assign a_nan  = a_max & (|operand_a[6:0]);
  assign b_nan  = b_max & (|operand_b[6:0]);

  // Infinity times zero is NaN as well
  assign product_nan_next = a_nan | b_nan | (a_max & b_zero) | (b_max & a_zero);

  assign product_next = {1'b1, operand_a[6:0]} * {1'b1, operand_b[6:0]};

  // Addend select
  always_comb begin
    case (operand_c_sel)
      2'd1:    addend_next = operand_feedback_on ? out_result : 32'd0;
      2'd2:    addend_next = operand_feedback_on ? neighbour_feedback : 32'd0;
      2'd3:    addend_next = bias;
      default: addend_next = 32'd0;
    endcase
  end

  // ===========================================================================
  // Product and addend registers (step n+1)
  // ===========================================================================

  logic        product_nan;
  logic [31:0] addend;

  always_ff @(posedge clk_product) begin
    if (!rst_n)
      prod_valid <= 1'b0;
    else
      prod_valid <= operand_valid;
  end

  always_ff @(posedge clk_product) begin
    prod_sign    <= operand_a[15] ^ operand_b[15];
    prod_exp_sum <= {1'b0, a_exponent} + {1'b0, b_exponent};
    prod_mant    <= product_next;
    prod_zero    <= a_zero | b_zero;
    prod_special <= a_max | b_max;
    product_nan  <= product_nan_next;
  end

  always_ff @(posedge clk_addend) begin
    addend <= addend_next;
  end

  // ===========================================================================
  // Compare and swap (to step n+2)
  // ===========================================================================

  logic               addend_sign;
  logic [7:0]         addend_exponent;
  logic               addend_zero;
  logic               addend_max;
  logic               addend_nan;
  logic               addend_infinite;
  logic               product_infinite;
  logic [23:0]        product_significand;
  logic [23:0]        addend_significand;
  logic signed [9:0]  product_exponent;
  logic signed [9:0]  exponent_difference;
  logic signed [9:0]  exponent_difference_reversed;
  logic               addend_larger;
  logic               swap;
  logic               subtract;
  logic               special_nan;
  logic               special_infinity;
  logic               special_zero;
  logic               special_sign;
  logic [9:0]         shift_next;

  assign addend_sign     = addend[31];
  assign addend_exponent = addend[30:23];
  assign addend_zero     = addend_exponent == 8'h00;
  assign addend_max      = addend_exponent == 8'hFF;
  assign addend_nan      = addend_max & (|addend[22:0]);
  assign addend_infinite = addend_max & ~(|addend[22:0]);

  assign product_infinite = prod_special & ~product_nan;

  // Both significands with the leading one at bit 23
  assign product_significand = prod_mant[15] ? {prod_mant, 8'd0} : {prod_mant[14:0], 9'd0};
  assign addend_significand  = {1'b1, addend[22:0]};

  // Biased FP32 exponent of the product, Ea + Eb - 127 plus the carry of Ma x Mb
  assign product_exponent = $signed({1'b0, prod_exp_sum}) + $signed({9'd0, prod_mant[15]}) - 10'sd127;

  assign exponent_difference          = $signed({1'b0, prod_exp_sum}) + $signed({9'd0, prod_mant[15]})
                                      - $signed({2'd0, addend_exponent}) - 10'sd127;
  assign exponent_difference_reversed = $signed({2'd0, addend_exponent}) - $signed({1'b0, prod_exp_sum})
                                      - $signed({9'd0, prod_mant[15]}) + 10'sd127;

  // The larger magnitude goes first, so the sum is never negative
  assign addend_larger = (exponent_difference < 0)
                       | ((exponent_difference == 0) & (addend_significand > product_significand));
  assign swap          = ~addend_zero & (prod_zero | addend_larger);
  assign subtract      = prod_sign ^ addend_sign;
  assign shift_next    = swap ? exponent_difference_reversed : exponent_difference;

  // Special results
  assign special_nan      = product_nan | addend_nan | (product_infinite & addend_infinite & subtract);
  assign special_infinity = product_infinite | addend_infinite;
  assign special_zero     = prod_zero & addend_zero;

  always_comb begin
    if (product_infinite)
      special_sign = prod_sign;
    else if (addend_infinite)
      special_sign = addend_sign;
    else if (special_zero)
      special_sign = prod_sign & addend_sign;
    else
      special_sign = swap ? addend_sign : prod_sign;
  end

  // ===========================================================================
  // Align registers (step n+2)
  // ===========================================================================

  logic              align_valid;
  logic [23:0]       align_large;
  logic [23:0]       align_small;
  logic [4:0]        align_shift;
  logic              align_far;
  logic signed [9:0] align_exponent;
  logic              align_sign;
  logic              align_subtract;
  logic              align_nan;
  logic              align_infinity;
  logic              align_zero;

  always_ff @(posedge clk_align) begin
    if (!rst_n)
      align_valid <= 1'b0;
    else
      align_valid <= prod_valid;
  end

  // A zero operand always ends up as the smaller one and is cleared here
  always_ff @(posedge clk_align) begin
    align_large    <= swap ? addend_significand : product_significand;
    align_small    <= (swap ? product_significand : addend_significand)
                    & {24{~(swap ? prod_zero : addend_zero)}};
    align_shift    <= shift_next[4:0];
    align_far      <= |shift_next[9:5];
    align_exponent <= swap ? $signed({2'd0, addend_exponent}) : product_exponent;
    align_sign     <= special_sign;
    align_subtract <= subtract;
    align_nan      <= special_nan;
    align_infinity <= special_infinity;
    align_zero     <= special_zero;
  end

  // ===========================================================================
  // Alignment shift (to step n+3)
  // ===========================================================================

  // Field of 24 significand bits, guard, round and sticky
  logic [26:0] small_extended;
  logic [26:0] small_shifted;
  logic [26:0] lost_mask;
  logic        small_sticky;
  logic [26:0] small_aligned;

  assign small_extended = {align_small, 3'd0};
  assign small_shifted  = align_far ? 27'd0 : small_extended >> align_shift;
  assign lost_mask      = align_far ? {27{1'b1}} : ~({27{1'b1}} << align_shift);
  assign small_sticky   = |(small_extended & lost_mask);
  assign small_aligned  = {small_shifted[26:1], small_shifted[0] | small_sticky};

  // ===========================================================================
  // Add registers (step n+3)
  // ===========================================================================

  logic              add_valid;
  logic [23:0]       add_large;
  logic [26:0]       add_small;
  logic signed [9:0] add_exponent;
  logic              add_sign;
  logic              add_subtract;
  logic              add_nan;
  logic              add_infinity;
  logic              add_zero;

  always_ff @(posedge clk_add) begin
    if (!rst_n)
      add_valid <= 1'b0;
    else
      add_valid <= align_valid;
  end

  // The subtrahend is inverted here, and the +1 enters the adder as a carry
  always_ff @(posedge clk_add) begin
    add_large    <= align_large;
    add_small    <= small_aligned ^ {27{align_subtract}};
    add_exponent <= align_exponent;
    add_sign     <= align_sign;
    add_subtract <= align_subtract;
    add_nan      <= align_nan;
    add_infinity <= align_infinity;
    add_zero     <= align_zero;
  end

  // ===========================================================================
  // Significand add (to step n+4)
  // ===========================================================================

  logic [27:0] sum_next;

  assign sum_next = {1'b0, add_large, 3'd0} + {add_subtract, add_small} + 28'(add_subtract);

  // ===========================================================================
  // Normalize registers (step n+4)
  // ===========================================================================

  logic              normalize_valid;
  logic [27:0]       normalize_sum;
  logic signed [9:0] normalize_exponent;
  logic              normalize_sign;
  logic              normalize_nan;
  logic              normalize_infinity;
  logic              normalize_zero;

  always_ff @(posedge clk_normalize) begin
    if (!rst_n)
      normalize_valid <= 1'b0;
    else
      normalize_valid <= add_valid;
  end

  always_ff @(posedge clk_normalize) begin
    normalize_sum      <= sum_next;
    normalize_exponent <= add_exponent;
    normalize_sign     <= add_sign;
    normalize_nan      <= add_nan;
    normalize_infinity <= add_infinity;
    normalize_zero     <= add_zero;
  end

  // ===========================================================================
  // Normalize shift (to step n+5)
  // ===========================================================================

  logic [4:0]        leading_zeros;
  logic              sum_zero;
  logic [26:0]       sum_shifted;
  logic              sum_carry;
  logic [23:0]       significand_next;
  logic              guard_next;
  logic              sticky_next;
  logic signed [9:0] exponent_next;

  cgra_lzc #(
    .WIDTH (27)
  ) u_lzc (
    .value    (normalize_sum[26:0]),
    .count    (leading_zeros),
    .all_zero (sum_zero)
  );

  assign sum_carry   = normalize_sum[27];
  assign sum_shifted = normalize_sum[26:0] << leading_zeros;

  always_comb begin
    if (sum_carry) begin
      significand_next = normalize_sum[27:4];
      guard_next       = normalize_sum[3];
      sticky_next      = |normalize_sum[2:0];
      exponent_next    = normalize_exponent + 10'sd1;
    end else begin
      significand_next = sum_shifted[26:3];
      guard_next       = sum_shifted[2];
      sticky_next      = |sum_shifted[1:0];
      exponent_next    = normalize_exponent - $signed({5'd0, leading_zeros});
    end
  end

  // ===========================================================================
  // Round registers (step n+5)
  // ===========================================================================

  logic              round_valid;
  logic [23:0]       round_significand;
  logic              round_guard;
  logic              round_sticky;
  logic signed [9:0] round_exponent;
  logic              round_sign;
  logic              round_nan;
  logic              round_infinity;
  logic              round_zero;

  always_ff @(posedge clk_round) begin
    if (!rst_n)
      round_valid <= 1'b0;
    else
      round_valid <= normalize_valid;
  end

  // Exact cancellation gives +0.0, but an infinite addend keeps its sign even
  // when the finite product's significand cancels it in the adder
  always_ff @(posedge clk_round) begin
    round_significand <= significand_next;
    round_guard       <= guard_next;
    round_sticky      <= sticky_next;
    round_exponent    <= exponent_next;
    round_sign        <= normalize_sign & ~(sum_zero & ~sum_carry & ~normalize_zero & ~normalize_infinity);
    round_nan         <= normalize_nan;
    round_infinity    <= normalize_infinity;
    round_zero        <= normalize_zero | (sum_zero & ~sum_carry);
  end

  // ===========================================================================
  // Round and pack (to step n+6)
  // ===========================================================================

  logic [31:0] result_next;

  cgra_round_pack #(
    .EXPONENT_BITS (10)
  ) u_round_pack (
    .significand    (round_significand),
    .guard          (round_guard),
    .sticky         (round_sticky),
    .exponent       (round_exponent),
    .sign           (round_sign),
    .force_nan      (round_nan),
    .force_infinity (round_infinity),
    .force_zero     (round_zero),
    .result         (result_next),
    .overflowed     ()
  );

  // ===========================================================================
  // Result registers (step n+6)
  // ===========================================================================

  always_ff @(posedge clk_result) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= round_valid;
  end

  always_ff @(posedge clk_result) begin
    out_result <= result_next;
  end

  assign own_feedback = out_result;

endmodule
