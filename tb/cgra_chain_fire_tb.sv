// -----------------------------------------------------------------------------
// cgra_chain_fire_tb.sv : cluster testbench of late chain FIRE writes
// -----------------------------------------------------------------------------
module cgra_chain_fire_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cgra_pkg::*;
  import cgra_tb_pkg::*;

  localparam int AHB_WAIT_LIMIT = 4000;
  localparam int ERROR_PRINTS   = 20;
  localparam int ROWS_LOADED    = 16;
  localparam int GAP_LIMIT      = 12;
  localparam int QUEUED_AHEAD   = CMD_DEPTH - 1;
  localparam int DONE_DEADLINE  = 1500;
  localparam int WINDOW         = 224;

  // Tile registers and MODE bits
  localparam logic [3:0] TILE_MODE      = 4'd0;
  localparam logic [3:0] TILE_FU_SEL    = 4'd1;
  localparam logic [3:0] TILE_REDUCTION = 4'd9;
  localparam logic [3:0] TILE_FIRE      = 4'd11;

  localparam logic [31:0] MODE_REDUCE      = 32'h01;
  localparam logic [31:0] MODE_CHAIN_FIRST = 32'h02;
  localparam logic [31:0] MODE_CHAIN_LAST  = 32'h04;
  localparam logic [31:0] MODE_USE_A       = 32'h08;
  localparam logic [31:0] MODE_USE_B       = 32'h10;

  // Result flags
  localparam logic [3:0] FLAG_BELOW    = 4'h1;
  localparam logic [3:0] FLAG_ABOVE    = 4'h2;
  localparam logic [3:0] FLAG_SPECIAL  = 4'h4;
  localparam logic [3:0] FLAG_OVERFLOW = 4'h8;

  // Commands
  localparam logic [63:0] COMMAND_NOP     = 64'h0;
  localparam logic [63:0] COMMAND_BARRIER = {4'h6, 56'h0, 4'h5};
  localparam logic [63:0] COMMAND_NOTIFY  = {4'h7, 60'h0};
  localparam logic [63:0] COMMAND_RESULTS = {4'h8, 60'h0};

  // A fill address that no RUN reads, for the beat that holds a barrier
  localparam logic [10:0] GATE_ADDRESS    = 11'h7FF;

  // Order of the FIRE writes
  localparam int ORDER_LATE   = 0;
  localparam int ORDER_EARLY  = 1;
  localparam int ORDER_SINGLE = 2;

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
  int           trials;
  int           hangs;
  bit           core_active;
  bit           ahb_active;

  // Operands of every tile, rows 0 to ROWS_LOADED-1
  logic [63:0]  operand_a [TILE_COUNT][ROWS_LOADED];
  logic [63:0]  operand_b [TILE_COUNT][ROWS_LOADED];

  // Read stream: the beat at the head can be held back
  logic [128:0] rd_queue [$];
  bit           rd_hold;
  bit           rd_offered;

  // Write stream beats as taken
  logic [128:0] wr_beats [$];

  // NOTIFY commands counted since power-up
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

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR %.1f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("%0d trials, all completed", trials);
      $display("BENCH PASS");
    end else begin
      $display("%0d trials, %0d hung; %0d errors", trials, hangs, errors);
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

    net_wr_ready = 1'b1;
    if (core_active && net_wr_valid === 1'b1)
      wr_beats.push_back({net_wr_last, net_wr_data});

    if (rd_offered && net_rd_ready === 1'b1)
      void'(rd_queue.pop_front());
    rd_offered = core_active && !rd_hold && rd_queue.size() != 0;
    net_rd_valid = rd_offered;
    {net_rd_last, net_rd_data} = rd_offered ? rd_queue[0] : {1'b0, {4{$urandom}}};
  end

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  // Every transfer goes through one bus process: a task posts transfers
  // and waits for the count of finished ones to pass its own

  typedef struct packed {
    bit          write;
    logic [11:0] offset;
    logic [31:0] data;
  } transfer_t;

  transfer_t    bus_queue [$];
  int unsigned  bus_posted;
  int unsigned  bus_finished;
  logic [31:0]  bus_read [int unsigned];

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

  // Posted transfers back to back, address phases overlapping data phases.
  // A transfer is taken at the rising edge at which ahb_hreadyout returns
  // to 1, and upper address bits carry noise.
  task automatic bus_run();
    transfer_t data_phase;
    bit data_busy;
    bit address_busy;
    int waits;

    data_busy = 1'b0;
    waits = 0;
    bus_step();
    forever begin
      address_busy = bus_queue.size() != 0;
      if (address_busy) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = {$urandom_range(0, 1) ? 20'h0 : 20'($urandom), bus_queue[0].offset};
        ahb_hwrite = bus_queue[0].write;
        ahb_hsize = 3'd2;
        ahb_hburst = $urandom;
        ahb_hprot = $urandom;
      end else begin
        bus_idle();
      end
      ahb_hwdata = (data_busy && data_phase.write) ? data_phase.data : $urandom;

      if (ahb_hreadyout === 1'b1) begin
        if (data_busy) begin
          if (ahb_hresp)
            fail($sformatf("ERROR response to a %s of offset %h", data_phase.write ? "write" : "read",
                           data_phase.offset));
          if (!data_phase.write)
            bus_read[bus_finished] = ahb_hrdata;
          bus_finished++;
        end
        waits = 0;
        data_busy = address_busy;
        if (!address_busy)
          break;
        data_phase = bus_queue.pop_front();
      end else if (++waits > AHB_WAIT_LIMIT) begin
        fail("AHB transfer held beyond the wait limit");
        finish_bench();
      end
      bus_step();
    end
  endtask

  initial begin
    bus_posted = 0;
    bus_finished = 0;
    forever begin
      wait (ahb_active && bus_posted != bus_finished);
      bus_run();
    end
  end

  function automatic int unsigned post(bit write, logic [11:0] offset, logic [31:0] data);
    bus_queue.push_back({write, offset, data});
    return bus_posted++;
  endfunction

  task automatic read_register(logic [11:0] offset, output logic [31:0] data);
    int unsigned serial;
    serial = post(1'b0, offset, '0);
    wait (bus_finished > serial);
    data = bus_read[serial];
    bus_read.delete(serial);
  endtask

  task automatic expect_register(logic [11:0] offset, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(offset, data);
    if (data !== expected)
      fail($sformatf("%s: offset %h reads %h, expected %h", what, offset, data, expected));
  endtask

  // CMD_LO and CMD_HI back to back for each command; the push is taken
  // with CMD_HI
  task automatic push_list(logic [63:0] commands [$]);
    int unsigned serial;
    foreach (commands[index]) begin
      void'(post(1'b1, REG_CMD_LO, commands[index][31:0]));
      serial = post(1'b1, REG_CMD_HI, commands[index][63:32]);
      if (commands[index][63:60] == 4'h7)
        done_expected++;
    end
    if (commands.size() != 0)
      wait (bus_finished > serial);
  endtask

  // ===========================================================================
  // Commands
  // ===========================================================================

  function automatic logic [63:0] config_command(int first, int last, logic [3:0] register, logic [31:0] data);
    logic [63:0] command;
    command = '0;
    command[63:60] = 4'h1;
    command[59:57] = 3'(first);
    command[56:54] = 3'(last);
    command[51:48] = register;
    command[31:0] = data;
    return command;
  endfunction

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

  function automatic logic [63:0] load_command(logic [10:0] base);
    return {4'h3, 49'h0, base};
  endfunction

  function automatic logic [63:0] run_command(logic [7:0] base_a, logic [7:0] base_b);
    return {4'h4, 42'h0, 2'b11, base_b, base_a};
  endfunction

  function automatic logic [63:0] store_command(logic [9:0] base);
    return {4'h5, 50'h0, base};
  endfunction

  // ===========================================================================
  // Reduction arithmetic
  // ===========================================================================

  // Lane of unit u: A_LANE from FIFO A, B_LANE from FIFO B
  function automatic logic [31:0] unit_select(int unit);
    logic [2:0] a_lane;
    logic [2:0] b_lane;
    a_lane = 3'(unit % 4);
    b_lane = 3'(4 + (unit + unit / 4) % 4);
    return {26'h0, b_lane, a_lane};
  endfunction

  function automatic logic [15:0] lane_of(logic [63:0] word_a, logic [63:0] word_b, logic [2:0] index);
    logic [127:0] lanes;
    lanes = {word_b, word_a};
    return lanes[16 * index +: 16];
  endfunction

  // Window value and flags of one exact BF16 product
  function automatic void place_product(logic [15:0] a, logic [15:0] b, output logic signed [79:0] value,
                                        output logic [3:0] flags);
    logic [127:0] product;
    logic [127:0] placed;
    int shift;

    value = '0;
    flags = '0;
    if (a[14:7] == 8'hFF || b[14:7] == 8'hFF) begin
      flags = FLAG_SPECIAL;
      return;
    end
    if (a[14:7] == 8'h00 || b[14:7] == 8'h00)
      return;

    product = 128'({1'b1, a[6:0]}) * 128'({1'b1, b[6:0]});
    shift = int'(a[14:7]) + int'(b[14:7]) - WINDOW;
    if (shift >= 0) begin
      placed = shift >= 64 ? '1 : product << shift;
      if (placed >= (128'(1) << (79 - GUARD_BITS))) begin
        flags = FLAG_ABOVE;
        return;
      end
    end else begin
      placed = -shift >= 64 ? '0 : product >> -shift;
      if (-shift >= 64 || (product & ((128'(1) << -shift) - 1)) != 0)
        flags = FLAG_BELOW;
    end
    value = 80'(placed);
    if (a[15] ^ b[15])
      value = -value;
  endfunction

  // T x 2^(WINDOW - 268) rounded once to FP32, nearest even
  function automatic logic [31:0] round_window(logic signed [79:0] total, output logic overflow);
    logic sign;
    logic [79:0] magnitude;
    logic [79:0] quotient;
    logic [79:0] remainder;
    logic [79:0] half;
    int length;
    int shift;
    int exponent;

    overflow = 1'b0;
    if (total == 0)
      return 32'h0;
    sign = total[79];
    magnitude = sign ? 80'(-total) : 80'(total);
    length = 0;
    for (int bit_index = 0; bit_index < 80; bit_index++)
      if (magnitude[bit_index])
        length = bit_index + 1;

    exponent = WINDOW - 268;
    if (length > 24) begin
      shift = length - 24;
      quotient = magnitude >> shift;
      remainder = magnitude & ((80'(1) << shift) - 1);
      half = 80'(1) << (shift - 1);
      if (remainder > half || (remainder == half && quotient[0]))
        quotient++;
      exponent += shift;
      if (quotient == 80'(1) << 24) begin
        quotient >>= 1;
        exponent++;
      end
    end else begin
      quotient = magnitude << (24 - length);
      exponent -= 24 - length;
    end

    if (exponent + 23 >= 128) begin
      overflow = 1'b1;
      return {sign, 31'h7F80_0000};
    end
    if (exponent + 23 < -126)
      return {sign, 31'h0};
    return {sign, 8'(exponent + 150), quotient[22:0]};
  endfunction

  // Local sum and flags of one tile over firings first to last
  function automatic void segment_sum(int tile, int first, int last, output logic signed [79:0] total,
                                      output logic [3:0] flags);
    logic signed [79:0] value;
    logic [3:0] flag;
    logic [31:0] select;
    total = '0;
    flags = '0;
    for (int row = first; row <= last; row++) begin
      for (int unit = 0; unit < FU_COUNT; unit++) begin
        select = unit_select(unit);
        place_product(lane_of(operand_a[tile][row], operand_b[tile][row], select[2:0]),
                      lane_of(operand_a[tile][row], operand_b[tile][row], select[5:3]), value, flag);
        total += value;
        flags |= flag;
      end
    end
  endfunction

  // Entries that the chain end of tiles 0 and 1 writes for one run, in
  // order, with the OR of their flags
  function automatic void chain_entries(int rows, int seg_len, ref logic [127:0] entries [$],
                                        output logic [3:0] flags_all);
    logic signed [79:0] local_sum;
    logic signed [79:0] west_sum;
    logic [3:0] local_flags;
    logic [3:0] west_flags;
    logic [3:0] total_flags;
    logic [31:0] value;
    logic overflow;
    logic [127:0] entry;
    int segment;

    entries.delete();
    flags_all = '0;
    entry = '0;
    segment = 0;
    for (int first = 0; first < rows; first += seg_len + 1) begin
      int last;
      last = first + seg_len < rows - 1 ? first + seg_len : rows - 1;
      segment_sum(0, first, last, west_sum, west_flags);
      segment_sum(1, first, last, local_sum, local_flags);
      total_flags = west_flags | local_flags;
      if (total_flags & FLAG_SPECIAL)
        value = 32'h7FC0_0000;
      else if (total_flags & FLAG_ABOVE)
        value = 32'h7FC0_0001;
      else begin
        value = round_window(80'(west_sum + local_sum), overflow);
        if (overflow)
          total_flags |= FLAG_OVERFLOW;
      end
      flags_all |= total_flags;
      entry[32 * (segment % 4) +: 32] = value;
      if (segment % 4 == 3 || last == rows - 1) begin
        entries.push_back(entry);
        entry = '0;
      end
      segment++;
    end
  endfunction

  // ===========================================================================
  // Operands
  // ===========================================================================

  // Normal values with sums of exponents around the window, so that the
  // products fall both above and below its bit 0, and a few zeros
  function automatic logic [15:0] random_value();
    if ($urandom_range(0, 15) == 0)
      return {$urandom_range(0, 1) == 1, 15'h0};
    return {1'($urandom), 8'($urandom_range(104, 134)), 7'($urandom)};
  endfunction

  function automatic logic [63:0] random_word();
    return {random_value(), random_value(), random_value(), random_value()};
  endfunction

  // Every tile's rows: fill address {tile, row}, FIFO A's word in bits 63:0
  task automatic load_operands();
    logic [63:0] commands [$];
    for (int tile = 0; tile < TILE_COUNT; tile++)
      for (int row = 0; row < ROWS_LOADED; row++) begin
        operand_a[tile][row] = random_word();
        operand_b[tile][row] = random_word();
        rd_queue.push_back({tile == TILE_COUNT - 1 && row == ROWS_LOADED - 1,
                            operand_b[tile][row], operand_a[tile][row]});
      end
    commands.push_back(pattern_command(0, 256, 1, TILE_COUNT - 1, ROWS_LOADED - 1));
    commands.push_back(load_command(11'h0));
    push_list(commands);
  endtask

  // ===========================================================================
  // Completion
  // ===========================================================================

  task automatic wait_done(int unsigned deadline, output bit completed);
    logic [31:0] done;
    do begin
      read_register(REG_DONE_COUNT, done);
      if (longint'(done) > done_expected)
        fail($sformatf("DONE_COUNT %0d beyond the %0d NOTIFY commands pushed", done, done_expected));
    end while (longint'(done) < done_expected && cycle < deadline);
    completed = longint'(done) == done_expected;
  endtask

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

  // A stalled cluster is freed by core_rst_n. The count of the NOTIFY that
  // the reset abandons is taken back, and the scratchpad keeps its rows.
  task automatic recover(longint done_before);
    logic [31:0] done;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_active = 1'b0;
    rd_queue.delete();
    rd_hold = 1'b0;
    wait_core(20);
    bus_step();
    core_rst_n = 1'b1;
    core_active = 1'b1;
    wait_core_out_of_reset();
    read_register(REG_DONE_COUNT, done);
    done_expected = longint'(done);
    if (done_expected != done_before)
      fail($sformatf("DONE_COUNT %0d after the stall, expected %0d", done, done_before));
  endtask

  // ===========================================================================
  // One trial
  // ===========================================================================

  // Tiles 0 and 1 form a reduction chain, tiles 2 to 7 are elementwise,
  // and every tile takes rows 0 to rows-1 into its FIFOs before any FIRE.
  // The FIRE writes follow in the given order, with gap NOPs between those
  // of the two chain tiles. The chain end's entries are then stored and
  // compared with the sums of the operands.
  task automatic trial(int rows, int seg_len, int order, int gap);
    logic [63:0] setup [$];
    logic [63:0] fires [$];
    logic [63:0] ahead [$];
    logic [63:0] behind [$];
    logic [127:0] entries [$];
    logic [3:0] flags_expected;
    logic [31:0] mode_use;
    longint done_before;
    bit completed;
    string label;

    trials++;
    if (order == ORDER_LATE)
      label = "tile 1 late";
    else if (order == ORDER_EARLY)
      label = "tile 1 first";
    else
      label = "one FIRE command";
    label = $sformatf("rows %0d SEG_LEN %0d, %s, gap %0d", rows, seg_len, label, gap);
    mode_use = MODE_USE_A | MODE_USE_B;

    // Configuration without FIRE, rows into every FIFO, a barrier
    setup.push_back(config_command(0, 0, TILE_MODE, MODE_REDUCE | MODE_CHAIN_FIRST | mode_use));
    setup.push_back(config_command(1, 1, TILE_MODE, MODE_REDUCE | MODE_CHAIN_LAST | mode_use));
    setup.push_back(config_command(2, TILE_COUNT - 1, TILE_MODE, mode_use));
    for (int unit = 0; unit < FU_COUNT; unit++)
      setup.push_back(config_command(0, TILE_COUNT - 1, TILE_FU_SEL + 4'(unit), unit_select(unit)));
    setup.push_back(config_command(0, 1, TILE_REDUCTION, {6'h0, 10'(WINDOW), 8'h0, 8'(seg_len)}));
    setup.push_back(COMMAND_RESULTS);
    setup.push_back(pattern_command(1, 0, 1, 0, rows - 1));
    setup.push_back(pattern_command(2, 0, 1, 0, rows - 1));
    setup.push_back(run_command(8'h0, 8'h0));
    setup.push_back(COMMAND_BARRIER);
    setup.push_back(COMMAND_NOTIFY);
    push_list(setup);
    wait_done(cycle + DONE_DEADLINE, completed);
    if (!completed) begin
      fail($sformatf("%s: barrier with no tile armed did not complete", label));
      hangs++;
      recover(done_expected - 1);
      return;
    end
    expect_register(REG_WINDOW_FLAGS, 32'h0, $sformatf("%s: WINDOW_FLAGS before any result", label));

    // A barrier held by one beat, so that the FIRE writes queue behind it
    // and the dispatcher takes them back to back once the beat arrives
    setup.delete();
    setup.push_back(pattern_command(0, 0, 0, 0, 0));
    rd_hold = 1'b1;
    rd_queue.push_back({1'b1, {4{$urandom}}});
    setup.push_back(load_command(GATE_ADDRESS));
    setup.push_back(COMMAND_BARRIER);
    push_list(setup);

    case (order)
      ORDER_LATE: begin
        fires.push_back(config_command(2, TILE_COUNT - 1, TILE_FIRE, rows));
        fires.push_back(config_command(0, 0, TILE_FIRE, rows));
        repeat (gap) fires.push_back(COMMAND_NOP);
        fires.push_back(config_command(1, 1, TILE_FIRE, rows));
      end
      ORDER_EARLY: begin
        fires.push_back(config_command(2, TILE_COUNT - 1, TILE_FIRE, rows));
        fires.push_back(config_command(1, 1, TILE_FIRE, rows));
        repeat (gap) fires.push_back(COMMAND_NOP);
        fires.push_back(config_command(0, 0, TILE_FIRE, rows));
      end
      default: fires.push_back(config_command(0, TILE_COUNT - 1, TILE_FIRE, rows));
    endcase
    fires.push_back(COMMAND_BARRIER);
    fires.push_back(COMMAND_NOTIFY);

    // The queue holds the held barrier and QUEUED_AHEAD more; the rest
    // follow as fast as the bus pushes them
    foreach (fires[index])
      if (index < QUEUED_AHEAD)
        ahead.push_back(fires[index]);
      else
        behind.push_back(fires[index]);
    done_before = done_expected;
    push_list(ahead);
    fork
      push_list(behind);
      begin
        wait_core(4);
        rd_hold = 1'b0;
      end
    join

    wait_done(cycle + DONE_DEADLINE, completed);
    if (!completed) begin
      fail($sformatf("%s: barrier after the FIRE writes never completed, DONE_COUNT stays %0d",
                     label, done_before));
      $display("%s: hung", label);
      hangs++;
      recover(done_before);
      return;
    end

    // The chain end's entries, rows 128 on of staging bank 0
    chain_entries(rows, seg_len, entries, flags_expected);
    expect_register(REG_WINDOW_FLAGS, {28'h0, flags_expected}, $sformatf("%s: WINDOW_FLAGS", label));
    wr_beats.delete();
    setup.delete();
    setup.push_back(pattern_command(3, 0, 1, 0, entries.size() - 1));
    setup.push_back(store_command(10'h080));
    setup.push_back(COMMAND_NOTIFY);
    push_list(setup);
    wait_done(cycle + DONE_DEADLINE, completed);
    if (!completed)
      fail($sformatf("%s: STORE of the chain totals did not complete", label));
    if (wr_beats.size() != entries.size())
      fail($sformatf("%s: %0d beats of chain totals, expected %0d", label, wr_beats.size(), entries.size()));
    foreach (entries[index]) begin
      if (index >= wr_beats.size())
        break;
      if (wr_beats[index][127:0] !== entries[index] || wr_beats[index][128] !== (index == entries.size() - 1))
        fail($sformatf("%s: entry %0d is %h last %b, expected %h", label, index, wr_beats[index][127:0],
                       wr_beats[index][128], entries[index]));
    end
    $display("%s: completed, %0d entries of chain totals, WINDOW_FLAGS %h", label, entries.size(), flags_expected);
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  typedef struct packed {
    int rows;
    int seg_len;
    int order;
    int gap;
  } plan_t;

  plan_t plan [$];

  // For each shape of run: the control orders, which complete whatever the
  // gap, then the late FIRE of tile 1 at every gap
  function automatic void plan_shape(int rows, int seg_len);
    plan.push_back('{rows, seg_len, ORDER_SINGLE, 0});
    plan.push_back('{rows, seg_len, ORDER_EARLY, 0});
    plan.push_back('{rows, seg_len, ORDER_EARLY, GAP_LIMIT});
    for (int gap = 0; gap <= GAP_LIMIT; gap++)
      plan.push_back('{rows, seg_len, ORDER_LATE, gap});
  endfunction

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    cycle = 0;
    cycle_limit = 0;
    errors = 0;
    trials = 0;
    hangs = 0;
    core_active = 1'b0;
    ahb_active = 1'b0;
    rd_hold = 1'b0;
    rd_offered = 1'b0;
    done_expected = 0;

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
      test_name = "late_fire";
    cycle_limit = 400_000;
    $display("chain FIRE bench: test %s, seed %0d, FU_COUNT %0d, periods %.4f and %.4f ns", test_name, seed,
             FU_COUNT, period_ns, ahb_period_ns);

    case (test_name)
      "late_fire": plan_shape(8, 0);
      "late_fire_single": plan_shape(1, 0);
      "late_fire_long": plan_shape(16, 15);
      "late_fire_segments": begin
        plan_shape(6, 1);
        plan_shape(5, 0);
        plan_shape(16, 2);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    power_up();
    load_operands();
    foreach (plan[index])
      trial(plan[index].rows, plan[index].seg_len, plan[index].order, plan[index].gap);

    $display("%0d cycles", cycle);
    finish_bench();
  end

endmodule
