// -----------------------------------------------------------------------------
// cgra_tile_tb.sv : self-checking testbench of one tile
// -----------------------------------------------------------------------------
module cgra_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cgra_pkg::*;
  import cgra_tb_pkg::*;

  localparam int RECORD_LIMIT   = 8192;
  localparam int CYCLE_LIMIT    = 200000;
  localparam int GROUP_TIMEOUT  = 20000;
  localparam int LATENCY_BOUND  = 12;
  localparam int CFG_LATENCY    = 2;
  localparam int ERROR_PRINTS   = 20;
  localparam int FLAG_BITS      = 4;
  localparam int ENTRIES        = (FU_COUNT + 3) / 4;
  localparam int STALL_WINDOW   = 40;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic                     core_clk;
  logic                     core_rst_n;
  logic                     scan_en;
  logic [TILE_CHAINS-1:0]   scan_in;
  logic [TILE_CHAINS-1:0]   scan_out;
  logic                     west_psum_valid;
  logic [PSUM_WIDTH-1:0]    west_psum_data;
  logic [PSUM_FLAGS-1:0]    west_psum_flags;
  logic                     west_psum_credit;
  logic                     west_cfg_valid;
  logic [CFG_WIDTH-1:0]     west_cfg_data;
  logic                     west_token_valid;
  logic [TOKEN_WIDTH-1:0]   west_token_tag;
  logic                     east_psum_valid;
  logic [PSUM_WIDTH-1:0]    east_psum_data;
  logic [PSUM_FLAGS-1:0]    east_psum_flags;
  logic                     east_psum_credit;
  logic                     east_cfg_valid;
  logic [CFG_WIDTH-1:0]     east_cfg_data;
  logic                     east_token_valid;
  logic [TOKEN_WIDTH-1:0]   east_token_tag;
  logic                     feed_a_valid;
  logic [FEED_WIDTH-1:0]    feed_a_data;
  logic                     feed_b_valid;
  logic [FEED_WIDTH-1:0]    feed_b_data;
  logic                     feed_a_credit;
  logic                     feed_b_credit;
  logic                     result_valid;
  logic [RESULT_WIDTH-1:0]  result_data;
  logic [FLAG_BITS-1:0]     result_flags;
  logic                     result_credit;

  cgra_tile dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .west_psum_valid  (west_psum_valid),
    .west_psum_data   (west_psum_data),
    .west_psum_flags  (west_psum_flags),
    .west_psum_credit (west_psum_credit),
    .west_cfg_valid   (west_cfg_valid),
    .west_cfg_data    (west_cfg_data),
    .west_token_valid (west_token_valid),
    .west_token_tag   (west_token_tag),
    .east_psum_valid  (east_psum_valid),
    .east_psum_data   (east_psum_data),
    .east_psum_flags  (east_psum_flags),
    .east_psum_credit (east_psum_credit),
    .east_cfg_valid   (east_cfg_valid),
    .east_cfg_data    (east_cfg_data),
    .east_token_valid (east_token_valid),
    .east_token_tag   (east_token_tag),
    .feed_a_valid     (feed_a_valid),
    .feed_a_data      (feed_a_data),
    .feed_b_valid     (feed_b_valid),
    .feed_b_data      (feed_b_data),
    .feed_a_credit    (feed_a_credit),
    .feed_b_credit    (feed_b_credit),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .result_flags     (result_flags),
    .result_credit    (result_credit)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================

  real          period_ns;
  int unsigned  seed;
  string        test_name;
  logic [143:0] records [0:RECORD_LIMIT-1];
  int           record_index;
  int           group_index;

  int unsigned  cycle;
  int           errors;
  bit           active;
  bit           trace;
  bit           no_gaps;
  int           gap_percent;
  int           delay_limit;

  // Stimulus queues
  logic [FEED_WIDTH-1:0]           feed_a_queue [$];
  logic [FEED_WIDTH-1:0]           feed_b_queue [$];
  logic [PSUM_FLAGS+PSUM_WIDTH-1:0] west_queue  [$];
  logic [CFG_WIDTH-1:0]            cfg_queue    [$];
  bit                              token_send;
  logic [TOKEN_WIDTH-1:0]          token_value;

  // Expected outputs
  logic [FLAG_BITS+RESULT_WIDTH-1:0] result_expect [$];
  logic [PSUM_FLAGS+PSUM_WIDTH-1:0]  east_expect   [$];
  logic [CFG_WIDTH-1:0]              cfg_expect    [$];
  bit                                token_held;
  bit                                early_token;
  int                                tokens_returned;

  // Credits on both sides of every port
  int feed_a_credits;
  int feed_b_credits;
  int west_credits;
  int result_credits;
  int east_credits;
  int unsigned result_returns [$];
  int unsigned east_returns   [$];

  // Credits kept back by a group, and FIFO entries it leaves for the next
  int unsigned result_hold_until;
  int unsigned east_hold_until;
  int          feed_a_left;
  int          feed_b_left;

  // Timing records
  int unsigned pop_cycles     [$];
  int unsigned result_cycles  [$];
  int unsigned cfg_sent       [$];

  // ===========================================================================
  // Clock and reporting
  // ===========================================================================

  initial begin
    core_clk = 1'b0;
    period_ns = 0.8333;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR cycle %0d group %0d: %s", cycle, group_index, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0 && active) begin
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
  // Port monitors
  // ===========================================================================

  function automatic void watch_credits();
    if (feed_a_credit === 1'b1) begin
      feed_a_credits++;
      pop_cycles.push_back(cycle);
      if (feed_a_credits > IN_FIFO_DEPTH)
        fail("feed_a_credit beyond the FIFO depth");
    end
    if (feed_b_credit === 1'b1) begin
      feed_b_credits++;
      if (feed_b_credits > IN_FIFO_DEPTH)
        fail("feed_b_credit beyond the FIFO depth");
    end
    if (west_psum_credit === 1'b1) begin
      west_credits++;
      if (west_credits > PSUM_CREDITS)
        fail("west_psum_credit beyond the receive buffer depth");
    end
  endfunction

  function automatic void watch_results();
    logic [FLAG_BITS+RESULT_WIDTH-1:0] expected;
    if (result_valid !== 1'b1)
      return;
    if (result_credits == 0)
      fail("result_valid without a result credit");
    result_credits--;
    result_cycles.push_back(cycle);
    result_returns.push_back(cycle + (no_gaps ? 0 : $urandom_range(0, delay_limit)));
    if (result_expect.size() == 0) begin
      fail($sformatf("unexpected result %h", result_data));
      return;
    end
    expected = result_expect.pop_front();
    if ({result_flags, result_data} !== expected)
      fail($sformatf("result %0d %h flags %b, expected %h flags %b", result_cycles.size() - 1,
                     result_data, result_flags, expected[RESULT_WIDTH-1:0],
                     expected[FLAG_BITS+RESULT_WIDTH-1:RESULT_WIDTH]));
  endfunction

  function automatic void watch_east_psum();
    logic [PSUM_FLAGS+PSUM_WIDTH-1:0] expected;
    if (east_psum_valid !== 1'b1)
      return;
    if (east_credits == 0)
      fail("east_psum_valid without a credit");
    east_credits--;
    east_returns.push_back(cycle + (no_gaps ? 0 : $urandom_range(0, delay_limit)));
    if (east_expect.size() == 0) begin
      fail($sformatf("unexpected east partial sum %h flags %b", east_psum_data, east_psum_flags));
      return;
    end
    expected = east_expect.pop_front();
    if ({east_psum_flags, east_psum_data} !== expected)
      fail($sformatf("east partial sum %h flags %b, expected %h flags %b",
                     east_psum_data, east_psum_flags, expected[PSUM_WIDTH-1:0],
                     expected[PSUM_FLAGS+PSUM_WIDTH-1:PSUM_WIDTH]));
  endfunction

  function automatic void watch_east_cfg();
    logic [CFG_WIDTH-1:0] expected;
    int latency;
    if (east_cfg_valid !== 1'b1)
      return;
    if (cfg_expect.size() == 0 || cfg_sent.size() == 0) begin
      fail($sformatf("unexpected east configuration word %h", east_cfg_data));
      return;
    end
    expected = cfg_expect.pop_front();
    latency = cycle - cfg_sent.pop_front();
    if (east_cfg_data !== expected)
      fail($sformatf("east configuration word %h, expected %h", east_cfg_data, expected));
    if (latency != CFG_LATENCY)
      fail($sformatf("configuration forwarded after %0d cycles, expected %0d", latency, CFG_LATENCY));
  endfunction

  function automatic void watch_token();
    if (east_token_valid !== 1'b1)
      return;
    if (!token_held) begin
      fail("east token with no token held");
      return;
    end
    if (east_token_tag !== token_value)
      fail($sformatf("east token tag %h, expected %h", east_token_tag, token_value));
    if (result_expect.size() != 0 || east_expect.size() != 0 || result_valid === 1'b1
        || east_psum_valid === 1'b1)
      fail("token passed before the tile was quiet");
    if (result_credits != RESULT_CREDITS || east_credits != PSUM_CREDITS)
      fail($sformatf("token passed with %0d result and %0d partial-sum credits still out",
                     RESULT_CREDITS - result_credits, PSUM_CREDITS - east_credits));
    token_held = 1'b0;
    tokens_returned++;
  endfunction

  function automatic void watch_unknowns();
    if ($isunknown({result_valid, east_psum_valid, east_cfg_valid, east_token_valid,
                    feed_a_credit, feed_b_credit, west_psum_credit}))
      fail("a valid or credit output is unknown");
  endfunction

  // ===========================================================================
  // Port drivers
  // ===========================================================================

  function automatic bit bubble();
    return !no_gaps && ($urandom_range(0, 99) < gap_percent);
  endfunction

  function automatic void drive_idle();
    west_psum_valid  = 1'b0;
    west_cfg_valid   = 1'b0;
    west_token_valid = 1'b0;
    feed_a_valid     = 1'b0;
    feed_b_valid     = 1'b0;
    result_credit    = 1'b0;
    east_psum_credit = 1'b0;
  endfunction

  function automatic void drive_inputs();
    logic [PSUM_FLAGS+PSUM_WIDTH-1:0] psum;

    // Credits returned to the tile
    result_credit = 1'b0;
    if (result_returns.size() != 0 && result_returns[0] <= cycle && cycle >= result_hold_until) begin
      void'(result_returns.pop_front());
      result_credit = 1'b1;
      result_credits++;
    end
    east_psum_credit = 1'b0;
    if (east_returns.size() != 0 && east_returns[0] <= cycle && cycle >= east_hold_until) begin
      void'(east_returns.pop_front());
      east_psum_credit = 1'b1;
      east_credits++;
    end

    // Configuration words, back to back
    west_cfg_valid = 1'b0;
    west_cfg_data = {$urandom, $urandom};
    if (cfg_queue.size() != 0) begin
      west_cfg_valid = 1'b1;
      west_cfg_data = cfg_queue.pop_front();
      if (west_cfg_data[39:36] != 0)
        cfg_sent.push_back(cycle);
    end

    // Token after the last configuration word and after the last feed word,
    // which went out in an earlier cycle, as the dispatcher sends it
    west_token_valid = 1'b0;
    west_token_tag = $urandom;
    if (token_send && !west_cfg_valid
        && (early_token || (feed_a_queue.size() == 0 && feed_b_queue.size() == 0))) begin
      west_token_valid = 1'b1;
      west_token_tag = token_value;
      token_send = 1'b0;
      token_held = 1'b1;
    end

    // Operand feeds against credits
    feed_a_valid = 1'b0;
    feed_a_data = {$urandom, $urandom};
    if (feed_a_queue.size() != 0 && feed_a_credits > 0 && !bubble()) begin
      feed_a_valid = 1'b1;
      feed_a_data = feed_a_queue.pop_front();
      feed_a_credits--;
    end
    feed_b_valid = 1'b0;
    feed_b_data = {$urandom, $urandom};
    if (feed_b_queue.size() != 0 && feed_b_credits > 0 && !bubble()) begin
      feed_b_valid = 1'b1;
      feed_b_data = feed_b_queue.pop_front();
      feed_b_credits--;
    end

    // West partial sums against credits
    west_psum_valid = 1'b0;
    {west_psum_flags, west_psum_data} = {$urandom, $urandom, $urandom};
    if (west_queue.size() != 0 && west_credits > 0 && !bubble()) begin
      psum = west_queue.pop_front();
      west_psum_valid = 1'b1;
      {west_psum_flags, west_psum_data} = psum;
      west_credits--;
    end
  endfunction

  // From the second edge of a reset on, every valid and credit output
  // register holds its reset value
  int reset_edges;

  always @(negedge core_clk) begin
    if (core_rst_n !== 1'b0)
      reset_edges = 0;
    else if (reset_edges < 2)
      reset_edges++;
    else if ({result_valid, east_psum_valid, east_cfg_valid, east_token_valid, feed_a_credit,
              feed_b_credit, west_psum_credit} !== '0)
      fail("a valid or credit output is not 0 during reset");
  end

  // Outputs are read and inputs driven at the falling edge, half a cycle
  // away from the tile's sampling edge
  always @(negedge core_clk) begin
    if (trace && active)
      $display("%0d: pop %b%b result %b/%b west %b/%b east %b/%b cfg %b/%b token %b/%b",
               cycle, feed_a_credit, feed_b_credit, result_valid, result_credit,
               west_psum_valid, west_psum_credit, east_psum_valid, east_psum_credit,
               west_cfg_valid, east_cfg_valid, west_token_valid, east_token_valid);
    if (!active) begin
      drive_idle();
    end else begin
      watch_unknowns();
      watch_credits();
      watch_results();
      watch_east_psum();
      watch_east_cfg();
      watch_token();
      drive_inputs();
    end
  end

  // ===========================================================================
  // Reset
  // ===========================================================================

  task automatic clear_bench();
    feed_a_queue.delete();
    feed_b_queue.delete();
    west_queue.delete();
    cfg_queue.delete();
    result_expect.delete();
    east_expect.delete();
    cfg_expect.delete();
    result_returns.delete();
    east_returns.delete();
    cfg_sent.delete();
    token_send = 1'b0;
    token_held = 1'b0;
    early_token = 1'b0;
    feed_a_credits = IN_FIFO_DEPTH;
    feed_b_credits = IN_FIFO_DEPTH;
    feed_a_left = 0;
    feed_b_left = 0;
    result_hold_until = 0;
    east_hold_until = 0;
    west_credits = PSUM_CREDITS;
    result_credits = RESULT_CREDITS;
    east_credits = PSUM_CREDITS;
  endtask

  // Released just after a rising edge, so that inputs driven at the next
  // falling edge meet the first edge that samples core_rst_n high
  task automatic apply_reset(int length);
    @(negedge core_clk);
    active = 1'b0;
    core_rst_n = 1'b0;
    drive_idle();
    clear_bench();
    repeat (length) @(negedge core_clk);
    @(posedge core_clk);
    #0.001;
    core_rst_n = 1'b1;
    active = 1'b1;
  endtask

  // ===========================================================================
  // Groups
  // ===========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic bit group_done(bit has_token);
    return result_expect.size() == 0 && east_expect.size() == 0 && cfg_expect.size() == 0
        && feed_a_queue.size() == 0 && feed_b_queue.size() == 0 && west_queue.size() == 0
        && cfg_queue.size() == 0 && !token_send && (!has_token || !token_held)
        && feed_a_credits == IN_FIFO_DEPTH - feed_a_left && feed_b_credits == IN_FIFO_DEPTH - feed_b_left
        && west_credits == PSUM_CREDITS && result_returns.size() == 0 && east_returns.size() == 0;
  endfunction

  task automatic report_outstanding();
    $display("outstanding: results %0d, east sums %0d, east words %0d, feeds %0d/%0d, west %0d",
             result_expect.size(), east_expect.size(), cfg_expect.size(),
             feed_a_queue.size(), feed_b_queue.size(), west_queue.size());
    $display("credits: feed %0d/%0d, west %0d, token held %0d",
             feed_a_credits, feed_b_credits, west_credits, token_held);
  endtask

  task automatic check_rate(int firings);
    int span;
    if (pop_cycles.size() != firings) begin
      fail($sformatf("rate: %0d pops of FIFO A, expected %0d", pop_cycles.size(), firings));
      return;
    end
    span = pop_cycles[firings - 1] - pop_cycles[0] + 1;
    $display("group %0d: %0d firings in %0d cycles", group_index, firings, span);
    if (span != firings)
      fail($sformatf("rate: %0d firings took %0d cycles", firings, span));
  endtask

  task automatic check_latency(int every, int firings);
    int worst;
    int firing;
    int latency;
    worst = 0;
    for (int entry = 0; entry < result_cycles.size(); entry++) begin
      firing = (entry / ENTRIES + 1) * (every + 1) - 1;
      if (firing > firings - 1)
        firing = firings - 1;
      if (firing >= pop_cycles.size()) begin
        fail("latency: fewer pops than firings");
        return;
      end
      // the entries of one write leave in consecutive cycles
      latency = result_cycles[entry] - pop_cycles[firing] - entry % ENTRIES;
      if (latency > worst)
        worst = latency;
    end
    $display("group %0d: result latency at most %0d cycles after the pop", group_index, worst);
    if (worst > LATENCY_BOUND)
      fail($sformatf("latency: result %0d cycles after its firing's pop", worst));
  endtask

  // Credits held back until the tile stalls: the pops must have stopped one
  // short of a multiple of the write or segment period
  task automatic check_stall(int unsigned release_cycle, int period);
    int pops_before;
    int pops_after;
    while (cycle + STALL_WINDOW < release_cycle)
      @(negedge core_clk);
    pops_before = pop_cycles.size();
    while (cycle + 1 < release_cycle)
      @(negedge core_clk);
    pops_after = pop_cycles.size();
    $display("group %0d: credits held until cycle %0d, tile stalled after %0d pops", group_index,
             release_cycle, pops_after);
    if (pops_before != pops_after)
      fail($sformatf("stall: %0d pops in the last %0d cycles of the hold", pops_after - pops_before,
                     STALL_WINDOW));
    if (pops_after % period != period - 1)
      fail($sformatf("stall: held after %0d firings, expected one short of a multiple of %0d",
                     pops_after, period));
  endtask

  task automatic play_group();
    logic [143:0] record;
    logic [7:0]   tag;
    logic [7:0]   record_flags;
    logic [127:0] payload;
    logic [PSUM_FLAGS+PSUM_WIDTH-1:0] late_west [$];
    bit has_token;
    bit group_end;
    int flags;
    int option;
    int unsigned deadline;

    has_token = 1'b0;
    group_end = 1'b0;
    flags = 0;
    option = 0;
    pop_cycles.delete();
    result_cycles.delete();

    // Collect the group
    while (!group_end) begin
      record = records[record_index];
      record_index++;
      tag = record[143:136];
      record_flags = record[135:128];
      payload = record[127:0];
      case (tag)
        TILE_CFG:       cfg_queue.push_back(payload[CFG_WIDTH-1:0]);
        TILE_FEED_A:    feed_a_queue.push_back(payload[FEED_WIDTH-1:0]);
        TILE_FEED_B:    feed_b_queue.push_back(payload[FEED_WIDTH-1:0]);
        TILE_WEST_PSUM: late_west.push_back(payload[PSUM_FLAGS+PSUM_WIDTH-1:0]);
        TILE_RESULT:    result_expect.push_back({record_flags[FLAG_BITS-1:0], payload});
        TILE_EAST_PSUM: east_expect.push_back(payload[PSUM_FLAGS+PSUM_WIDTH-1:0]);
        TILE_EAST_CFG:  cfg_expect.push_back(payload[CFG_WIDTH-1:0]);
        TILE_TOKEN: begin
          has_token = 1'b1;
          token_value = payload[TOKEN_WIDTH-1:0];
        end
        TILE_GROUP_END: begin
          flags = payload[15:0];
          option = payload[47:16];
          feed_a_left = payload[55:48];
          feed_b_left = payload[63:56];
          group_end = 1'b1;
        end
        default: begin
          fail($sformatf("bad record %h at %0d", record, record_index - 1));
          finish_bench();
        end
      endcase
    end
    no_gaps = (flags & GROUP_NO_GAPS) != 0;
    early_token = (flags & GROUP_EARLY_TOKEN) != 0;

    // Configuration first, then the token and the west sums of this run,
    // as a west neighbour only sends sums of a run that has started
    deadline = cycle + GROUP_TIMEOUT;
    if ((flags & GROUP_HOLD_RESULTS) != 0)
      result_hold_until = cycle + (option >> 8);
    if ((flags & GROUP_HOLD_EAST) != 0)
      east_hold_until = cycle + (option >> 8);
    while (cfg_queue.size() != 0)
      @(negedge core_clk);
    if (has_token)
      token_send = 1'b1;
    if ((flags & GROUP_WEST_LATE) == 0)
      foreach (late_west[i])
        west_queue.push_back(late_west[i]);

    if ((flags & GROUP_WEST_LATE) != 0) begin
      wait_cycles(option);
      foreach (late_west[i])
        west_queue.push_back(late_west[i]);
    end

    if ((flags & GROUP_HOLD_RESULTS) != 0)
      check_stall(result_hold_until, option & 8'hFF);
    if ((flags & GROUP_HOLD_EAST) != 0)
      check_stall(east_hold_until, option & 8'hFF);

    // Reset in mid-run: results so far have been checked in order
    if ((flags & GROUP_ABANDON) != 0) begin
      wait_cycles(option & 8'hFF);
      apply_reset((option >> 8) & 8'hFF);
      wait_cycles(40);
      if (!group_done(1'b0) || token_held)
        fail("outputs or credits after reset");
      return;
    end

    while (!group_done(has_token)) begin
      @(negedge core_clk);
      if (cycle > deadline) begin
        fail("group timed out");
        report_outstanding();
        finish_bench();
      end
    end

    if ((flags & GROUP_RATE) != 0)
      check_rate(option);
    if ((flags & GROUP_LATENCY) != 0)
      check_latency(option >> 16, option & 16'hFFFF);
    if ((flags & GROUP_NO_GAPS) != 0 && (flags & GROUP_RATE) == 0 && pop_cycles.size() > 1)
      $display("group %0d: %0d pops in %0d cycles", group_index, pop_cycles.size(),
               pop_cycles[pop_cycles.size() - 1] - pop_cycles[0] + 1);

    // Reset while idle: the clock gate must let it through, and the next
    // group's inputs arrive in the first cycle after it
    if ((flags & GROUP_RESET_IDLE) != 0) begin
      wait_cycles(30);
      apply_reset((option >> 8) & 8'hFF);
    end
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    string path;
    logic [143:0] header;

    cycle = 0;
    errors = 0;
    active = 1'b0;
    no_gaps = 1'b0;
    record_index = 0;
    group_index = 0;
    tokens_returned = 0;
    token_value = '0;
    core_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    west_psum_data = '0;
    west_psum_flags = '0;
    west_cfg_data = '0;
    west_token_tag = '0;
    feed_a_data = '0;
    feed_b_data = '0;
    drive_idle();
    clear_bench();

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "fma";
    gap_percent = 20;
    void'($value$plusargs("gaps=%d", gap_percent));
    delay_limit = 3;
    void'($value$plusargs("delay=%d", delay_limit));
    trace = $test$plusargs("trace");

    for (int i = 0; i < RECORD_LIMIT; i++)
      records[i] = '0;
    path = {"tests/cases/tile_", test_name, ".hex"};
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
    $display("tile bench: test %s, seed %0d, period %.4f ns", test_name, seed, period_ns);

    apply_reset(20);
    wait_cycles(5);
    while (records[record_index][143:136] != TAG_END) begin
      play_group();
      group_index++;
    end
    wait_cycles(20);
    $display("%0d groups, %0d tokens returned, %0d cycles", group_index, tokens_returned, cycle);
    finish_bench();
  end

endmodule
