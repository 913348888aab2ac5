// -----------------------------------------------------------------------------
// cgra_cmd_queue_tb.sv : command queue and completion across resets
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module cgra_cmd_queue_tb;

  import cgra_pkg::*;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ahb_hclk = 1'b0;
  logic        ahb_hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;

  logic [7:0]  tile_rst_n;
  logic        dispatch_rst_n;
  logic        ahb_rst_n;
  logic        push;
  logic [63:0] push_command;
  logic        push_ready;
  logic        queue_full;
  logic        queue_empty;
  logic        core_in_reset;
  logic        command_valid;
  logic [63:0] command;
  logic        command_pop;
  logic        notify = 1'b0;
  logic        notify_done;
  logic        completion;

  int          accepted [$];
  int          refused [$];
  int          received [$];
  int          notifies_done = 0;
  int          errors = 0;
  bit          consume = 1'b1;

  always #0.4165 core_clk = ~core_clk;
  always #1.25 ahb_hclk = ~ahb_hclk;

  // ---------------------------------------------------------------------------
  // Units under test
  // ---------------------------------------------------------------------------

  cgra_reset_tree u_reset_tree (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .tile_rst_n      (tile_rst_n),
    .dispatch_rst_n  (dispatch_rst_n),
    .fill_rst_n      (),
    .operand_rst_n   (),
    .drain_rst_n     (),
    .feed_rst_n      (),
    .writeback_rst_n ()
  );

  cgra_ahb_slave u_ahb_slave (
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .logic_rst_n   (ahb_rst_n),
    .push          (push),
    .push_command  (push_command),
    .push_ready    (push_ready),
    .core_in_reset (core_in_reset),
    .queue_full    (queue_full),
    .queue_empty   (queue_empty),
    .completion    (completion)
  );

  cgra_cmd_queue u_cmd_queue (
    .ahb_hclk      (ahb_hclk),
    .ahb_rst_n     (ahb_rst_n),
    .push          (push),
    .push_command  (push_command),
    .push_ready    (push_ready),
    .queue_full    (queue_full),
    .queue_empty   (queue_empty),
    .core_in_reset (core_in_reset),
    .core_clk      (core_clk),
    .core_rst_n    (dispatch_rst_n),
    .command_valid (command_valid),
    .command       (command),
    .command_pop   (command_pop)
  );

  cgra_completion u_completion (
    .core_clk    (core_clk),
    .core_rst_n  (dispatch_rst_n),
    .notify      (notify),
    .notify_done (notify_done),
    .ahb_hclk    (ahb_hclk),
    .ahb_rst_n   (ahb_rst_n),
    .completion  (completion)
  );

  // ---------------------------------------------------------------------------
  // Core side consumer
  // ---------------------------------------------------------------------------

  // Commands leave the queue at random, and each must carry its own check
  // word
  logic take_now;

  always @(negedge core_clk)
    take_now <= ($urandom_range(0, 2) == 0);

  assign command_pop = command_valid & consume & take_now;

  always @(posedge core_clk) begin
    if (dispatch_rst_n && command_pop) begin
      received.push_back(int'(command[31:0]));
      if (command[63:32] !== ~command[31:0]) begin
        $error("command %h is torn", command);
        errors++;
      end
    end
    if (notify_done)
      notifies_done++;
  end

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

  task automatic ahb_read(input logic [31:0] address, output logic [31:0] rdata);
    logic error;
    ahb_transfer(1'b0, address, '0, rdata, error);
  endtask

  task automatic ahb_write(input logic [31:0] address, input logic [31:0] wdata, output logic error);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, wdata, unused, error);
  endtask

  task automatic push_sequence(input int number);
    logic error;
    ahb_write(32'h00, number, error);
    ahb_write(32'h04, ~number, error);
    if (error)
      refused.push_back(number);
    else
      accepted.push_back(number);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    do ahb_read(32'h08, status); while (status[0]);
  endtask

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Received commands are accepted ones, in order and never twice
  task automatic check_order(input string phase);
    int position = 0;
    foreach (received[index]) begin
      while (position < accepted.size() && accepted[position] != received[index])
        position++;
      if (position == accepted.size()) begin
        $error("%s: command %0d received out of order, twice or never accepted", phase, received[index]);
        errors++;
        return;
      end
      position++;
    end
  endtask

  task automatic check_all_from(input string phase, input int first);
    foreach (accepted[index]) begin
      if (accepted[index] >= first && !(accepted[index] inside {received})) begin
        $error("%s: accepted command %0d was lost", phase, accepted[index]);
        errors++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] value;
    logic        error;
    int          number;
    int          resume;

    number = 1;

    // Both resets, then an access in the first cycle after ahb_hresetn
    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (3) @(posedge ahb_hclk);
    @(negedge ahb_hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = 32'h00;
    ahb_hwrite = 1'b1;
    @(posedge ahb_hclk);
    #0.1 ahb_hresetn = 1'b1;
    do @(posedge ahb_hclk); while (!ahb_hreadyout);
    @(negedge ahb_hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h1234_5678;
    do @(posedge ahb_hclk); while (!ahb_hreadyout);
    ahb_read(32'h00, value);
    if (value != 32'h1234_5678) begin
      $error("CMD_LO written in the first cycle after reset reads %h", value);
      errors++;
    end
    ahb_read(32'h08, value);
    if (value != 32'h4 && value != 32'h5) begin
      $error("STATUS after reset is %h", value);
      errors++;
    end
    wait_core_ready();

    // Plain traffic
    repeat (12) push_sequence(number++);
    repeat (200) @(posedge core_clk);
    check_order("traffic");
    check_all_from("traffic", 1);

    // Core reset alone in mid-traffic
    consume = 1'b0;
    fork
      repeat (16) push_sequence(number++);
      begin
        repeat (60) @(posedge core_clk);
        core_rst_n = 1'b0;
        repeat (20) @(posedge core_clk);
        core_rst_n = 1'b1;
        consume    = 1'b1;
      end
    join
    wait_core_ready();
    resume = number;
    repeat (6) push_sequence(number++);
    repeat (200) @(posedge core_clk);
    check_order("core reset");
    check_all_from("core reset", resume);
    if (refused.size() == 0) begin
      $error("no push was refused during the core reset");
      errors++;
    end
    foreach (refused[index]) begin
      if (refused[index] inside {received}) begin
        $error("refused command %0d was executed", refused[index]);
        errors++;
      end
    end

    // AHB reset alone in mid-traffic, then a push in the first cycle after it
    consume = 1'b0;
    repeat (4) push_sequence(number++);
    @(posedge ahb_hclk);
    #0.1 ahb_hresetn = 1'b0;
    repeat (3) @(posedge ahb_hclk);
    #0.1 ahb_hresetn = 1'b1;
    consume = 1'b1;
    resume = number;
    repeat (6) push_sequence(number++);
    repeat (200) @(posedge core_clk);
    check_order("AHB reset");
    check_all_from("AHB reset", resume);

    // NOTIFY handshakes, one cut by a core reset
    repeat (3) begin
      @(negedge core_clk);
      notify = 1'b1;
      do @(posedge core_clk); while (!notify_done);
      @(negedge core_clk);
      notify = 1'b0;
    end
    @(negedge core_clk);
    notify = 1'b1;
    repeat (2) @(posedge core_clk);
    core_rst_n = 1'b0;
    @(negedge core_clk);
    notify = 1'b0;
    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (100) @(posedge core_clk);
    ahb_read(32'h0C, value);
    if (value < 3 || value > 4) begin
      $error("DONE_COUNT is %0d after three NOTIFYs and one cut short", value);
      errors++;
    end
    ahb_read(32'h14, value);
    if (value != 1) begin
      $error("IRQ_STATUS is %h after NOTIFY", value);
      errors++;
    end

    // Unmapped offset and wrong size
    ahb_write(32'h18, 32'h0, error);
    if (!error) begin
      $error("write of an unmapped offset got OKAY");
      errors++;
    end

    $display("%0d accepted, %0d refused, %0d received, %0d notifies", accepted.size(), refused.size(),
             received.size(), notifies_done);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #50000;
    $error("watchdog expired");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
