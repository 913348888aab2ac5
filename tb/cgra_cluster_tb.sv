// -----------------------------------------------------------------------------
// cgra_cluster_tb.sv : self-checking testbench of the cluster
// -----------------------------------------------------------------------------
module cgra_cluster_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cgra_pkg::*;
  import cgra_tb_pkg::*;

  localparam int RECORD_LIMIT    = 32768;
  localparam int CYCLE_LIMIT     = 400000;
  localparam int SECTION_TIMEOUT = 60000;
  localparam int AHB_WAIT_LIMIT  = 4000;
  localparam int ERROR_PRINTS    = 20;
  localparam int COMMAND_LIMIT   = 256;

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

  // The cluster is the only slave on its bus
  assign ahb_hready = ahb_hreadyout;

  // ===========================================================================
  // Bench state
  // ===========================================================================

  real          period_ns;
  real          ahb_period_ns;
  int unsigned  seed;
  string        test_name;
  logic [143:0] records [0:RECORD_LIMIT-1];
  int           record_index;
  int           section_index;

  int unsigned  cycle;
  int           errors;
  bit           core_active;
  bit           ahb_active;
  bit           core_in_reset;

  // Network read stream source
  logic [128:0] rd_queue [$];
  bit           rd_hold;
  bit           rd_refused;
  bit           beats_preloaded;
  bit           stream_reported;
  int           rd_mode;
  int unsigned  rd_accepted;
  int unsigned  rd_first_cycle;
  int unsigned  rd_last_cycle;

  // Network write stream sink
  logic [129:0] wr_expect [$];
  int           wr_mode;
  int unsigned  wr_received;
  int unsigned  wr_base;
  int unsigned  wr_limit;
  int unsigned  wr_cycles [$];
  int unsigned  wr_last_cycles [$];
  bit           wr_stalled;
  logic [128:0] wr_stalled_beat;

  // AHB transfers in flight
  bit           seq_write [COMMAND_LIMIT];
  logic [31:0]  seq_addr  [COMMAND_LIMIT];
  logic [31:0]  seq_wdata [COMMAND_LIMIT];
  logic [2:0]   seq_size  [COMMAND_LIMIT];
  logic [1:0]   seq_trans [COMMAND_LIMIT];
  bit           seq_sel   [COMMAND_LIMIT];
  logic [31:0]  seq_rdata [COMMAND_LIMIT];
  bit           seq_resp  [COMMAND_LIMIT];
  int           seq_waits [COMMAND_LIMIT];
  real          seq_taken_ns [COMMAND_LIMIT];
  real          seq_address_ns [COMMAND_LIMIT];

  // AHB bus monitor
  bit           bus_previous_ready;
  bit           bus_error_first;

  // Completion counting
  longint       done_expected;
  int           irq_enable_value;
  int           episode;
  bit           held_reset;
  bit           push_now;

  // Watchdog
  int unsigned  limit_value;
  bit           wait_measured;
  int           measured_wait;
  int           irq_enable_saved;
  real          rd_taken_ns;
  real          wr_taken_ns [$];
  bit           irq_watch;
  bit           irq_seen;
  int           irq_rises;
  int           irq_falls;
  real          irq_rise_ns;
  real          irq_fall_ns;

  // ===========================================================================
  // Clocks and reporting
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

  // The simulator rounds each half period to its precision, so the
  // watchdog's bounds use the periods as they run
  real          core_period_ns;
  real          ahb_edge_ns;
  real          core_edge_ns;
  real          bus_period_ns;

  always @(posedge core_clk) begin
    if (core_edge_ns > 0.0)
      core_period_ns = $realtime - core_edge_ns;
    core_edge_ns = $realtime;
  end

  always @(posedge ahb_hclk) begin
    if (ahb_edge_ns > 0.0)
      bus_period_ns = $realtime - ahb_edge_ns;
    ahb_edge_ns = $realtime;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR %.1f ns cycle %0d section %0d: %s", $realtime, cycle, section_index, message);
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
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: cycle limit reached");
      finish_bench();
    end
  end

  // ===========================================================================
  // Network streams
  // ===========================================================================

  function automatic bit rd_offer();
    case (rd_mode)
      1:       return (cycle % 4) == 0;
      2:       return $urandom_range(0, 99) < 60;
      default: return 1'b1;
    endcase
  endfunction

  // Mode 3 leaves ready low for 208 of every 256 cycles, and mode 4 takes
  // beats up to wr_limit only
  function automatic bit wr_accept();
    case (wr_mode)
      2:       return $urandom_range(0, 99) < 55;
      3:       return (cycle % 256) < 48 && $urandom_range(0, 99) < 75;
      4:       return wr_received < wr_limit;
      default: return 1'b1;
    endcase
  endfunction

  function automatic void watch_write_stream();
    logic [129:0] expected;
    if (wr_stalled && (net_wr_valid !== 1'b1 || {net_wr_last, net_wr_data} !== wr_stalled_beat))
      fail("net_wr beat changed while net_wr_ready was 0");
    wr_stalled = 1'b0;
    if (net_wr_valid !== 1'b1)
      return;
    if (!net_wr_ready) begin
      wr_stalled = 1'b1;
      wr_stalled_beat = {net_wr_last, net_wr_data};
      return;
    end
    wr_received++;
    wr_cycles.push_back(cycle);
    wr_taken_ns.push_back($realtime + core_period_ns / 2.0);
    if (net_wr_last === 1'b1)
      wr_last_cycles.push_back(cycle);
    if (wr_expect.size() == 0) begin
      fail($sformatf("unexpected net_wr beat %h last %b", net_wr_data, net_wr_last));
      return;
    end
    expected = wr_expect.pop_front();
    if (net_wr_last !== expected[128])
      fail($sformatf("net_wr_last %b, expected %b", net_wr_last, expected[128]));
    if (!expected[129] && net_wr_data !== expected[127:0])
      fail($sformatf("net_wr beat %h, expected %h", net_wr_data, expected[127:0]));
  endfunction

  // Outputs are read and inputs driven at the falling edge of core_clk
  always @(negedge core_clk) begin
    if (core_active && $isunknown({net_rd_ready, net_wr_valid}))
      fail("net_rd_ready or net_wr_valid unknown");

    // Write stream: ready for the coming edge, then the beat it takes
    net_wr_ready = wr_accept();
    if (core_active)
      watch_write_stream();

    // Read stream: a beat refused at the last edge is offered again,
    // and one offered now is taken at the next edge if ready is 1 now
    if (!rd_refused || !core_active) begin
      net_rd_valid = 1'b0;
      net_rd_data = {$urandom, $urandom, $urandom, $urandom};
      net_rd_last = $urandom;
      if (core_active && !rd_hold && rd_queue.size() != 0 && rd_offer()) begin
        net_rd_valid = 1'b1;
        {net_rd_last, net_rd_data} = rd_queue[0];
      end
    end
    rd_refused = 1'b0;
    if (net_rd_valid && net_rd_ready === 1'b1) begin
      void'(rd_queue.pop_front());
      if (rd_accepted == 0)
        rd_first_cycle = cycle;
      rd_last_cycle = cycle;
      rd_taken_ns = $realtime + core_period_ns / 2.0;
      rd_accepted++;
    end else begin
      rd_refused = net_rd_valid;
    end
  end

  // While the core is in reset no stream moves
  always @(negedge core_clk) begin
    if (core_in_reset && net_rd_ready === 1'b1)
      fail("net_rd_ready is 1 during core reset");
    if (core_in_reset && net_wr_valid === 1'b1)
      fail("net_wr_valid is 1 during core reset");
  end

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  // Bus monitor: a data phase of an idle, busy or unselected transfer is a
  // zero-wait OKAY, and ERROR takes exactly two cycles
  always @(negedge ahb_hclk) begin
    if (ahb_active) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, irq}))
        fail("AHB response or irq unknown");
      // The bus still shows the address phase sampled at the last edge,
      // taken if the slave was ready in the cycle before
      if (bus_previous_ready && (!ahb_hsel || !ahb_htrans[1])
          && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail("idle, busy or unselected transfer not given a zero-wait OKAY");
      if (bus_error_first && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1))
        fail("ERROR response not followed by its second cycle");
      if (!bus_error_first && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)
        fail("ERROR response without its first cycle");
      bus_error_first = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
      bus_previous_ready = ahb_hreadyout === 1'b1;
    end else begin
      bus_previous_ready = 1'b1;
      bus_error_first = 1'b0;
    end
  end

  // irq comes from a register on ahb_hclk, so a change seen at a falling
  // edge happened at the rising edge before it
  always @(negedge ahb_hclk) begin
    if (irq_watch) begin
      if (irq === 1'b1 && !irq_seen) begin
        if (irq_rises == 0)
          irq_rise_ns = $realtime - bus_period_ns / 2.0;
        irq_rises++;
      end
      if (irq !== 1'b1 && irq_seen) begin
        if (irq_falls == 0)
          irq_fall_ns = $realtime - bus_period_ns / 2.0;
        irq_falls++;
      end
      irq_seen = irq === 1'b1;
    end
  end

  function automatic void watch_irq();
    irq_watch = 1'b1;
    irq_seen = irq === 1'b1;
    irq_rises = 0;
    irq_falls = 0;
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

  // The master drives just after the falling edge, so that the monitor
  // above sees the previous cycle first
  task automatic ahb_step();
    @(negedge ahb_hclk);
    #0.001;
  endtask

  // Runs transfers 0 to count-1 back to back, address phases overlapping
  // data phases
  task automatic ahb_run(int count, bit now = 1'b0);
    int address_index;
    int data_index;
    int waits;
    bit ready;
    bit first;

    address_index = 0;
    data_index = -1;
    waits = 0;
    first = 1'b1;
    while (address_index < count || data_index >= 0) begin
      if (!first || !now)
        ahb_step();
      first = 1'b0;

      // Address phase of this cycle
      if (address_index < count) begin
        ahb_hsel = seq_sel[address_index];
        ahb_htrans = seq_trans[address_index];
        ahb_haddr = seq_addr[address_index];
        ahb_hwrite = seq_write[address_index];
        ahb_hsize = seq_size[address_index];
        ahb_hburst = $urandom;
        ahb_hprot = $urandom;
      end else begin
        bus_idle();
      end

      // Write data of the transfer in its data phase
      ahb_hwdata = $urandom;
      if (data_index >= 0 && seq_write[data_index])
        ahb_hwdata = seq_wdata[data_index];

      ready = ahb_hreadyout === 1'b1;
      if (!ready) begin
        waits++;
        if (waits > AHB_WAIT_LIMIT) begin
          fail("AHB transfer held beyond the wait limit");
          finish_bench();
        end
        continue;
      end

      // The data phase ends and the address phase is taken at the next edge
      if (data_index >= 0) begin
        seq_rdata[data_index] = ahb_hrdata;
        seq_resp[data_index] = ahb_hresp;
        seq_waits[data_index] = waits;
        seq_taken_ns[data_index] = ahb_edge_ns;
      end
      waits = 0;
      data_index = -1;
      if (address_index < count) begin
        if (seq_sel[address_index] && seq_trans[address_index][1])
          data_index = address_index;
        seq_address_ns[address_index] = ahb_edge_ns + bus_period_ns;
        address_index++;
      end
    end
    ahb_step();
    bus_idle();
  endtask

  function automatic void set_transfer(int index, bit write, logic [31:0] addr, logic [31:0] wdata,
                                       logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10,
                                       bit sel = 1'b1);
    seq_write[index] = write;
    seq_addr[index] = addr;
    seq_wdata[index] = wdata;
    seq_size[index] = size;
    seq_trans[index] = trans;
    seq_sel[index] = sel;
    seq_resp[index] = 1'b0;
    seq_rdata[index] = '0;
    seq_waits[index] = 0;
  endfunction

  // Upper address bits are ignored, so they carry noise
  function automatic logic [31:0] address(logic [11:0] offset);
    return {$urandom_range(0, 1) ? 20'h0 : 20'($urandom), offset};
  endfunction

  task automatic ahb_write(logic [11:0] offset, logic [31:0] data, output bit resp);
    set_transfer(0, 1'b1, address(offset), data);
    ahb_run(1);
    resp = seq_resp[0];
  endtask

  task automatic ahb_read(logic [11:0] offset, output logic [31:0] data, output bit resp);
    set_transfer(0, 1'b0, address(offset), '0);
    ahb_run(1);
    data = seq_rdata[0];
    resp = seq_resp[0];
  endtask

  task automatic read_register(logic [11:0] offset, output logic [31:0] data);
    bit resp;
    ahb_read(offset, data, resp);
    if (resp)
      fail($sformatf("ERROR response reading offset %h", offset));
  endtask

  task automatic write_register(logic [11:0] offset, logic [31:0] data);
    bit resp;
    ahb_write(offset, data, resp);
    if (resp)
      fail($sformatf("ERROR response writing offset %h", offset));
  endtask

  task automatic expect_register(logic [11:0] offset, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(offset, data);
    if (data !== expected)
      fail($sformatf("%s: offset %h reads %h, expected %h", what, offset, data, expected));
  endtask

  // CMD_LO and CMD_HI back to back, so CMD_HI's data phase follows CMD_LO's
  task automatic push_command(logic [63:0] command, output bit resp, input bit now = 1'b0);
    set_transfer(0, 1'b1, address(REG_CMD_LO), command[31:0]);
    set_transfer(1, 1'b1, address(REG_CMD_HI), command[63:32]);
    ahb_run(2, now);
    resp = seq_resp[0] | seq_resp[1];
  endtask

  task automatic push_checked(logic [63:0] command, bit now = 1'b0);
    bit resp;
    push_command(command, resp, now);
    if (resp)
      fail($sformatf("ERROR response pushing command %h", command));
  endtask

  task automatic wait_ahb(int count);
    repeat (count) ahb_step();
  endtask

  task automatic wait_core(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic start_core_reset();
    @(negedge core_clk);
    core_active = 1'b0;
    core_rst_n = 1'b0;
    rd_queue.delete();
    net_rd_valid = 1'b0;
    wait_core(4);
    core_in_reset = 1'b1;
  endtask

  // The next section's beats are offered from the first cycle after reset
  task automatic preload_beats();
    logic [143:0] record;
    for (int index = record_index; index < RECORD_LIMIT; index++) begin
      record = records[index];
      if (record[143:136] == CLUSTER_SECTION || record[143:136] == TAG_END)
        break;
      if (record[143:136] == CLUSTER_LOAD)
        rd_queue.push_back({record[128], record[127:0]});
    end
    beats_preloaded = 1'b1;
  endtask

  // Released just after a falling edge of ahb_hclk, so that the first AHB
  // transfer after it can start in the same cycle
  task automatic end_core_reset(bit preload = 1'b1);
    ahb_step();
    core_in_reset = 1'b0;
    wr_expect.delete();
    wr_stalled = 1'b0;
    if (preload)
      preload_beats();
    core_rst_n = 1'b1;
    core_active = 1'b1;
  endtask

  task automatic wait_core_out_of_reset();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
      if (polls > 200) begin
        fail("STATUS.CORE_RESET stays 1");
        finish_bench();
      end
    end while (status[STATUS_CORE_RESET]);
  endtask

  // ===========================================================================
  // Sections
  // ===========================================================================

  task automatic poll_done(output logic [31:0] done);
    read_register(REG_DONE_COUNT, done);
    if (longint'(done) > done_expected)
      fail($sformatf("DONE_COUNT %0d beyond the %0d notifies completed", done, done_expected));
  endtask

  task automatic wait_section(int unsigned deadline);
    logic [31:0] done;
    done = '0;
    forever begin
      poll_done(done);
      if (wr_expect.size() == 0 && longint'(done) == done_expected)
        break;
      if (cycle > deadline) begin
        fail($sformatf("section timed out: %0d beats outstanding, DONE_COUNT %0d of %0d, %0d load beats left",
                       wr_expect.size(), done, done_expected, rd_queue.size()));
        finish_bench();
      end
      wait_ahb(4);
    end
  endtask

  // Two runs between single-beat stores: the difference of their spans is
  // the time of the extra firings, free of the fixed start and end costs
  task automatic report_timing(int firings, int long_run, bit full_load);
    longint first_span;
    longint second_span;
    longint overhead;
    longint steady_start;
    longint steady_end;
    real macs_per_cycle;
    if (wr_last_cycles.size() != 3) begin
      fail($sformatf("timing: %0d marker beats, expected 3", wr_last_cycles.size()));
      return;
    end
    first_span = wr_last_cycles[1] - wr_last_cycles[0];
    second_span = wr_last_cycles[2] - wr_last_cycles[1];
    macs_per_cycle = real'(TILE_COUNT * FU_COUNT * firings) / real'(second_span - first_span);
    $display("timing: runs took %0d and %0d cycles for %0d more firings", first_span, second_span, firings);
    if (second_span - first_span != firings)
      fail($sformatf("sustained run not at full rate: %.2f multiply-adds per cycle", macs_per_cycle));
    if (!full_load) begin
      $display("FIGURE macs_per_cycle %.2f", macs_per_cycle);
      $display("FIGURE workload_start_ns %.1f", wr_last_cycles[1] * period_ns);
      $display("FIGURE workload_end_ns %.1f", wr_last_cycles[2] * period_ns);
      return;
    end

    // The long run fires in every cycle of a stretch as long as its count,
    // which starts at most the fixed overhead after the first marker and
    // ends at most that long before the second
    overhead = second_span - long_run;
    steady_start = wr_last_cycles[1] + overhead;
    steady_end = wr_last_cycles[2] - overhead;
    $display("FIGURE unit_macs_per_cycle %.2f", macs_per_cycle);
    $display("full load: every unit busy from cycle %0d to cycle %0d (%0d cycles)",
             steady_start, steady_end, steady_end - steady_start);
    $display("FIGURE full_load_start_cycle %0d", steady_start);
    $display("FIGURE full_load_end_cycle %0d", steady_end);
    $display("FIGURE full_load_start_ns %.1f", steady_start * period_ns);
    $display("FIGURE full_load_end_ns %.1f", steady_end * period_ns);
    if (steady_end - steady_start < 2000)
      fail($sformatf("full load held for only %0d cycles", steady_end - steady_start));
  endtask

  task automatic report_stream(bit first);
    int unsigned span;
    real rate;
    if (wr_cycles.size() > 1) begin
      span = wr_cycles[wr_cycles.size() - 1] - wr_cycles[0] + 1;
      rate = real'(wr_cycles.size()) / real'(span);
      $display("stream: %0d store beats in %0d cycles", wr_cycles.size(), span);
      if (first)
        $display("FIGURE stream_beats_per_cycle %.3f", rate);
      if (span != wr_cycles.size())
        fail($sformatf("STORE below one beat per cycle: %.3f", rate));
    end
    if (rd_accepted > 1)
      $display("stream: %0d load beats in %0d cycles", rd_accepted, rd_last_cycle - rd_first_cycle + 1);
  endtask

  task automatic idle_window();
    real start_ns;
    wait_core(50);
    start_ns = $realtime;
    $display("FIGURE idle_start_ns %.1f", start_ns);
    for (int count = 0; count < 2400; count++) begin
      @(negedge core_clk);
      if (net_wr_valid === 1'b1)
        fail("net_wr_valid while idle");
    end
    $display("FIGURE idle_end_ns %.1f", $realtime);
  endtask

  // A core reset in mid-traffic: the section's results so far were checked,
  // the rest is abandoned. In a watched stall, IRQ_STATUS[1] and its copy
  // STATUS.STALL hold what the stall left in them across the reset.
  task automatic core_reset_episode(int notifies, int beats, bit watched = 1'b0, bit kept = 1'b0);
    logic [31:0] done_before;
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] done;
    bit resp;
    bit irq_level;
    int length;
    int unsigned release_cycle;
    int unsigned target;

    // The reset lands between a twentieth and half of the section's beats
    read_register(REG_DONE_COUNT, done_before);
    if (beats > 0) begin
      release_cycle = cycle + SECTION_TIMEOUT;
      target = wr_received + $urandom_range(beats / 20, beats / 2);
      while (wr_received < target && cycle < release_cycle)
        @(negedge core_clk);
      wait_core($urandom_range(0, 15));
    end
    length = (episode % 2 == 0) ? 16 : 400;
    $display("core reset for %0d cycles, %0d beats received, %0d expected left",
             length, wr_received, wr_expect.size());
    irq_level = kept & irq_enable_value[IRQ_STALL];
    if (watched) begin
      if (irq !== irq_level)
        fail($sformatf("irq %b before core reset, expected %b", irq, irq_level));
      watch_irq();
    end
    release_cycle = cycle + length;
    start_core_reset();
    if (length > 100) begin
      wait_ahb(4);
      read_register(REG_STATUS, status);
      if (!status[STATUS_CORE_RESET])
        fail("STATUS.CORE_RESET is 0 during core reset");
      if (watched && status[STATUS_STALL] !== kept)
        fail($sformatf("STATUS.STALL %b during core reset, expected %b", status[STATUS_STALL], kept));
      push_command({4'h7, 60'h0}, resp);
      if (!resp)
        fail("CMD_HI push during core reset not given ERROR");
      read_register(REG_IRQ_ENABLE, data);
      if (data !== irq_enable_value)
        fail("IRQ_ENABLE changed by core reset");
      read_register(REG_DONE_COUNT, data);
      if (data < done_before || data > done_before + notifies)
        fail($sformatf("DONE_COUNT %0d during core reset, %0d before", data, done_before));
      if (watched) begin
        expect_register(REG_IRQ_STATUS, {30'h0, kept, 1'b0}, "IRQ_STATUS during core reset");
        expect_register(REG_WATCHDOG, limit_value, "WATCHDOG during core reset");
      end
    end
    while (cycle < release_cycle)
      @(negedge core_clk);
    done_expected = done_before + notifies;
    end_core_reset();

    // First AHB cycle after the release: a push or a status read, or in a
    // watched stall both, back to back
    if (watched) begin
      set_transfer(0, 1'b0, address(REG_STATUS), '0);
      set_transfer(1, 1'b1, address(REG_CMD_HI), {4'h7, 28'h0});
      ahb_run(2, 1'b1);
      status = seq_rdata[0];
      $display("STATUS %h in the first cycle after core reset, then a push: %s after %0d waits",
               status, seq_resp[1] ? "ERROR" : "OKAY", seq_waits[1]);
      if (seq_resp[0] || status[STATUS_QUEUE_FULL] || status[STATUS_STALL] !== kept)
        fail($sformatf("STATUS read after core reset: response %b value %h, STALL expected %b",
                       seq_resp[0], status, kept));
      if (!seq_resp[1])
        done_expected++;
    end else if (episode % 2 == 0) begin
      set_transfer(0, 1'b1, address(REG_CMD_HI), {4'h7, 28'h0});
      ahb_run(1, 1'b1);
      resp = seq_resp[0];
      $display("push in the first cycle after core reset: %s after %0d waits",
               resp ? "ERROR" : "OKAY", seq_waits[0]);
      if (!resp)
        done_expected++;
    end else begin
      set_transfer(0, 1'b0, address(REG_STATUS), '0);
      ahb_run(1, 1'b1);
      status = seq_rdata[0];
      $display("STATUS in the first cycle after core reset: %h", status);
      if (seq_resp[0] || status[STATUS_QUEUE_FULL])
        fail($sformatf("STATUS read after core reset: response %b value %h", seq_resp[0], status));
    end
    wait_core_out_of_reset();
    wait_ahb(40);

    // Nothing from before the reset may complete from here on
    read_register(REG_DONE_COUNT, done);
    if (longint'(done) > done_expected)
      fail($sformatf("DONE_COUNT %0d after core reset, at most %0d", done, done_expected));
    done_expected = done;
    episode++;

    // The stall's report outlived the reset, and nothing reported it again
    if (watched) begin
      read_register(REG_IRQ_STATUS, data);
      if (data[IRQ_STALL] !== kept)
        fail($sformatf("IRQ_STATUS %h after core reset, bit 1 expected %b", data, kept));
      if (irq_rises != 0 || irq_falls != 0 || irq !== irq_level)
        fail($sformatf("irq changed across core reset: %0d rises, %0d falls, now %b", irq_rises, irq_falls, irq));
      expect_register(REG_WATCHDOG, limit_value, "WATCHDOG after core reset");
      expect_register(REG_STATUS, {28'h0, kept, 3'h4}, "STATUS after core reset");
      write_register(REG_IRQ_STATUS, 32'h3);
      write_register(REG_IRQ_ENABLE, irq_enable_saved);
      irq_enable_value = irq_enable_saved;
      irq_watch = 1'b0;
    end
  endtask

  // A barrier stalled by misuse holds the queue: until the window ends the
  // NOTIFY behind it stays unread and uncounted, and no beat is written
  task automatic stall_window(int length, int unsigned start_cycle, logic [31:0] status_expected = '0);
    logic [31:0] done;
    logic [31:0] status;

    do begin
      read_register(REG_DONE_COUNT, done);
      if (longint'(done) != done_expected) begin
        fail($sformatf("stall: DONE_COUNT %0d after %0d cycles, expected %0d behind the stalled barrier",
                       done, cycle - start_cycle, done_expected));
        return;
      end
      wait_ahb(8);
    end while (cycle < start_cycle + length);
    read_register(REG_STATUS, status);
    if (status !== status_expected) begin
      fail($sformatf("stall: STATUS %h after %0d cycles, expected %h with the queue held",
                     status, length, status_expected));
      return;
    end
    $display("stall held for %0d cycles with DONE_COUNT %0d", cycle - start_cycle, done);
  endtask

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  // A report of a command that began at or after begin_ns, under a LIMIT
  // that the core holds, comes at the edge LIMIT + 1 cycles after the
  // beginning, reaches IRQ_STATUS[1] at most 4 ahb_hclk cycles later and irq
  // one cycle after that
  function automatic real report_earliest(real begin_ns, int unsigned limit);
    return begin_ns + real'(limit + 1) * core_period_ns + bus_period_ns;
  endfunction

  function automatic real report_latest(real begin_ns, int unsigned limit);
    return begin_ns + real'(limit + 1) * core_period_ns + 5.0 * bus_period_ns;
  endfunction

  task automatic wait_until_ns(real time_ns);
    while ($realtime < time_ns)
      ahb_step();
  endtask

  // A write takes effect at the edge at which ahb_hreadyout returns to 1
  task automatic timed_write(logic [11:0] offset, logic [31:0] data, output real taken_ns);
    set_transfer(0, 1'b1, address(offset), data);
    ahb_run(1);
    if (seq_resp[0])
      fail($sformatf("ERROR response writing offset %h", offset));
    taken_ns = seq_taken_ns[0];
  endtask

  task automatic write_limit(int unsigned value, output real taken_ns);
    timed_write(REG_WATCHDOG, value, taken_ns);
    limit_value = value;
  endtask

  // A LIMIT that arms a held command whose wait has passed it: it reaches
  // the core at most 1 ahb_hclk and 4 core_clk cycles after it is taken,
  // and the report follows at the next core edge
  function automatic real rearm_latest(real taken_ns);
    return taken_ns + bus_period_ns + 5.0 * core_period_ns + 5.0 * bus_period_ns;
  endfunction

  task automatic expect_rise(real low_ns, real high_ns, string what);
    wait_until_ns(high_ns + bus_period_ns);
    if (irq_rises == 0)
      fail($sformatf("%s: irq not raised by %.1f ns", what, high_ns));
    else if (irq_rise_ns < low_ns - 0.01 || irq_rise_ns > high_ns + 0.01)
      fail($sformatf("%s: irq rose at %.1f ns, expected from %.1f to %.1f ns", what, irq_rise_ns, low_ns, high_ns));
    else
      $display("%s: irq rose at %.1f ns, %.1f ns after the earliest edge allowed and %.1f ns before the latest",
               what, irq_rise_ns, irq_rise_ns - low_ns, high_ns - irq_rise_ns);
  endtask

  // irq is registered, so it rises one ahb_hclk cycle after the edge at
  // which IRQ_ENABLE[1] is taken
  task automatic enable_stall_irq();
    real taken_ns;
    timed_write(REG_IRQ_ENABLE, 32'h2, taken_ns);
    irq_enable_value = 2;
    ahb_step();
    if (irq_rises != 1 || irq_rise_ns < taken_ns + bus_period_ns - 0.01 || irq_rise_ns > taken_ns + bus_period_ns + 0.01)
      fail($sformatf("irq raised %0d times, at %.1f ns, by IRQ_ENABLE[1] taken at %.1f ns",
                     irq_rises, irq_rise_ns, taken_ns));
    else
      $display("irq rose at %.1f ns, one cycle after IRQ_ENABLE[1] was taken", irq_rise_ns);
  endtask

  task automatic wait_markers(int count, int unsigned deadline);
    while ((rd_accepted == 0 || wr_taken_ns.size() < count) && cycle < deadline)
      @(negedge core_clk);
    if (rd_accepted == 0 || wr_taken_ns.size() < count) begin
      fail($sformatf("watchdog: held beat taken %0d times and %0d marker beats by the deadline",
                     rd_accepted, wr_taken_ns.size()));
      finish_bench();
    end
  endtask

  // Back-to-back transfers across the edges at which a report can reach
  // IRQ_STATUS[1], with the stall interrupt enabled, so that irq rises one
  // cycle after the bit is set. Each STATUS read returns the bit as it stood
  // before its cycle, so exactly the reads taken at or after that rise
  // return STALL. Writes of 1 to IRQ_STATUS[1] clear only a report that came
  // before their address phase, so the bit is set once and then cleared.
  task automatic report_race(bit clear, real low_ns, real high_ns);
    real start_ns;
    real report_ns;
    int count;
    int wrong;
    int same;
    int clearing;
    int tie;
    bit expected;

    start_ns = low_ns - 6.0 * bus_period_ns;
    if ($realtime > start_ns) begin
      fail($sformatf("watchdog: race starts at %.1f ns, after its first edge at %.1f ns", $realtime, start_ns));
      return;
    end
    wait_until_ns(start_ns);
    count = $rtoi((high_ns - $realtime) / (2.0 * bus_period_ns)) + 8;
    if (count > COMMAND_LIMIT) begin
      fail($sformatf("watchdog: race of %0d transfers", count));
      return;
    end
    for (int index = 0; index < count; index++) begin
      if (clear)
        set_transfer(index, 1'b1, address(REG_IRQ_STATUS), 32'h2);
      else
        set_transfer(index, 1'b0, address(REG_STATUS), '0);
    end
    ahb_run(count);
    if (irq_rises == 0) begin
      fail("race: irq not raised");
      return;
    end
    report_ns = irq_rise_ns - bus_period_ns;
    if (seq_taken_ns[0] > report_ns || seq_address_ns[count - 1] < report_ns + bus_period_ns) begin
      fail($sformatf("race: transfers from %.1f to %.1f ns do not straddle the report at %.1f ns",
                     seq_address_ns[0], seq_taken_ns[count - 1], report_ns));
      return;
    end
    if (clear) begin
      // The bit falls when the first write addressed after the report takes
      // effect. A write addressed at the report's own edge may clear it too.
      clearing = -1;
      tie = -1;
      for (int index = count - 1; index >= 0; index--) begin
        if (seq_address_ns[index] > report_ns + 0.01)
          clearing = index;
        else if (seq_address_ns[index] > report_ns - 0.01)
          tie = index;
      end
      $display("%0d writes of 1 to IRQ_STATUS[1] back to back from %.1f ns: report at %.1f ns, irq %0d times from %.1f to %.1f ns",
               count, start_ns, report_ns, irq_rises, irq_rise_ns, irq_fall_ns);
      if (irq_rises != 1 || irq_falls != 1 || irq !== 1'b0 || clearing < 0)
        fail($sformatf("report against writes of 1 to IRQ_STATUS[1]: irq raised %0d times and now %b", irq_rises, irq));
      else if ((irq_fall_ns - seq_taken_ns[clearing] - bus_period_ns) ** 2 > 0.0001
               && (tie < 0 || (irq_fall_ns - seq_taken_ns[tie] - bus_period_ns) ** 2 > 0.0001))
        fail($sformatf("IRQ_STATUS[1] cleared at %.1f ns, the first write addressed after the report at %.1f ns takes effect at %.1f ns",
                       irq_fall_ns - bus_period_ns, report_ns, seq_taken_ns[clearing]));
      return;
    end
    wrong = 0;
    same = 0;
    for (int index = 0; index < count; index++) begin
      expected = seq_taken_ns[index] > irq_rise_ns - 0.01;
      if (seq_taken_ns[index] > report_ns - 0.01 && seq_taken_ns[index] < report_ns + 0.01)
        same++;
      if (seq_rdata[index][STATUS_STALL] !== expected) begin
        wrong++;
        fail($sformatf("STATUS read taken at %.1f ns returns STALL %b, irq rose at %.1f ns",
                       seq_taken_ns[index], seq_rdata[index][STATUS_STALL], irq_rise_ns));
      end
    end
    $display("%0d STATUS reads back to back from %.1f ns, report at %.1f ns, %0d read in its cycle, %0d out of step",
             count, start_ns, report_ns, same, wrong);
  endtask

  // A stalled barrier under the watchdog. It began after the held beat was
  // taken and no later than the marker beat, which the drain reads from
  // staging only after its STORE has retired.
  task automatic watchdog_stall(bit report, int options, int value, int window, int unsigned start_cycle);
    logic [31:0] data;
    real begin_low;
    real begin_high;
    real low;
    real high;
    real taken_ns;
    int unsigned old_limit;

    wait_markers(1, start_cycle + SECTION_TIMEOUT);
    begin_low = rd_taken_ns;
    begin_high = wr_taken_ns[0];
    $display("stalled barrier began from %.1f to %.1f ns, LIMIT %0d", begin_low, begin_high, limit_value);
    low = report_earliest(begin_low, limit_value);
    high = report_latest(begin_high, limit_value);

    // A new LIMIT in the stall: a higher one before the old could report,
    // a lower one once the wait is well past it
    if (options & WATCH_LIMIT_WRITE) begin
      old_limit = limit_value;
      if (old_limit != 0 && value > old_limit) begin
        write_limit(value, taken_ns);
        if (taken_ns + bus_period_ns + 4.0 * core_period_ns > begin_low + real'(old_limit) * core_period_ns)
          fail($sformatf("watchdog: LIMIT %0d taken at %.1f ns, too late to replace %0d", value, taken_ns, old_limit));
        low = report_earliest(begin_low, value);
        high = report_latest(begin_high, value);
        $display("LIMIT %0d replaced by %0d at %.1f ns", old_limit, value, taken_ns);
      end else begin
        wait_until_ns(begin_high + real'(value + 100) * core_period_ns);
        if (irq_rises != 0)
          fail($sformatf("stall reported under LIMIT %0d before the lower LIMIT %0d was written", old_limit, value));
        write_limit(value, taken_ns);
        low = taken_ns + bus_period_ns;
        high = rearm_latest(taken_ns);
        $display("LIMIT %0d taken at %.1f ns, after a wait of at least %0d cycles", value, taken_ns,
                 $rtoi((taken_ns - begin_high) / core_period_ns));
      end
    end

    // The queue filled behind the barrier before the report: the push held
    // by it ends with ERROR when the report sets IRQ_STATUS[1]
    if (options & WATCH_FULL_QUEUE)
      full_queue_in_stall(low, high);

    // The report
    if (!report) begin
      wait_until_ns(high + bus_period_ns);
      if (irq_rises != 0 || irq !== 1'b0)
        fail($sformatf("stall reported under LIMIT %0d, where the model expects no report", limit_value));
    end else if (options & WATCH_LATE_ENABLE) begin
      do
        read_register(REG_IRQ_STATUS, data);
      while (!data[IRQ_STALL] && $realtime < high + 3.0 * bus_period_ns);
      if (!data[IRQ_STALL])
        fail($sformatf("stall not in IRQ_STATUS by %.1f ns", high));
      wait_ahb(20);
      if (irq_rises != 0 || irq !== 1'b0)
        fail("irq raised by a stall with IRQ_ENABLE[1] clear");
      enable_stall_irq();
    end else if (options & (WATCH_READ_RACE | WATCH_CLEAR_RACE)) begin
      report_race((options & WATCH_CLEAR_RACE) != 0, low, high);
      expect_rise(low, high, "stall report");
    end else begin
      expect_rise(low, high, "stall report");
    end

    // STATUS.STALL copies IRQ_STATUS[1], and reads leave both as they are
    if (report && !(options & WATCH_CLEAR_RACE)) begin
      expect_register(REG_STATUS, (options & WATCH_FULL_QUEUE) ? 32'hA : 32'h8, "STATUS with the stall reported");
      expect_register(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS with the stall reported");
      expect_register(REG_STATUS, (options & WATCH_FULL_QUEUE) ? 32'hA : 32'h8, "STATUS read again");
    end

    // Cleared unless kept for a reset
    if (options & WATCH_AHB_RESET) begin
      ahb_stall_reset(value);
    end else if (report && !(options & (WATCH_KEEP | WATCH_CLEAR_RACE))) begin
      write_register(REG_IRQ_STATUS, 32'h2);
      expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after its clear");
      expect_register(REG_STATUS, 32'h0, "STATUS after IRQ_STATUS[1] was cleared");
    end

    // The stalled barrier is reported once, however long it waits
    watch_irq();
    stall_window(window, start_cycle, (options & WATCH_FULL_QUEUE) ? 32'hA : (report && (options & WATCH_KEEP)) ? 32'h8 : 32'h0);
    if (report && (options & WATCH_KEEP) && !(options & WATCH_AHB_RESET)) begin
      if (irq_falls != 0 || irq !== irq_enable_value[IRQ_STALL])
        fail($sformatf("irq %b at the end of the stall window, and fell %0d times, with the stall kept in IRQ_STATUS",
                       irq, irq_falls));
    end else begin
      if (irq_rises != 0)
        fail($sformatf("stall reported %0d more times after its first report", irq_rises));
      expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS at the end of the stall window");
    end

    // Every LIMIT that reaches the core arms the held barrier again, even
    // the same value written again
    if (options & WATCH_REWRITE) begin
      watch_irq();
      write_limit(limit_value, taken_ns);
      expect_rise(taken_ns + bus_period_ns, rearm_latest(taken_ns), "report after the same LIMIT was written again");
      write_register(REG_IRQ_STATUS, 32'h2);
      expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after its clear");
    end

    // The same LIMIT three times back to back: a value may reach the core
    // while the one before it is on its way, and the reports that follow
    // one another set the bit once, at most 16 ahb_hclk cycles for each
    // crossing, with nothing delivered after them
    if (options & WATCH_REPEAT) begin
      watch_irq();
      for (int index = 0; index < 3; index++)
        set_transfer(index, 1'b1, address(REG_WATCHDOG), limit_value);
      ahb_run(3);
      low = seq_taken_ns[0] + bus_period_ns;
      high = seq_taken_ns[2] + 33.0 * bus_period_ns + core_period_ns;
      expect_rise(low, high, "report after three writes of LIMIT");
      if (irq_rises != 1 || irq_falls != 0)
        fail($sformatf("three writes of LIMIT raised irq %0d times and lowered it %0d times", irq_rises, irq_falls));
      write_register(REG_IRQ_STATUS, 32'h2);
      wait_ahb(30);
      expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after the reports of three writes were cleared");
    end
  endtask

  // The host fills the queue behind the stalled barrier before the report.
  // One more push is held with wait states until the report sets
  // IRQ_STATUS[1], then ends with ERROR, and so does a push after it.
  task automatic full_queue_in_stall(real low_ns, real high_ns);
    logic [31:0] status;
    bit resp;

    for (int count = 1; count < CMD_DEPTH; count++)
      push_checked({4'h0, 60'h0});
    read_register(REG_STATUS, status);
    if (status !== 32'h2)
      fail($sformatf("STATUS %h with a NOTIFY and %0d NOPs behind the stalled barrier, expected 2",
                     status, CMD_DEPTH - 1));
    if ($realtime > low_ns - 4.0 * bus_period_ns)
      fail($sformatf("watchdog: queue full at %.1f ns, too late for a push held until the report", $realtime));
    push_command({4'h7, 60'h0}, resp);
    $display("push to the full queue ended with %s at %.1f ns after %0d wait states, report due from %.1f to %.1f ns",
             resp ? "ERROR" : "OKAY", seq_taken_ns[1], seq_waits[1], low_ns, high_ns);
    if (!resp)
      fail("push held by a full queue in a stall not ended with ERROR by the report");
    else if (seq_taken_ns[1] < low_ns - bus_period_ns - 0.01 || seq_taken_ns[1] > high_ns + 2.0 * bus_period_ns)
      fail($sformatf("push held by a full queue ended at %.1f ns, the report due from %.1f to %.1f ns",
                     seq_taken_ns[1], low_ns, high_ns));
    push_command({4'h7, 60'h0}, resp);
    if (!resp)
      fail("push to a full queue with IRQ_STATUS[1] set not given ERROR");
  endtask

  // AHB reset alone in the stall, with the report standing in IRQ_STATUS:
  // the registers clear, the barrier stays held, and a LIMIT written after
  // the reset reports it again
  task automatic ahb_stall_reset(int value);
    logic [31:0] data;
    real taken_ns;

    if (irq !== 1'b1)
      fail("irq low before the AHB reset in the stall");
    $display("AHB reset in the stall, LIMIT %0d after it", value);
    ahb_reset_pulse(3);

    // First cycle after the release: a STATUS read and a push back to back
    set_transfer(0, 1'b0, address(REG_STATUS), '0);
    set_transfer(1, 1'b1, address(REG_CMD_HI), {4'h7, 28'h0});
    ahb_run(2, 1'b1);
    $display("STATUS %h in the first cycle after the AHB reset after %0d waits, then a push: %s after %0d waits",
             seq_rdata[0], seq_waits[0], seq_resp[1] ? "ERROR" : "OKAY", seq_waits[1]);
    if (seq_resp[0] || (seq_rdata[0] !== 32'h4 && seq_rdata[0] !== 32'h5))
      fail($sformatf("STATUS after the AHB reset in a stall: response %b value %h, expected 4 or 5",
                     seq_resp[0], seq_rdata[0]));
    if (seq_resp[1])
      fail("push in the first cycle after the AHB reset given ERROR");
    if (irq !== 1'b0)
      fail("irq high after the AHB reset");

    // The pushed NOTIFY waits behind the held barrier, and no report was on
    // its way to come in late
    wait_ahb(30);
    expect_register(REG_WATCHDOG, 32'h0, "WATCHDOG after the AHB reset");
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the AHB reset");
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after the AHB reset");
    expect_register(REG_STATUS, 32'h0, "STATUS after the AHB reset, a NOTIFY queued behind the barrier");
    for (int poll = 0; poll < 20; poll++) begin
      read_register(REG_DONE_COUNT, data);
      if (data !== 32'h0)
        fail($sformatf("DONE_COUNT %0d after the AHB reset with the barrier held", data));
      wait_ahb(4);
    end

    // A LIMIT below the wait so far: reported again at once, irq held low
    // until IRQ_ENABLE[1] is set
    watch_irq();
    write_limit(value, taken_ns);
    do
      read_register(REG_IRQ_STATUS, data);
    while (!data[IRQ_STALL] && $realtime < rearm_latest(taken_ns) + 2.0 * bus_period_ns);
    if (!data[IRQ_STALL])
      fail($sformatf("held barrier not reported again under LIMIT %0d written after the AHB reset", value));
    else
      $display("held barrier reported again by %.1f ns after LIMIT %0d was taken", $realtime - taken_ns, value);
    wait_ahb(10);
    if (irq_rises != 0)
      fail("irq raised with IRQ_ENABLE cleared by the AHB reset");
    enable_stall_irq();
    expect_register(REG_STATUS, 32'h8, "STATUS with the held barrier reported again");
    write_register(REG_IRQ_STATUS, 32'h2);
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after its clear");
    expect_register(REG_STATUS, 32'h0, "STATUS after IRQ_STATUS[1] was cleared");
  endtask

  // The flags that a legal section ends with, and the wait of a measured
  // barrier: the cycles between the first beats of the one-row STOREs
  // around it. The dispatcher's own begin and end lie within the allowance
  // of that figure, and a LIMIT within the allowance may go either way.
  task automatic watch_end(bit report, int options, int value);
    logic [31:0] data;
    int wait_cycles;

    if (options & WATCH_MEASURE) begin
      if (wr_cycles.size() < 2 || rd_accepted == 0) begin
        fail("measured barrier: held beat or marker beats missing");
        return;
      end
      wait_cycles = wr_cycles[1] - wr_cycles[0];
      $display("barrier measured at %0d cycles between the marker beats, LIMIT %0d", wait_cycles, limit_value);
      if (!wait_measured) begin
        wait_measured = 1'b1;
        measured_wait = wait_cycles;
      end else if (limit_value + value >= wait_cycles && limit_value <= wait_cycles + value) begin
        fail($sformatf("barrier measured at %0d cycles, %0d before: LIMIT %0d is within %0d cycles of it",
                       wait_cycles, measured_wait, limit_value, value));
      end
      if (limit_value != 0 && report != (limit_value + value < wait_cycles))
        fail($sformatf("the case expects %s under LIMIT %0d for a barrier measured at %0d cycles",
                       report ? "a report" : "no report", limit_value, wait_cycles));
      if (report)
        expect_rise(report_earliest(rd_taken_ns, limit_value), report_latest(wr_taken_ns[0], limit_value),
                    "report of the measured barrier");
    end

    read_register(REG_IRQ_STATUS, data);
    if (data[IRQ_STALL] !== report)
      fail($sformatf("IRQ_STATUS[1] %b at the end of the section, expected %b (LIMIT %0d)",
                     data[IRQ_STALL], report, limit_value));
    read_register(REG_STATUS, data);
    if (data[STATUS_STALL] !== report)
      fail($sformatf("STATUS.STALL %b at the end of the section, expected %b (LIMIT %0d)",
                     data[STATUS_STALL], report, limit_value));
    if (report) begin
      if (irq_rises != 1)
        fail($sformatf("irq raised %0d times in the section, expected once", irq_rises));
      write_register(REG_IRQ_STATUS, 32'h2);
      expect_register(REG_STATUS, 32'h4, "STATUS after IRQ_STATUS[1] was cleared");
    end
  endtask

  // Released for the next rising edge, which also samples the first transfer
  task automatic ahb_reset_pulse(int length);
    ahb_step();
    ahb_active = 1'b0;
    ahb_hresetn = 1'b0;
    bus_idle();
    wait_ahb(length - 1);
    done_expected = 0;
    irq_enable_value = 0;
    limit_value = 0;
    ahb_step();
    ahb_hresetn = 1'b1;
    ahb_active = 1'b1;
  endtask

  // An AHB reset while the core streams: every started command completes
  task automatic ahb_reset_episode(int beats);
    logic [31:0] status;
    int length;
    int unsigned deadline;

    deadline = cycle + SECTION_TIMEOUT;
    while (wr_received < beats && cycle < deadline)
      wait_ahb(1);
    length = (episode % 2 == 0) ? 2 : 40;
    $display("AHB reset for %0d cycles with %0d beats received", length, wr_received);
    ahb_reset_pulse(length);
    if (episode % 2 == 0) begin
      set_transfer(0, 1'b1, address(REG_CMD_HI), {4'h7, 28'h0});
      ahb_run(1, 1'b1);
      $display("push in the first cycle after AHB reset: %s after %0d waits",
               seq_resp[0] ? "ERROR" : "OKAY", seq_waits[0]);
      if (seq_resp[0])
        fail("push in the first cycle after AHB reset given ERROR");
      else
        done_expected = 1;
    end else begin
      set_transfer(0, 1'b0, address(REG_STATUS), '0);
      ahb_run(1, 1'b1);
      status = seq_rdata[0];
      $display("STATUS in the first cycle after AHB reset: %h after %0d waits", status, seq_waits[0]);
      if (seq_resp[0] || (status !== 32'h4 && status !== 32'h5))
        fail($sformatf("STATUS after AHB reset: response %b value %h, expected 4 or 5", seq_resp[0], status));
      expect_register(REG_STATUS, 32'h4, "STATUS after AHB reset");
      expect_register(REG_CMD_LO, 32'h0, "CMD_LO after AHB reset");
      expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after AHB reset");
      expect_register(REG_DONE_COUNT, 32'h0, "DONE_COUNT after AHB reset");
      expect_register(REG_WINDOW_FLAGS, 32'h0, "WINDOW_FLAGS after AHB reset");
    end
    episode++;
  endtask

  // An AHB reset while the dispatcher holds work: the gated STORE has sent
  // held_at beats and a NOTIFY or RUN waits behind it
  task automatic held_reset_start(int held_at);
    logic [31:0] done;
    int length;
    int unsigned deadline;

    deadline = cycle + SECTION_TIMEOUT;
    while (wr_received < wr_base + held_at && cycle < deadline)
      wait_ahb(1);
    if (wr_received < wr_base + held_at)
      fail($sformatf("STORE stopped at %0d beats before the AHB reset, expected %0d",
                     wr_received - wr_base, held_at));
    wait_core(100);
    read_register(REG_DONE_COUNT, done);
    if (longint'(done) != done_expected)
      fail($sformatf("DONE_COUNT %0d with the NOTIFY held, expected %0d", done, done_expected));

    length = (episode % 2 == 0) ? 2 : 40;
    $display("AHB reset for %0d cycles with %0d beats of the held STORE sent",
             length, wr_received - wr_base);
    ahb_reset_pulse(length);
    episode++;
  endtask

  // Nothing may be counted after the reset until the new NOTIFY completes.
  // Its STORE is held until the old STORE has sent every beat and the
  // registers have read 0 for 40 polls.
  task automatic held_reset_finish();
    logic [31:0] done;
    logic [31:0] status;
    int unsigned deadline;

    write_register(REG_IRQ_ENABLE, 32'h1);
    irq_enable_value = 1;
    deadline = cycle + SECTION_TIMEOUT;
    while (wr_received < wr_limit && cycle < deadline)
      wait_ahb(1);
    if (wr_received < wr_limit)
      fail($sformatf("STORE under way at the AHB reset sent only %0d beats", wr_received - wr_base));
    $display("STORE under way at the AHB reset ended with %0d beats", wr_received - wr_base);

    // Quiet window
    for (int poll = 0; poll < 40; poll++) begin
      read_register(REG_DONE_COUNT, done);
      read_register(REG_IRQ_STATUS, status);
      if (done !== 32'h0 || status !== 32'h0 || irq !== 1'b0) begin
        fail($sformatf("DONE_COUNT %0d, IRQ_STATUS %h, irq %b after the AHB reset, before the new NOTIFY",
                       done, status, irq));
        break;
      end
      wait_ahb(4);
    end

    // New STORE released
    wr_mode = 0;
    forever begin
      read_register(REG_DONE_COUNT, done);
      if (done !== 32'h0 && wr_expect.size() != 0) begin
        fail($sformatf("DONE_COUNT %0d with %0d beats of the new STORE outstanding",
                       done, wr_expect.size()));
        break;
      end
      if (done > 1) begin
        fail($sformatf("DONE_COUNT %0d after one new NOTIFY", done));
        break;
      end
      if (done == 1)
        break;
      if (cycle > deadline) begin
        fail($sformatf("new NOTIFY not counted, %0d beats outstanding", wr_expect.size()));
        break;
      end
      wait_ahb(2);
    end
    expect_register(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after the new NOTIFY");
    wait_ahb(3);
    if (irq !== 1'b1)
      fail("irq not raised by the new NOTIFY");
    wait_ahb(100);
    expect_register(REG_DONE_COUNT, 32'h1, "DONE_COUNT after the new NOTIFY");
  endtask

  task automatic play_section();
    logic [143:0] record;
    logic [7:0]   tag;
    logic [7:0]   flags;
    logic [127:0] payload;
    logic [63:0]  commands [$];
    int           marks [$];
    logic [63:0]  mark_words [$];
    logic [128:0] beats [$];
    bit           section_end;
    int           section_flags;
    int           notifies;
    int           parameter_value;
    logic [4:0]   window_expected;
    int unsigned  deadline;
    int           expected_count;
    bit           watch_defined;
    bit           watch_report;
    bit           watch_active;
    int           watch_options;
    int           watch_value;
    int unsigned  limit;
    int unsigned  pushed_cycle;
    real          written;

    section_end = 1'b0;
    expected_count = 0;
    while (!section_end) begin
      record = records[record_index];
      record_index++;
      tag = record[143:136];
      flags = record[135:128];
      payload = record[127:0];
      case (tag)
        CLUSTER_CMD: begin
          commands.push_back(payload[63:0]);
          marks.push_back(0);
          mark_words.push_back('0);
        end
        CLUSTER_MARK: begin
          commands.push_back('0);
          marks.push_back(payload[7:0]);
          mark_words.push_back(payload[63:0]);
        end
        CLUSTER_LOAD:   beats.push_back({flags[0], payload});
        CLUSTER_EXPECT: begin
          wr_expect.push_back({flags[1], flags[0], payload});
          expected_count++;
        end
        CLUSTER_SECTION: begin
          section_flags = flags;
          notifies = payload[31:0];
          parameter_value = payload[63:32];
          window_expected = payload[68:64];
          watch_defined = payload[72];
          watch_report = payload[73];
          watch_options = payload[95:80];
          watch_value = payload[119:96];
          section_end = 1'b1;
        end
        default: begin
          fail($sformatf("bad record %h at %0d", record, record_index - 1));
          finish_bench();
        end
      endcase
    end

    wr_cycles.delete();
    wr_last_cycles.delete();
    wr_taken_ns.delete();
    rd_accepted = 0;
    rd_mode = (section_flags & SECTION_SLOW_LOAD) ? 1 : (test_name == "backpressure") ? 2 : 0;
    wr_mode = (test_name == "backpressure") ? 2 : 0;
    deadline = cycle + SECTION_TIMEOUT;

    // Beats go out as soon as the stream takes them, unless held by a mark
    foreach (marks[i])
      if (marks[i] == MARK_HOLD_BEATS)
        rd_hold = 1'b1;
    if (!beats_preloaded)
      foreach (beats[i])
        rd_queue.push_back(beats[i]);
    beats_preloaded = 1'b0;

    if (section_flags & SECTION_PRE_BEATS) begin
      wait_core(100);
      $display("skid buffer took %0d beats before the LOAD", rd_accepted);
      if (rd_accepted > 2)
        fail($sformatf("%0d beats accepted with no LOAD active", rd_accepted));
    end

    // A watched section starts with IRQ_STATUS clear and the stall
    // interrupt enabled, unless it is to be enabled after the report
    watch_active = watch_report || watch_options != 0;
    if (watch_active) begin
      irq_enable_saved = irq_enable_value;
      write_register(REG_IRQ_STATUS, 32'h3);
      irq_enable_value = (watch_options & WATCH_LATE_ENABLE) ? 0 : 2;
      write_register(REG_IRQ_ENABLE, irq_enable_value);
      watch_irq();
    end

    // Commands in order, marks at their places
    held_reset = 1'b0;
    push_now = 1'b0;
    foreach (commands[i]) begin
      case (marks[i])
        0: begin
          push_checked(commands[i], push_now);
          push_now = 1'b0;
        end
        MARK_HOLD_BEATS:    rd_hold = 1'b1;
        MARK_RELEASE_BEATS: rd_hold = 1'b0;
        MARK_STALL_WRITES:  wr_mode = 3;
        MARK_GATE_WRITES: begin
          wr_mode = 4;
          wr_base = wr_received;
          wr_limit = wr_received + parameter_value[15:0];
        end
        MARK_AHB_RESET: begin
          held_reset_start(parameter_value[15:0]);
          wr_limit = wr_base + parameter_value[31:16];
          rd_hold = 1'b0;
          push_now = 1'b1;
          held_reset = 1'b1;
        end
        MARK_LIMIT: begin
          limit = mark_words[i][63:32];
          if (mark_words[i][15:8] == LIMIT_MEASURED) begin
            if (!wait_measured)
              fail("LIMIT relative to a barrier not yet measured");
            limit = measured_wait + $signed(mark_words[i][63:32]);
          end
          write_limit(limit, written);
        end
        default: fail($sformatf("unknown mark %0d", marks[i]));
      endcase
    end
    rd_hold = 1'b0;
    pushed_cycle = cycle;

    // A core reset section with a window is a stall, held before the reset
    if (section_flags & SECTION_CORE_RESET) begin
      if (parameter_value != 0 && watch_active)
        watchdog_stall(watch_report, watch_options, watch_value, parameter_value, pushed_cycle);
      else if (parameter_value != 0)
        stall_window(parameter_value, pushed_cycle);
      core_reset_episode(notifies, expected_count, watch_active,
                         watch_report && (watch_options & WATCH_KEEP) != 0 && !(watch_options & WATCH_AHB_RESET));
      if (watch_defined && !watch_active)
        watch_end(1'b0, 0, 0);
      return;
    end
    done_expected += notifies;
    if (held_reset)
      held_reset_finish();
    if (section_flags & SECTION_AHB_RESET)
      ahb_reset_episode(parameter_value);

    wait_section(deadline);

    // Bit 4 marks a section whose window flags have one defined value
    if (window_expected[4])
      expect_register(REG_WINDOW_FLAGS, {28'h0, window_expected[3:0]}, "WINDOW_FLAGS");

    if (section_flags & SECTION_TIMING)
      report_timing(parameter_value, parameter_value, 1'b0);
    if (section_flags & SECTION_FULL_LOAD)
      report_timing(parameter_value[15:0], parameter_value[31:16], 1'b1);
    if (section_flags & SECTION_STREAM) begin
      report_stream(!stream_reported);
      stream_reported = 1'b1;
    end
    if (section_flags & SECTION_IDLE)
      idle_window();

    if (watch_defined)
      watch_end(watch_report, watch_options, watch_value);
    if (watch_active) begin
      write_register(REG_IRQ_ENABLE, irq_enable_saved);
      irq_enable_value = irq_enable_saved;
      irq_watch = 1'b0;
    end
  endtask

  // ===========================================================================
  // Register checks
  // ===========================================================================

  task automatic expect_error(bit write, logic [11:0] offset, logic [2:0] size, string what);
    set_transfer(0, write, address(offset), $urandom, size);
    ahb_run(1);
    if (!seq_resp[0])
      fail($sformatf("%s: no ERROR response", what));
  endtask

  task automatic check_registers();
    logic [31:0] data;
    logic [31:0] done;
    bit resp;
    int unsigned deadline;

    // Reset values
    expect_register(REG_CMD_LO, 32'h0, "CMD_LO reset");
    expect_register(REG_CMD_HI, 32'h0, "CMD_HI reads");
    expect_register(REG_STATUS, 32'h4, "STATUS reset");
    expect_register(REG_DONE_COUNT, 32'h0, "DONE_COUNT reset");
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
    expect_register(REG_WINDOW_FLAGS, 32'h0, "WINDOW_FLAGS reset");
    expect_register(REG_WATCHDOG, 32'h0, "WATCHDOG reset");

    // Read-write and read-only behaviour
    write_register(REG_CMD_LO, 32'hA5C3_5A3C);
    expect_register(REG_CMD_LO, 32'hA5C3_5A3C, "CMD_LO");
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, 32'h4, "STATUS after a write");
    write_register(REG_DONE_COUNT, 32'h1234_5678);
    expect_register(REG_DONE_COUNT, 32'h0, "DONE_COUNT after a write");
    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFC);
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE unused bits");
    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFE);
    expect_register(REG_IRQ_ENABLE, 32'h2, "IRQ_ENABLE stall bit");
    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE");
    write_register(REG_IRQ_ENABLE, 32'h0);
    write_register(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a write of ones");
    write_register(REG_WINDOW_FLAGS, 32'hFFFF_FFFF);
    expect_register(REG_WINDOW_FLAGS, 32'h0, "WINDOW_FLAGS after a write");
    write_register(REG_WATCHDOG, 32'hFFFF_FFFF);
    expect_register(REG_WATCHDOG, 32'h000F_FFFF, "WATCHDOG after a write of ones");
    write_register(REG_WATCHDOG, 32'hFFF5_A5A5);
    expect_register(REG_WATCHDOG, 32'h0005_A5A5, "WATCHDOG");
    write_register(REG_WATCHDOG, 32'h0);
    expect_register(REG_WATCHDOG, 32'h0, "WATCHDOG after a write of 0");

    // Errors: unmapped offsets, sizes other than a word
    expect_error(1'b0, 12'h020, 3'd2, "read of offset 020");
    expect_error(1'b1, 12'h020, 3'd2, "write of offset 020");
    expect_error(1'b0, 12'hFFC, 3'd2, "read of offset FFC");
    expect_error(1'b1, 12'h100, 3'd2, "write of offset 100");
    expect_error(1'b0, 12'h002, 3'd2, "read of offset 002");
    expect_error(1'b0, REG_STATUS, 3'd0, "byte read of STATUS");
    expect_error(1'b1, REG_CMD_LO, 3'd1, "halfword write of CMD_LO");
    expect_error(1'b1, REG_CMD_HI, 3'd3, "doubleword write of CMD_HI");
    expect_error(1'b1, REG_WATCHDOG, 3'd1, "halfword write of WATCHDOG");
    expect_register(REG_WATCHDOG, 32'h0, "WATCHDOG after a refused write");
    expect_register(REG_CMD_LO, 32'hA5C3_5A3C, "CMD_LO after a refused write");
    expect_register(REG_STATUS, 32'h4, "STATUS after a refused push");

    // Idle, busy and unselected transfers change nothing
    set_transfer(0, 1'b1, address(REG_CMD_LO), 32'h1111_1111, 3'd2, 2'b00);
    set_transfer(1, 1'b1, address(REG_CMD_LO), 32'h2222_2222, 3'd2, 2'b01);
    set_transfer(2, 1'b1, address(REG_CMD_LO), 32'h3333_3333, 3'd2, 2'b10, 1'b0);
    set_transfer(3, 1'b1, address(REG_CMD_HI), 32'h7000_0000, 3'd2, 2'b11, 1'b0);
    set_transfer(4, 1'b0, address(REG_CMD_LO), 32'h0);
    ahb_run(5);
    if (seq_rdata[4] !== 32'hA5C3_5A3C)
      fail($sformatf("CMD_LO %h after idle, busy and unselected writes", seq_rdata[4]));

    // A completion with the interrupt disabled, then enabled
    push_checked({4'h7, 60'h0});
    deadline = cycle + 2000;
    do begin
      read_register(REG_DONE_COUNT, done);
    end while (done != 1 && cycle < deadline);
    if (done != 1)
      fail("NOTIFY not counted");
    done_expected = 1;
    expect_register(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after a NOTIFY");
    wait_ahb(4);
    if (irq !== 1'b0)
      fail("irq with IRQ_ENABLE 0");
    write_register(REG_IRQ_ENABLE, 32'h1);
    irq_enable_value = 1;
    wait_ahb(3);
    if (irq !== 1'b1)
      fail("irq not raised with IRQ_STATUS and IRQ_ENABLE set");
    write_register(REG_IRQ_STATUS, 32'h0);
    wait_ahb(3);
    if (irq !== 1'b1)
      fail("irq cleared by a write of 0 to IRQ_STATUS");
    write_register(REG_IRQ_STATUS, 32'h1);
    wait_ahb(3);
    if (irq !== 1'b0)
      fail("irq still set after IRQ_STATUS was cleared");
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");

    // Queue full: a LOAD waits for a held beat and a BARRIER holds the queue
    rd_hold = 1'b1;
    rd_queue.push_back({1'b1, 128'h0});
    push_checked({4'h2, 2'b00, 2'd0, 56'h0});
    push_checked({4'h3, 60'h700});
    push_checked({4'h6, 60'h5});
    deadline = cycle + 2000;
    do begin
      read_register(REG_STATUS, data);
    end while (!data[STATUS_QUEUE_EMPTY] && cycle < deadline);
    for (int count = 0; count < CMD_DEPTH; count++) begin
      read_register(REG_STATUS, data);
      if (data[STATUS_QUEUE_FULL] || (count > 0 && data[STATUS_QUEUE_EMPTY]))
        fail($sformatf("STATUS %h with %0d commands queued", data, count));
      push_checked({4'h0, 60'($urandom)});
    end
    read_register(REG_STATUS, data);
    if (data !== 32'h2)
      fail($sformatf("STATUS %h with the queue full, expected 2", data));
    fork
      begin
        push_checked({4'h9, 60'h0});
        if (seq_waits[1] < 20)
          fail($sformatf("push to a full queue held for only %0d cycles", seq_waits[1]));
      end
      begin
        wait_core(200);
        rd_hold = 1'b0;
      end
    join
    deadline = cycle + 2000;
    do begin
      read_register(REG_STATUS, data);
    end while (data !== 32'h4 && cycle < deadline);
    if (data !== 32'h4)
      fail($sformatf("STATUS %h after the queue drained", data));
    expect_register(REG_DONE_COUNT, 32'h1, "DONE_COUNT after NOPs");

    // A push held by a full queue when the core enters reset ends in ERROR
    rd_hold = 1'b1;
    rd_queue.push_back({1'b1, 128'h0});
    push_checked({4'h3, 60'h700});
    push_checked({4'h6, 60'h6});
    for (int count = 0; count < CMD_DEPTH; count++)
      push_checked({4'h0, 60'h0});
    fork
      begin
        push_command({4'h7, 60'h0}, resp);
        if (!resp)
          fail("push held by a full queue not ended with ERROR by core reset");
      end
      begin
        wait_core(100);
        start_core_reset();
        wait_core(40);
        rd_hold = 1'b0;
        end_core_reset(1'b0);
      end
    join
    wait_core_out_of_reset();
    expect_register(REG_STATUS, 32'h4, "STATUS after core reset with a full queue");
    wait_ahb(40);
    expect_register(REG_DONE_COUNT, 32'h1, "DONE_COUNT after core reset with a full queue");
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    string path;
    logic [143:0] header;

    cycle = 0;
    errors = 0;
    core_active = 1'b0;
    ahb_active = 1'b0;
    core_in_reset = 1'b0;
    record_index = 0;
    section_index = 0;
    rd_hold = 1'b0;
    rd_mode = 0;
    wr_mode = 0;
    rd_accepted = 0;
    rd_first_cycle = 0;
    rd_last_cycle = 0;
    wr_received = 0;
    wr_base = 0;
    wr_limit = 0;
    wr_stalled = 1'b0;
    wr_stalled_beat = '0;
    done_expected = 0;
    irq_enable_value = 0;
    episode = 0;
    held_reset = 1'b0;
    push_now = 1'b0;
    stream_reported = 1'b0;
    beats_preloaded = 1'b0;
    limit_value = 0;
    wait_measured = 1'b0;
    measured_wait = 0;
    irq_enable_saved = 0;
    rd_taken_ns = 0.0;
    irq_watch = 1'b0;
    irq_seen = 1'b0;
    irq_rises = 0;
    irq_falls = 0;
    irq_rise_ns = 0.0;
    irq_fall_ns = 0.0;
    rd_refused = 1'b0;
    bus_previous_ready = 1'b1;
    bus_error_first = 1'b0;

    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    net_rd_valid = 1'b0;
    net_rd_data = '0;
    net_rd_last = 1'b0;
    net_wr_ready = 1'b0;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    bus_idle();

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    for (int i = 0; i < RECORD_LIMIT; i++)
      records[i] = '0;
    path = {"tests/cases/cluster_", test_name, ".hex"};
    $readmemh(path, records);
    header = records[0];
    if (header[143:136] != TAG_HEADER) begin
      fail($sformatf("%s has no header", path));
      finish_bench();
    end
    if (header[7:0] != FU_COUNT) begin
      fail($sformatf("%s was made for FU_COUNT %0d, the package has %0d; run model/make_cases.py",
                   path, header[7:0], FU_COUNT));
      finish_bench();
    end
    record_index = 1;
    $display("cluster bench: test %s, seed %0d, periods %.4f and %.4f ns",
             test_name, seed, period_ns, ahb_period_ns);

    // Both resets together at power-up
    wait_core(24);
    ahb_step();
    ahb_hresetn = 1'b1;
    ahb_active = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_active = 1'b1;
    wait_core_out_of_reset();

    if (test_name == "commands")
      check_registers();

    while (records[record_index][143:136] != TAG_END) begin
      play_section();
      section_index++;
    end
    wait_core(20);
    $display("%0d sections, %0d beats written, %0d cycles", section_index, wr_received, cycle);
    finish_bench();
  end

endmodule
