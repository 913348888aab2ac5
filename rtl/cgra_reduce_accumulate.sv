// -----------------------------------------------------------------------------
// cgra_reduce_accumulate.sv : segmented carry-save window accumulator
// -----------------------------------------------------------------------------
module cgra_reduce_accumulate
  import cgra_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,
  input  logic                                fire,
  input  logic                                reduce_mode,
  input  logic                                in_valid,
  input  logic                                in_last,
  input  logic [FU_COUNT-1:0][PSUM_WIDTH-1:0] in_value,
  input  logic [FU_COUNT-1:0]                 in_increment,
  input  logic [FU_COUNT-1:0][PSUM_FLAGS-1:0] in_flags,
  output logic                                out_valid,
  output logic [PSUM_WIDTH-1:0]               out_total,
  output logic [PSUM_FLAGS-1:0]               out_flags
);

  // Steps from the inputs to out_valid
  localparam int ACCUMULATE_LATENCY = 2;

  // ===========================================================================
  // Clock gates
  // ===========================================================================

  logic accumulate_enable;
  logic total_enable;
  logic clk_accumulate;
  logic clk_total;
  logic accumulate_ended;

  // The total register loads only at segment ends
  assign accumulate_enable = (fire & reduce_mode) | ~rst_n;
  assign total_enable      = (fire & reduce_mode & accumulate_ended) | ~rst_n;

  cgra_clock_gate u_gate_accumulate (
    .clk_in      (clk),
    .enable      (accumulate_enable),
    .test_enable (test_enable),
    .clk_out     (clk_accumulate)
  );

  cgra_clock_gate u_gate_total (
    .clk_in      (clk),
    .enable      (total_enable),
    .test_enable (test_enable),
    .clk_out     (clk_total)
  );

  // ===========================================================================
  // Carry-save accumulation
  // ===========================================================================

  // Partial carry-save accumulation after FloPoCo, "A generator of
  // non-standard floating-point operators for FPGAs", Example 2: Accumulation
  // of floating-point values. The carry is cut at every bit rather than every
  // 30, because each step adds FU_COUNT values, and it is resolved once per
  // segment.
  localparam int TREE_UNITS = 6;

  logic [PSUM_WIDTH-1:0]                 accumulate_sum;
  logic [PSUM_WIDTH-1:0]                 accumulate_carry;
  logic [PSUM_FLAGS-1:0]                 accumulate_flags;
  logic                                  accumulate_clear;
  logic [PSUM_WIDTH-1:0]                 held_sum;
  logic [PSUM_WIDTH-1:0]                 held_carry;
  logic [TREE_UNITS-1:0][PSUM_WIDTH-1:0] value;
  logic [TREE_UNITS-1:0]                 increment;
  logic [PSUM_FLAGS-1:0]                 step_flags;
  logic                                  segment_end;

  assign held_sum   = accumulate_clear ? '0 : accumulate_sum;
  assign held_carry = accumulate_clear ? '0 : accumulate_carry;

  // The tree is built for six units, and absent units add zero
  for (genvar unit = 0; unit < TREE_UNITS; unit++) begin : g_pad
    if (unit < FU_COUNT) begin : g_unit
      assign value[unit]     = in_value[unit];
      assign increment[unit] = in_increment[unit];
    end else begin : g_absent
      assign value[unit]     = '0;
      assign increment[unit] = 1'b0;
    end
  end

  always_comb begin
    step_flags = accumulate_clear ? '0 : accumulate_flags;
    for (int unit = 0; unit < FU_COUNT; unit++)
      step_flags = step_flags | in_flags[unit];
  end

  // One 3:2 row. The carry is shifted left, so its free bit 0 takes one
  // contribution's increment.
  function automatic logic [1:0][PSUM_WIDTH-1:0] compress(
    input logic [PSUM_WIDTH-1:0] x,
    input logic [PSUM_WIDTH-1:0] y,
    input logic [PSUM_WIDTH-1:0] z,
    input logic                  carry_in
  );
    logic [PSUM_WIDTH-1:0] majority;
    majority     = (x & y) | (x & z) | (y & z);
    compress[0]  = x ^ y ^ z;
    compress[1]  = {majority[PSUM_WIDTH-2:0], carry_in};
    return compress;
  endfunction

  // Six rows in four levels. The held sum and carry enter at the second
  // level, so the loop through the accumulator registers is three rows deep.
  logic [1:0][PSUM_WIDTH-1:0] level1_low;
  logic [1:0][PSUM_WIDTH-1:0] level1_high;
  logic [1:0][PSUM_WIDTH-1:0] level2_low;
  logic [1:0][PSUM_WIDTH-1:0] level2_high;
  logic [1:0][PSUM_WIDTH-1:0] level3;
  logic [1:0][PSUM_WIDTH-1:0] level4;

  assign level1_low  = compress(value[0], value[1], value[2], increment[0]);
  assign level1_high = compress(value[3], value[4], value[5], increment[1]);
  assign level2_low  = compress(level1_low[0], level1_low[1], level1_high[0], increment[2]);
  assign level2_high = compress(level1_high[1], held_sum, held_carry, increment[3]);
  assign level3      = compress(level2_low[0], level2_low[1], level2_high[0], increment[4]);
  assign level4      = compress(level3[0], level3[1], level2_high[1], increment[5]);

  assign segment_end = in_valid & in_last;

  // After reset the first segment starts from zero
  always_ff @(posedge clk_accumulate) begin
    if (!rst_n) begin
      accumulate_ended <= 1'b0;
      accumulate_clear <= 1'b1;
    end else begin
      accumulate_ended <= segment_end;
      accumulate_clear <= segment_end;
    end
  end

  always_ff @(posedge clk_accumulate) begin
    accumulate_sum   <= level4[0];
    accumulate_carry <= level4[1];
    accumulate_flags <= step_flags;
  end

  // ===========================================================================
  // Resolved total
  // ===========================================================================

  always_ff @(posedge clk_accumulate) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= accumulate_ended;
  end

  always_ff @(posedge clk_total) begin
    out_total <= accumulate_sum + accumulate_carry;
    out_flags <= accumulate_flags;
  end

endmodule
