// -----------------------------------------------------------------------------
// cgra_cluster_smoke_tb.sv : one command sequence through the whole cluster
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module cgra_cluster_smoke_tb;

  import cgra_pkg::*;

  localparam real CORE_HALF = 0.4165;
  localparam real AHB_HALF  = 1.25;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ahb_hclk = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic         net_rd_valid = 1'b0;
  logic [127:0] net_rd_data = '0;
  logic         net_rd_last = 1'b0;
  logic         net_rd_ready;
  logic         net_wr_valid;
  logic [127:0] net_wr_data;
  logic         net_wr_last;
  logic         net_wr_ready = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic [4:0]   scan_out;

  logic [127:0] received [$];
  logic         received_last [$];
  int           errors = 0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(AHB_HALF) ahb_hclk = ~ahb_hclk;

  cgra_cluster dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .net_rd_valid  (net_rd_valid),
    .net_rd_data   (net_rd_data),
    .net_rd_last   (net_rd_last),
    .net_rd_ready  (net_rd_ready),
    .net_wr_valid  (net_wr_valid),
    .net_wr_data   (net_wr_data),
    .net_wr_last   (net_wr_last),
    .net_wr_ready  (net_wr_ready),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd3),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       (5'd0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------

  task automatic ahb_transfer(input logic write, input logic [31:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    @(negedge ahb_hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    do @(posedge ahb_hclk); while (!ahb_hreadyout);
    @(negedge ahb_hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    do @(posedge ahb_hclk); while (!ahb_hreadyout);
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic ahb_write(input logic [31:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    logic        error;
    ahb_transfer(1'b1, address, wdata, unused, error);
    if (error) begin
      $error("write of %h to %h got ERROR", wdata, address);
      errors++;
    end
  endtask

  task automatic ahb_read(input logic [31:0] address, output logic [31:0] rdata);
    logic error;
    ahb_transfer(1'b0, address, '0, rdata, error);
    if (error) begin
      $error("read of %h got ERROR", address);
      errors++;
    end
  endtask

  task automatic push(input logic [63:0] command);
    ahb_write(32'h00, command[31:0]);
    ahb_write(32'h04, command[63:32]);
  endtask

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] pattern(input int unit, input int stride_j, input int stride_i,
                                          input int count_j, input int count_i);
    logic [63:0] command = '0;
    command[63:60] = 4'h2;
    command[57:56] = 2'(unit);
    command[43:32] = 12'(stride_j);
    command[27:16] = 12'(stride_i);
    command[15:8]  = 8'(count_j);
    command[7:0]   = 8'(count_i);
    return command;
  endfunction

  function automatic logic [63:0] configure(input int first, input int last, input int register, input logic [31:0] data);
    logic [63:0] command = '0;
    command[63:60] = 4'h1;
    command[59:57] = 3'(first);
    command[56:54] = 3'(last);
    command[51:48] = 4'(register);
    command[31:0]  = data;
    return command;
  endfunction

  // Integers with at most eight significant bits are exact in BF16
  function automatic logic [15:0] bf16_of(input int value);
    int exponent = 0;
    while ((value >> (exponent + 1)) != 0)
      exponent++;
    if (exponent > 7)
      return {1'b0, 8'(127 + exponent), 7'(value >> (exponent - 7))};
    return {1'b0, 8'(127 + exponent), 7'(value << (7 - exponent))};
  endfunction

  function automatic int operand_value(input int tile, input int row, input int lane);
    return 1 + lane + 4 * row + 16 * tile;
  endfunction

  // ---------------------------------------------------------------------------
  // Network streams
  // ---------------------------------------------------------------------------

  // Operand A lanes are small integers and B lanes a power of two, so every
  // product is exact
  task automatic send_operands(input int rows, input logic [15:0] b_lane);
    for (int tile = 0; tile < TILE_COUNT; tile++) begin
      for (int row = 0; row < rows; row++) begin
        logic [127:0] beat;
        for (int lane = 0; lane < 4; lane++) begin
          beat[16*lane +: 16]      = bf16_of(operand_value(tile, row, lane));
          beat[64 + 16*lane +: 16] = b_lane;
        end
        @(negedge core_clk);
        net_rd_valid = 1'b1;
        net_rd_data  = beat;
        net_rd_last  = (tile == TILE_COUNT - 1) && (row == rows - 1);
        do @(posedge core_clk); while (!net_rd_ready);
      end
    end
    @(negedge core_clk);
    net_rd_valid = 1'b0;
    net_rd_last  = 1'b0;
  endtask

  always @(posedge core_clk) begin
    if (net_wr_valid && net_wr_ready) begin
      received.push_back(net_wr_data);
      received_last.push_back(net_wr_last);
    end
  end

  // Write stream ready toggles to exercise the output register
  always @(negedge core_clk) begin
    net_wr_ready <= ($urandom_range(0, 3) != 0);
  end

  // ---------------------------------------------------------------------------
  // Command groups
  // ---------------------------------------------------------------------------

  task automatic configure_products();
    push(configure(0, 7, 0, 32'h18));
    for (int unit = 0; unit < 4; unit++)
      push(configure(0, 7, 1 + unit, 32'(unit | ((4 + unit) << 3))));
  endtask

  function automatic logic [63:0] run(input int base);
    return {4'h4, 42'd0, 2'b11, 8'(base), 8'(base)};
  endfunction

  function automatic logic [63:0] load(input int base);
    return {4'h3, 49'd0, 11'(base)};
  endfunction

  function automatic logic [63:0] store(input int base);
    return {4'h5, 50'd0, 10'(base)};
  endfunction

  localparam logic [63:0] BARRIER = 64'h6000_0000_0000_0005;
  localparam logic [63:0] NOTIFY  = 64'h7000_0000_0000_0000;

  // Beats of one STORE: beat 'rows*j + i' holds result i of tile j, which is
  // a times the B lane
  task automatic check_store(input int first, input int rows, input int scale, input string name);
    for (int beat = 0; beat < rows * TILE_COUNT; beat++) begin
      logic [127:0] expected;
      if (first + beat >= received.size()) begin
        $error("%s: beat %0d missing", name, beat);
        errors++;
        return;
      end
      for (int lane = 0; lane < 4; lane++)
        expected[32*lane +: 32] = {bf16_of(scale * operand_value(beat / rows, beat % rows, lane)), 16'h0};
      if (received[first + beat] !== expected) begin
        $error("%s: beat %0d is %h, expected %h", name, beat, received[first + beat], expected);
        errors++;
      end
      if (received_last[first + beat] !== (beat == rows * TILE_COUNT - 1)) begin
        $error("%s: beat %0d has net_wr_last %b", name, beat, received_last[first + beat]);
        errors++;
      end
    end
  endtask

  task automatic wait_done(input int count);
    logic [31:0] value;
    int          polls = 0;
    do begin
      ahb_read(32'h0C, value);
      polls++;
    end while (value < count && polls < 4000);
    if (value != count) begin
      $error("DONE_COUNT is %0d, expected %0d", value, count);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------------

  // One CONFIG, LOAD, RUN, BARRIER, STORE, NOTIFY pass
  task automatic sequence_basic();
    localparam int ROWS = 4;
    push(pattern(0, 256, 1, TILE_COUNT - 1, ROWS - 1));
    push(load(0));
    fork
      send_operands(ROWS, 16'h3f80);
    join_none
    configure_products();
    push(pattern(1, 0, 1, 0, ROWS - 1));
    push(pattern(2, 0, 1, 0, ROWS - 1));
    push(configure(0, 7, 11, ROWS));
    push(run(0));
    push(BARRIER);
    push(pattern(3, 128, 1, TILE_COUNT - 1, ROWS - 1));
    push(store(0));
    push(NOTIFY);
    wait_done(1);
    if (!irq) begin
      $error("irq is low after NOTIFY");
      errors++;
    end
    if (received.size() != ROWS * TILE_COUNT) begin
      $error("received %0d beats, expected %0d", received.size(), ROWS * TILE_COUNT);
      errors++;
    end
    check_store(0, ROWS, 1, "store");
  endtask

  // A LOAD that runs beside a RUN's reads, and a STORE beside its result
  // writes. The first LOAD's beats are held back until the rest is queued,
  // so the later commands start back to back.
  task automatic sequence_contention();
    localparam int ROWS = 16;
    push(pattern(0, 256, 1, TILE_COUNT - 1, ROWS - 1));
    push(load(0));
    configure_products();
    push(pattern(1, 0, 1, 0, ROWS - 1));
    push(pattern(2, 0, 1, 0, ROWS - 1));
    push(configure(0, 7, 11, ROWS));
    push(run(0));
    push(BARRIER);
    push(configure(0, 7, 11, ROWS));
    push(run(0));
    push(load(100));
    push(pattern(3, 128, 1, TILE_COUNT - 1, ROWS - 1));
    push(store(0));
    fork
      begin
        send_operands(ROWS, 16'h3f80);
        send_operands(ROWS, 16'h4000);
      end
    join_none
    push(BARRIER);
    push(store(ROWS));
    push(configure(0, 7, 11, ROWS));
    push(run(100));
    push(BARRIER);
    push(store(2 * ROWS));
    push(NOTIFY);
    wait_done(1);
    if (received.size() != 3 * ROWS * TILE_COUNT) begin
      $error("received %0d beats, expected %0d", received.size(), 3 * ROWS * TILE_COUNT);
      errors++;
    end
    check_store(0, ROWS, 1, "store beside results");
    check_store(ROWS * TILE_COUNT, ROWS, 1, "store after barrier");
    check_store(2 * ROWS * TILE_COUNT, ROWS, 2, "store of the load beside reads");
  endtask

  initial begin
    logic [31:0] value;
    int          polls;

    repeat (4) @(posedge ahb_hclk);
    ahb_hresetn = 1'b1;
    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;

    // Wait for the queue handshakes after both resets
    polls = 0;
    do begin
      ahb_read(32'h08, value);
      polls++;
    end while (value[0] && polls < 200);
    if (value != 32'h4) begin
      $error("STATUS after reset is %h, expected 00000004", value);
      errors++;
    end
    ahb_write(32'h10, 32'h1);

    if ($test$plusargs("contention"))
      sequence_contention();
    else
      sequence_basic();

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $error("watchdog expired");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
