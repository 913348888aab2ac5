// -----------------------------------------------------------------------------
// cgra_feeder.sv : feed ports and FIFO credits of one tile
// -----------------------------------------------------------------------------
module cgra_feeder
  import cgra_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Scratchpad
  input  logic                  distribute_a,
  input  logic                  distribute_b,
  input  logic                  read_valid_a,
  input  logic [FEED_WIDTH-1:0] read_data_a,
  input  logic                  read_valid_b,
  input  logic [FEED_WIDTH-1:0] read_data_b,

  // Tile feed ports
  output logic                  feed_a_valid,
  output logic [FEED_WIDTH-1:0] feed_a_data,
  output logic                  feed_b_valid,
  output logic [FEED_WIDTH-1:0] feed_b_data,
  input  logic                  feed_a_credit,
  input  logic                  feed_b_credit,

  // Operand streams
  output logic                  credit_ok_a,
  output logic                  credit_ok_b
);

  localparam int COUNT_WIDTH = $clog2(IN_FIFO_DEPTH + 1);

  // Issues in flight between the operand stream and the counter: the one
  // being decided and the two that the registered flags have not yet seen
  localparam int CREDIT_MARGIN = 3;

  // Feeder limit: six edges from the address register to the tile FIFO
  // entry. The tile's input register and FIFO write take the last two, and
  // distribution is one edge after the address register.
  localparam int FEED_LIMIT   = 6;
  localparam int TILE_STAGES  = 2;
  localparam int DISTRIBUTION_TO_PORT = FEED_LIMIT - TILE_STAGES - 1;

  logic [1:0]                  distribute;
  logic [1:0]                  read_valid;
  logic [FEED_WIDTH-1:0]       read_data [2];
  logic [1:0]                  credit_pin;
  logic [1:0]                  credit_q;
  logic [1:0]                  port_valid;
  logic [FEED_WIDTH-1:0]       port_data [2];
  logic [1:0]                  credit_ok;
  logic                        data_clk;

  assign distribute   = {distribute_b, distribute_a};
  assign read_valid   = {read_valid_b, read_valid_a};
  assign read_data[0] = read_data_a;
  assign read_data[1] = read_data_b;
  assign credit_pin   = {feed_b_credit, feed_a_credit};

  // Port data is clocked only while a read arrives
  cgra_clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      ((|read_valid) | !rst_n),
    .test_enable (scan_en),
    .clk_out     (data_clk)
  );

  for (genvar stream = 0; stream < 2; stream++) begin : gen_stream

    logic [COUNT_WIDTH-1:0] credits;
    logic [COUNT_WIDTH-1:0] credits_next;
    logic                   credit_ok_next;

    // Credit port register
    always_ff @(posedge clk) begin
      if (!rst_n)
        credit_q[stream] <= 1'b0;
      else
        credit_q[stream] <= credit_pin[stream];
    end

    // FIFO credits, one spent per distributed word. The flag is chosen from
    // compares of the present count to keep the adder off its path.
    always_comb begin
      case ({distribute[stream], credit_q[stream]})
        2'b10: begin
          credits_next   = credits - COUNT_WIDTH'(1);
          credit_ok_next = (credits >= COUNT_WIDTH'(CREDIT_MARGIN + 1));
        end
        2'b01: begin
          credits_next   = credits + COUNT_WIDTH'(1);
          credit_ok_next = (credits >= COUNT_WIDTH'(CREDIT_MARGIN - 1));
        end
        default: begin
          credits_next   = credits;
          credit_ok_next = (credits >= COUNT_WIDTH'(CREDIT_MARGIN));
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits           <= COUNT_WIDTH'(IN_FIFO_DEPTH);
        credit_ok[stream] <= 1'b0;
      end else begin
        credits           <= credits_next;
        credit_ok[stream] <= credit_ok_next;
      end
    end

    // Feed port registers
    always_ff @(posedge clk) begin
      if (!rst_n)
        port_valid[stream] <= 1'b0;
      else
        port_valid[stream] <= read_valid[stream];
    end

    always_ff @(posedge data_clk) begin
      if (read_valid[stream])
        port_data[stream] <= read_data[stream];
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(distribute[stream], DISTRIBUTION_TO_PORT) |-> port_valid[stream]);

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      (credits <= COUNT_WIDTH'(IN_FIFO_DEPTH)) && !(credits == '0 && distribute[stream]));

  end

  assign credit_ok_a  = credit_ok[0];
  assign credit_ok_b  = credit_ok[1];
  assign feed_a_valid = port_valid[0];
  assign feed_a_data  = port_data[0];
  assign feed_b_valid = port_valid[1];
  assign feed_b_data  = port_data[1];

endmodule
