// -----------------------------------------------------------------------------
// cgra_fill.sv : LOAD sequencing from network beats to banks
// -----------------------------------------------------------------------------
module cgra_fill
  import cgra_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Commands
  input  logic                    set_pattern,
  input  logic [11:0]             stride_j,
  input  logic [11:0]             stride_i,
  input  logic [7:0]              count_j,
  input  logic [7:0]              count_i,
  input  logic                    start,
  input  logic [10:0]             base,
  output logic                    busy,

  // Network beats
  input  logic                    beat_valid,
  input  logic [RESULT_WIDTH-1:0] beat_data,
  input  logic                    beat_last,
  output logic                    beat_take,

  // Operand reads win every bank, so the fill waits while either issues
  input  logic                    operand_issue,

  // Bank writes
  output logic                    write_valid,
  output logic [10:0]             write_address,
  output logic [RESULT_WIDTH-1:0] write_data
);

  logic       sequence_busy;
  logic [1:0] write_pending;

  cgra_agu #(
    .ADDRESS_WIDTH (11)
  ) u_agu (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .set_pattern (set_pattern),
    .stride_j    (stride_j),
    .stride_i    (stride_i),
    .count_j     (count_j),
    .count_i     (count_i),
    .start       (start),
    .base        (base),
    .advance     (beat_take),
    .stop        (beat_take & beat_last),
    .busy        (sequence_busy),
    .address     (write_address),
    .last        ()
  );

  // A load ends after its last address or after a beat marked last
  assign beat_take   = sequence_busy & beat_valid & !operand_issue;
  assign write_valid = beat_take;
  assign write_data  = beat_data;

  // Writes reach the banks two cycles after they leave here
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_pending <= '0;
    else
      write_pending <= {write_pending[0], beat_take};
  end

  assign busy = sequence_busy | (|write_pending);

endmodule
