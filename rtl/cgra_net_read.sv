// -----------------------------------------------------------------------------
// cgra_net_read.sv : network read port with registered ready
// -----------------------------------------------------------------------------
module cgra_net_read
  import cgra_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Network read stream
  input  logic                    net_rd_valid,
  input  logic [RESULT_WIDTH-1:0] net_rd_data,
  input  logic                    net_rd_last,
  output logic                    net_rd_ready,

  // Beats to the fill
  output logic                    beat_valid,
  output logic [RESULT_WIDTH-1:0] beat_data,
  output logic                    beat_last,
  input  logic                    beat_take
);

  logic                    ready_q;
  logic                    port_valid;
  logic [RESULT_WIDTH-1:0] port_data;
  logic                    port_last;
  logic [RESULT_WIDTH-1:0] skid_data [2];
  logic                    skid_last [2];
  logic [1:0]              skid_count;
  logic                    skid_head;
  logic                    skid_tail;
  logic                    bypass;
  logic                    skid_push;
  logic                    skid_pop;
  logic [1:0]              skid_count_next;
  logic                    port_valid_next;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  assign port_valid_next = net_rd_valid & ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= port_valid_next;
  end

  // The data registers load on ready alone: port_valid marks a beat, and
  // net_rd_valid arrives too late at the port to steer 129 enables
  always_ff @(posedge clk) begin
    if (ready_q) begin
      port_data <= net_rd_data;
      port_last <= net_rd_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  // The port register feeds the fill directly while the buffer is empty
  assign bypass          = (skid_count == 2'd0);
  assign beat_valid      = bypass ? port_valid : 1'b1;
  assign beat_data       = bypass ? port_data : skid_data[skid_head];
  assign beat_last       = bypass ? port_last : skid_last[skid_head];
  assign skid_pop        = beat_take & !bypass;
  assign skid_push       = port_valid & !(bypass & beat_take);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_head  <= 1'b0;
      skid_tail  <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_pop)
        skid_head <= !skid_head;
      if (skid_push)
        skid_tail <= !skid_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_data[skid_tail] <= port_data;
      skid_last[skid_tail] <= port_last;
    end
  end

  // Ready is registered, so one more beat can arrive after it falls, and a
  // beat may still sit in the port register. Both must fit in the buffer.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= ({1'b0, skid_count_next} + {2'b00, port_valid_next}) <= 3'd1;
  end

  assign net_rd_ready = ready_q;

  // Buffer bound
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) skid_count <= 2'd2);

endmodule
