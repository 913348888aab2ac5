// -----------------------------------------------------------------------------
// cgra_fire_control.sv : firing, pops, drain, credits and barrier token
// -----------------------------------------------------------------------------
module cgra_fire_control
  import cgra_pkg::*;
#(
  parameter int SEGMENT_MARK_STEP = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Configuration
  input  logic                   reduce,
  input  logic                   chain_last,
  input  logic                   use_a,
  input  logic                   use_b,
  input  logic [7:0]             a_reuse,
  input  logic [7:0]             b_reuse,
  input  logic [7:0]             segment_length,
  input  logic [7:0]             output_every,
  input  logic                   fire_write,
  input  logic [15:0]            fire_count,
  input  logic                   config_pending,

  // Input FIFOs
  input  logic                   a_filled,
  input  logic                   b_filled,
  output logic                   pop_a,
  output logic                   pop_b,

  // Pipeline
  output logic                   fire,
  output logic                   step,
  output logic                   feedback_on,
  output logic                   segment_mark,

  // Reduction
  output logic                   segment_close,
  output logic                   segment_run_last,
  input  logic                   local_arrival,
  input  logic                   slot_release,
  input  logic                   chain_busy,
  input  logic                   chain_empty,
  input  logic                   psums_returned,

  // Output FIFO and result port
  input  logic                   chain_write,
  input  logic                   out_pop,
  input  logic                   out_room,
  output logic                   out_push,
  output logic                   out_bypass,
  input  logic                   result_valid,
  input  logic                   results_returned,

  // Barrier token
  input  logic                   west_token_valid,
  input  logic [TOKEN_WIDTH-1:0] west_token_tag,
  output logic                   east_token_valid,
  output logic [TOKEN_WIDTH-1:0] east_token_tag,

  output logic                   idle_ready
);

  localparam int CREDIT_BITS  = $clog2(OUT_FIFO_DEPTH + 1);
  localparam int SLOT_BITS    = $clog2(PSUM_CREDITS + 1);
  localparam int DRAIN_BITS   = $clog2(FU_LATENCY + 1);
  localparam int HISTORY_BITS = $clog2(FU_ACC_DISTANCE + 1);

  // Remaining count
  logic [15:0]             remaining;
  logic [15:0]             remaining_next;
  logic [15:0]             added;
  logic [15:0]             added_next;
  logic                    adding;
  logic                    adding_one;
  logic                    remaining_zero;
  logic                    remaining_one;
  logic                    remaining_two;
  logic                    nonzero_fired;
  logic                    nonzero_held;
  logic                    one_fired;
  logic                    one_held;
  logic                    fire_accept;
  logic                    last;
  logic                    last_next;

  // Run counters and their precomputed matches
  logic [7:0]              a_count;
  logic [7:0]              a_count_fired;
  logic [7:0]              b_count;
  logic [7:0]              b_count_fired;
  logic [7:0]              segment_count;
  logic [7:0]              segment_count_fired;
  logic [7:0]              output_count;
  logic [7:0]              output_count_fired;
  logic [7:0]              output_limit;
  logic [HISTORY_BITS-1:0] history;
  logic [HISTORY_BITS-1:0] history_fired;
  logic                    a_match;
  logic                    b_match;
  logic                    segment_match;
  logic                    output_match;

  // Marks of this firing
  logic                    segment_end;
  logic                    writes;

  // Credits, slots and drain
  logic [CREDIT_BITS-1:0]  out_credit;
  logic [CREDIT_BITS-1:0]  out_credit_next;
  logic [CREDIT_BITS-1:0]  write_cost;
  logic [CREDIT_BITS-1:0]  spent;
  logic [SLOT_BITS-1:0]    slots;
  logic [SLOT_BITS-1:0]    slots_next;
  logic [SLOT_BITS-1:0]    pending;
  logic [SLOT_BITS-1:0]    pending_next;
  logic [DRAIN_BITS-1:0]   drain_left;
  logic [DRAIN_BITS-1:0]   drain_left_next;
  logic                    drain_step;
  logic                    control_ok;
  logic                    release_fired;
  logic                    release_held;
  logic                    permit_fired;
  logic                    permit_held;
  logic                    remaining_empty_next;

  // Step-aligned marks
  logic [FU_LATENCY-1:0]   write_marks;
  logic                    element_write;

  // Token
  logic                    token_held;
  logic [TOKEN_WIDTH-1:0]  token_tag;
  logic                    armed;
  logic                    starved;
  logic                    partly_fired;
  logic                    quiet;
  logic                    token_pass;

  // ===========================================================================
  // Fire
  // ===========================================================================

  // Every term is a flop output or a configuration bit
  assign fire = control_ok && (a_filled || !use_a) && (b_filled || !use_b);
  assign step = fire || drain_step;

  assign segment_end = segment_match || last;
  assign writes      = reduce ? chain_last && segment_end && (output_match || last)
                              : output_match || last;

  assign pop_a = fire && use_a && (a_match || last);
  assign pop_b = fire && use_b && (b_match || last);

  assign segment_close    = fire && reduce && segment_end;
  assign segment_run_last = last;

  // ===========================================================================
  // Next state with and without a firing
  // ===========================================================================

  // fire settles late in the cycle, so every next-state term is formed for
  // both of its values and fire only selects between the two at the end

  // A FIRE write is taken only by a tile that has finished its last run,
  // and it reaches the count one cycle after the register file decodes it,
  // so that whether the next firing is the last one can be registered
  assign fire_accept = fire_write
                    && remaining_zero
                    && !adding
                    && drain_left == '0
                    && pending == '0
                    && slots == SLOT_BITS'(PSUM_CREDITS)
                    && chain_empty;

  assign added_next     = fire_accept ? fire_count : 16'd0;
  assign remaining_next = adding ? added : remaining - 16'(fire);

  // The count's flags come from compares of registers. A count is loaded
  // only while it is zero, so a load and a firing never meet.
  assign remaining_zero = remaining == 16'd0;
  assign remaining_one  = remaining == 16'd1;
  assign remaining_two  = remaining == 16'd2;

  assign nonzero_fired = !remaining_one;
  assign nonzero_held  = adding || !remaining_zero;
  assign one_fired     = remaining_two;
  assign one_held      = adding ? adding_one : remaining_one;

  // The last firing of a run clears every counter for the next run
  assign output_limit        = reduce ? 8'd3 : output_every;
  assign a_count_fired       = (last || a_match) ? 8'd0 : a_count + 8'd1;
  assign b_count_fired       = (last || b_match) ? 8'd0 : b_count + 8'd1;
  assign segment_count_fired = (last || segment_match) ? 8'd0 : segment_count + 8'd1;

  always_comb begin
    output_count_fired = output_count;
    if (last)
      output_count_fired = 8'd0;
    else if (!reduce || segment_end)
      output_count_fired = output_match ? 8'd0 : output_count + 8'd1;

    history_fired = history;
    if (last)
      history_fired = '0;
    else if (history != HISTORY_BITS'(FU_ACC_DISTANCE))
      history_fired = history + 1'b1;
  end

  // An elementwise write fills ELEMENT_ENTRIES entries, a chain-end write one
  assign write_cost = reduce ? CREDIT_BITS'(1) : CREDIT_BITS'(ELEMENT_ENTRIES);
  assign spent      = writes ? write_cost : '0;

  // Output entries leave by the FIFO or by the bypass to the port register
  assign release_fired = out_pop || (out_room && (reduce ? chain_write : write_marks[FU_LATENCY-1]));
  assign release_held  = out_pop || (out_room && (reduce ? chain_write : drain_step && write_marks[FU_LATENCY-1]));

  assign out_credit_next = fire ? out_credit + CREDIT_BITS'(release_fired) - spent
                                : out_credit + CREDIT_BITS'(release_held);
  assign slots_next      = slots + SLOT_BITS'(slot_release) - SLOT_BITS'(segment_close);
  assign pending_next    = pending + SLOT_BITS'(segment_close) - SLOT_BITS'(local_arrival);

  // Whether the next firing may happen, for the counts left by each case
  function automatic logic permit(
    input logic                   remaining_nonzero,
    input logic                   remaining_one,
    input logic                   segment_match_next,
    input logic                   output_match_next,
    input logic [CREDIT_BITS-1:0] credit_next,
    input logic [CREDIT_BITS-1:0] cost,
    input logic [SLOT_BITS-1:0]   slots_after,
    input logic                   no_add,
    input logic                   reduce_mode,
    input logic                   chain_end
  );
    logic last_after;
    logic segment_end_after;
    logic writes_after;
    last_after        = remaining_one && no_add;
    segment_end_after = segment_match_next || last_after;
    writes_after      = reduce_mode ? chain_end && segment_end_after && (output_match_next || last_after)
                                    : output_match_next || last_after;
    return remaining_nonzero
        && (!writes_after || credit_next >= cost)
        && (!(reduce_mode && segment_end_after) || slots_after != '0);
  endfunction

  assign permit_fired = permit(nonzero_fired,
                               one_fired,
                               segment_count_fired == segment_length,
                               output_count_fired == output_limit,
                               out_credit + CREDIT_BITS'(release_fired) - spent,
                               write_cost,
                               slots + SLOT_BITS'(slot_release) - SLOT_BITS'(reduce && segment_end),
                               added_next == 16'd0,
                               reduce,
                               chain_last);
  assign permit_held  = permit(nonzero_held,
                               one_held,
                               segment_count == segment_length,
                               output_count == output_limit,
                               out_credit + CREDIT_BITS'(release_held),
                               write_cost,
                               slots + SLOT_BITS'(slot_release),
                               added_next == 16'd0,
                               reduce,
                               chain_last);

  assign last_next            = (fire ? one_fired : one_held) && added_next == 16'd0;
  assign remaining_empty_next = fire ? !nonzero_fired : !nonzero_held;

  // ===========================================================================
  // Control registers
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining     <= '0;
      added         <= '0;
      adding        <= 1'b0;
      adding_one    <= 1'b0;
      last          <= 1'b0;
      a_count       <= '0;
      b_count       <= '0;
      segment_count <= '0;
      output_count  <= '0;
      history       <= '0;
      a_match       <= 1'b0;
      b_match       <= 1'b0;
      segment_match <= 1'b0;
      output_match  <= 1'b0;
      feedback_on   <= 1'b0;
      out_credit    <= CREDIT_BITS'(OUT_FIFO_DEPTH);
      slots         <= SLOT_BITS'(PSUM_CREDITS);
      pending       <= '0;
      control_ok    <= 1'b0;
    end else begin
      remaining     <= remaining_next;
      added         <= added_next;
      adding        <= added_next != 16'd0;
      adding_one    <= added_next == 16'd1;
      last          <= last_next;
      a_count       <= fire ? a_count_fired : a_count;
      b_count       <= fire ? b_count_fired : b_count;
      segment_count <= fire ? segment_count_fired : segment_count;
      output_count  <= fire ? output_count_fired : output_count;
      history       <= fire ? history_fired : history;
      a_match       <= fire ? a_count_fired == a_reuse : a_count == a_reuse;
      b_match       <= fire ? b_count_fired == b_reuse : b_count == b_reuse;
      segment_match <= fire ? segment_count_fired == segment_length : segment_count == segment_length;
      output_match  <= fire ? output_count_fired == output_limit : output_count == output_limit;
      feedback_on   <= (fire ? history_fired : history) == HISTORY_BITS'(FU_ACC_DISTANCE);
      out_credit    <= out_credit_next;
      slots         <= slots_next;
      pending       <= pending_next;
      control_ok    <= fire ? permit_fired : permit_held;
    end
  end

  // ===========================================================================
  // Drain
  // ===========================================================================

  // Elementwise steps without a firing only follow the end of a run, so the
  // feedback distance of C_SEL 1 and 2 holds. Reduction has no feedback and
  // steps whenever a closed segment is still in the accumulator, which keeps
  // a tile held for slots from waiting on its own pipeline.
  always_comb begin
    drain_left_next = drain_left;
    if (fire && !reduce)
      drain_left_next = DRAIN_BITS'(FU_LATENCY);
    else if (step && drain_left != '0)
      drain_left_next = drain_left - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_left <= '0;
      drain_step <= 1'b0;
    end else begin
      drain_left <= drain_left_next;
      drain_step <= reduce ? pending_next != '0
                           : drain_left_next != '0 && remaining_empty_next;
    end
  end

  // ===========================================================================
  // Step-aligned marks
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_marks <= '0;
    else if (step)
      write_marks <= {write_marks[FU_LATENCY-2:0], fire && !reduce && writes};
  end

  // Firing n's result is in the unit's output register between steps n + 6
  // and n + 7, so the entry is written on step n + 7
  assign element_write = step && write_marks[FU_LATENCY-1];
  assign out_push      = reduce ? chain_write : element_write;
  assign out_bypass    = out_push && out_room;

  // A segment mark reaches the accumulator with the aligned products of the
  // firing that closed the segment
  logic [SEGMENT_MARK_STEP:0] segment_marks;

  always_ff @(posedge clk) begin
    if (!rst_n)
      segment_marks <= '0;
    else if (step)
      segment_marks <= (SEGMENT_MARK_STEP + 1)'({segment_marks, segment_close});
  end

  assign segment_mark = segment_marks[SEGMENT_MARK_STEP];

  // ===========================================================================
  // Barrier token
  // ===========================================================================

  // A run that has fired keeps its results in the pipeline until its last
  // firing, so only an armed tile that has not fired yet may pass the token
  // while its used FIFOs are empty
  always_ff @(posedge clk) begin
    if (!rst_n)
      partly_fired <= 1'b0;
    else
      partly_fired <= fire ? !last : partly_fired;
  end

  assign armed   = !remaining_zero || adding || fire_accept;
  assign starved = (use_a && !a_filled) || (use_b && !b_filled);

  // Configuration words ahead of the token take effect before it leaves
  assign quiet = (!armed || (starved && !partly_fired))
              && !config_pending
              && drain_left == '0
              && pending == '0
              && slots == SLOT_BITS'(PSUM_CREDITS)
              && out_credit == CREDIT_BITS'(OUT_FIFO_DEPTH)
              && !chain_busy
              && !result_valid
              && results_returned
              && psums_returned;

  assign token_pass = quiet && (token_held || west_token_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_held       <= 1'b0;
      east_token_valid <= 1'b0;
    end else begin
      token_held       <= (token_held || west_token_valid) && !token_pass;
      east_token_valid <= token_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (west_token_valid)
      token_tag <= west_token_tag;
  end

  always_ff @(posedge clk) begin
    if (token_pass)
      east_token_tag <= token_held ? token_tag : west_token_tag;
  end

  assign idle_ready = quiet && !token_held && !east_token_valid;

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

  last_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    last == (remaining == 16'd1 && added == 16'd0));
  count_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    control_ok |-> remaining != 16'd0);
  load_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    adding |-> remaining == 16'd0 && !fire);
  second_token_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !(token_held && west_token_valid));
  credit_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    out_credit <= CREDIT_BITS'(OUT_FIFO_DEPTH));
  slot_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    slots <= SLOT_BITS'(PSUM_CREDITS));

endmodule
