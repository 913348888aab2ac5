// -----------------------------------------------------------------------------
// cgra_round_check.sv : unit check of chain-end rounding
// -----------------------------------------------------------------------------
module cgra_round_check
  import cgra_pkg::*;
;

  localparam int MAX_LINES = 400000;
  localparam int LATENCY   = 4;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  in_valid;
  logic [PSUM_WIDTH-1:0] in_total;
  logic [PSUM_FLAGS-1:0] in_flags;
  logic [9:0]            window;
  logic                  out_valid;
  logic [31:0]           out_result;

  always #5 clk = ~clk;

  cgra_reduce_round u_round (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_total   (in_total),
    .in_flags   (in_flags),
    .window     (window),
    .out_valid  (out_valid),
    .out_result (out_result)
  );

  // ===========================================================================
  // Vectors: total, flags, window, expected result
  // ===========================================================================

  logic [PSUM_WIDTH-1:0] vectors [MAX_LINES][4];
  int                    line_count;
  int                    sent [MAX_LINES];
  int                    errors;
  int                    checked;
  int unsigned           random_state;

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
      status = $fscanf(handle, "%h %h %h %h", vectors[line_count][0], vectors[line_count][1],
                       vectors[line_count][2], vectors[line_count][3]);
      if (status != 4)
        break;
      line_count++;
    end
    $fclose(handle);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    string folder;
    int    cycle;
    int    next_line;
    int    next_result;

    if (!$value$plusargs("vectors=%s", folder))
      folder = ".";
    if (!$value$plusargs("seed=%d", random_state))
      random_state = 1;
    random_state = random_state | 1;
    read_vectors({folder, "/round.vec"});

    errors      = 0;
    checked     = 0;
    in_valid    = 1'b0;
    in_total    = '0;
    in_flags    = '0;
    window      = '0;
    cycle       = 0;
    next_line   = 0;
    next_result = 0;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while (next_result < line_count && cycle < 4 * MAX_LINES) begin
      // Present a vector in four cycles of five, junk otherwise
      in_valid = (next_random() % 5) != 0 && next_line < line_count;
      if (in_valid) begin
        in_total = vectors[next_line][0];
        in_flags = vectors[next_line][1][PSUM_FLAGS-1:0];
        window   = vectors[next_line][2][9:0];
        sent[next_line] = cycle;
        next_line++;
      end else begin
        in_total = {next_random(), next_random(), 16'(next_random())};
        window   = 10'(next_random());
      end

      @(posedge clk);
      cycle++;
      @(negedge clk);

      if (out_valid) begin
        checked++;
        if (cycle - sent[next_result] != LATENCY) begin
          errors++;
          $display("MISMATCH line %0d latency %0d", next_result, cycle - sent[next_result]);
        end
        if (out_result !== vectors[next_result][3][31:0]) begin
          errors++;
          if (errors <= 20)
            $display("MISMATCH line %0d total %h flags %0d window %0d: got %h expected %h", next_result,
                     vectors[next_result][0], vectors[next_result][1], vectors[next_result][2], out_result,
                     vectors[next_result][3][31:0]);
        end
        next_result++;
      end
    end

    $display("cgra_round_check: %0d results checked, %0d errors", checked, errors);
    if (errors != 0 || checked != line_count)
      $fatal(1, "cgra_round_check FAILED");
    $display("cgra_round_check PASSED");
    $finish;
  end

endmodule
