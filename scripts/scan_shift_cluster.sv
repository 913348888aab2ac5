// -----------------------------------------------------------------------------
// scan_shift_cluster.sv : pattern shifted through every cluster chain
// -----------------------------------------------------------------------------
module scan_shift_cluster;
  timeunit 1ps;
  timeprecision 1ps;

  import cgra_pkg::*;

  localparam int CHAINS          = CLUSTER_CHAINS;
  localparam int HALF_PERIOD     = 5000;
  localparam int TRAILING_CYCLES = 256;
  localparam int MAX_CYCLES      = 262144;

  // Shift mode: scan enable high, other inputs low, both clocks in phase
  logic                      core_clk      = 1'b0;
  logic                      core_rst_n    = 1'b1;
  logic                      net_rd_valid  = 1'b0;
  logic [127:0]              net_rd_data   = '0;
  logic                      net_rd_last   = 1'b0;
  logic                      net_wr_ready  = 1'b0;
  logic                      ahb_hclk      = 1'b0;
  logic                      ahb_hresetn   = 1'b1;
  logic                      ahb_hsel      = 1'b0;
  logic [31:0]               ahb_haddr     = '0;
  logic [1:0]                ahb_htrans    = '0;
  logic                      ahb_hwrite    = 1'b0;
  logic [2:0]                ahb_hsize     = 3'd2;
  logic [2:0]                ahb_hburst    = '0;
  logic [3:0]                ahb_hprot     = '0;
  logic [31:0]               ahb_hwdata    = '0;
  logic                      ahb_hready    = 1'b1;
  logic                      scan_en       = 1'b1;
  logic [CHAINS-1:0]         scan_in       = '0;

  logic                      net_rd_ready;
  logic                      net_wr_valid;
  logic [127:0]              net_wr_data;
  logic                      net_wr_last;
  logic                      ahb_hreadyout;
  logic                      ahb_hresp;
  logic [31:0]               ahb_hrdata;
  logic                      irq;
  logic [CHAINS-1:0]         scan_out;

  cgra_cluster dut (.*);

  always #HALF_PERIOD core_clk = ~core_clk;
  always @(core_clk) ahb_hclk = core_clk;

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
