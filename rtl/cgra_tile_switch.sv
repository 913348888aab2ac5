// -----------------------------------------------------------------------------
// cgra_tile_switch.sv : operand lane selection for the functional units
// -----------------------------------------------------------------------------
module cgra_tile_switch
  import cgra_pkg::*;
(
  input  logic [FEED_WIDTH-1:0]     head_a,
  input  logic [FEED_WIDTH-1:0]     head_b,
  input  logic                      use_a,
  input  logic                      use_b,
  input  logic [FU_COUNT-1:0][7:0]  fu_select,
  output logic [FU_COUNT-1:0][15:0] operand_a,
  output logic [FU_COUNT-1:0][15:0] operand_b,
  output logic [FU_COUNT-1:0][1:0]  addend_select
);

  logic [7:0][15:0] lanes;

  // Lanes 0 to 3 from FIFO A, 4 to 7 from FIFO B
  assign lanes[3:0] = use_a ? head_a : '0;
  assign lanes[7:4] = use_b ? head_b : '0;

  for (genvar unit = 0; unit < FU_COUNT; unit++) begin : g_unit
    assign operand_a[unit]     = lanes[fu_select[unit][2:0]];
    assign operand_b[unit]     = lanes[fu_select[unit][5:3]];
    assign addend_select[unit] = fu_select[unit][7:6];
  end

endmodule
