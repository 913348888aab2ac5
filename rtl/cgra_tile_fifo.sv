// -----------------------------------------------------------------------------
// cgra_tile_fifo.sv : tile FIFO with per-entry gated storage
// -----------------------------------------------------------------------------
// DEPTH must be a power of two, because the pointers wrap by overflow.
// With PUSHES above one, push[k] is asserted only with push[k-1], and the
// words are written in index order.
module cgra_tile_fifo #(
  parameter int WIDTH  = 64,
  parameter int DEPTH  = 16,
  parameter int PUSHES = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,
  input  logic [PUSHES-1:0]            push,
  input  logic [PUSHES-1:0][WIDTH-1:0] push_data,
  input  logic                         pop,
  output logic [WIDTH-1:0]             head_data,
  output logic                         filled,
  output logic                         filled_next
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;
  logic [COUNT_BITS-1:0]   pushed;
  logic [WIDTH-1:0]        entries [DEPTH];

  // ===========================================================================
  // Storage
  // ===========================================================================

  // Each entry has its own clock gate, so only the written entry is clocked.
  // The gate is held open in reset to match every other gate in the tile.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic             entry_enable;
    logic [WIDTH-1:0] entry_data;
    logic [WIDTH-1:0] word;

    // Push k writes the entry k places past the write pointer
    always_comb begin
      entry_enable = !rst_n;
      entry_data   = push_data[0];
      for (int slot = 0; slot < PUSHES; slot++) begin
        if (write_pointer + POINTER_BITS'(slot) == POINTER_BITS'(entry)) begin
          entry_enable = entry_enable || push[slot];
          entry_data   = push_data[slot];
        end
      end
    end

    cgra_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= entry_data;
    end

    assign entries[entry] = word;
  end

  assign head_data = entries[read_pointer];

  // ===========================================================================
  // Pointers and occupancy
  // ===========================================================================

  always_comb begin
    pushed = '0;
    for (int slot = 0; slot < PUSHES; slot++)
      pushed = pushed + COUNT_BITS'(push[slot]);
  end

  assign count_next  = count + pushed - COUNT_BITS'(pop);
  assign filled_next = count_next != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      filled        <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(pushed);
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      count  <= count_next;
      filled <= filled_next;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  // The checks start after four cycles of reset, because every state before
  // it is arbitrary in a simulation from a random start, and the reset tree
  // itself may pulse low for a cycle before the real reset arrives
  bit [2:0] reset_cycles = 3'd0;
  bit       checks_armed;

  assign checks_armed = reset_cycles == 3'd4;

  always @(posedge clk) begin
    if (!checks_armed)
      reset_cycles <= (rst_n === 1'b0) ? reset_cycles + 3'd1 : 3'd0;
  end

  // Senders hold credits, so neither of these can happen in a correct system
  overflow_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (COUNT_BITS + 1)'(count) + (COUNT_BITS + 1)'(pushed) <= (COUNT_BITS + 1)'(DEPTH) + (COUNT_BITS + 1)'(pop));
  push_order_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (push & (push + 1'b1)) == '0);
  underflow_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !(pop && count == '0));

endmodule
