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

  // AHB bus monitor
  bit           bus_previous_ready;
  bit           bus_error_first;

  // Completion counting
  longint       done_expected;
  int           irq_enable_value;
  int           episode;
  bit           held_reset;
  bit           push_now;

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
      end
      waits = 0;
      data_index = -1;
      if (address_index < count) begin
        if (seq_sel[address_index] && seq_trans[address_index][1])
          data_index = address_index;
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
  // the rest is abandoned
  task automatic core_reset_episode(int notifies, int beats);
    logic [31:0] done_before;
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] done;
    bit resp;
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
    release_cycle = cycle + length;
    start_core_reset();
    if (length > 100) begin
      wait_ahb(4);
      read_register(REG_STATUS, status);
      if (!status[STATUS_CORE_RESET])
        fail("STATUS.CORE_RESET is 0 during core reset");
      push_command({4'h7, 60'h0}, resp);
      if (!resp)
        fail("CMD_HI push during core reset not given ERROR");
      read_register(REG_IRQ_ENABLE, data);
      if (data !== irq_enable_value)
        fail("IRQ_ENABLE changed by core reset");
      read_register(REG_DONE_COUNT, data);
      if (data < done_before || data > done_before + notifies)
        fail($sformatf("DONE_COUNT %0d during core reset, %0d before", data, done_before));
    end
    while (cycle < release_cycle)
      @(negedge core_clk);
    done_expected = done_before + notifies;
    end_core_reset();

    // First AHB cycle after the release: a push or a status read
    if (episode % 2 == 0) begin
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
  endtask

  // A barrier stalled by misuse holds the queue: over the whole window the
  // NOTIFY behind it stays unread and uncounted, and no beat is written
  task automatic stall_window(int length);
    logic [31:0] done;
    logic [31:0] status;
    int unsigned start_cycle;

    start_cycle = cycle;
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
    if (status !== 32'h0) begin
      fail($sformatf("stall: STATUS %h after %0d cycles, expected 0 with the queue held", status, length));
      return;
    end
    $display("stall held for %0d cycles with DONE_COUNT %0d", cycle - start_cycle, done);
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
    logic [128:0] beats [$];
    bit           section_end;
    int           section_flags;
    int           notifies;
    int           parameter_value;
    logic [4:0]   window_expected;
    int unsigned  deadline;
    int           expected_count;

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
        end
        CLUSTER_MARK: begin
          commands.push_back('0);
          marks.push_back(payload[7:0]);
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
        default: fail($sformatf("unknown mark %0d", marks[i]));
      endcase
    end
    rd_hold = 1'b0;

    // A core reset section with a window is a stall, held before the reset
    if (section_flags & SECTION_CORE_RESET) begin
      if (parameter_value != 0)
        stall_window(parameter_value);
      core_reset_episode(notifies, expected_count);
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

    // Read-write and read-only behaviour
    write_register(REG_CMD_LO, 32'hA5C3_5A3C);
    expect_register(REG_CMD_LO, 32'hA5C3_5A3C, "CMD_LO");
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, 32'h4, "STATUS after a write");
    write_register(REG_DONE_COUNT, 32'h1234_5678);
    expect_register(REG_DONE_COUNT, 32'h0, "DONE_COUNT after a write");
    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFE);
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE unused bits");
    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE");
    write_register(REG_IRQ_ENABLE, 32'h0);
    write_register(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a write of ones");
    write_register(REG_WINDOW_FLAGS, 32'hFFFF_FFFF);
    expect_register(REG_WINDOW_FLAGS, 32'h0, "WINDOW_FLAGS after a write");

    // Errors: unmapped offsets, sizes other than a word
    expect_error(1'b0, 12'h01C, 3'd2, "read of offset 01C");
    expect_error(1'b1, 12'h01C, 3'd2, "write of offset 01C");
    expect_error(1'b0, 12'h020, 3'd2, "read of offset 020");
    expect_error(1'b0, 12'hFFC, 3'd2, "read of offset FFC");
    expect_error(1'b1, 12'h100, 3'd2, "write of offset 100");
    expect_error(1'b0, 12'h002, 3'd2, "read of offset 002");
    expect_error(1'b0, REG_STATUS, 3'd0, "byte read of STATUS");
    expect_error(1'b1, REG_CMD_LO, 3'd1, "halfword write of CMD_LO");
    expect_error(1'b1, REG_CMD_HI, 3'd3, "doubleword write of CMD_HI");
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
