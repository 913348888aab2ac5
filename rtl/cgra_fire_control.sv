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

  // Input FIFOs
  input  logic                   a_filled,
  input  logic                   b_filled,
  output logic                   pop_a,
  output logic                   pop_b,

  // Pipeline
  output logic                   fire,
  output logic                   step,
  output logic                   feedback_on,
  output logic                   element_write,
  output logic                   segment_mark,

  // Reduction
  output logic                   segment_close,
  output logic                   segment_run_last,
  input  logic                   local_arrival,
  input  logic                   slot_release,
  input  logic                   chain_busy,

  // Output FIFO and result port
  input  logic                   out_pop,
  input  logic                   result_valid,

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
  logic [15:0] remaining;
  logic [15:0] remaining_next;
  logic [15:0] added;
  logic [15:0] added_next;

  // Run counters and their precomputed matches
  logic [7:0]              a_count;
  logic [7:0]              a_count_next;
  logic [7:0]              b_count;
  logic [7:0]              b_count_next;
  logic [7:0]              segment_count;
  logic [7:0]              segment_count_next;
  logic [7:0]              output_count;
  logic [7:0]              output_count_next;
  logic [7:0]              output_limit;
  logic [HISTORY_BITS-1:0] history;
  logic [HISTORY_BITS-1:0] history_next;
  logic                    a_match;
  logic                    a_match_next;
  logic                    b_match;
  logic                    b_match_next;
  logic                    segment_match;
  logic                    segment_match_next;
  logic                    output_match;
  logic                    output_match_next;
  logic                    last;
  logic                    last_next;

  // Marks of this firing and of the next one
  logic  segment_end;
  logic  segment_end_next;
  logic  writes;
  logic  writes_next;
  logic  output_advance;

  // Credits, slots and drain
  logic [CREDIT_BITS-1:0] out_credit;
  logic [CREDIT_BITS-1:0] out_credit_next;
  logic [SLOT_BITS-1:0]   slots;
  logic [SLOT_BITS-1:0]   slots_next;
  logic [SLOT_BITS-1:0]   pending;
  logic [SLOT_BITS-1:0]   pending_next;
  logic [DRAIN_BITS-1:0]  drain_left;
  logic [DRAIN_BITS-1:0]  drain_left_next;
  logic                   drain_step;
  logic                   control_ok;

  // Step-aligned marks
  logic [FU_LATENCY-1:0]   write_marks;

  // Token
  logic                   token_held;
  logic [TOKEN_WIDTH-1:0] token_tag;
  logic                   quiet;
  logic                   token_pass;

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
  // Remaining count
  // ===========================================================================

  // A FIRE write reaches the count one cycle after the register file decodes
  // it, so that whether the next firing is the last one can be registered.
  assign added_next     = fire_write ? fire_count : 16'd0;
  assign remaining_next = remaining + added - 16'(fire);
  assign last_next      = remaining_next == 16'd1 && added_next == 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      added     <= '0;
      last      <= 1'b0;
    end else begin
      remaining <= remaining_next;
      added     <= added_next;
      last      <= last_next;
    end
  end

  // ===========================================================================
  // Run counters
  // ===========================================================================

  // The last firing of a run clears every counter for the next run
  always_comb begin
    a_count_next       = a_count;
    b_count_next       = b_count;
    segment_count_next = segment_count;
    output_count_next  = output_count;
    history_next       = history;
    output_advance     = reduce ? segment_end : 1'b1;

    if (fire) begin
      a_count_next       = (last || a_match) ? 8'd0 : a_count + 8'd1;
      b_count_next       = (last || b_match) ? 8'd0 : b_count + 8'd1;
      segment_count_next = (last || segment_match) ? 8'd0 : segment_count + 8'd1;

      if (last)
        output_count_next = 8'd0;
      else if (output_advance)
        output_count_next = output_match ? 8'd0 : output_count + 8'd1;

      if (last)
        history_next = '0;
      else if (history != HISTORY_BITS'(FU_ACC_DISTANCE))
        history_next = history + 1'b1;
    end
  end

  // Reduction packs four segment sums to an entry
  assign output_limit = reduce ? 8'd3 : output_every;

  assign a_match_next       = a_count_next == a_reuse;
  assign b_match_next       = b_count_next == b_reuse;
  assign segment_match_next = segment_count_next == segment_length;
  assign output_match_next  = output_count_next == output_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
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
    end else begin
      a_count       <= a_count_next;
      b_count       <= b_count_next;
      segment_count <= segment_count_next;
      output_count  <= output_count_next;
      history       <= history_next;
      a_match       <= a_match_next;
      b_match       <= b_match_next;
      segment_match <= segment_match_next;
      output_match  <= output_match_next;
      feedback_on   <= history_next == HISTORY_BITS'(FU_ACC_DISTANCE);
    end
  end

  // ===========================================================================
  // Output credit and reduction slots
  // ===========================================================================

  // A firing takes its output entry and its segment slot when it fires, so
  // the next firing's permission depends on registered counts only.
  assign out_credit_next = out_credit
                         - CREDIT_BITS'(fire && writes)
                         + CREDIT_BITS'(out_pop);
  assign slots_next      = slots
                         - SLOT_BITS'(segment_close)
                         + SLOT_BITS'(slot_release);
  assign pending_next    = pending
                         + SLOT_BITS'(segment_close)
                         - SLOT_BITS'(local_arrival);

  assign segment_end_next = segment_match_next || last_next;
  assign writes_next      = reduce ? chain_last && segment_end_next && (output_match_next || last_next)
                                   : output_match_next || last_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_credit <= CREDIT_BITS'(OUT_FIFO_DEPTH);
      slots      <= SLOT_BITS'(PSUM_CREDITS);
      pending    <= '0;
      control_ok <= 1'b0;
    end else begin
      out_credit <= out_credit_next;
      slots      <= slots_next;
      pending    <= pending_next;
      control_ok <= remaining_next != 16'd0
                 && (!writes_next || out_credit_next != '0)
                 && (!(reduce && segment_end_next) || slots_next != '0);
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
                           : drain_left_next != '0 && remaining_next == 16'd0;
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

  assign quiet = remaining == 16'd0
              && added == 16'd0
              && !fire_write
              && drain_left == '0
              && pending == '0
              && slots == SLOT_BITS'(PSUM_CREDITS)
              && out_credit == CREDIT_BITS'(OUT_FIFO_DEPTH)
              && !chain_busy
              && !result_valid;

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

  second_token_check : assert property (@(posedge clk) disable iff (!rst_n)
    !(token_held && west_token_valid));
  credit_check : assert property (@(posedge clk) disable iff (!rst_n)
    out_credit <= CREDIT_BITS'(OUT_FIFO_DEPTH));
  slot_check : assert property (@(posedge clk) disable iff (!rst_n)
    slots <= SLOT_BITS'(PSUM_CREDITS));

endmodule
