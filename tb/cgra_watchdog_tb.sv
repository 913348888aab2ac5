// -----------------------------------------------------------------------------
// cgra_watchdog_tb.sv : cluster testbench of the barrier watchdog
// -----------------------------------------------------------------------------
module cgra_watchdog_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cgra_pkg::*;
  import cgra_tb_pkg::*;

  localparam int          AHB_WAIT_LIMIT = 4000;
  localparam int          ERROR_PRINTS   = 20;
  localparam int          TRANSFER_LIMIT = 128;
  localparam int          ALLOWANCE      = 8;
  localparam int unsigned LIMIT_MAX      = (1 << LIMIT_BITS) - 1;

  // Commands
  localparam logic [63:0] COMMAND_LOAD    = {4'h3, 49'h0, 11'h700};
  localparam logic [63:0] COMMAND_BARRIER = {4'h6, 56'h0, 4'h9};
  localparam logic [63:0] COMMAND_STORE   = {4'h5, 50'h0, 10'h040};
  localparam logic [63:0] COMMAND_NOTIFY  = {4'h7, 60'h0};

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

  // Measured periods, since the simulator rounds each half period
  real          core_period_ns;
  real          bus_period_ns;
  real          core_edge_ns;
  real          bus_edge_ns;

  // Read stream: one beat held back to stall a BARRIER
  logic [128:0] rd_queue [$];
  bit           rd_hold;
  bit           rd_offered;

  // Write stream: ready held low while gated
  bit           wr_gate;
  int unsigned  wr_taken;
  real          wr_valid_ns;
  bit           wr_valid_seen;

  // AHB transfers of one burst of back-to-back accesses
  bit           seq_write   [TRANSFER_LIMIT];
  logic [31:0]  seq_addr    [TRANSFER_LIMIT];
  logic [31:0]  seq_wdata   [TRANSFER_LIMIT];
  logic [31:0]  seq_rdata   [TRANSFER_LIMIT];
  bit           seq_resp    [TRANSFER_LIMIT];
  real          seq_taken   [TRANSFER_LIMIT];

  // irq edges since the last watch_irq
  bit           irq_level;
  real          irq_rises [$];

  // NOTIFY commands counted since the last AHB reset
  longint       done_expected;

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

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (core_edge_ns > 0.0)
      core_period_ns = $realtime - core_edge_ns;
    core_edge_ns = $realtime;
  end

  always @(posedge ahb_hclk) begin
    if (bus_edge_ns > 0.0)
      bus_period_ns = $realtime - bus_edge_ns;
    bus_edge_ns = $realtime;
  end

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

  // Inputs are driven and outputs read at the falling edge of core_clk, so
  // a beat seen with valid and ready both 1 is taken at the next rising edge
  always @(negedge core_clk) begin
    if (core_active && $isunknown({net_rd_ready, net_wr_valid}))
      fail("net_rd_ready or net_wr_valid unknown");

    net_wr_ready = !wr_gate;
    if (core_active && net_wr_valid === 1'b1) begin
      if (!wr_valid_seen)
        wr_valid_ns = $realtime;
      wr_valid_seen = 1'b1;
      if (net_wr_ready) begin
        wr_taken++;
        if (net_wr_last !== 1'b1)
          fail("single-row STORE beat without net_wr_last");
      end
    end

    if (rd_offered && net_rd_ready === 1'b1)
      void'(rd_queue.pop_front());
    rd_offered = core_active && !rd_hold && rd_queue.size() != 0;
    net_rd_valid = rd_offered;
    {net_rd_last, net_rd_data} = rd_offered ? rd_queue[0] : {1'b0, {4{$urandom}}};
  end

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  // irq is a register on ahb_hclk, so a change seen at a falling edge
  // happened at the rising edge before it
  always @(negedge ahb_hclk) begin
    if (ahb_active && $isunknown({ahb_hreadyout, ahb_hresp, irq}))
      fail("AHB response or irq unknown");
    if (irq === 1'b1 && !irq_level)
      irq_rises.push_back(bus_edge_ns);
    irq_level = irq === 1'b1;
  end

  function automatic void watch_irq();
    irq_rises.delete();
  endfunction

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

  task automatic wait_bus(int count);
    repeat (count) bus_step();
  endtask

  task automatic wait_core(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // A long wait is one delay, then falling edges up to the time
  task automatic wait_until(real time_ns);
    if (time_ns - $realtime > 100.0 * core_period_ns)
      #(time_ns - $realtime - 10.0 * core_period_ns);
    while ($realtime < time_ns)
      @(negedge core_clk);
  endtask

  function automatic void set_transfer(int index, bit write, logic [11:0] offset, logic [31:0] data = '0);
    seq_write[index] = write;
    seq_addr[index] = {$urandom_range(0, 1) ? 20'h0 : 20'($urandom), offset};
    seq_wdata[index] = data;
    seq_rdata[index] = '0;
    seq_resp[index] = 1'b0;
  endfunction

  // Transfers 0 to count-1 back to back. A transfer is taken at the rising
  // edge at which ahb_hreadyout returns to 1, which the master sees at the
  // falling edge after it.
  task automatic bus_run(int count, bit now = 1'b0);
    int address_index;
    int data_index;
    int waits;

    address_index = 0;
    data_index = -1;
    waits = 0;
    if (!now)
      bus_step();
    forever begin
      if (address_index < count) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = seq_addr[address_index];
        ahb_hwrite = seq_write[address_index];
        ahb_hsize = 3'd2;
        ahb_hburst = $urandom;
        ahb_hprot = $urandom;
      end else begin
        bus_idle();
      end
      ahb_hwdata = (data_index >= 0 && seq_write[data_index]) ? seq_wdata[data_index] : $urandom;

      if (ahb_hreadyout === 1'b1) begin
        if (data_index >= 0) begin
          seq_rdata[data_index] = ahb_hrdata;
          seq_resp[data_index] = ahb_hresp;
          seq_taken[data_index] = bus_edge_ns;
        end
        waits = 0;
        data_index = -1;
        if (address_index < count) begin
          data_index = address_index;
          address_index++;
        end else begin
          break;
        end
      end else if (++waits > AHB_WAIT_LIMIT) begin
        fail("AHB transfer held beyond the wait limit");
        finish_bench();
      end
      bus_step();
    end
  endtask

  task automatic write_register(logic [11:0] offset, logic [31:0] data, output real taken_ns);
    set_transfer(0, 1'b1, offset, data);
    bus_run(1);
    if (seq_resp[0])
      fail($sformatf("ERROR response writing offset %h", offset));
    taken_ns = seq_taken[0];
  endtask

  task automatic write_checked(logic [11:0] offset, logic [31:0] data);
    real taken_ns;
    write_register(offset, data, taken_ns);
  endtask

  task automatic read_register(logic [11:0] offset, output logic [31:0] data);
    set_transfer(0, 1'b0, offset);
    bus_run(1);
    if (seq_resp[0])
      fail($sformatf("ERROR response reading offset %h", offset));
    data = seq_rdata[0];
  endtask

  task automatic expect_register(logic [11:0] offset, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(offset, data);
    if (data !== expected)
      fail($sformatf("%s: offset %h reads %h, expected %h", what, offset, data, expected));
  endtask

  // CMD_LO and CMD_HI back to back; the push is taken with CMD_HI
  task automatic push_command(logic [63:0] command, output real taken_ns);
    set_transfer(0, 1'b1, REG_CMD_LO, command[31:0]);
    set_transfer(1, 1'b1, REG_CMD_HI, command[63:32]);
    bus_run(2);
    if (seq_resp[0] || seq_resp[1])
      fail($sformatf("ERROR response pushing command %h", command));
    taken_ns = seq_taken[1];
  endtask

  task automatic push_checked(logic [63:0] command);
    real taken_ns;
    push_command(command, taken_ns);
  endtask

  task automatic write_limit(int unsigned value, output real taken_ns);
    write_register(REG_WATCHDOG, value, taken_ns);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic wait_core_out_of_reset();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      if (++polls > 200) begin
        fail("STATUS.CORE_RESET stays 1");
        finish_bench();
      end
    end while (status[STATUS_CORE_RESET]);
  endtask

  task automatic power_up();
    wait_core(24);
    bus_step();
    ahb_hresetn = 1'b1;
    ahb_active = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_active = 1'b1;
    wait_core_out_of_reset();
  endtask

  // Asserted at a falling edge of core_clk; the read stream forgets its
  // beats, because the core drops what it had not taken
  task automatic core_reset_start();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_active = 1'b0;
    rd_queue.delete();
    rd_hold = 1'b0;
  endtask

  task automatic core_reset_end();
    bus_step();
    core_rst_n = 1'b1;
    core_active = 1'b1;
    wr_valid_seen = 1'b0;
  endtask

  // Released for the next rising edge, whose time is returned
  task automatic ahb_reset_pulse(int length, output real release_ns);
    bus_step();
    ahb_active = 1'b0;
    ahb_hresetn = 1'b0;
    bus_idle();
    wait_bus(length - 1);
    bus_step();
    ahb_hresetn = 1'b1;
    ahb_active = 1'b1;
    release_ns = bus_edge_ns + bus_period_ns;
    done_expected = 0;
  endtask

  // ===========================================================================
  // Stalls and reports
  // ===========================================================================

  // A LOAD whose one beat is held back, then a BARRIER that waits for it.
  // The BARRIER begins when its push is taken or up to ALLOWANCE cycles
  // later, the margin that a test at the ports must give a wait.
  task automatic stall_begin(output real pushed_ns);
    rd_hold = 1'b1;
    rd_queue.push_back({1'b1, {4{$urandom}}});
    push_checked(COMMAND_LOAD);
    push_command(COMMAND_BARRIER, pushed_ns);
  endtask

  // The held beat lets the BARRIER complete; a NOTIFY behind it is counted
  task automatic stall_end();
    logic [31:0] done;
    int unsigned deadline;

    rd_hold = 1'b0;
    push_checked(COMMAND_NOTIFY);
    done_expected++;
    deadline = cycle + 4000;
    do
      read_register(REG_DONE_COUNT, done);
    while (longint'(done) != done_expected && cycle < deadline);
    if (longint'(done) != done_expected)
      fail($sformatf("barrier not completed by its beat: DONE_COUNT %0d, expected %0d", done, done_expected));
    write_checked(REG_IRQ_STATUS, 32'h1);
  endtask

  // A report of a command that began from begin_low to begin_high under a
  // LIMIT that the core holds is made at the edge LIMIT + 1 cycles after
  // the beginning, reaches IRQ_STATUS[1] at most 4 ahb_hclk cycles later,
  // and irq one cycle after that
  function automatic real rise_earliest(real begin_low, int unsigned limit);
    return begin_low + real'(limit + 1) * core_period_ns + bus_period_ns;
  endfunction

  function automatic real rise_latest(real begin_high, int unsigned limit);
    return begin_high + real'(limit + 1) * core_period_ns + 5.0 * bus_period_ns;
  endfunction

  function automatic real begin_latest(real pushed_ns);
    return pushed_ns + real'(ALLOWANCE) * core_period_ns;
  endfunction

  // A LIMIT written while its command waits past it: it reaches the core at
  // most 1 ahb_hclk and 4 core_clk cycles after it is taken, and reports
  // at the next edge
  function automatic real rearm_latest(real taken_ns);
    return taken_ns + bus_period_ns + 5.0 * core_period_ns + 5.0 * bus_period_ns;
  endfunction

  task automatic expect_rise(real low_ns, real high_ns, string what);
    while ($realtime < high_ns + bus_period_ns && irq_rises.size() == 0)
      bus_step();
    if (irq_rises.size() == 0)
      fail($sformatf("%s: irq not raised by %.1f ns", what, high_ns));
    else if (irq_rises[0] < low_ns - 0.01 || irq_rises[0] > high_ns + 0.01)
      fail($sformatf("%s: irq rose at %.1f ns, expected from %.1f to %.1f ns", what, irq_rises[0], low_ns, high_ns));
  endtask

  task automatic expect_quiet(real until_ns, string what);
    while ($realtime < until_ns)
      bus_step();
    if (irq_rises.size() != 0)
      fail($sformatf("%s: irq rose at %.1f ns", what, irq_rises[0]));
  endtask

  // Clears IRQ_STATUS[1] and sees STATUS follow
  task automatic clear_stall(logic [31:0] status_after);
    write_checked(REG_IRQ_STATUS, 32'h2);
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after its clear");
    expect_register(REG_STATUS, status_after, "STATUS after IRQ_STATUS[1] was cleared");
  endtask

  // ===========================================================================
  // A held command is reported once across AHB resets
  // ===========================================================================

  // After ahb_hresetn the core gets a limit of 0, so a BARRIER that was
  // reported and stays held is not reported again until the host writes
  // LIMIT again. Each round reports the BARRIER anew, lets the report
  // settle, and resets the AHB domain.
  task automatic test_reported_once();
    localparam int LIMIT = 60;
    int lengths [4] = '{2, 3, 7, 40};
    logic [31:0] data;
    real pushed_ns;
    real taken_ns;
    real release_ns;

    write_checked(REG_IRQ_ENABLE, 32'h2);
    write_limit(LIMIT, taken_ns);
    watch_irq();
    stall_begin(pushed_ns);
    expect_rise(rise_earliest(pushed_ns, LIMIT), rise_latest(begin_latest(pushed_ns), LIMIT), "first report");
    expect_register(REG_STATUS, 32'hC, "STATUS with the report");
    clear_stall(32'h4);
    watch_irq();
    expect_quiet($realtime + 200.0 * core_period_ns, "held BARRIER after its report was cleared");

    foreach (lengths[round]) begin
      // A new LIMIT reports the held BARRIER again at once
      if (round > 0) begin
        write_checked(REG_IRQ_ENABLE, 32'h2);
        watch_irq();
        write_limit(LIMIT, taken_ns);
        expect_rise(taken_ns + bus_period_ns, rearm_latest(taken_ns), "report after LIMIT was written again");
        expect_register(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS with the report");
        if (round % 2 == 0)
          clear_stall(32'h4);
      end
      wait_bus(24);

      $display("round %0d: AHB reset for %0d cycles with the reported BARRIER held", round, lengths[round]);
      ahb_reset_pulse(lengths[round], release_ns);

      // The first cycle after the release, then IRQ_ENABLE[1] set, so
      // that irq shows a report as soon as one arrives
      set_transfer(0, 1'b0, REG_STATUS);
      set_transfer(1, 1'b1, REG_IRQ_ENABLE, 32'h2);
      bus_run(2, 1'b1);
      if (seq_resp[0] || (seq_rdata[0] !== 32'h4 && seq_rdata[0] !== 32'h5))
        fail($sformatf("STATUS in the first cycle after the AHB reset: response %b value %h, expected 4 or 5",
                       seq_resp[0], seq_rdata[0]));
      watch_irq();
      for (int poll = 0; poll < 12; poll++) begin
        read_register(REG_IRQ_STATUS, data);
        if (data !== 32'h0)
          fail($sformatf("IRQ_STATUS %h %.1f ns after the AHB reset: the held BARRIER was reported again",
                         data, $realtime - release_ns));
        wait_bus(4);
      end
      expect_quiet($realtime + 400.0 * core_period_ns, "held BARRIER after the AHB reset");
      expect_register(REG_STATUS, 32'h4, "STATUS after the AHB reset");
      expect_register(REG_WATCHDOG, 32'h0, "WATCHDOG after the AHB reset");
      expect_register(REG_DONE_COUNT, 32'h0, "DONE_COUNT after the AHB reset");
    end

    // The held BARRIER still keeps its count: a LIMIT reports it at once
    watch_irq();
    write_limit(LIMIT, taken_ns);
    expect_rise(taken_ns + bus_period_ns, rearm_latest(taken_ns), "report after the last AHB reset");
    clear_stall(32'h4);
    write_limit(0, taken_ns);
    stall_end();
  endtask

  // ===========================================================================
  // A stall report and a completion in the same cycle
  // ===========================================================================

  // A NOTIFY waits behind a one-row STORE whose beat the bench holds, so the
  // NOTIFY is reported while it waits for the drain and completes a set
  // time after the beat is taken. The hold moves one core cycle at a time,
  // which carries the completion across the report's ahb_hclk edge.
  // IRQ_STATUS is read back to back throughout: each read returns both bits
  // as they stood before its cycle.
  task automatic test_report_completion();
    localparam int LIMIT       = 30;
    localparam int FIRST_HOLD  = 4;
    localparam int LAST_HOLD   = 48;
    localparam int READS       = 44;
    real pushed_ns;
    real taken_ns;
    real report_ns;
    real done_after;
    real done_high;
    real wait_low;
    int first_done;
    int reports;
    int bracketed;
    logic [31:0] done;
    bit expected_stall;

    write_checked(REG_IRQ_ENABLE, 32'h2);
    write_limit(LIMIT, taken_ns);
    reports = 0;
    bracketed = 0;

    for (int hold = FIRST_HOLD; hold <= LAST_HOLD; hold++) begin
      wr_gate = 1'b1;
      wr_valid_seen = 1'b0;
      watch_irq();
      push_checked(COMMAND_STORE);
      push_command(COMMAND_NOTIFY, pushed_ns);
      done_expected++;

      for (int index = 0; index < READS; index++)
        set_transfer(index, 1'b0, REG_IRQ_STATUS);
      fork
        begin
          while (!wr_valid_seen)
            @(negedge core_clk);
          wait_core(hold);
          wr_gate = 1'b0;
        end
        bus_run(READS);
      join

      // The completion: the first read that shows bit 0 brackets its edge
      first_done = -1;
      for (int index = 0; index < READS; index++) begin
        if (first_done < 0 && seq_rdata[index][IRQ_DONE])
          first_done = index;
        if (first_done >= 0 && !seq_rdata[index][IRQ_DONE])
          fail($sformatf("hold %0d: IRQ_STATUS[0] fell without a clear at read %0d", hold, index));
      end
      if (first_done <= 0) begin
        fail($sformatf("hold %0d: completion not seen within %0d reads (first at %0d)", hold, READS, first_done));
        continue;
      end
      done_after = seq_taken[first_done - 1] - bus_period_ns;
      done_high = seq_taken[first_done] - bus_period_ns;

      // The report: irq rises one cycle after its edge. Every read taken
      // after that edge shows bit 1, and no read before it.
      if (irq_rises.size() > 1)
        fail($sformatf("hold %0d: irq rose %0d times", hold, irq_rises.size()));
      report_ns = irq_rises.size() != 0 ? irq_rises[0] - bus_period_ns : 1.0e12;
      for (int index = 0; index < READS; index++) begin
        expected_stall = seq_taken[index] - bus_period_ns > report_ns - 0.01;
        if (seq_rdata[index][IRQ_STALL] !== expected_stall)
          fail($sformatf("hold %0d: read taken at %.1f ns shows IRQ_STATUS[1] %b, report at %.1f ns",
                         hold, seq_taken[index], seq_rdata[index][IRQ_STALL], report_ns));
      end

      // The NOTIFY ends only after the AHB domain counted it, and began no
      // later than its push and the STORE's beat allow. A wait sure to be
      // LIMIT + 8 cycles or more must be reported.
      wait_low = (done_after - (wr_valid_ns > begin_latest(pushed_ns) ? wr_valid_ns : begin_latest(pushed_ns)))
                 / core_period_ns;
      if (wait_low >= real'(LIMIT + ALLOWANCE) && irq_rises.size() == 0)
        fail($sformatf("hold %0d: NOTIFY waited at least %.0f cycles and was not reported", hold, wait_low));

      if (irq_rises.size() != 0) begin
        reports++;
        if (report_ns > done_after + 0.01 && report_ns < done_high + 0.01)
          bracketed++;
      end
      $display("hold %0d: completion after %.1f and by %.1f ns, report %s", hold, done_after, done_high,
               irq_rises.size() != 0 ? $sformatf("at %.1f ns", report_ns) : "none");

      // Both causes stand, and each is cleared on its own
      expected_stall = irq_rises.size() != 0;
      expect_register(REG_IRQ_STATUS, {30'h0, expected_stall, 1'b1}, "IRQ_STATUS after the completion");
      expect_register(REG_STATUS, {28'h0, expected_stall, 3'h4}, "STATUS after the completion");
      if (hold % 2 == 0) begin
        write_checked(REG_IRQ_STATUS, 32'h1);
        expect_register(REG_IRQ_STATUS, {30'h0, expected_stall, 1'b0}, "IRQ_STATUS after clearing bit 0");
        write_checked(REG_IRQ_STATUS, 32'h2);
      end else begin
        write_checked(REG_IRQ_STATUS, 32'h2);
        expect_register(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after clearing bit 1");
        write_checked(REG_IRQ_STATUS, 32'h1);
      end
      expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after both clears");
      read_register(REG_DONE_COUNT, done);
      if (longint'(done) != done_expected)
        fail($sformatf("hold %0d: DONE_COUNT %0d, expected %0d", hold, done, done_expected));
      if (wr_taken != hold - FIRST_HOLD + 1)
        fail($sformatf("hold %0d: %0d STORE beats taken, expected %0d", hold, wr_taken, hold - FIRST_HOLD + 1));
    end

    $display("%0d of %0d NOTIFY commands reported, %0d of the reports within the edges that bracket the completion",
             reports, LAST_HOLD - FIRST_HOLD + 1, bracketed);
    if (bracketed == 0)
      fail("no report reached IRQ_STATUS in the cycle of a completion: the case was not reached");
    write_limit(0, taken_ns);
  endtask

  // ===========================================================================
  // core_rst_n where a report may be lost
  // ===========================================================================

  // The BARRIER is stalled again and again, and core_rst_n falls one core
  // cycle later each time, from well before its report to after the report
  // has reached IRQ_STATUS. A report made 4 ahb_hclk cycles or more before
  // the fall must arrive, and none can before the BARRIER has waited LIMIT
  // cycles. In between the report may be lost. Whatever happened, the bit
  // survives the reset, and after it the core gets LIMIT again.
  task automatic test_core_reset_window();
    localparam int LIMIT = 40;
    localparam int TRIALS = 40;
    real pushed_ns;
    real taken_ns;
    real offset_ns;
    real fall_ns;
    real report_low;
    real report_high;
    real during_ns;
    int delivered;
    int lost;
    int free_trials;
    bit must_report;
    logic [31:0] data;

    write_checked(REG_IRQ_ENABLE, 32'h2);
    write_limit(LIMIT, taken_ns);

    // Calibration: the time from the push to the rise of irq
    watch_irq();
    stall_begin(pushed_ns);
    expect_rise(rise_earliest(pushed_ns, LIMIT), rise_latest(begin_latest(pushed_ns), LIMIT), "calibration report");
    offset_ns = irq_rises.size() != 0 ? irq_rises[0] - pushed_ns : real'(LIMIT) * core_period_ns;
    clear_stall(32'h4);
    core_reset_start();
    wait_core(20);
    core_reset_end();
    wait_core_out_of_reset();

    delivered = 0;
    lost = 0;
    free_trials = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      watch_irq();
      stall_begin(pushed_ns);
      wait_until(pushed_ns + offset_ns - 9.0 * bus_period_ns + real'(trial) * core_period_ns);
      core_reset_start();
      fall_ns = $realtime;

      // The report can be made until the reset takes effect, by the fourth
      // cycle after the fall, and reaches the register 4 ahb_hclk cycles later
      report_low = pushed_ns + real'(LIMIT + 1) * core_period_ns;
      report_high = begin_latest(pushed_ns) + real'(LIMIT + 1) * core_period_ns;
      must_report = report_high + 4.0 * bus_period_ns <= fall_ns;

      wait_core(20);
      read_register(REG_IRQ_STATUS, data);
      during_ns = seq_taken[0];
      core_reset_end();
      wait_core_out_of_reset();
      wait_bus(30);

      if (irq_rises.size() > 1)
        fail($sformatf("trial %0d: irq rose %0d times", trial, irq_rises.size()));
      if (irq_rises.size() != 0 && irq_rises[0] > fall_ns + 4.0 * core_period_ns + 5.0 * bus_period_ns + 0.01)
        fail($sformatf("trial %0d: irq rose at %.1f ns, after the core reset at %.1f ns", trial, irq_rises[0], fall_ns));
      if (must_report && irq_rises.size() == 0)
        fail($sformatf("trial %0d: report made by %.1f ns lost by the core reset at %.1f ns", trial, report_high, fall_ns));
      if (fall_ns + 4.0 * core_period_ns < report_low && irq_rises.size() != 0)
        fail($sformatf("trial %0d: report before the BARRIER waited LIMIT cycles", trial));
      if (!must_report && fall_ns + 4.0 * core_period_ns >= report_low) begin
        free_trials++;
        if (irq_rises.size() != 0)
          delivered++;
        else
          lost++;
      end

      // The bit as the reports left it, kept through and after the reset
      if (data[IRQ_STALL] !== (irq_rises.size() != 0 && irq_rises[0] < during_ns + 0.01))
        fail($sformatf("trial %0d: IRQ_STATUS %h during the core reset, irq rose %0d times", trial, data, irq_rises.size()));
      expect_register(REG_IRQ_STATUS, {30'h0, irq_rises.size() != 0, 1'b0}, "IRQ_STATUS after the core reset");
      expect_register(REG_STATUS, {28'h0, irq_rises.size() != 0, 3'h4}, "STATUS after the core reset");
      expect_register(REG_WATCHDOG, LIMIT, "WATCHDOG after the core reset");
      if (irq !== (irq_rises.size() != 0))
        fail($sformatf("trial %0d: irq %b after the core reset", trial, irq));
      if (irq_rises.size() != 0)
        clear_stall(32'h4);
    end
    $display("core reset in the window of a report: %0d of %0d trials, %0d reports delivered and %0d lost",
             free_trials, TRIALS, delivered, lost);
    if (free_trials == 0)
      fail("no core reset fell in the window where a report may be lost");

    // The core holds LIMIT again, so a new stall is reported on time
    watch_irq();
    stall_begin(pushed_ns);
    expect_rise(rise_earliest(pushed_ns, LIMIT), rise_latest(begin_latest(pushed_ns), LIMIT), "report after the trials");
    clear_stall(32'h4);
    write_limit(0, taken_ns);
    stall_end();
  endtask

  // ===========================================================================
  // A late report after ahb_hresetn
  // ===========================================================================

  // ahb_hresetn falls one core cycle later in each trial, across the report
  // of a held BARRIER. A report that reached IRQ_STATUS before the reset is
  // not delivered again. One still on its way may set the bit up to 24
  // ahb_hclk cycles after the release, never later, and irq stays low until
  // the host sets IRQ_ENABLE[1]. The held BARRIER keeps its count.
  task automatic test_late_report();
    localparam int LIMIT = 40;
    localparam int TRIALS = 36;
    localparam int READS = 20;
    real pushed_ns;
    real taken_ns;
    real offset_ns;
    real reset_ns;
    real release_ns;
    real settle_ns;
    bit delivered_early;
    bit stall_bit;
    int late;
    int early;
    logic [31:0] status;

    // Calibration: the time from the push to the rise of irq
    write_checked(REG_IRQ_ENABLE, 32'h2);
    write_limit(LIMIT, taken_ns);
    watch_irq();
    stall_begin(pushed_ns);
    expect_rise(rise_earliest(pushed_ns, LIMIT), rise_latest(begin_latest(pushed_ns), LIMIT), "calibration report");
    offset_ns = irq_rises.size() != 0 ? irq_rises[0] - pushed_ns : real'(LIMIT) * core_period_ns;
    clear_stall(32'h4);
    write_limit(0, taken_ns);
    stall_end();

    late = 0;
    early = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      write_checked(REG_IRQ_ENABLE, 32'h2);
      write_limit(LIMIT, taken_ns);
      watch_irq();
      stall_begin(pushed_ns);
      wait_until(pushed_ns + offset_ns - 8.0 * bus_period_ns + real'(trial) * core_period_ns - bus_period_ns);
      ahb_reset_pulse(2 + trial % 3, release_ns);
      reset_ns = release_ns - real'(2 + trial % 3) * bus_period_ns;
      delivered_early = irq_rises.size() != 0 && irq_rises[0] < reset_ns + 0.01;
      if (delivered_early)
        early++;
      watch_irq();

      // First cycle after the release, then IRQ_STATUS back to back
      set_transfer(0, 1'b0, REG_STATUS);
      for (int index = 1; index < READS; index++)
        set_transfer(index, 1'b0, REG_IRQ_STATUS);
      bus_run(READS, 1'b1);
      status = seq_rdata[0];
      if (seq_resp[0] || (status & 32'hFFFF_FFF2) != 32'h0 || !status[STATUS_QUEUE_EMPTY])
        fail($sformatf("trial %0d: STATUS in the first cycle after the AHB reset: response %b value %h, expected 4, 5, C or D",
                       trial, seq_resp[0], status));

      // A bit set after the release stays set; a read whose cycle starts 24
      // ahb_hclk cycles or more after the release shows the final value
      settle_ns = release_ns + 24.0 * bus_period_ns;
      stall_bit = seq_rdata[READS - 1][IRQ_STALL];
      if (seq_taken[READS - 1] - bus_period_ns < settle_ns)
        fail("late report: the reads end before the bit has settled");
      for (int index = 1; index < READS; index++) begin
        if (index > 1 && seq_rdata[index - 1][IRQ_STALL] && !seq_rdata[index][IRQ_STALL])
          fail($sformatf("trial %0d: IRQ_STATUS[1] fell without a clear", trial));
        if (seq_taken[index] - bus_period_ns > settle_ns && seq_rdata[index][IRQ_STALL] !== stall_bit)
          fail($sformatf("trial %0d: IRQ_STATUS[1] set %.1f ns after the release of the AHB reset",
                         trial, seq_taken[index] - release_ns));
      end
      if (delivered_early && stall_bit)
        fail($sformatf("trial %0d: report delivered before the AHB reset delivered again after it", trial));
      if (stall_bit)
        late++;
      $display("trial %0d: AHB reset at %.1f ns, %.1f ns after the push; report %s", trial, reset_ns,
               reset_ns - pushed_ns, delivered_early ? "before the reset" : stall_bit ? "after the release" : "none");

      // Registers after the reset, and irq low until IRQ_ENABLE[1] is set
      expect_register(REG_STATUS, {28'h0, stall_bit, 3'h4}, "STATUS after the AHB reset");
      expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the AHB reset");
      expect_register(REG_WATCHDOG, 32'h0, "WATCHDOG after the AHB reset");
      if (irq_rises.size() != 0 || irq !== 1'b0)
        fail($sformatf("trial %0d: irq raised with IRQ_ENABLE clear", trial));
      write_register(REG_IRQ_ENABLE, 32'h2, taken_ns);
      bus_step();
      if (irq !== stall_bit || (stall_bit && (irq_rises.size() != 1 || irq_rises[0] > taken_ns + bus_period_ns + 0.01)))
        fail($sformatf("trial %0d: irq %b one cycle after IRQ_ENABLE[1] was set, IRQ_STATUS[1] %b", trial, irq, stall_bit));
      if (stall_bit)
        clear_stall(32'h4);

      // The held BARRIER kept its count: LIMIT reports it at once
      watch_irq();
      write_limit(LIMIT, taken_ns);
      expect_rise(taken_ns + bus_period_ns, rearm_latest(taken_ns), "held BARRIER after the AHB reset");
      clear_stall(32'h4);
      write_limit(0, taken_ns);
      stall_end();
    end
    $display("AHB reset across a report: %0d of %0d trials delivered it before the reset, %0d after the release",
             early, TRIALS, late);
    if (late == 0)
      fail("no report arrived after the release of the AHB reset: the case was not reached");
  endtask

  // ===========================================================================
  // A waiting command dropped by ahb_hresetn
  // ===========================================================================

  // STORE A holds the drain, since the bench holds its beat, and STORE B
  // waits for it. The AHB reset drops B with most of LIMIT waited. Its
  // count ends with it, so nothing is reported until STORE C, pushed after
  // the reset, has waited LIMIT cycles of its own.
  task automatic test_dropped_command();
    localparam int LIMIT = 400;
    real pushed_ns;
    real taken_ns;
    real release_ns;
    int unsigned deadline;

    write_checked(REG_IRQ_ENABLE, 32'h2);
    write_limit(LIMIT, taken_ns);
    wr_gate = 1'b1;
    wr_valid_seen = 1'b0;
    watch_irq();
    push_checked(COMMAND_STORE);
    push_command(COMMAND_STORE, pushed_ns);
    wait_until(pushed_ns + real'(LIMIT - 60) * core_period_ns);
    if (irq_rises.size() != 0)
      fail("STORE B reported before it waited LIMIT cycles");
    if (!wr_valid_seen)
      fail("STORE A sent no beat");
    $display("AHB reset with STORE B waiting for %.0f cycles", ($realtime - pushed_ns) / core_period_ns);
    ahb_reset_pulse(3, release_ns);

    // Nothing waits after the reset, so the same LIMIT reports nothing
    write_checked(REG_IRQ_ENABLE, 32'h2);
    watch_irq();
    write_limit(LIMIT, taken_ns);
    expect_quiet(taken_ns + real'(2 * LIMIT) * core_period_ns, "no command held after the AHB reset");
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS with nothing held");

    // STORE C waits for the drain from its own beginning
    watch_irq();
    push_command(COMMAND_STORE, pushed_ns);
    expect_rise(rise_earliest(pushed_ns, LIMIT), rise_latest(begin_latest(pushed_ns), LIMIT), "report of STORE C");
    clear_stall(32'h4);

    // A completes and C follows, B never
    wr_gate = 1'b0;
    push_checked(COMMAND_NOTIFY);
    done_expected++;
    deadline = cycle + 4000;
    while (wr_taken < 2 && cycle < deadline)
      @(negedge core_clk);
    wait_core(200);
    if (wr_taken != 2)
      fail($sformatf("%0d STORE beats after the AHB reset dropped STORE B, expected 2", wr_taken));
    expect_register(REG_DONE_COUNT, 32'h1, "DONE_COUNT after the NOTIFY behind STORE C");
    write_checked(REG_IRQ_STATUS, 32'h1);
    write_limit(0, taken_ns);
  endtask

  // ===========================================================================
  // The wait count at the end of its range
  // ===========================================================================

  // A BARRIER held past 2^20 cycles. It is reported when it has waited
  // LIMIT = 1,048,575 cycles and once only. Beyond that the count stays at
  // the end of its range, so the same LIMIT written again reports it at
  // once, where a count that had wrapped would stay below it.
  task automatic test_saturation();
    real pushed_ns;
    real taken_ns;

    write_checked(REG_IRQ_ENABLE, 32'h2);
    write_limit(LIMIT_MAX, taken_ns);
    watch_irq();
    stall_begin(pushed_ns);
    wait_until(pushed_ns + real'(LIMIT_MAX - 4 * ALLOWANCE) * core_period_ns);
    if (irq_rises.size() != 0)
      fail($sformatf("BARRIER reported at %.1f ns, before it waited LIMIT cycles", irq_rises[0]));
    expect_rise(rise_earliest(pushed_ns, LIMIT_MAX), rise_latest(begin_latest(pushed_ns), LIMIT_MAX),
                "report at the largest LIMIT");
    write_checked(REG_IRQ_STATUS, 32'h2);
    watch_irq();

    // Past the range of the count, and reported once all the while
    wait_until(pushed_ns + real'(LIMIT_MAX + 2000) * core_period_ns);
    if (irq_rises.size() != 0)
      fail($sformatf("BARRIER reported again at %.1f ns", irq_rises[0]));
    write_limit(LIMIT_MAX, taken_ns);
    expect_rise(taken_ns + bus_period_ns, rearm_latest(taken_ns), "report of a wait beyond the range of LIMIT");
    clear_stall(32'h4);
    write_limit(0, taken_ns);
    stall_end();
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
    rd_hold = 1'b0;
    rd_offered = 1'b0;
    wr_gate = 1'b0;
    wr_taken = 0;
    wr_valid_ns = 0.0;
    wr_valid_seen = 1'b0;
    irq_level = 1'b0;
    done_expected = 0;
    core_period_ns = 0.8333;
    bus_period_ns = 2.5;
    core_edge_ns = 0.0;
    bus_edge_ns = 0.0;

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
      test_name = "reported_once";
    cycle_limit = test_name == "saturation" ? 1_200_000 : 150_000;
    $display("watchdog bench: test %s, seed %0d, periods %.4f and %.4f ns", test_name, seed, period_ns, ahb_period_ns);

    power_up();
    case (test_name)
      "reported_once":     test_reported_once();
      "report_completion": test_report_completion();
      "core_reset_window": test_core_reset_window();
      "late_report":       test_late_report();
      "dropped_command":   test_dropped_command();
      "saturation":        test_saturation();
      default:             fail($sformatf("unknown test %s", test_name));
    endcase

    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS at the end");
    $display("%0d cycles", cycle);
    finish_bench();
  end

endmodule
