// -----------------------------------------------------------------------------
// cgra_reduce_chain.sv : segment sums, west and east partial sums
// -----------------------------------------------------------------------------
module cgra_reduce_chain
  import cgra_pkg::*;
#(
  parameter int ROUND_LATENCY = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // Configuration
  input  logic                    chain_first,
  input  logic                    chain_last,
  input  logic [9:0]              window,

  // Segments closed by firings, in order
  input  logic                    segment_close,
  input  logic                    segment_run_last,
  output logic                    slot_release,

  // Local segment sums from the accumulator
  input  logic                    local_valid,
  input  logic [PSUM_WIDTH-1:0]   local_sum,
  input  logic [PSUM_FLAGS-1:0]   local_flags,

  // West port registers and credit
  input  logic                    west_valid,
  input  logic [PSUM_WIDTH-1:0]   west_sum,
  input  logic [PSUM_FLAGS-1:0]   west_flags,
  output logic                    west_credit,

  // East port
  input  logic                    east_credit,
  output logic                    east_valid,
  output logic [PSUM_WIDTH-1:0]   east_sum,
  output logic [PSUM_FLAGS-1:0]   east_flags,

  // Output FIFO write at the chain end
  output logic                    out_write,
  output logic [RESULT_WIDTH-1:0] out_data,
  output logic [RESULT_FLAGS-1:0] out_flags,

  output logic                    busy,
  output logic                    empty,
  output logic                    credits_returned
);

  localparam int ENTRY_WIDTH  = PSUM_WIDTH + PSUM_FLAGS;
  localparam int CREDIT_BITS  = $clog2(PSUM_CREDITS + 1);
  localparam int LAST_BITS    = $clog2(PSUM_CREDITS);

  logic                   local_filled;
  logic [ENTRY_WIDTH-1:0] local_head;
  logic                   buffer_filled;
  logic                   buffer_filled_next;
  logic [ENTRY_WIDTH-1:0] buffer_head;
  logic                   buffer_push;
  logic                   buffer_pop;

  logic                  west_ready;
  logic                  combine;
  logic                  west_take;
  logic [PSUM_WIDTH-1:0] addend;
  logic [PSUM_FLAGS-1:0] addend_flags;
  logic                  select_buffer;
  logic                  select_port;
  logic [PSUM_WIDTH-1:0] total_sum;
  logic [PSUM_FLAGS-1:0] total_flags;
  logic                  east_enable;
  logic                  east_clk;
  logic                  round_enable;
  logic                  round_clk;
  logic [PSUM_WIDTH-1:0] round_sum;
  logic [PSUM_FLAGS-1:0] round_flags;

  logic [CREDIT_BITS-1:0] east_credits;
  logic [CREDIT_BITS-1:0] east_credits_next;
  logic                   east_ok;

  logic [PSUM_CREDITS-1:0] run_last_bits;
  logic [LAST_BITS-1:0]    run_last_write;
  logic [LAST_BITS-1:0]    run_last_read;

  logic                     round_valid;
  logic                     total_run_last;
  logic [ROUND_LATENCY-1:0] round_marks;
  logic [ROUND_LATENCY-1:0] round_run_last;
  logic                     rounded_valid;
  logic [31:0]              rounded;
  logic [RESULT_FLAGS-1:0]  rounded_flags;
  logic                     rounded_run_last;

  logic [1:0]              lane;
  logic [2:0][31:0]        lanes;
  logic [RESULT_FLAGS-1:0] lane_flags;

  // ===========================================================================
  // Local sums waiting for their west partner
  // ===========================================================================

  cgra_tile_fifo #(
    .WIDTH (ENTRY_WIDTH),
    .DEPTH (PSUM_CREDITS)
  ) u_local (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (local_valid),
    .push_data   ({local_flags, local_sum}),
    .pop         (combine),
    .head_data   (local_head),
    .filled      (local_filled),
    .filled_next ()
  );

  // Run-end marks in segment order, one per reserved slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_last_write <= '0;
      run_last_read  <= '0;
    end else begin
      if (segment_close)
        run_last_write <= run_last_write + 1'b1;
      if (combine)
        run_last_read <= run_last_read + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_close)
      run_last_bits[run_last_write] <= segment_run_last;
  end

  // ===========================================================================
  // West receive buffer
  // ===========================================================================

  // A partial sum that finds its local partner waiting skips the buffer, so
  // one hop is the east register of the sender and the west register here.
  cgra_tile_fifo #(
    .WIDTH (ENTRY_WIDTH),
    .DEPTH (PSUM_CREDITS)
  ) u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (buffer_push),
    .push_data   ({west_flags, west_sum}),
    .pop         (buffer_pop),
    .head_data   (buffer_head),
    .filled      (buffer_filled),
    .filled_next (buffer_filled_next)
  );

  assign west_ready = buffer_filled || west_valid;

  assign west_take   = combine && !chain_first;
  assign buffer_pop  = west_take && buffer_filled;
  assign buffer_push = west_valid && !chain_first && !(west_take && !buffer_filled);

  // ===========================================================================
  // Local plus west
  // ===========================================================================

  assign combine = local_filled
                && (chain_first || west_ready)
                && (chain_last || east_ok);

  assign slot_release = combine;

  // The addend selects are registered copies, so the 80-bit add starts from
  // flops and not from the decode of the buffer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_buffer <= 1'b0;
      select_port   <= 1'b0;
    end else begin
      select_buffer <= buffer_filled_next && !chain_first;
      select_port   <= !buffer_filled_next && !chain_first;
    end
  end

  assign addend       = ({PSUM_WIDTH{select_buffer}} & buffer_head[PSUM_WIDTH-1:0])
                      | ({PSUM_WIDTH{select_port}} & west_sum);
  assign addend_flags = ({PSUM_FLAGS{select_buffer}} & buffer_head[ENTRY_WIDTH-1:PSUM_WIDTH])
                      | ({PSUM_FLAGS{select_port}} & west_flags);

  // The east port register and the rounding input are separate registers
  // with gates of their own, so the port flops drive nothing but the port
  assign total_sum   = local_head[PSUM_WIDTH-1:0] + addend;
  assign total_flags = local_head[ENTRY_WIDTH-1:PSUM_WIDTH] | addend_flags;

  assign east_enable  = (combine && !chain_last) || !rst_n;
  assign round_enable = (combine && chain_last) || !rst_n;

  cgra_clock_gate u_east_gate (
    .clk_in      (clk),
    .enable      (east_enable),
    .test_enable (test_enable),
    .clk_out     (east_clk)
  );

  cgra_clock_gate u_round_gate (
    .clk_in      (clk),
    .enable      (round_enable),
    .test_enable (test_enable),
    .clk_out     (round_clk)
  );

  always_ff @(posedge east_clk) begin
    east_sum   <= total_sum;
    east_flags <= total_flags;
  end

  always_ff @(posedge round_clk) begin
    round_sum      <= total_sum;
    round_flags    <= total_flags;
    total_run_last <= run_last_bits[run_last_read];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid  <= 1'b0;
      round_valid <= 1'b0;
      west_credit <= 1'b0;
    end else begin
      east_valid  <= combine && !chain_last;
      round_valid <= combine && chain_last;
      west_credit <= west_take;
    end
  end

  // ===========================================================================
  // East credits
  // ===========================================================================

  assign east_credits_next = east_credits
                           - CREDIT_BITS'(combine && !chain_last)
                           + CREDIT_BITS'(east_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_credits <= CREDIT_BITS'(PSUM_CREDITS);
      east_ok      <= 1'b0;
    end else begin
      east_credits <= east_credits_next;
      east_ok      <= east_credits_next != '0;
    end
  end

  // ===========================================================================
  // Chain-end rounding
  // ===========================================================================

  cgra_reduce_round u_round (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (round_valid),
    .in_total   (round_sum),
    .in_flags   (round_flags),
    .window     (window),
    .out_valid  (rounded_valid),
    .out_result (rounded),
    .out_flags  (rounded_flags)
  );

  // Run-end mark alongside the rounding pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_marks    <= '0;
      round_run_last <= '0;
    end else begin
      round_marks    <= ROUND_LATENCY'({round_marks, round_valid});
      round_run_last <= ROUND_LATENCY'({round_run_last, round_valid && total_run_last});
    end
  end

  assign rounded_run_last = round_run_last[ROUND_LATENCY-1];

  // ===========================================================================
  // Packing
  // ===========================================================================

  // Segment 4m + j goes to lane j, and a run's last segment flushes a
  // partial entry with zeros above it
  assign out_write = rounded_valid && (lane == 2'd3 || rounded_run_last);

  for (genvar slot = 0; slot < 4; slot++) begin : g_pack
    if (slot < 3) begin : g_stored
      assign out_data[32*slot +: 32] = lane > 2'(slot) ? lanes[slot]
                                     : lane == 2'(slot) ? rounded
                                     : 32'd0;
    end else begin : g_top
      assign out_data[32*slot +: 32] = lane == 2'd3 ? rounded : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lane <= '0;
    else if (rounded_valid)
      lane <= out_write ? 2'd0 : lane + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rounded_valid && !out_write)
      lanes[lane] <= rounded;
  end

  // An entry's flags are the OR over the totals packed in it
  assign out_flags = lane_flags | rounded_flags;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_flags <= '0;
    else if (rounded_valid)
      lane_flags <= out_write ? '0 : out_flags;
  end

  // ===========================================================================
  // Status
  // ===========================================================================

  // The tile's own segment sums, rounding and packing, which a new run must
  // find empty. Partial sums already received from the west stay in the
  // receive buffer: they pair with this tile's next segments in order.
  assign empty = !local_filled
              && !round_valid
              && round_marks == '0
              && lane == 2'd0;

  assign credits_returned = east_credits == CREDIT_BITS'(PSUM_CREDITS);

  assign busy = local_filled
             || buffer_filled
             || west_valid
             || west_credit
             || east_valid
             || round_valid
             || round_marks != '0
             || lane != 2'd0;

  // ===========================================================================
  // Checks
  // ===========================================================================

  // The checks start after four cycles of reset, because every state before
  // it is arbitrary in a simulation from a random start, and the reset tree
  // itself may pulse low for a cycle before the real reset arrives
  bit [2:0] reset_cycles = 3'd0;
  bit       checks_armed;

  assign checks_armed = reset_cycles == 3'd4;

  always @(posedge clk) begin
    if (!checks_armed)
      reset_cycles <= (rst_n === 1'b0) ? reset_cycles + 3'd1 : 3'd0;
  end

  round_latency_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    rounded_valid == round_marks[ROUND_LATENCY-1]);

endmodule
