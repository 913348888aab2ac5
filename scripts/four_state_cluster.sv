// -----------------------------------------------------------------------------
// four_state_cluster.sv : cluster control outputs after reset, four states
// -----------------------------------------------------------------------------
module four_state_cluster;
  timeunit 1ps;
  timeprecision 1ps;

  import cgra_pkg::*;

  localparam int CORE_RESET_CYCLES = 20;
  localparam int AHB_RESET_CYCLES  = 4;
  localparam int CHECK_CYCLES      = 96;
  localparam int CONTROLS          = 6;

  // Inputs held idle
  logic                      core_clk      = 1'b0;
  logic                      core_rst_n    = 1'b0;
  logic                      net_rd_valid  = 1'b0;
  logic [127:0]              net_rd_data   = '0;
  logic                      net_rd_last   = 1'b0;
  logic                      net_wr_ready  = 1'b0;
  logic                      ahb_hclk      = 1'b0;
  logic                      ahb_hresetn   = 1'b0;
  logic                      ahb_hsel      = 1'b0;
  logic [31:0]               ahb_haddr     = '0;
  logic [1:0]                ahb_htrans    = '0;
  logic                      ahb_hwrite    = 1'b0;
  logic [2:0]                ahb_hsize     = 3'd2;
  logic [2:0]                ahb_hburst    = '0;
  logic [3:0]                ahb_hprot     = '0;
  logic [31:0]               ahb_hwdata    = '0;
  logic                      ahb_hready    = 1'b1;
  logic                      scan_en       = 1'b0;
  logic [CLUSTER_CHAINS-1:0] scan_in       = '0;

  // Outputs
  logic                      net_rd_ready;
  logic                      net_wr_valid;
  logic [127:0]              net_wr_data;
  logic                      net_wr_last;
  logic                      ahb_hreadyout;
  logic                      ahb_hresp;
  logic [31:0]               ahb_hrdata;
  logic                      irq;
  logic [CLUSTER_CHAINS-1:0] scan_out;

  cgra_cluster dut (.*);

  // 833 ps and 2.5 ns, rounded to whole picoseconds
  always #417  core_clk = ~core_clk;
  always #1250 ahb_hclk = ~ahb_hclk;

  // Control outputs
  logic [CONTROLS-1:0] control;
  string               control_name [CONTROLS] = '{
    "net_rd_ready", "net_wr_valid", "net_wr_last", "ahb_hreadyout", "ahb_hresp", "irq"
  };

  assign control = {irq, ahb_hresp, ahb_hreadyout, net_wr_last, net_wr_valid, net_rd_ready};

  int unknown_count = 0;
  int checked       = 0;

  // AHB-Lite releases its reset on a rising edge of the bus clock
  initial begin
    repeat (AHB_RESET_CYCLES) @(posedge ahb_hclk);
    ahb_hresetn <= 1'b1;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
    wait (ahb_hresetn);
    $display("four_state: reset released at %0d ps", $time);

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          unknown_count++;
          $error("four_state: %s unknown %0d cycles after reset", control_name[index], cycle);
        end
      end
      checked++;
    end

    $display("four_state: cycles %0d outputs %0d unknown %0d", checked, CONTROLS, unknown_count);
    $finish;
  end

endmodule
