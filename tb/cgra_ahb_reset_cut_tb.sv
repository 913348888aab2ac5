// -----------------------------------------------------------------------------
// cgra_ahb_reset_cut_tb.sv : cluster testbench of a CMD_HI write cut by ahb_hresetn
// -----------------------------------------------------------------------------
module cgra_ahb_reset_cut_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cgra_pkg::*;
  import cgra_tb_pkg::*;

  localparam int AHB_WAIT_LIMIT = 400;
  localparam int ERROR_PRINTS   = 20;
  localparam int STATUS_POLLS   = 200;
  // Core cycles after the reset within which a pushed STORE has sent its
  // beat: a command begins at most 4 core cycles after its push, and a
  // one-row STORE of an idle drain sends within a few tens
  localparam int SETTLE_CYCLES  = 300;
  localparam int BEAT_DEADLINE  = 2000;

  // Edge of the cut, counted from edge A at which the address phase of the
  // CMD_HI write is taken: the reset falls between edges A + CUT_EDGE and
  // A + CUT_EDGE + 1. NO_CUT leaves the reset high.
  localparam int NO_CUT         = -1;

  // Commands
  localparam logic [63:0] COMMAND_STORE = {4'h5, 60'h0};

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic                      core_clk;
  logic                      core_rst_n;
  logic                      net_rd_valid;
  logic [127:0]              net_rd_data;
  logic                      net_rd_last;
  logic                      net_rd_ready;
  logic                      net_wr_valid;
  logic [127:0]              net_wr_data;
  logic                      net_wr_last;
  logic                      net_wr_ready;
  logic                      ahb_hclk;
  logic                      ahb_hresetn;
  logic                      ahb_hsel;
  logic [31:0]               ahb_haddr;
  logic [1:0]                ahb_htrans;
  logic                      ahb_hwrite;
  logic [2:0]                ahb_hsize;
  logic [2:0]                ahb_hburst;
  logic [3:0]                ahb_hprot;
  logic [31:0]               ahb_hwdata;
  logic                      ahb_hready;
  logic                      ahb_hreadyout;
  logic                      ahb_hresp;
  logic [31:0]               ahb_hrdata;
  logic                      irq;
  logic                      scan_en;
  logic [CLUSTER_CHAINS-1:0] scan_in;
  logic [CLUSTER_CHAINS-1:0] scan_out;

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
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  assign ahb_hready = ahb_hreadyout;

  // ===========================================================================
  // Bench state
  // ===========================================================================

  real          period_ns;
  real          ahb_period_ns;
  int unsigned  seed;
  string        test_name;
  int unsigned  cycle;
  int unsigned  cycle_limit;
  int           errors;
  bit           core_active;
  bit           ahb_active;

  // Write stream, always ready: every beat and every beat with last
  int unsigned  beats;
  int unsigned  last_beats;

  // ===========================================================================
  // Clocks, watchdog and reporting
  // ===========================================================================

  initial begin
    core_clk = 1'b0;
    period_ns = 0.8333;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ahb_hclk = 1'b0;
    ahb_period_ns = 2.5;
    void'($value$plusargs("ahb_period_ns=%f", ahb_period_ns));
    #(ahb_period_ns / 3.0);
    forever #(ahb_period_ns / 2.0) ahb_hclk = ~ahb_hclk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR %.1f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (cycle_limit != 0 && cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      finish_bench();
    end
  end

  // ===========================================================================
  // Network streams
  // ===========================================================================

  // Outputs are read at the falling edge of core_clk: a beat seen with
  // net_wr_valid 1 is taken at the next rising edge, since net_wr_ready
  // stays 1. No read beat is ever offered.
  always @(negedge core_clk) begin
    if (core_active && $isunknown({net_rd_ready, net_wr_valid}))
      fail("net_rd_ready or net_wr_valid unknown");
    if (core_active && net_wr_valid === 1'b1) begin
      beats++;
      if (net_wr_last === 1'b1)
        last_beats++;
    end
  end

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  // One transfer at a time, driven just after a falling edge of ahb_hclk;
  // the slave's outputs read there are those that the next rising edge
  // samples

  always @(negedge ahb_hclk) begin
    if (ahb_active && $isunknown({ahb_hreadyout, ahb_hresp, irq}))
      fail("AHB response or irq unknown");
  end

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = $urandom;
    ahb_hwrite = $urandom;
    ahb_hsize = 3'd2;
    ahb_hburst = $urandom;
    ahb_hprot = $urandom;
  endtask

  task automatic bus_step();
    @(negedge ahb_hclk);
    #0.001;
  endtask

  task automatic wait_core(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic address_phase(bit write, logic [11:0] offset);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = {$urandom_range(0, 1) ? 20'h0 : 20'($urandom), offset};
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    ahb_hburst = $urandom;
    ahb_hprot = $urandom;
  endtask

  // A transfer alone: its address phase, driven after the next falling
  // edge, then its data phase until the rising edge at which ahb_hreadyout
  // is 1. Returns just after a falling edge.
  task automatic transfer(bit write, logic [11:0] offset, logic [31:0] data_in, output logic [31:0] data_out);
    int waits;
    bus_step();
    if (ahb_hreadyout !== 1'b1)
      fail($sformatf("transfer to offset %h started while ahb_hreadyout is %b", offset, ahb_hreadyout));
    address_phase(write, offset);
    bus_step();
    bus_idle();
    ahb_hwdata = write ? data_in : $urandom;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      if (++waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("transfer to offset %h held beyond the wait limit", offset));
        finish_bench();
      end
      bus_step();
    end
    if (ahb_hresp !== 1'b0)
      fail($sformatf("ERROR response to a %s of offset %h", write ? "write" : "read", offset));
    data_out = ahb_hrdata;
    bus_step();
    ahb_hwdata = $urandom;
  endtask

  task automatic write_register(logic [11:0] offset, logic [31:0] data);
    logic [31:0] ignored;
    transfer(1'b1, offset, data, ignored);
  endtask

  task automatic read_register(logic [11:0] offset, output logic [31:0] data);
    transfer(1'b0, offset, '0, data);
  endtask

  task automatic push_command(logic [63:0] command);
    write_register(REG_CMD_LO, command[31:0]);
    write_register(REG_CMD_HI, command[63:32]);
  endtask

  // ===========================================================================
  // Commands
  // ===========================================================================

  function automatic logic [63:0] pattern_command(int unit, int stride_j, int stride_i, int count_j, int count_i);
    logic [63:0] command;
    command = '0;
    command[63:60] = 4'h2;
    command[57:56] = 2'(unit);
    command[43:32] = 12'(stride_j);
    command[27:16] = 12'(stride_i);
    command[15:8] = 8'(count_j);
    command[7:0] = 8'(count_i);
    return command;
  endfunction

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic wait_ready(string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      if (++polls > STATUS_POLLS) begin
        fail($sformatf("%s: STATUS %h, the core side or the queue does not come out of reset", what,
                       status));
        finish_bench();
      end
    end while (status[STATUS_CORE_RESET] || !status[STATUS_QUEUE_EMPTY]);
  endtask

  task automatic power_up();
    wait_core(24);
    @(posedge ahb_hclk);
    #0.01;
    ahb_hresetn = 1'b1;
    ahb_active = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_active = 1'b1;
    bus_step();
    wait_ready("power-up");
  endtask

  // ===========================================================================
  // A CMD_HI write cut by ahb_hresetn
  // ===========================================================================

  // A PATTERN of operand generator 3 over one row and the low word of a
  // STORE complete with OKAY, with the queue empty and the drain idle. Edge
  // A takes the address phase of the STORE's CMD_HI write, and edge A + 1
  // must see ahb_hreadyout 0. ahb_hresetn falls a fraction of a cycle after
  // edge A + cut_edge, stays low at hold rising edges and is released just
  // after the last of them, as the master abandons the transfer. Once the
  // slave and the queue are out of reset and a STORE could have sent its
  // beat, the beats that came are counted; the work is then pushed again,
  // and its STORE must send exactly one beat, with net_wr_last.
  //
  // The write takes effect at the edge at which ahb_hreadyout returns to 1
  // (interface specification, section 4.1), which is edge A + 2, so a reset
  // that falls before it pushes nothing (sections 2 and 4.1, and the
  // integration notes, section 3.4). One that falls after it finds the
  // command pushed, and the command runs or is dropped (section 2).
  task automatic cut_write(int cut_edge, real fraction, int hold, output int unsigned cut_beats);
    logic [63:0] store;
    int unsigned first_beats;
    int unsigned first_last;
    int unsigned again_beats;
    int waits;
    logic ready_at_a1;
    logic ready_at_a2;
    logic ready_at_a3;
    string what;

    what = cut_edge == NO_CUT ? "no reset" :
           $sformatf("ahb_hresetn falling %.2f cycles after edge A + %0d, low at %0d edges", fraction, cut_edge,
                     hold);
    store = COMMAND_STORE | 64'($urandom_range(0, 1023));

    wait_ready(what);
    wait_core(20);
    first_beats = beats;
    first_last = last_beats;
    push_command(pattern_command(3, 0, 0, 0, 0));
    write_register(REG_CMD_LO, store[31:0]);

    // Edge A, the next rising edge, takes the address phase of CMD_HI
    if (ahb_hreadyout !== 1'b1)
      fail($sformatf("%s: CMD_HI address phase not taken at edge A", what));
    address_phase(1'b1, REG_CMD_HI);
    @(posedge ahb_hclk);
    fork
      // The values that edges A + 1, A + 2 and A + 3 sample
      begin : data_phase
        bus_step();
        bus_idle();
        ahb_hwdata = store[63:32];
        ready_at_a1 = ahb_hreadyout;
        bus_step();
        ready_at_a2 = ahb_hreadyout;
        bus_step();
        ready_at_a3 = ahb_hreadyout;
      end
      // The master abandons the transfer, and the reset is released just
      // after its last low edge
      begin : reset_pulse
        if (cut_edge != NO_CUT) begin
          #((real'(cut_edge) + fraction) * ahb_period_ns);
          ahb_hresetn = 1'b0;
          ahb_active = 1'b0;
          repeat (hold) @(posedge ahb_hclk);
          #0.01;
          ahb_hresetn = 1'b1;
          ahb_active = 1'b1;
        end
      end
    join
    if (ready_at_a1 !== 1'b0)
      fail($sformatf("%s: edge A + 1 sees ahb_hreadyout %b, not the first wait state", what, ready_at_a1));
    if (cut_edge != 0 && ready_at_a2 !== 1'b0)
      fail($sformatf("%s: edge A + 2 sees ahb_hreadyout %b, not the second wait state", what, ready_at_a2));
    if (cut_edge == 2 && ready_at_a3 !== 1'b1)
      fail($sformatf("%s: ahb_hreadyout %b after edge A + 2, so the write did not take effect there", what,
                     ready_at_a3));

    if (cut_edge == NO_CUT) begin
      // The data phase ends normally
      waits = 0;
      while (ahb_hreadyout !== 1'b1) begin
        if (++waits > AHB_WAIT_LIMIT) begin
          fail($sformatf("%s: CMD_HI held beyond the wait limit", what));
          finish_bench();
        end
        bus_step();
      end
      if (ahb_hresp !== 1'b0)
        fail($sformatf("%s: ERROR response to CMD_HI", what));
    end
    bus_step();

    wait_ready(what);
    wait_core(SETTLE_CYCLES);
    cut_beats = beats - first_beats;
    if (last_beats - first_last != cut_beats)
      fail($sformatf("%s: %0d beats, %0d of them with net_wr_last, after a one-row STORE", what, cut_beats,
                     last_beats - first_last));
    if ((cut_edge == NO_CUT || cut_edge >= 2) ? cut_beats > 1 : cut_beats != 0)
      fail($sformatf("%s: the STORE of the cut write sent %0d beats", what, cut_beats));
    if (cut_edge == NO_CUT && cut_beats != 1)
      fail($sformatf("%s: the STORE sent %0d beats, expected 1", what, cut_beats));

    // The work pushed again runs once
    if (cut_edge != NO_CUT) begin
      first_beats = beats;
      first_last = last_beats;
      push_command(pattern_command(3, 0, 0, 0, 0));
      push_command(store);
      waits = 0;
      while (beats == first_beats && waits < BEAT_DEADLINE) begin
        waits++;
        @(negedge core_clk);
      end
      wait_core(SETTLE_CYCLES);
      again_beats = beats - first_beats;
      if (again_beats != 1 || last_beats - first_last != 1)
        fail($sformatf("%s: the STORE pushed again sent %0d beats, %0d with net_wr_last, expected 1", what,
                       again_beats, last_beats - first_last));
    end
    $display("%s: %0d beats from the cut write", what, cut_beats);
  endtask

  // The case of the fault: the reset falls between edges A + 1 and A + 2,
  // at three points of the cycle, and is held 2 to 6 cycles
  task automatic test_cut();
    int unsigned cut_beats;
    real fractions [3] = '{0.05, 0.5, 0.95};
    foreach (fractions[index])
      for (int hold = 2; hold <= 6; hold++)
        cut_write(1, fractions[index], hold, cut_beats);
  endtask

  // Controls: the write whole, a reset before edge A + 1, and one after
  // edge A + 2, which must find the command pushed in at least one trial
  task automatic test_cut_controls();
    int unsigned cut_beats;
    int unsigned late_runs;
    cut_write(NO_CUT, 0.0, 0, cut_beats);
    cut_write(0, 0.5, 2, cut_beats);
    cut_write(0, 0.95, 4, cut_beats);
    late_runs = 0;
    for (int hold = 2; hold <= 6; hold++) begin
      cut_write(2, 0.05 + 0.2 * real'(hold - 2), hold, cut_beats);
      late_runs += cut_beats;
    end
    $display("reset after edge A + 2: the command ran in %0d of 5 trials", late_runs);
    if (late_runs == 0)
      fail("no reset after edge A + 2 let the pushed command run, so the sweep shows nothing of the push");
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    cycle = 0;
    cycle_limit = 0;
    errors = 0;
    core_active = 1'b0;
    ahb_active = 1'b0;
    beats = 0;
    last_beats = 0;

    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    net_rd_valid = 1'b0;
    net_rd_data = '0;
    net_rd_last = 1'b0;
    net_wr_ready = 1'b1;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    bus_idle();

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "cut";
    cycle_limit = 200_000;
    $display("AHB reset cut bench: test %s, seed %0d, FU_COUNT %0d, periods %.4f and %.4f ns", test_name, seed,
             FU_COUNT, period_ns, ahb_period_ns);

    power_up();
    case (test_name)
      "cut":          test_cut();
      "cut_controls": test_cut_controls();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d cycles", cycle);
    finish_bench();
  end

endmodule
