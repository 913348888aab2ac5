// -----------------------------------------------------------------------------
// cgra_tile_unit_tb.sv : tile row check of firing, credits, chain, token
// -----------------------------------------------------------------------------
module cgra_tile_unit_tb;
  import cgra_pkg::*;

  localparam int TILES = TILE_COUNT;

  // Configuration registers
  localparam logic [3:0] REG_MODE      = 4'd0;
  localparam logic [3:0] REG_FU_SEL0   = 4'd1;
  localparam logic [3:0] REG_REUSE     = 4'd8;
  localparam logic [3:0] REG_REDUCTION = 4'd9;
  localparam logic [3:0] REG_OUT_EVERY = 4'd10;
  localparam logic [3:0] REG_FIRE      = 4'd11;

  localparam logic [31:0] MODE_REDUCE      = 32'h01;
  localparam logic [31:0] MODE_CHAIN_FIRST = 32'h02;
  localparam logic [31:0] MODE_CHAIN_LAST  = 32'h04;
  localparam logic [31:0] MODE_USE_A       = 32'h08;
  localparam logic [31:0] MODE_USE_B       = 32'h10;

  // ===========================================================================
  // Clock, reset and tiles
  // ===========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                   west_cfg_valid;
  logic [CFG_WIDTH-1:0]   west_cfg_data;
  logic                   west_token_valid;
  logic [TOKEN_WIDTH-1:0] west_token_tag;

  logic                   psum_valid  [TILES+1];
  logic [PSUM_WIDTH-1:0]  psum_data   [TILES+1];
  logic [PSUM_FLAGS-1:0]  psum_flags  [TILES+1];
  logic                   psum_credit [TILES+1];
  logic                   cfg_valid   [TILES+1];
  logic [CFG_WIDTH-1:0]   cfg_data    [TILES+1];
  logic                   token_valid [TILES+1];
  logic [TOKEN_WIDTH-1:0] token_tag   [TILES+1];

  logic                    feed_a_valid  [TILES];
  logic [FEED_WIDTH-1:0]   feed_a_data   [TILES];
  logic                    feed_b_valid  [TILES];
  logic [FEED_WIDTH-1:0]   feed_b_data   [TILES];
  logic                    feed_a_credit [TILES];
  logic                    feed_b_credit [TILES];
  logic                    result_valid  [TILES];
  logic [RESULT_WIDTH-1:0] result_data   [TILES];
  logic                    result_credit [TILES];
  logic [TILE_CHAINS-1:0]  scan_out      [TILES];
  logic                    tile_idle     [TILES];
  logic                    tile_quiet    [TILES];
  logic                    tile_fire     [TILES];
  logic                    tile_clock    [TILES];

  assign psum_valid[0]    = 1'b0;
  assign psum_data[0]     = '0;
  assign psum_flags[0]    = '0;
  assign cfg_valid[0]     = west_cfg_valid;
  assign cfg_data[0]      = west_cfg_data;
  assign token_valid[0]   = west_token_valid;
  assign token_tag[0]     = west_token_tag;
  assign psum_credit[TILES] = 1'b0;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    cgra_tile u_tile (
      .core_clk         (clk),
      .core_rst_n       (rst_n),
      .scan_en          (1'b0),
      .scan_in          ('0),
      .scan_out         (scan_out[tile]),
      .west_psum_valid  (psum_valid[tile]),
      .west_psum_data   (psum_data[tile]),
      .west_psum_flags  (psum_flags[tile]),
      .west_psum_credit (psum_credit[tile]),
      .west_cfg_valid   (cfg_valid[tile]),
      .west_cfg_data    (cfg_data[tile]),
      .west_token_valid (token_valid[tile]),
      .west_token_tag   (token_tag[tile]),
      .east_psum_valid  (psum_valid[tile+1]),
      .east_psum_data   (psum_data[tile+1]),
      .east_psum_flags  (psum_flags[tile+1]),
      .east_psum_credit (psum_credit[tile+1]),
      .east_cfg_valid   (cfg_valid[tile+1]),
      .east_cfg_data    (cfg_data[tile+1]),
      .east_token_valid (token_valid[tile+1]),
      .east_token_tag   (token_tag[tile+1]),
      .feed_a_valid     (feed_a_valid[tile]),
      .feed_a_data      (feed_a_data[tile]),
      .feed_b_valid     (feed_b_valid[tile]),
      .feed_b_data      (feed_b_data[tile]),
      .feed_a_credit    (feed_a_credit[tile]),
      .feed_b_credit    (feed_b_credit[tile]),
      .result_valid     (result_valid[tile]),
      .result_data      (result_data[tile]),
      .result_credit    (result_credit[tile])
    );

    assign tile_idle[tile]  = u_tile.idle;
    assign tile_quiet[tile] = u_tile.u_fire_control.quiet;
    assign tile_fire[tile]  = u_tile.fire;
    assign tile_clock[tile] = u_tile.tile_clk;
  end

  // ===========================================================================
  // Number formats
  // ===========================================================================

  // Integers of at most 8 significant bits are exact in BF16
  function automatic logic [15:0] bf16(int value);
    int magnitude;
    int msb;
    magnitude = value < 0 ? -value : value;
    if (magnitude == 0)
      return 16'h0000;
    msb = 0;
    for (int bit_index = 0; bit_index < 31; bit_index++)
      if ((magnitude >> bit_index) != 0)
        msb = bit_index;
    return {value < 0, 8'(127 + msb), 7'((magnitude << (7 - msb)) & 'h7F)};
  endfunction

  // Integers of at most 24 significant bits are exact in FP32
  function automatic logic [31:0] fp32(longint value);
    longint magnitude;
    int     msb;
    logic [22:0] fraction;
    magnitude = value < 0 ? -value : value;
    if (magnitude == 0)
      return 32'h0000_0000;
    msb = 0;
    for (int bit_index = 0; bit_index < 62; bit_index++)
      if ((magnitude >> bit_index) != 0)
        msb = bit_index;
    if (msb <= 23)
      fraction = 23'(magnitude << (23 - msb));
    else
      fraction = 23'(magnitude >> (msb - 23));
    return {value < 0, 8'(127 + msb), fraction};
  endfunction

  // ===========================================================================
  // Feeders
  // ===========================================================================

  logic [FEED_WIDTH-1:0] feed_words_a [TILES][$];
  logic [FEED_WIDTH-1:0] feed_words_b [TILES][$];
  int              credits_a   [TILES];
  int              credits_b   [TILES];
  int              returned_a  [TILES];
  int              returned_b  [TILES];
  bit              corrupt;

  // Lanes of a feed word as small integers
  function automatic logic [FEED_WIDTH-1:0] pack_word(int lane0, int lane1, int lane2, int lane3);
    return {bf16(lane3), bf16(lane2), bf16(lane1), bf16(lane0)};
  endfunction

  for (genvar tile = 0; tile < TILES; tile++) begin : g_feed
    always @(negedge clk) begin
      if (!rst_n) begin
        feed_words_a[tile].delete();
        feed_words_b[tile].delete();
        credits_a[tile]    = IN_FIFO_DEPTH;
        credits_b[tile]    = IN_FIFO_DEPTH;
        returned_a[tile]   = 0;
        returned_b[tile]   = 0;
        feed_a_valid[tile] <= 1'b0;
        feed_b_valid[tile] <= 1'b0;
      end else begin
        if (feed_a_credit[tile]) begin
          credits_a[tile]++;
          returned_a[tile]++;
        end
        if (feed_b_credit[tile]) begin
          credits_b[tile]++;
          returned_b[tile]++;
        end
        feed_a_valid[tile] <= 1'b0;
        feed_b_valid[tile] <= 1'b0;
        if (feed_words_a[tile].size() != 0 && credits_a[tile] != 0) begin
          feed_a_valid[tile] <= 1'b1;
          feed_a_data[tile]  <= feed_words_a[tile].pop_front();
          credits_a[tile]--;
        end
        if (feed_words_b[tile].size() != 0 && credits_b[tile] != 0) begin
          feed_b_valid[tile] <= 1'b1;
          feed_b_data[tile]  <= feed_words_b[tile].pop_front();
          credits_b[tile]--;
        end
        if (credits_a[tile] < 0 || credits_a[tile] > IN_FIFO_DEPTH)
          $error("tile %0d: FIFO A credits out of range (%0d)", tile, credits_a[tile]);
      end
    end
  end

  // ===========================================================================
  // Write-back
  // ===========================================================================

  logic [RESULT_WIDTH-1:0] received [TILES][$];
  int                      held     [TILES];
  bit                      hold     [TILES];
  int                      last_result_time [TILES];

  for (genvar tile = 0; tile < TILES; tile++) begin : g_result
    always @(negedge clk) begin
      if (!rst_n) begin
        received[tile].delete();
        held[tile]          = 0;
        result_credit[tile] <= 1'b0;
      end else begin
        result_credit[tile] <= 1'b0;
        if (result_valid[tile]) begin
          received[tile].push_back(result_data[tile]);
          last_result_time[tile] = $time;
          held[tile]++;
        end
        if (!hold[tile] && held[tile] != 0) begin
          result_credit[tile] <= 1'b1;
          held[tile]--;
        end
      end
    end
  end

  // ===========================================================================
  // Chain observation
  // ===========================================================================

  int east_sums;
  int west_credits;
  int token_count;
  int token_time;
  int token_cycle;
  logic [TOKEN_WIDTH-1:0] token_seen;
  int fire_count [TILES];
  int fire_first [TILES];
  int fire_last  [TILES];
  int cycle;

  always @(negedge clk) begin
    cycle++;
    if (!rst_n) begin
      east_sums    = 0;
      west_credits = 0;
      token_count  = 0;
    end else begin
      if (psum_valid[1])
        east_sums++;
      if (psum_credit[1])
        west_credits++;
      if (token_valid[TILES]) begin
        token_count++;
        token_time  = $time;
        token_cycle = cycle;
        token_seen  = token_tag[TILES];
      end
      for (int tile = 0; tile < TILES; tile++) begin
        if (tile_fire[tile]) begin
          if (fire_count[tile] == 0)
            fire_first[tile] = cycle;
          fire_last[tile] = cycle;
          fire_count[tile]++;
        end
      end
    end
  end

  // ===========================================================================
  // Stimulus tasks
  // ===========================================================================

  int errors = 0;

  task automatic send_cfg(int hop, logic [3:0] register, logic [31:0] data);
    @(negedge clk);
    west_cfg_valid <= 1'b1;
    west_cfg_data  <= {4'(hop), register, data};
    @(negedge clk);
    west_cfg_valid <= 1'b0;
  endtask

  task automatic send_token(logic [TOKEN_WIDTH-1:0] tag);
    @(negedge clk);
    west_token_valid <= 1'b1;
    west_token_tag   <= tag;
    @(negedge clk);
    west_token_valid <= 1'b0;
  endtask

  task automatic wait_idle();
    int cycles;
    bit all_idle;
    cycles = 0;
    forever begin
      all_idle = 1'b1;
      for (int tile = 0; tile < TILES; tile++)
        all_idle &= tile_idle[tile];
      if (all_idle)
        return;
      @(negedge clk);
      cycles++;
      if (cycles > 5000) begin
        $error("tiles never went idle");
        errors++;
        return;
      end
    end
  endtask

  // A tile with operands left over is quiet but never idle
  task automatic wait_quiet(int tile);
    int cycles;
    cycles = 0;
    repeat (4) @(negedge clk);
    while (!tile_quiet[tile]) begin
      @(negedge clk);
      cycles++;
      if (cycles > 5000) begin
        $error("tile %0d never went quiet", tile);
        errors++;
        return;
      end
    end
  endtask

  task automatic check_entry(int tile, logic [RESULT_WIDTH-1:0] expected, string what);
    logic [RESULT_WIDTH-1:0] actual;
    if (received[tile].size() == 0) begin
      $error("%s: tile %0d has no result, expected %032h", what, tile, expected);
      errors++;
      return;
    end
    actual = received[tile].pop_front();
    if (actual !== expected) begin
      $error("%s: tile %0d result %032h, expected %032h", what, tile, actual, expected);
      errors++;
    end
  endtask

  task automatic check_count(string what, int actual, int expected);
    if (actual != expected) begin
      $error("%s: %0d, expected %0d", what, actual, expected);
      errors++;
    end
  endtask

  task automatic select_lanes(int tile, int addend_select [4]);
    for (int unit = 0; unit < FU_COUNT; unit++)
      send_cfg(tile, REG_FU_SEL0 + 4'(unit), 32'(unit | ((4 + unit) << 3) | (addend_select[unit % 4] << 6)));
  endtask

  // ===========================================================================
  // Elementwise reference
  // ===========================================================================

  int lanes_a [$][4];
  int lanes_b [$][4];

  // Feeds words of random lanes in [-15, 15] to one tile
  task automatic make_feed(int tile, int words_a, int words_b);
    int word [4];
    lanes_a.delete();
    lanes_b.delete();
    for (int index = 0; index < words_a; index++) begin
      foreach (word[lane])
        word[lane] = $urandom_range(30) - 15;
      lanes_a.push_back(word);
      feed_words_a[tile].push_back(pack_word(word[0], word[1], word[2], word[3]));
    end
    for (int index = 0; index < words_b; index++) begin
      foreach (word[lane])
        word[lane] = $urandom_range(30) - 15;
      lanes_b.push_back(word);
      feed_words_b[tile].push_back(pack_word(word[0], word[1], word[2], word[3]));
    end
    // A bad input for the check itself: one lane differs from the reference
    if (corrupt && words_a != 0)
      feed_words_a[tile][0][0] = ~feed_words_a[tile][0][0];
  endtask

  // Products without addend, one entry per firing
  task automatic check_products(int tile, int first, int firings, string what);
    logic [RESULT_WIDTH-1:0] entry;
    for (int firing = first; firing < first + firings; firing++) begin
      for (int unit = 0; unit < 4; unit++)
        entry[32*unit +: 32] = unit < FU_COUNT
                             ? fp32(lanes_a[firing][unit] * lanes_b[firing][unit]) : 32'd0;
      check_entry(tile, entry, what);
    end
  endtask

  task automatic reset_tiles(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  // ===========================================================================
  // Test sequence
  // ===========================================================================

  initial begin
    longint results [$][4];
    longint value;
    longint segment_sum;
    logic [RESULT_WIDTH-1:0] entry;
    int firings;
    int segments;
    int lane;
    int plain [4];
    int feedback [4];

    corrupt          = $test$plusargs("corrupt");
    cycle            = 0;
    west_cfg_valid   = 1'b0;
    west_token_valid = 1'b0;
    plain            = '{0, 0, 0, 0};
    feedback         = '{1, 1, 2, 2};
    for (int tile = 0; tile < TILES; tile++)
      hold[tile] = 1'b0;

    repeat (4) @(negedge clk);
    reset_tiles(16);

    // -------------------------------------------------------------------------
    // Configuration chain: a word for tile 1 passes tile 0 with its hop
    // decreased, two cycles from port to port
    // -------------------------------------------------------------------------
    fork
      send_cfg(1, REG_REDUCTION, 32'h00FE_0003);
      begin
        @(posedge clk iff west_cfg_valid);
        @(posedge clk);
        #1;
        if (!(cfg_valid[1] && cfg_data[1] == {4'd0, REG_REDUCTION, 32'h00FE_0003})) begin
          $error("configuration word not passed east: valid %b word %010h", cfg_valid[1], cfg_data[1]);
          errors++;
        end
      end
    join
    repeat (4) @(negedge clk);
    check_count("tile 1 WINDOW", int'(g_tile[1].u_tile.window), 254);
    check_count("tile 1 SEG_LEN", int'(g_tile[1].u_tile.segment_length), 3);
    check_count("tile 0 WINDOW", int'(g_tile[0].u_tile.window), 0);
    check_count("tile 2 WINDOW", int'(g_tile[2].u_tile.window), 0);

    // -------------------------------------------------------------------------
    // Elementwise run with reuse and an output interval
    // -------------------------------------------------------------------------
    send_cfg(0, REG_MODE, MODE_USE_A | MODE_USE_B);
    select_lanes(0, plain);
    send_cfg(0, REG_REUSE, 32'h0000_0001);
    send_cfg(0, REG_OUT_EVERY, 32'd1);
    make_feed(0, 3, 6);
    send_cfg(0, REG_FIRE, 32'd6);
    wait_idle();
    for (int firing = 1; firing < 6; firing += 2) begin
      for (int unit = 0; unit < 4; unit++)
        entry[32*unit +: 32] = unit < FU_COUNT
                             ? fp32(lanes_a[firing / 2][unit] * lanes_b[firing][unit]) : 32'd0;
      check_entry(0, entry, "reuse run");
    end
    check_count("reuse run extra results", received[0].size(), 0);
    check_count("reuse run FIFO A credits", returned_a[0], 3);
    check_count("reuse run FIFO B credits", returned_b[0], 6);

    // -------------------------------------------------------------------------
    // Feedback: units 0 and 1 add their own result, 2 and 3 the neighbour's
    // -------------------------------------------------------------------------
    select_lanes(0, feedback);
    send_cfg(0, REG_REUSE, 32'd0);
    send_cfg(0, REG_OUT_EVERY, 32'd0);
    make_feed(0, 14, 14);
    send_cfg(0, REG_FIRE, 32'd14);
    wait_idle();
    results.delete();
    for (int firing = 0; firing < 14; firing++) begin
      longint row [4];
      for (int unit = 0; unit < 4; unit++) begin
        value = lanes_a[firing][unit] * lanes_b[firing][unit];
        if (firing >= FU_ACC_DISTANCE)
          value += results[firing - FU_ACC_DISTANCE][unit < 2 ? unit : unit ^ 1];
        row[unit] = value;
      end
      results.push_back(row);
      for (int unit = 0; unit < 4; unit++)
        entry[32*unit +: 32] = unit < FU_COUNT ? fp32(row[unit]) : 32'd0;
      check_entry(0, entry, "feedback run");
    end

    // -------------------------------------------------------------------------
    // Output credit: with the write-back withholding credits the tile stops
    // after four sent and eight promised results
    // -------------------------------------------------------------------------
    select_lanes(0, plain);
    returned_a[0] = 0;
    hold[0]       = 1'b1;
    make_feed(0, 20, 20);
    send_cfg(0, REG_FIRE, 32'd20);
    repeat (80) @(negedge clk);
    check_count("results sent without credit return", received[0].size(), RESULT_CREDITS);
    check_count("firings without credit return", returned_a[0], RESULT_CREDITS + OUT_FIFO_DEPTH);
    hold[0] = 1'b0;
    wait_idle();
    check_products(0, 0, 20, "credit run");

    // -------------------------------------------------------------------------
    // Elementwise full rate: one entry per firing with a prompt write-back
    // -------------------------------------------------------------------------
    fire_count[0] = 0;
    make_feed(0, 200, 200);
    repeat (30) @(negedge clk);
    send_cfg(0, REG_FIRE, 32'd200);
    wait_idle();
    check_products(0, 0, 200, "full-rate run");
    $display("FIGURE elementwise_firings_per_cycle %0.3f",
             real'(fire_count[0]) / real'(fire_last[0] - fire_first[0] + 1));
    check_count("full-rate run cycles", fire_last[0] - fire_first[0] + 1, 200);

    // -------------------------------------------------------------------------
    // A FIRE write during a run, or of zero, starts nothing
    // -------------------------------------------------------------------------
    fire_count[0] = 0;
    make_feed(0, 30, 30);
    send_cfg(0, REG_FIRE, 32'd20);
    repeat (4) @(negedge clk);
    send_cfg(0, REG_FIRE, 32'd10);
    send_cfg(0, REG_FIRE, 32'd0);
    wait_quiet(0);
    check_products(0, 0, 20, "run with FIRE writes during it");
    check_count("firings of a run with FIRE writes during it", fire_count[0], 20);
    send_cfg(0, REG_FIRE, 32'd0);
    repeat (20) @(negedge clk);
    check_count("firings after a FIRE of zero", fire_count[0], 20);
    send_cfg(0, REG_FIRE, 32'd10);
    wait_idle();
    check_products(0, 20, 10, "run after the ignored writes");
    check_count("firings after the ignored writes", fire_count[0], 30);

    // -------------------------------------------------------------------------
    // The token waits for every result credit to return
    // -------------------------------------------------------------------------
    hold[0]     = 1'b1;
    token_count = 0;
    make_feed(0, 3, 3);
    send_cfg(0, REG_FIRE, 32'd3);
    repeat (30) @(negedge clk);
    check_count("results sent before the token", received[0].size(), 3);
    send_token(4'd3);
    repeat (40) @(negedge clk);
    check_count("tokens passed with result credits out", token_count, 0);
    hold[0] = 1'b0;
    repeat (2 * TILES + 8) @(negedge clk);
    check_count("tokens passed once the credits returned", token_count, 1);
    check_products(0, 0, 3, "run before the token");

    // -------------------------------------------------------------------------
    // Reset in mid-traffic, then a run
    // -------------------------------------------------------------------------
    hold[0] = 1'b1;
    make_feed(0, 20, 20);
    send_cfg(0, REG_FIRE, 32'd20);
    repeat (12) @(negedge clk);
    hold[0] = 1'b0;
    reset_tiles(16);
    send_cfg(0, REG_MODE, MODE_USE_A | MODE_USE_B);
    select_lanes(0, plain);
    make_feed(0, 5, 5);
    send_cfg(0, REG_FIRE, 32'd5);
    wait_idle();
    check_products(0, 0, 5, "run after reset in traffic");
    check_count("FIFO A credits after reset", returned_a[0], 5);

    // -------------------------------------------------------------------------
    // Reduction along the row: tile 0 starts the chain and the last tile
    // ends it, with a token sent while the run is in progress. The last run
    // has the shortest segments that keep full rate.
    // -------------------------------------------------------------------------
    for (int run = 0; run < 3; run++) begin
      int segment_length;
      longint tile_products [TILES][$];

      for (int tile = 0; tile < TILES; tile++) begin
        tile_products[tile].delete();
        fire_count[tile] = 0;
      end
      segment_length = run == 0 ? 3 : run == 1 ? 1 : 7;
      firings        = run == 0 ? 6 : run == 1 ? 9 : 256;
      east_sums      = 0;
      west_credits   = 0;
      token_count    = 0;

      for (int tile = 0; tile < TILES; tile++) begin
        send_cfg(tile, REG_MODE, MODE_REDUCE | MODE_USE_A | MODE_USE_B
                                | (tile == 0 ? MODE_CHAIN_FIRST : 32'd0)
                                | (tile == TILES - 1 ? MODE_CHAIN_LAST : 32'd0));
        send_cfg(tile, REG_REDUCTION, 32'(segment_length) | (32'd254 << 16));
        send_cfg(tile, REG_REUSE, 32'd0);
        select_lanes(tile, plain);
        make_feed(tile, firings, firings);
        for (int firing = 0; firing < firings; firing++) begin
          value = 0;
          for (int unit = 0; unit < FU_COUNT; unit++)
            value += lanes_a[firing][unit] * lanes_b[firing][unit];
          tile_products[tile].push_back(value);
        end
      end
      // Let the feeds fill every FIFO before the counts arrive
      repeat (30) @(negedge clk);
      for (int tile = 0; tile < TILES; tile++)
        send_cfg(tile, REG_FIRE, 32'(firings));
      send_token(4'(5 + run));
      wait_idle();

      // Segment sums packed four to an entry, the last one partial
      segments    = 0;
      lane        = 0;
      segment_sum = 0;
      entry       = '0;
      for (int firing = 0; firing < firings; firing++) begin
        for (int tile = 0; tile < TILES; tile++)
          segment_sum += tile_products[tile][firing];
        if (firing % (segment_length + 1) == segment_length || firing == firings - 1) begin
          entry[32*lane +: 32] = fp32(segment_sum);
          segments++;
          segment_sum = 0;
          lane++;
          if (lane == 4 || firing == firings - 1) begin
            check_entry(TILES - 1, entry, "reduction run");
            entry = '0;
            lane  = 0;
          end
        end
      end
      check_count("reduction extra results", received[TILES-1].size(), 0);
      check_count("tile 0 results in reduction", received[0].size(), 0);
      check_count("partial sums sent east by tile 0", east_sums, segments);
      check_count("partial-sum credits returned to tile 0", west_credits, segments);
      check_count("tokens out of the row", token_count, 1);
      check_count("token tag", int'(token_seen), 5 + run);
      if (token_time < last_result_time[TILES-1]) begin
        $error("token left the row at %0t, before the last result at %0t", token_time, last_result_time[TILES-1]);
        errors++;
      end
      for (int tile = 0; tile < TILES; tile++) begin
        check_count($sformatf("tile %0d firings", tile), fire_count[tile], firings);
        if (run == 2)
          $display("FIGURE tile%0d_firings_per_cycle %0.3f", tile,
                   real'(fire_count[tile]) / real'(fire_last[tile] - fire_first[tile] + 1));
      end
      if (run == 2 && fire_last[TILES-1] - fire_first[TILES-1] + 1 > firings + 2) begin
        $error("last tile took %0d cycles for %0d firings", fire_last[TILES-1] - fire_first[TILES-1] + 1, firings);
        errors++;
      end
    end

    // -------------------------------------------------------------------------
    // Idle tiles stop their clock, and a reset reaches them while stopped
    // -------------------------------------------------------------------------
    begin
      int edges;
      edges = 0;
      fork
        repeat (20) @(posedge tile_clock[0] or posedge tile_clock[TILES-1])
          edges++;
        repeat (20) @(negedge clk);
      join_any
      disable fork;
      check_count("tile clock edges while idle", edges, 0);
    end

    // A token crosses an idle row at two cycles a tile
    begin
      int start;
      token_count = 0;
      send_token(4'd9);
      start       = cycle - 1;
      repeat (2 * TILES + 4) @(negedge clk);
      check_count("tokens across the idle row", token_count, 1);
      check_count("token tag across the idle row", int'(token_seen), 9);
      $display("FIGURE idle_row_token_cycles %0d", token_cycle - start);
    end
    reset_tiles(16);
    send_cfg(0, REG_MODE, MODE_USE_A | MODE_USE_B);
    select_lanes(0, plain);
    make_feed(0, 3, 3);
    send_cfg(0, REG_FIRE, 32'd3);
    wait_idle();
    check_products(0, 0, 3, "run after reset while idle");

    if (errors == 0)
      $display("PASS cgra_tile_unit_tb");
    else
      $error("FAIL cgra_tile_unit_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $error("FAIL cgra_tile_unit_tb: timeout");
    $finish;
  end

endmodule
