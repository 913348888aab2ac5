// -----------------------------------------------------------------------------
// cgra_lzc.sv : leading-zero count, binary tree
// -----------------------------------------------------------------------------
module cgra_lzc #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0]             value,
  output logic [$clog2(WIDTH + 1)-1:0] count,
  output logic                         all_zero
);

  localparam int LEVELS     = $clog2(WIDTH);
  localparam int PADDED     = 1 << LEVELS;
  localparam int COUNT_BITS = $clog2(WIDTH + 1);

  logic [PADDED-1:0] padded;

  // Each node covers 2^level bits, node 0 the most significant
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int NODES = PADDED >> level;

    logic              empty   [NODES];
    logic [LEVELS:0]   leading [NODES];

    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == 0) begin : g_leaf
        assign empty[node]   = ~padded[PADDED-1-node];
        assign leading[node] = '0;
      end else begin : g_merge
        logic upper_empty;
        assign upper_empty   = g_level[level-1].empty[2*node];
        assign empty[node]   = upper_empty & g_level[level-1].empty[2*node+1];
        assign leading[node] = upper_empty
                             ? (g_level[level-1].leading[2*node+1] | (LEVELS+1)'(1 << (level - 1)))
                             : g_level[level-1].leading[2*node];
      end
    end
  end

  // Padding with ones below the LSB makes a zero value count as WIDTH
  if (PADDED > WIDTH) begin : g_pad
    assign padded   = {value, {(PADDED - WIDTH){1'b1}}};
    assign all_zero = ~|value;
    assign count    = COUNT_BITS'(g_level[LEVELS].leading[0]);
  end else begin : g_exact
    assign padded   = value;
    assign all_zero = g_level[LEVELS].empty[0];
    assign count    = all_zero ? COUNT_BITS'(WIDTH) : COUNT_BITS'(g_level[LEVELS].leading[0]);
  end

endmodule
