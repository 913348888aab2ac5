// -----------------------------------------------------------------------------
// cgra_drain.sv : STORE reads from staging to the network write stream
// -----------------------------------------------------------------------------
module cgra_drain
  import cgra_pkg::*;
#(
  parameter int DRAIN_SLOTS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Commands
  input  logic                          set_pattern,
  input  logic [11:0]                   stride_j,
  input  logic [11:0]                   stride_i,
  input  logic [7:0]                    count_j,
  input  logic [7:0]                    count_i,
  input  logic                          start,
  input  logic [9:0]                    base,
  output logic                          busy,

  // Staging reads
  output logic [STAGE_BANKS-1:0]        drain_request,
  output logic [7:0]                    drain_row,
  output logic [$clog2(DRAIN_SLOTS)-1:0] drain_tag,
  input  logic [STAGE_BANKS-1:0]        drain_return,
  input  logic [$clog2(DRAIN_SLOTS)-1:0] drain_return_tag [STAGE_BANKS],
  input  logic [RESULT_WIDTH-1:0]       drain_return_data [STAGE_BANKS],

  // Network write stream
  output logic                          net_wr_valid,
  output logic [RESULT_WIDTH-1:0]       net_wr_data,
  output logic                          net_wr_last,
  input  logic                          net_wr_ready
);

  localparam int TAG_WIDTH = $clog2(DRAIN_SLOTS);

  logic                    sequence_busy;
  logic                    sequence_last;
  logic [9:0]              address;
  logic                    issue;
  logic [TAG_WIDTH-1:0]    issue_tag;
  logic [DRAIN_SLOTS-1:0]  output_select;
  logic                    head_valid;
  logic [RESULT_WIDTH-1:0] head_data;
  logic                    head_last;
  logic [TAG_WIDTH:0]      allocated;
  logic [DRAIN_SLOTS-1:0]  slot_valid;
  logic [DRAIN_SLOTS-1:0]  slot_last;
  logic [DRAIN_SLOTS-1:0]  slot_write;
  logic [RESULT_WIDTH-1:0] slot_data [DRAIN_SLOTS];
  logic                    load;
  logic                    out_valid;
  logic [RESULT_WIDTH-1:0] out_data;
  logic                    out_last;

  cgra_agu #(
    .ADDRESS_WIDTH (10)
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
    .advance     (issue),
    .stop        (1'b0),
    .busy        (sequence_busy),
    .address     (address),
    .last        (sequence_last)
  );

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------

  // A read is issued only against a free slot, so every returning row has
  // its place and the write stream sees the rows in address order
  assign issue     = sequence_busy & (allocated != (TAG_WIDTH+1)'(DRAIN_SLOTS));
  assign drain_row = address[7:0];
  assign drain_tag = issue_tag;

  for (genvar bank = 0; bank < STAGE_BANKS; bank++) begin : gen_request
    assign drain_request[bank] = issue & (address[9:8] == 2'(bank));
  end

  // The output slot is one-hot, so its data select and its valid bit are
  // separate paths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_tag     <= '0;
      output_select <= DRAIN_SLOTS'(1);
      allocated     <= '0;
    end else begin
      if (issue)
        issue_tag <= issue_tag + TAG_WIDTH'(1);
      if (load)
        output_select <= {output_select[DRAIN_SLOTS-2:0], output_select[DRAIN_SLOTS-1]};
      if (issue && !load)
        allocated <= allocated + (TAG_WIDTH+1)'(1);
      else if (load && !issue)
        allocated <= allocated - (TAG_WIDTH+1)'(1);
    end
  end

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------

  for (genvar slot = 0; slot < DRAIN_SLOTS; slot++) begin : gen_slot

    logic                    slot_clk;
    logic [STAGE_BANKS-1:0]  match;
    logic [RESULT_WIDTH-1:0] incoming;
    logic [RESULT_WIDTH-1:0] data;

    for (genvar bank = 0; bank < STAGE_BANKS; bank++) begin : gen_match
      assign match[bank] = drain_return[bank] & (drain_return_tag[bank] == TAG_WIDTH'(slot));
    end

    // At most one bank returns a given slot in a cycle
    always_comb begin
      incoming = '0;
      for (int bank = 0; bank < STAGE_BANKS; bank++)
        incoming = incoming | ({RESULT_WIDTH{match[bank]}} & drain_return_data[bank]);
    end

    assign slot_write[slot] = |match;

    cgra_clock_gate u_slot_gate (
      .clk_in      (clk),
      .enable      (slot_write[slot]),
      .test_enable (scan_en),
      .clk_out     (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= incoming;
    end

    assign slot_data[slot] = data;

    always_ff @(posedge clk) begin
      if (!rst_n)
        slot_valid[slot] <= 1'b0;
      else if (slot_write[slot])
        slot_valid[slot] <= 1'b1;
      else if (load && output_select[slot])
        slot_valid[slot] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (issue && issue_tag == TAG_WIDTH'(slot))
        slot_last[slot] <= sequence_last;
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(match));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(slot_write[slot] && slot_valid[slot]));

  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_comb begin
    head_data = '0;
    head_last = 1'b0;
    for (int slot = 0; slot < DRAIN_SLOTS; slot++) begin
      head_data = head_data | ({RESULT_WIDTH{output_select[slot]}} & slot_data[slot]);
      head_last = head_last | (output_select[slot] & slot_last[slot]);
    end
  end

  assign head_valid = |(slot_valid & output_select);

  // net_wr_ready steers the load directly, so the register moves on in the
  // cycle that the network takes its beat
  assign load = head_valid & (!out_valid | net_wr_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
      out_last  <= head_last;
    end else if (net_wr_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      out_data <= head_data;
  end

  assign net_wr_valid = out_valid;
  assign net_wr_data  = out_data;
  assign net_wr_last  = out_last;

  assign busy = sequence_busy | (allocated != '0) | out_valid;

endmodule
