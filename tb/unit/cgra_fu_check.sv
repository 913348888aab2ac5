// -----------------------------------------------------------------------------
// cgra_fu_check.sv : unit check of two neighbouring functional units
// -----------------------------------------------------------------------------
module cgra_fu_check;

  localparam int FIELDS    = 21;
  localparam int MAX_LINES = 200000;
  localparam int LATENCY   = 6;

  // ===========================================================================
  // Clock, reset and stimulus state
  // ===========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fire = 1'b0;
  logic        in_valid;
  logic        feedback_on;
  logic [15:0] a [2];
  logic [15:0] b [2];
  logic [1:0]  c_sel [2];
  logic [31:0] bias;

  logic [31:0] feedback    [2];
  logic        out_valid   [2];
  logic [31:0] out_result  [2];
  logic        prod_valid  [2];
  logic        prod_sign   [2];
  logic [8:0]  prod_exp_sum[2];
  logic [15:0] prod_mant   [2];
  logic        prod_zero   [2];
  logic        prod_special[2];

  always #5 clk = ~clk;

  // ===========================================================================
  // Units under test
  // ===========================================================================

  for (genvar unit = 0; unit < 2; unit++) begin : g_unit
    cgra_fu u_fu (
      .clk                (clk),
      .rst_n              (rst_n),
      .test_enable        (1'b0),
      .fire               (fire),
      .in_valid           (in_valid),
      .feedback_on        (feedback_on),
      .add_enable         (1'b1),
      .a                  (a[unit]),
      .b                  (b[unit]),
      .c_sel              (c_sel[unit]),
      .bias               (bias),
      .neighbour_feedback (feedback[unit ^ 1]),
      .own_feedback       (feedback[unit]),
      .out_valid          (out_valid[unit]),
      .out_result         (out_result[unit]),
      .prod_valid         (prod_valid[unit]),
      .prod_sign          (prod_sign[unit]),
      .prod_exp_sum       (prod_exp_sum[unit]),
      .prod_mant          (prod_mant[unit]),
      .prod_zero          (prod_zero[unit]),
      .prod_special       (prod_special[unit])
    );
  end

  // ===========================================================================
  // Vectors
  // ===========================================================================

  logic [31:0] vectors [MAX_LINES][FIELDS];
  int          line_count;
  int          issued [MAX_LINES * 4];
  int          errors;
  int          checked;
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic read_vectors(input string path);
    int handle;
    int status;
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", path);
    line_count = 0;
    while (!$feof(handle)) begin
      status = $fscanf(handle, "%h", vectors[line_count][0]);
      if (status != 1)
        break;
      for (int field = 1; field < FIELDS; field++)
        status = $fscanf(handle, "%h", vectors[line_count][field]);
      line_count++;
    end
    $fclose(handle);
  endtask

  task automatic report(input string what, input int step, input logic [31:0] seen, input logic [31:0] wanted);
    errors++;
    if (errors <= 20)
      $display("MISMATCH step %0d %s: got %h expected %h", step, what, seen, wanted);
  endtask

  // ===========================================================================
  // Checks after each step
  // ===========================================================================

  // issued[t] is the vector line captured at step t, or -1 for a drain bubble
  task automatic check_step(input int step);
    int line;
    for (int unit = 0; unit < 2; unit++) begin
      line = step > LATENCY ? issued[step - LATENCY] : -1;
      if (out_valid[unit] !== (line >= 0 && vectors[line][0] == 1))
        report($sformatf("out_valid[%0d]", unit), step, 32'(out_valid[unit]), 32'(line >= 0));
      else if (line >= 0 && vectors[line][0] == 1) begin
        checked++;
        if (out_result[unit] !== vectors[line][9 + unit])
          report($sformatf("out_result[%0d] line %0d", unit, line), step, out_result[unit], vectors[line][9 + unit]);
      end

      line = step > 1 ? issued[step - 1] : -1;
      if (prod_valid[unit] !== (line >= 0 && vectors[line][0] == 1))
        report($sformatf("prod_valid[%0d]", unit), step, 32'(prod_valid[unit]), 32'(line >= 0));
      else if (line >= 0 && vectors[line][0] == 1) begin
        if ({prod_sign[unit], prod_exp_sum[unit], prod_mant[unit]} !==
            {vectors[line][11 + 5 * unit][0], vectors[line][12 + 5 * unit][8:0], vectors[line][13 + 5 * unit][15:0]})
          report($sformatf("product tap[%0d] line %0d", unit, line), step,
                 {6'd0, prod_sign[unit], prod_exp_sum[unit], prod_mant[unit]},
                 {6'd0, vectors[line][11 + 5 * unit][0], vectors[line][12 + 5 * unit][8:0],
                  vectors[line][13 + 5 * unit][15:0]});
        if ({prod_zero[unit], prod_special[unit]} !==
            {vectors[line][14 + 5 * unit][0], vectors[line][15 + 5 * unit][0]})
          report($sformatf("product class[%0d] line %0d", unit, line), step,
                 {30'd0, prod_zero[unit], prod_special[unit]},
                 {30'd0, vectors[line][14 + 5 * unit][0], vectors[line][15 + 5 * unit][0]});
      end
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    string folder;
    int    next_line;
    int    step;
    int    drain;
    int    fire_percent;

    if (!$value$plusargs("vectors=%s", folder))
      folder = ".";
    if (!$value$plusargs("seed=%d", random_state))
      random_state = 1;
    if (!$value$plusargs("fire_percent=%d", fire_percent))
      fire_percent = 70;
    random_state = random_state | 1;
    read_vectors({folder, "/fu.vec"});

    errors    = 0;
    checked   = 0;
    in_valid  = 1'b0;
    feedback_on = 1'b0;
    bias      = '0;
    for (int unit = 0; unit < 2; unit++) begin
      a[unit]     = '0;
      b[unit]     = '0;
      c_sel[unit] = '0;
    end

    // Reset without firing
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    for (int unit = 0; unit < 2; unit++)
      if (out_valid[unit] !== 1'b0 || prod_valid[unit] !== 1'b0)
        report("valid after reset", 0, 32'(out_valid[unit]), 32'd0);

    next_line = 0;
    step      = 0;
    drain     = 0;
    while (drain < LATENCY + 2) begin
      // Choose the next edge's inputs; idle cycles present junk operands
      fire = (next_random() % 100) < 32'(fire_percent);
      if (fire) begin
        step++;
        if (next_line < line_count) begin
          issued[step] = next_line;
          in_valid     = vectors[next_line][0][0];
          a[0]         = vectors[next_line][1][15:0];
          b[0]         = vectors[next_line][2][15:0];
          c_sel[0]     = vectors[next_line][3][1:0];
          a[1]         = vectors[next_line][4][15:0];
          b[1]         = vectors[next_line][5][15:0];
          c_sel[1]     = vectors[next_line][6][1:0];
          feedback_on  = vectors[next_line][8][0];
          next_line++;
        end else begin
          issued[step] = -1;
          in_valid     = 1'b0;
          drain++;
        end
      end else begin
        in_valid    = 1'(next_random());
        feedback_on = 1'(next_random());
        a[0]        = 16'(next_random());
        b[1]        = 16'(next_random());
        c_sel[0]    = 2'(next_random());
      end

      @(posedge clk);
      @(negedge clk);

      if (fire) begin
        check_step(step);
        // The unit reads BIAS one step after the firing
        if (issued[step] >= 0)
          bias = vectors[issued[step]][7];
      end
    end

    $display("cgra_fu_check: %0d lines, %0d results checked, %0d errors", line_count, checked, errors);
    if (errors != 0 || checked == 0)
      $fatal(1, "cgra_fu_check FAILED");
    $display("cgra_fu_check PASSED");
    $finish;
  end

endmodule
