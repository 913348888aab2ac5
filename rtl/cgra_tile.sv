// -----------------------------------------------------------------------------
// cgra_tile.sv : compute tile of the cluster row
// -----------------------------------------------------------------------------
module cgra_tile
  import cgra_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,
  input  logic [TILE_CHAINS-1:0]  scan_in,
  output logic [TILE_CHAINS-1:0]  scan_out,

  // West
  input  logic                    west_psum_valid,
  input  logic [PSUM_WIDTH-1:0]   west_psum_data,
  input  logic [PSUM_FLAGS-1:0]   west_psum_flags,
  output logic                    west_psum_credit,
  input  logic                    west_cfg_valid,
  input  logic [CFG_WIDTH-1:0]    west_cfg_data,
  input  logic                    west_token_valid,
  input  logic [TOKEN_WIDTH-1:0]  west_token_tag,

  // East
  output logic                    east_psum_valid,
  output logic [PSUM_WIDTH-1:0]   east_psum_data,
  output logic [PSUM_FLAGS-1:0]   east_psum_flags,
  input  logic                    east_psum_credit,
  output logic                    east_cfg_valid,
  output logic [CFG_WIDTH-1:0]    east_cfg_data,
  output logic                    east_token_valid,
  output logic [TOKEN_WIDTH-1:0]  east_token_tag,

  // South
  input  logic                    feed_a_valid,
  input  logic [FEED_WIDTH-1:0]   feed_a_data,
  input  logic                    feed_b_valid,
  input  logic [FEED_WIDTH-1:0]   feed_b_data,
  output logic                    feed_a_credit,
  output logic                    feed_b_credit,
  output logic                    result_valid,
  output logic [RESULT_WIDTH-1:0] result_data,
  output logic [RESULT_FLAGS-1:0] result_flags,
  input  logic                    result_credit
);

  // Steps from a firing to its placed products at the accumulator, and
  // cycles of the chain-end rounding. Both follow the arithmetic units.
  localparam int SEGMENT_MARK_STEP = 3;
  localparam int ROUND_LATENCY     = 4;

  localparam int RESULT_CREDIT_BITS = $clog2(RESULT_CREDITS + 1);

  // The flow stitches the scan chains into the netlist
  assign scan_out = '0;

  // ===========================================================================
  // Port registers, free-running clock
  // ===========================================================================

  logic                   reset_n;
  logic                   feed_a_valid_q;
  logic [FEED_WIDTH-1:0]  feed_a_data_q;
  logic                   feed_b_valid_q;
  logic [FEED_WIDTH-1:0]  feed_b_data_q;
  logic                   result_credit_q;
  logic                   west_psum_valid_q;
  logic [PSUM_WIDTH-1:0]  west_psum_data_q;
  logic [PSUM_FLAGS-1:0]  west_psum_flags_q;
  logic                   east_psum_credit_q;
  logic                   west_cfg_valid_q;
  logic [CFG_WIDTH-1:0]   west_cfg_data_q;
  logic                   west_token_valid_q;
  logic [TOKEN_WIDTH-1:0] west_token_tag_q;

  // Registered reset, the only reset inside the tile
  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // Port valids take the reset pin itself, so an input in the first cycle
  // after the reset ends is captured while the registered reset still holds
  // the logic behind it for that one edge
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      feed_a_valid_q     <= 1'b0;
      feed_b_valid_q     <= 1'b0;
      result_credit_q    <= 1'b0;
      west_psum_valid_q  <= 1'b0;
      east_psum_credit_q <= 1'b0;
      west_cfg_valid_q   <= 1'b0;
      west_token_valid_q <= 1'b0;
    end else begin
      feed_a_valid_q     <= feed_a_valid;
      feed_b_valid_q     <= feed_b_valid;
      result_credit_q    <= result_credit;
      west_psum_valid_q  <= west_psum_valid;
      east_psum_credit_q <= east_psum_credit;
      west_cfg_valid_q   <= west_cfg_valid;
      west_token_valid_q <= west_token_valid;
    end
  end

  // Data port registers load every cycle with no enable mux, because the
  // west and east inputs already carry hold delay in front of them and the
  // senders hold their data between valids
  always_ff @(posedge core_clk) begin
    feed_a_data_q     <= feed_a_data;
    feed_b_data_q     <= feed_b_data;
    west_psum_data_q  <= west_psum_data;
    west_psum_flags_q <= west_psum_flags;
    west_cfg_data_q   <= west_cfg_data;
    west_token_tag_q  <= west_token_tag;
  end

  // ===========================================================================
  // Root clock gate
  // ===========================================================================

  logic tile_clk;
  logic port_wake;
  logic idle;
  logic idle_next;
  logic root_enable;

  assign port_wake = feed_a_valid_q
                  || feed_b_valid_q
                  || result_credit_q
                  || west_psum_valid_q
                  || east_psum_credit_q
                  || west_cfg_valid_q
                  || west_token_valid_q;

  // The idle flag is one cycle behind the state it reads. That is safe,
  // because an idle tile with quiet ports stays in the same state.
  assign root_enable = !idle || port_wake || !reset_n;

  cgra_clock_gate u_root_gate (
    .clk_in      (core_clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .clk_out     (tile_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!reset_n)
      idle <= 1'b0;
    else
      idle <= idle_next;
  end

  // ===========================================================================
  // Input FIFOs, free-running clock
  // ===========================================================================

  logic                  pop_a;
  logic                  pop_b;
  logic                  a_filled;
  logic                  b_filled;
  logic [FEED_WIDTH-1:0] head_a;
  logic [FEED_WIDTH-1:0] head_b;

  cgra_tile_fifo #(
    .WIDTH (FEED_WIDTH),
    .DEPTH (IN_FIFO_DEPTH)
  ) u_fifo_a (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .test_enable (scan_en),
    .push        (feed_a_valid_q),
    .push_data   (feed_a_data_q),
    .pop         (pop_a),
    .head_data   (head_a),
    .filled      (a_filled),
    .filled_next ()
  );

  cgra_tile_fifo #(
    .WIDTH (FEED_WIDTH),
    .DEPTH (IN_FIFO_DEPTH)
  ) u_fifo_b (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .test_enable (scan_en),
    .push        (feed_b_valid_q),
    .push_data   (feed_b_data_q),
    .pop         (pop_b),
    .head_data   (head_b),
    .filled      (b_filled),
    .filled_next ()
  );

  always_ff @(posedge tile_clk) begin
    if (!reset_n) begin
      feed_a_credit <= 1'b0;
      feed_b_credit <= 1'b0;
    end else begin
      feed_a_credit <= pop_a;
      feed_b_credit <= pop_b;
    end
  end

  // ===========================================================================
  // Configuration
  // ===========================================================================

  logic                     reduce;
  logic                     chain_first;
  logic                     chain_last;
  logic                     use_a;
  logic                     use_b;
  logic [FU_COUNT-1:0][7:0] fu_select;
  logic [31:0]              bias;
  logic [7:0]               a_reuse;
  logic [7:0]               b_reuse;
  logic [7:0]               segment_length;
  logic [9:0]               window;
  logic [7:0]               output_every;
  logic                     fire_write;
  logic [15:0]              fire_count;

  cgra_tile_config u_config (
    .clk            (tile_clk),
    .rst_n          (reset_n),
    .west_valid     (west_cfg_valid_q),
    .west_word      (west_cfg_data_q),
    .east_valid     (east_cfg_valid),
    .east_word      (east_cfg_data),
    .reduce         (reduce),
    .chain_first    (chain_first),
    .chain_last     (chain_last),
    .use_a          (use_a),
    .use_b          (use_b),
    .fu_select      (fu_select),
    .bias           (bias),
    .a_reuse        (a_reuse),
    .b_reuse        (b_reuse),
    .segment_length (segment_length),
    .window         (window),
    .output_every   (output_every),
    .fire_write     (fire_write),
    .fire_count     (fire_count)
  );

  // ===========================================================================
  // Firing control
  // ===========================================================================

  logic fire;
  logic step;
  logic feedback_on;
  logic segment_mark;
  logic segment_close;
  logic segment_run_last;
  logic local_valid;
  logic slot_release;
  logic chain_busy;
  logic chain_empty;
  logic psums_returned;
  logic results_returned;
  logic chain_write;
  logic out_pop;
  logic out_room;
  logic out_push;
  logic out_bypass;
  logic idle_ready;
  logic config_pending;

  // A word in the port register is being written or passed, and a word in
  // the east register has not yet reached the next tile
  assign config_pending = west_cfg_valid_q || east_cfg_valid;

  cgra_fire_control #(
    .SEGMENT_MARK_STEP (SEGMENT_MARK_STEP)
  ) u_fire_control (
    .clk              (tile_clk),
    .rst_n            (reset_n),
    .reduce           (reduce),
    .chain_last       (chain_last),
    .use_a            (use_a),
    .use_b            (use_b),
    .a_reuse          (a_reuse),
    .b_reuse          (b_reuse),
    .segment_length   (segment_length),
    .output_every     (output_every),
    .fire_write       (fire_write),
    .fire_count       (fire_count),
    .config_pending   (config_pending),
    .a_filled         (a_filled),
    .b_filled         (b_filled),
    .pop_a            (pop_a),
    .pop_b            (pop_b),
    .fire             (fire),
    .step             (step),
    .feedback_on      (feedback_on),
    .segment_mark     (segment_mark),
    .segment_close    (segment_close),
    .segment_run_last (segment_run_last),
    .local_arrival    (local_valid),
    .slot_release     (slot_release),
    .chain_busy       (chain_busy),
    .chain_empty      (chain_empty),
    .psums_returned   (psums_returned),
    .chain_write      (chain_write),
    .out_pop          (out_pop),
    .out_room         (out_room),
    .out_push         (out_push),
    .out_bypass       (out_bypass),
    .result_valid     (result_valid),
    .results_returned (results_returned),
    .west_token_valid (west_token_valid_q),
    .west_token_tag   (west_token_tag_q),
    .east_token_valid (east_token_valid),
    .east_token_tag   (east_token_tag),
    .idle_ready       (idle_ready)
  );

  // ===========================================================================
  // Operand switch and functional units
  // ===========================================================================

  logic [FU_COUNT-1:0][15:0]           operand_a;
  logic [FU_COUNT-1:0][15:0]           operand_b;
  logic [FU_COUNT-1:0][1:0]            addend_select;
  logic [FU_COUNT-1:0][31:0]           own_feedback;
  logic [FU_COUNT-1:0][31:0]           unit_result;
  logic [FU_COUNT-1:0]                 unit_valid;
  logic [FU_COUNT-1:0]                 product_valid;
  logic [FU_COUNT-1:0]                 product_sign;
  logic [FU_COUNT-1:0][8:0]            product_exponent;
  logic [FU_COUNT-1:0][15:0]           product_mantissa;
  logic [FU_COUNT-1:0]                 product_zero;
  logic [FU_COUNT-1:0]                 product_special;
  logic [FU_COUNT-1:0]                 placed_valid;
  logic [FU_COUNT-1:0][PSUM_WIDTH-1:0] placed_value;
  logic [FU_COUNT-1:0]                 placed_increment;
  logic [FU_COUNT-1:0][PSUM_FLAGS-1:0] placed_flags;

  cgra_tile_switch u_switch (
    .head_a        (head_a),
    .head_b        (head_b),
    .use_a         (use_a),
    .use_b         (use_b),
    .fu_select     (fu_select),
    .operand_a     (operand_a),
    .operand_b     (operand_b),
    .addend_select (addend_select)
  );

  for (genvar unit = 0; unit < FU_COUNT; unit++) begin : g_unit
    logic [31:0] neighbour_feedback;

    // Units u and u xor 1 are neighbours
    if ((unit ^ 1) < FU_COUNT) begin : g_pair
      assign neighbour_feedback = own_feedback[unit ^ 1];
    end else begin : g_single
      assign neighbour_feedback = 32'd0;
    end

    cgra_fu u_fu (
      .clk                (tile_clk),
      .rst_n              (reset_n),
      .test_enable        (scan_en),
      .fire               (step),
      .in_valid           (fire),
      .feedback_on        (feedback_on),
      .add_enable         (!reduce),
      .a                  (operand_a[unit]),
      .b                  (operand_b[unit]),
      .c_sel              (addend_select[unit]),
      .bias               (bias),
      .neighbour_feedback (neighbour_feedback),
      .own_feedback       (own_feedback[unit]),
      .out_valid          (unit_valid[unit]),
      .out_result         (unit_result[unit]),
      .prod_valid         (product_valid[unit]),
      .prod_sign          (product_sign[unit]),
      .prod_exp_sum       (product_exponent[unit]),
      .prod_mant          (product_mantissa[unit]),
      .prod_zero          (product_zero[unit]),
      .prod_special       (product_special[unit])
    );

    cgra_reduce_align u_align (
      .clk           (tile_clk),
      .rst_n         (reset_n),
      .test_enable   (scan_en),
      .fire          (step),
      .reduce_mode   (reduce),
      .window        (window),
      .in_valid      (product_valid[unit]),
      .in_sign       (product_sign[unit]),
      .in_exp_sum    (product_exponent[unit]),
      .in_mant       (product_mantissa[unit]),
      .in_zero       (product_zero[unit]),
      .in_special    (product_special[unit]),
      .out_valid     (placed_valid[unit]),
      .out_value     (placed_value[unit]),
      .out_increment (placed_increment[unit]),
      .out_flags     (placed_flags[unit])
    );
  end

  // ===========================================================================
  // Reduction
  // ===========================================================================

  logic                    local_ready;
  logic                    reduce_stepped;
  logic [PSUM_WIDTH-1:0]   local_sum;
  logic [PSUM_FLAGS-1:0]   local_flags;
  logic [RESULT_WIDTH-1:0] chain_data;
  logic [RESULT_FLAGS-1:0] chain_flags;

  cgra_reduce_accumulate u_accumulate (
    .clk          (tile_clk),
    .rst_n        (reset_n),
    .test_enable  (scan_en),
    .fire         (step),
    .reduce_mode  (reduce),
    .in_valid     (placed_valid[0]),
    .in_last      (segment_mark),
    .in_value     (placed_value),
    .in_increment (placed_increment),
    .in_flags     (placed_flags),
    .out_valid    (local_ready),
    .out_total    (local_sum),
    .out_flags    (local_flags)
  );

  // The accumulator holds its output until its next step, so a sum counts
  // once, in the cycle after the step that produced it
  always_ff @(posedge tile_clk) begin
    if (!reset_n)
      reduce_stepped <= 1'b0;
    else
      reduce_stepped <= step && reduce;
  end

  assign local_valid = local_ready && reduce_stepped;

  cgra_reduce_chain #(
    .ROUND_LATENCY (ROUND_LATENCY)
  ) u_chain (
    .clk              (tile_clk),
    .rst_n            (reset_n),
    .test_enable      (scan_en),
    .chain_first      (chain_first),
    .chain_last       (chain_last),
    .window           (window),
    .segment_close    (segment_close),
    .segment_run_last (segment_run_last),
    .slot_release     (slot_release),
    .local_valid      (local_valid),
    .local_sum        (local_sum),
    .local_flags      (local_flags),
    .west_valid       (west_psum_valid_q),
    .west_sum         (west_psum_data_q),
    .west_flags       (west_psum_flags_q),
    .west_credit      (west_psum_credit),
    .east_credit      (east_psum_credit_q),
    .east_valid       (east_psum_valid),
    .east_sum         (east_psum_data),
    .east_flags       (east_psum_flags),
    .out_write        (chain_write),
    .out_data         (chain_data),
    .out_flags        (chain_flags),
    .busy             (chain_busy),
    .empty            (chain_empty),
    .credits_returned (psums_returned)
  );

  // ===========================================================================
  // Output FIFO
  // ===========================================================================

  localparam int ENTRY_WIDTH = RESULT_WIDTH + RESULT_FLAGS;

  logic [ELEMENT_ENTRIES-1:0]                   out_store;
  logic                                         out_release;
  logic [ENTRY_WIDTH-1:0]                       out_first;
  logic [ELEMENT_ENTRIES-1:0][ENTRY_WIDTH-1:0]  out_push_data;
  logic [ELEMENT_ENTRIES-1:0][RESULT_WIDTH-1:0] element_data;
  logic [ENTRY_WIDTH-1:0]                       out_head;
  logic                                         out_filled;

  // Entry e lane j holds unit 4e + j, and lanes without a unit read zero
  for (genvar entry = 0; entry < ELEMENT_ENTRIES; entry++) begin : g_entry
    for (genvar lane = 0; lane < RESULT_WIDTH / 32; lane++) begin : g_lane
      if (4 * entry + lane < FU_COUNT) begin : g_unit
        assign element_data[entry][32*lane +: 32] = unit_result[4*entry+lane];
      end else begin : g_empty
        assign element_data[entry][32*lane +: 32] = 32'd0;
      end
    end
  end

  // Elementwise entries carry no window flags
  assign out_first = reduce ? {chain_flags, chain_data} : {RESULT_FLAGS'(0), element_data[0]};

  // A write that finds the FIFO empty and a credit at hand sends its first
  // entry to the port register and pushes the rest. The shift follows
  // out_room alone, so the data path sees no firing decision.
  if (ELEMENT_ENTRIES == 1) begin : g_single
    assign out_push_data[0] = out_first;
    assign out_store[0]     = out_push && !out_bypass;
  end else begin : g_double
    assign out_push_data[0] = (out_room && !reduce) ? {RESULT_FLAGS'(0), element_data[1]} : out_first;
    assign out_push_data[1] = {RESULT_FLAGS'(0), element_data[1]};
    assign out_store[0]     = out_push && (!out_bypass || !reduce);
    assign out_store[1]     = out_push && !out_bypass && !reduce;
  end

  cgra_tile_fifo #(
    .WIDTH  (ENTRY_WIDTH),
    .DEPTH  (OUT_FIFO_DEPTH),
    .PUSHES (ELEMENT_ENTRIES)
  ) u_fifo_out (
    .clk         (tile_clk),
    .rst_n       (reset_n),
    .test_enable (scan_en),
    .push        (out_store),
    .push_data   (out_push_data),
    .pop         (out_pop),
    .head_data   (out_head),
    .filled      (out_filled),
    .filled_next ()
  );

  // ===========================================================================
  // Result port
  // ===========================================================================

  logic [RESULT_CREDIT_BITS-1:0] result_credits;
  logic [RESULT_CREDIT_BITS-1:0] result_credits_next;
  logic                          result_ok;
  logic                          result_enable;
  logic                          result_clk;

  // A result that finds the FIFO empty and a credit at hand goes straight to
  // the port register. Without this the output credit of a firing is held
  // for nine cycles, and eight entries cannot keep elementwise runs with
  // K = 0 at full rate.
  assign results_returned = result_credits == RESULT_CREDIT_BITS'(RESULT_CREDITS);

  assign out_pop     = out_filled && result_ok;
  assign out_room    = !out_filled && result_ok;
  assign out_release = out_pop || out_bypass;

  assign result_credits_next = result_credits
                             - RESULT_CREDIT_BITS'(out_release)
                             + RESULT_CREDIT_BITS'(result_credit_q);

  always_ff @(posedge tile_clk) begin
    if (!reset_n) begin
      result_credits <= RESULT_CREDIT_BITS'(RESULT_CREDITS);
      result_ok      <= 1'b0;
      result_valid   <= 1'b0;
    end else begin
      result_credits <= result_credits_next;
      result_ok      <= result_credits_next != '0;
      result_valid   <= out_release;
    end
  end

  // The data register has its own gate, so the load decision drives one
  // enable and the 128 data inputs see only the registered FIFO state
  assign result_enable = out_release || !reset_n;

  cgra_clock_gate u_result_gate (
    .clk_in      (tile_clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .clk_out     (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data  <= out_filled ? out_head[RESULT_WIDTH-1:0] : out_first[RESULT_WIDTH-1:0];
    result_flags <= out_filled ? out_head[ENTRY_WIDTH-1:RESULT_WIDTH] : out_first[ENTRY_WIDTH-1:RESULT_WIDTH];
  end

  // ===========================================================================
  // Idle
  // ===========================================================================

  assign idle_next = idle_ready
                  && !a_filled
                  && !b_filled
                  && !feed_a_credit
                  && !feed_b_credit
                  && !east_cfg_valid
                  && !port_wake;

  // The checks start after four cycles of reset, because every state before
  // it is arbitrary in a simulation from a random start, and the reset tree
  // itself may pulse low for a cycle before the real reset arrives
  bit [2:0] reset_cycles = 3'd0;
  bit       checks_armed;

  assign checks_armed = reset_cycles == 3'd4;

  always @(posedge tile_clk) begin
    if (!checks_armed)
      reset_cycles <= (reset_n === 1'b0) ? reset_cycles + 3'd1 : 3'd0;
  end

  result_credit_check : assert property (@(posedge tile_clk) disable iff (reset_n !== 1'b1 || !checks_armed)
    result_credits <= RESULT_CREDIT_BITS'(RESULT_CREDITS));

endmodule
