// -----------------------------------------------------------------------------
// scan_shift_tile.sv : pattern shifted through every tile chain
// -----------------------------------------------------------------------------
module scan_shift_tile;
  timeunit 1ps;
  timeprecision 1ps;

  import cgra_pkg::*;

  localparam int CHAINS          = TILE_CHAINS;
  localparam int HALF_PERIOD     = 5000;
  localparam int TRAILING_CYCLES = 256;
  localparam int MAX_CYCLES      = 65536;

  // Shift mode: scan enable high, other inputs low
  logic                    core_clk         = 1'b0;
  logic                    core_rst_n       = 1'b1;
  logic                    scan_en          = 1'b1;
  logic [CHAINS-1:0]       scan_in          = '0;
  logic                    west_psum_valid  = 1'b0;
  logic [PSUM_WIDTH-1:0]   west_psum_data   = '0;
  logic [PSUM_FLAGS-1:0]   west_psum_flags  = '0;
  logic                    west_cfg_valid   = 1'b0;
  logic [CFG_WIDTH-1:0]    west_cfg_data    = '0;
  logic                    west_token_valid = 1'b0;
  logic [TOKEN_WIDTH-1:0]  west_token_tag   = '0;
  logic                    east_psum_credit = 1'b0;
  logic                    feed_a_valid     = 1'b0;
  logic [FEED_WIDTH-1:0]   feed_a_data      = '0;
  logic                    feed_b_valid     = 1'b0;
  logic [FEED_WIDTH-1:0]   feed_b_data      = '0;
  logic                    result_credit    = 1'b0;

  logic [CHAINS-1:0]       scan_out;
  logic                    west_psum_credit;
  logic                    east_psum_valid;
  logic [PSUM_WIDTH-1:0]   east_psum_data;
  logic [PSUM_FLAGS-1:0]   east_psum_flags;
  logic                    east_cfg_valid;
  logic [CFG_WIDTH-1:0]    east_cfg_data;
  logic                    east_token_valid;
  logic [TOKEN_WIDTH-1:0]  east_token_tag;
  logic                    feed_a_credit;
  logic                    feed_b_credit;
  logic                    result_valid;
  logic [RESULT_WIDTH-1:0] result_data;
  logic [RESULT_FLAGS-1:0] result_flags;

  cgra_tile dut (.*);

  always #HALF_PERIOD core_clk = ~core_clk;

  // Shift and compare
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int                length [CHAINS];
  int                cycles;

  function automatic logic [CHAINS-1:0] next_pattern(logic [CHAINS-1:0] state, int step);
    logic [31:0] mixed;
    mixed = 32'h9E37_79B9 * (step + 1);
    return CHAINS'(mixed[31 -: CHAINS] ^ mixed[15 -: CHAINS]);
  endfunction

  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "scan_shift: no length for chain %0d", chain);
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + TRAILING_CYCLES;
    if (cycles > MAX_CYCLES)
      $fatal(1, "scan_shift: chains of %0d flops exceed the harness", longest);
    for (int step = 0; step < cycles; step++)
      pattern[step] = next_pattern('0, step);
  end

  int mismatches [CHAINS];
  int unknown    [CHAINS];
  int polarity   [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      unknown[chain]    = 0;
      polarity[chain]   = -1;
    end
    #1;

    for (int step = 1; step <= cycles; step++) begin
      @(negedge core_clk);
      scan_in = pattern[step - 1];
      #(HALF_PERIOD - 1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step > length[chain]) begin
          logic expected;
          expected = pattern[step - 1 - length[chain]][chain];
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else begin
            if (polarity[chain] < 0)
              polarity[chain] = int'(scan_out[chain] ^ expected);
            if ((scan_out[chain] ^ expected) != polarity[chain][0])
              mismatches[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan_shift: chain %0d length %0d samples %0d mismatches %0d unknown %0d polarity %0d",
               chain, length[chain], cycles - length[chain], mismatches[chain], unknown[chain], polarity[chain]);
    $finish;
  end

endmodule
