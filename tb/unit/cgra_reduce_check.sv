// -----------------------------------------------------------------------------
// cgra_reduce_check.sv : unit check of the reduction datapath
// -----------------------------------------------------------------------------
module cgra_reduce_check
  import cgra_pkg::*;
;

  localparam int FIELDS        = 2 + 4 * FU_COUNT;
  localparam int MAX_LINES     = 100000;
  localparam int TAP_DELAY     = 1;
  localparam int ALIGN_DELAY   = 3;
  localparam int SEGMENT_DELAY = 5;
  localparam int ROUND_DELAY   = 4;

  // ===========================================================================
  // Clock, reset and stimulus state
  // ===========================================================================

  logic                                clk = 1'b0;
  logic                                rst_n = 1'b0;
  logic                                fire = 1'b0;
  logic                                in_valid;
  logic                                segment_last;
  logic [9:0]                          window;
  logic [FU_COUNT-1:0][15:0]           a;
  logic [FU_COUNT-1:0][15:0]           b;

  logic [FU_COUNT-1:0]                 fu_out_valid;
  logic [FU_COUNT-1:0]                 prod_valid;
  logic [FU_COUNT-1:0]                 prod_sign;
  logic [FU_COUNT-1:0][8:0]            prod_exp_sum;
  logic [FU_COUNT-1:0][15:0]           prod_mant;
  logic [FU_COUNT-1:0]                 prod_zero;
  logic [FU_COUNT-1:0]                 prod_special;

  logic [FU_COUNT-1:0]                 align_valid;
  logic [FU_COUNT-1:0][PSUM_WIDTH-1:0] align_value;
  logic [FU_COUNT-1:0]                 align_increment;
  logic [FU_COUNT-1:0][PSUM_FLAGS-1:0] align_flags;

  logic                                total_valid;
  logic [PSUM_WIDTH-1:0]               total;
  logic [PSUM_FLAGS-1:0]               total_flags;

  logic                                round_in_valid;
  logic                                round_valid;
  logic [31:0]                         round_result;

  always #5 clk = ~clk;

  // ===========================================================================
  // Units under test
  // ===========================================================================

  for (genvar unit = 0; unit < FU_COUNT; unit++) begin : g_unit
    logic [31:0] unused_result;
    logic [31:0] unused_feedback;

    cgra_fu u_fu (
      .clk                (clk),
      .rst_n              (rst_n),
      .test_enable        (1'b0),
      .fire               (fire),
      .in_valid           (in_valid),
      .feedback_on        (1'b0),
      .add_enable         (1'b0),
      .a                  (a[unit]),
      .b                  (b[unit]),
      .c_sel              (2'd0),
      .bias               (32'd0),
      .neighbour_feedback (32'd0),
      .own_feedback       (unused_feedback),
      .out_valid          (fu_out_valid[unit]),
      .out_result         (unused_result),
      .prod_valid         (prod_valid[unit]),
      .prod_sign          (prod_sign[unit]),
      .prod_exp_sum       (prod_exp_sum[unit]),
      .prod_mant          (prod_mant[unit]),
      .prod_zero          (prod_zero[unit]),
      .prod_special       (prod_special[unit])
    );

    cgra_reduce_align u_align (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_enable   (1'b0),
      .fire          (fire),
      .reduce_mode   (1'b1),
      .window        (window),
      .in_valid      (prod_valid[unit]),
      .in_sign       (prod_sign[unit]),
      .in_exp_sum    (prod_exp_sum[unit]),
      .in_mant       (prod_mant[unit]),
      .in_zero       (prod_zero[unit]),
      .in_special    (prod_special[unit]),
      .out_valid     (align_valid[unit]),
      .out_value     (align_value[unit]),
      .out_increment (align_increment[unit]),
      .out_flags     (align_flags[unit])
    );
  end

  cgra_reduce_accumulate u_accumulate (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .fire         (fire),
    .reduce_mode  (1'b1),
    .in_valid     (align_valid[0]),
    .in_last      (segment_last),
    .in_value     (align_value),
    .in_increment (align_increment),
    .in_flags     (align_flags),
    .out_valid    (total_valid),
    .out_total    (total),
    .out_flags    (total_flags)
  );

  // The total is taken by the step that ends its one-step valid
  assign round_in_valid = total_valid & fire;

  cgra_reduce_round u_round (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (round_in_valid),
    .in_total   (total),
    .in_flags   (total_flags),
    .window     (window),
    .out_valid  (round_valid),
    .out_result (round_result)
  );

  // ===========================================================================
  // Vectors
  // ===========================================================================

  logic [PSUM_WIDTH-1:0] vectors  [MAX_LINES][FIELDS];
  logic [PSUM_WIDTH-1:0] segments [MAX_LINES][3];
  int                    line_count;
  int                    segment_count;
  int                    issued [MAX_LINES * 4];
  int                    errors;
  int                    products_checked;
  int                    segments_checked;
  int                    results_checked;
  int unsigned           random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Line kinds: 0 window, 1 firing, 2 drain bubbles
  task automatic read_vectors(input string folder);
    int handle;
    int status;
    int fields;
    handle = $fopen({folder, "/reduce.vec"}, "r");
    if (handle == 0)
      $fatal(1, "cannot open reduce.vec");
    line_count = 0;
    while (!$feof(handle)) begin
      status = $fscanf(handle, "%h", vectors[line_count][0]);
      if (status != 1)
        break;
      fields = vectors[line_count][0] == 1 ? FIELDS : 2;
      for (int field = 1; field < fields; field++)
        status = $fscanf(handle, "%h", vectors[line_count][field]);
      line_count++;
    end
    $fclose(handle);

    handle = $fopen({folder, "/reduce_segments.vec"}, "r");
    if (handle == 0)
      $fatal(1, "cannot open reduce_segments.vec");
    segment_count = 0;
    while (!$feof(handle)) begin
      status = $fscanf(handle, "%h %h %h", segments[segment_count][0], segments[segment_count][1],
                       segments[segment_count][2]);
      if (status != 3)
        break;
      segment_count++;
    end
    $fclose(handle);
  endtask

  task automatic report(input string what, input int step, input logic [PSUM_WIDTH-1:0] seen,
                        input logic [PSUM_WIDTH-1:0] wanted);
    errors++;
    if (errors <= 20)
      $display("MISMATCH step %0d %s: got %h expected %h", step, what, seen, wanted);
  endtask

  // -1 is a bubble and -2 a firing that a reset discards
  function automatic int firing_at(input int step);
    if (step < 1)
      return -1;
    return issued[step];
  endfunction

  // ===========================================================================
  // Checks after each step
  // ===========================================================================

  int next_segment;

  task automatic check_step(input int step);
    int line;

    // Adder stages stay gated in reduction mode
    if (fu_out_valid !== '0)
      report("fu out_valid", step, PSUM_WIDTH'(fu_out_valid), '0);

    line = firing_at(step - TAP_DELAY);
    if (line != -2 && prod_valid !== {FU_COUNT{line >= 0}})
      report("prod_valid", step, PSUM_WIDTH'(prod_valid), PSUM_WIDTH'(line >= 0));

    // Placement, value plus increment
    line = firing_at(step - ALIGN_DELAY);
    for (int unit = 0; unit < FU_COUNT && line != -2; unit++) begin
      if (align_valid[unit] !== (line >= 0))
        report($sformatf("align out_valid[%0d]", unit), step, PSUM_WIDTH'(align_valid[unit]), PSUM_WIDTH'(line >= 0));
      else if (line >= 0) begin
        products_checked++;
        if (align_value[unit] + PSUM_WIDTH'(align_increment[unit]) !== vectors[line][2 + 2 * FU_COUNT + 2 * unit])
          report($sformatf("align value[%0d] line %0d", unit, line), step,
                 align_value[unit] + PSUM_WIDTH'(align_increment[unit]), vectors[line][2 + 2 * FU_COUNT + 2 * unit]);
        if (align_flags[unit] !== vectors[line][3 + 2 * FU_COUNT + 2 * unit][PSUM_FLAGS-1:0])
          report($sformatf("align flags[%0d] line %0d", unit, line), step,
                 PSUM_WIDTH'(align_flags[unit]), vectors[line][3 + 2 * FU_COUNT + 2 * unit]);
      end
    end

    // Segment totals
    line = firing_at(step - SEGMENT_DELAY);
    if (line == -2)
      ;
    else if (total_valid !== (line >= 0 && vectors[line][1 + 2 * FU_COUNT] == 1))
      report("total out_valid", step, PSUM_WIDTH'(total_valid), PSUM_WIDTH'(line >= 0));
    else if (total_valid) begin
      segments_checked++;
      if (total !== segments[next_segment][0])
        report($sformatf("total segment %0d", next_segment), step, total, segments[next_segment][0]);
      if (total_flags !== segments[next_segment][1][PSUM_FLAGS-1:0])
        report($sformatf("total flags segment %0d", next_segment), step, PSUM_WIDTH'(total_flags),
               segments[next_segment][1]);
      next_segment++;
    end
  endtask

  // ===========================================================================
  // Rounded results, in order, a fixed number of cycles after the total
  // ===========================================================================

  int cycle;
  int round_sent [MAX_LINES];
  int round_next_in;
  int round_next_out;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (round_in_valid) begin
      round_sent[round_next_in] <= cycle;
      round_next_in <= round_next_in + 1;
    end
    if (round_valid) begin
      results_checked++;
      if (cycle - round_sent[round_next_out] != ROUND_DELAY)
        report($sformatf("round latency segment %0d", round_next_out), cycle,
               PSUM_WIDTH'(cycle - round_sent[round_next_out]), PSUM_WIDTH'(ROUND_DELAY));
      if (round_result !== segments[round_next_out][2][31:0])
        report($sformatf("round result segment %0d", round_next_out), cycle, PSUM_WIDTH'(round_result),
               segments[round_next_out][2]);
      round_next_out <= round_next_out + 1;
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  int step;
  int fire_percent;

  // Idle cycles with junk inputs, then one step carrying a firing or a bubble
  task automatic advance(input int line);
    while ((next_random() % 100) >= 32'(fire_percent)) begin
      fire     = 1'b0;
      in_valid = 1'(next_random());
      a[0]     = 16'(next_random());
      @(posedge clk);
      @(negedge clk);
    end

    fire = 1'b1;
    step++;
    issued[step] = line;
    in_valid     = line != -1;
    if (line >= 0) begin
      for (int unit = 0; unit < FU_COUNT; unit++) begin
        a[unit] = vectors[line][1 + 2 * unit][15:0];
        b[unit] = vectors[line][2 + 2 * unit][15:0];
      end
    end else if (line == -2) begin
      for (int unit = 0; unit < FU_COUNT; unit++) begin
        a[unit] = 16'h3F80 | 16'(next_random() & 32'h807F);
        b[unit] = 16'h4000 | 16'(next_random() & 32'h807F);
      end
    end

    // The accumulator sees the products of the firing ALIGN_DELAY + 1 steps back
    segment_last = firing_at(step - ALIGN_DELAY - 1) >= 0
                 && vectors[firing_at(step - ALIGN_DELAY - 1)][1 + 2 * FU_COUNT] == 1;

    @(posedge clk);
    @(negedge clk);
    fire = 1'b0;
    check_step(step);
  endtask

  // WINDOW changes only with the datapath empty
  task automatic drain();
    repeat (SEGMENT_DELAY + 1)
      advance(-1);
    repeat (ROUND_DELAY + 2)
      @(negedge clk);
  endtask

  // A reset in mid-segment, with fire low, must leave nothing behind
  task automatic reset_in_segment();
    repeat (SEGMENT_DELAY + 3)
      advance(-2);
    rst_n = 1'b0;
    repeat (3)
      @(negedge clk);
    rst_n = 1'b1;
    for (int back = 0; back <= SEGMENT_DELAY + 1; back++)
      if (step - back >= 1)
        issued[step - back] = -1;
    @(negedge clk);
    if (prod_valid !== '0 || align_valid !== '0 || total_valid !== 1'b0)
      report("valid after reset", step, PSUM_WIDTH'({prod_valid, align_valid, total_valid}), '0);
  endtask

  initial begin
    string folder;
    int    windows;

    if (!$value$plusargs("vectors=%s", folder))
      folder = ".";
    if (!$value$plusargs("seed=%d", random_state))
      random_state = 1;
    if (!$value$plusargs("fire_percent=%d", fire_percent))
      fire_percent = 70;
    random_state = random_state | 1;
    read_vectors(folder);

    errors           = 0;
    products_checked = 0;
    segments_checked = 0;
    results_checked  = 0;
    next_segment     = 0;
    cycle            = 0;
    round_next_in    = 0;
    round_next_out   = 0;
    step             = 0;
    in_valid         = 1'b0;
    segment_last     = 1'b0;
    window           = '0;
    a                = '0;
    b                = '0;
    issued[0]        = -1;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    windows = 0;
    for (int line = 0; line < line_count; line++) begin
      case (int'(vectors[line][0]))
        0: begin
          drain();
          if (windows % 10 == 0)
            reset_in_segment();
          windows++;
          window = vectors[line][1][9:0];
        end
        1:
          advance(line);
        default:
          repeat (int'(vectors[line][1]))
            advance(-1);
      endcase
    end
    drain();

    $display("cgra_reduce_check: %0d products, %0d segment totals, %0d rounded results checked, %0d errors",
             products_checked, segments_checked, results_checked, errors);
    if (next_segment != segment_count || round_next_out != segment_count) begin
      $display("only %0d of %0d segments and %0d results seen", next_segment, segment_count, round_next_out);
      errors++;
    end
    if (errors != 0)
      $fatal(1, "cgra_reduce_check FAILED");
    $display("cgra_reduce_check PASSED");
    $finish;
  end

endmodule
