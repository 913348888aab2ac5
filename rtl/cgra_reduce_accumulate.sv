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
  logic [PSUM_WIDTH-1:0]              accumulate_sum;
  logic [PSUM_WIDTH-1:0]              accumulate_carry;
  logic [PSUM_FLAGS-1:0]              accumulate_flags;
  logic                               accumulate_clear;
  logic [FU_COUNT:0][PSUM_WIDTH-1:0]  row_sum;
  logic [FU_COUNT:0][PSUM_WIDTH-1:0]  row_carry;
  logic [FU_COUNT:0][PSUM_FLAGS-1:0]  row_flags;
  logic                               segment_end;

  assign row_sum[0]   = accumulate_clear ? '0 : accumulate_sum;
  assign row_carry[0] = accumulate_clear ? '0 : accumulate_carry;
  assign row_flags[0] = accumulate_clear ? '0 : accumulate_flags;

  // One full-adder row per contribution. The carry row is shifted left, so
  // its free bit 0 takes that contribution's increment.
  for (genvar unit = 0; unit < FU_COUNT; unit++) begin : g_row
    logic [PSUM_WIDTH-1:0] majority;
    assign majority              = (row_sum[unit] & row_carry[unit])
                                 | (row_sum[unit] & in_value[unit])
                                 | (row_carry[unit] & in_value[unit]);
    assign row_sum[unit + 1]     = row_sum[unit] ^ row_carry[unit] ^ in_value[unit];
    assign row_carry[unit + 1]   = {majority[PSUM_WIDTH-2:0], in_increment[unit]};
    assign row_flags[unit + 1]   = row_flags[unit] | in_flags[unit];
  end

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
    accumulate_sum   <= row_sum[FU_COUNT];
    accumulate_carry <= row_carry[FU_COUNT];
    accumulate_flags <= row_flags[FU_COUNT];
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
