// -----------------------------------------------------------------------------
// cgra_scratchpad.sv : operand banks with fill and read distribution
// -----------------------------------------------------------------------------
module cgra_scratchpad
  import cgra_pkg::*;
(
  input  logic                    clk,
  input  logic [TILE_COUNT/2-1:0] rst_n,
  input  logic                    scan_en,

  // Operand streams
  input  logic                    operand_a_issue,
  input  logic [7:0]              operand_a_address,
  input  logic                    operand_b_issue,
  input  logic [7:0]              operand_b_address,

  // Fill
  input  logic                    fill_valid,
  input  logic [10:0]             fill_address,
  input  logic [2*FEED_WIDTH-1:0] fill_data,

  // Feeders
  output logic [TILE_COUNT/2-1:0] distribute_a,
  output logic [TILE_COUNT/2-1:0] distribute_b,
  output logic [SPAD_BANKS-1:0]   read_valid,
  output logic [FEED_WIDTH-1:0]   read_data [SPAD_BANKS]
);

  localparam int SLICE_COUNT     = TILE_COUNT / 2;
  localparam int BANKS_PER_SLICE = SPAD_BANKS / SLICE_COUNT;

  for (genvar slice = 0; slice < SLICE_COUNT; slice++) begin : gen_slice

    logic                    distributed_a_valid;
    logic [7:0]              distributed_a_address;
    logic                    distributed_b_valid;
    logic [7:0]              distributed_b_address;
    logic                    distributed_fill_valid;
    logic                    distributed_fill_tile;
    logic [7:0]              distributed_fill_row;
    logic                    fill_here;
    logic                    distribution_clk;
    logic                    stage_clk;
    logic [2*FEED_WIDTH-1:0] distributed_fill_data;
    logic [2*FEED_WIDTH-1:0] stage_fill_data;

    // -------------------------------------------------------------------------
    // Distribution registers
    // -------------------------------------------------------------------------

    assign fill_here = fill_valid & (fill_address[10:9] == 2'(slice));

    always_ff @(posedge clk) begin
      if (!rst_n[slice]) begin
        distributed_a_valid    <= 1'b0;
        distributed_b_valid    <= 1'b0;
        distributed_fill_valid <= 1'b0;
      end else begin
        distributed_a_valid    <= operand_a_issue;
        distributed_b_valid    <= operand_b_issue;
        distributed_fill_valid <= fill_here;
      end
    end

    always_ff @(posedge clk) begin
      distributed_a_address <= operand_a_address;
      distributed_b_address <= operand_b_address;
      distributed_fill_tile <= fill_address[8];
      distributed_fill_row  <= fill_address[7:0];
    end

    // Fill data is clocked only for a beat to this slice
    cgra_clock_gate u_distribution_gate (
      .clk_in      (clk),
      .enable      (fill_here),
      .test_enable (scan_en),
      .clk_out     (distribution_clk)
    );

    always_ff @(posedge distribution_clk) begin
      distributed_fill_data <= fill_data;
    end

    cgra_clock_gate u_stage_gate (
      .clk_in      (clk),
      .enable      (distributed_fill_valid),
      .test_enable (scan_en),
      .clk_out     (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_fill_data <= distributed_fill_data;
    end

    assign distribute_a[slice] = distributed_a_valid;
    assign distribute_b[slice] = distributed_b_valid;

    // -------------------------------------------------------------------------
    // Banks
    // -------------------------------------------------------------------------

    // Bank 4p+k holds operand k%2 of tile 2p+k/2
    for (genvar position = 0; position < BANKS_PER_SLICE; position++) begin : gen_bank

      localparam int   BANK     = slice * BANKS_PER_SLICE + position;
      localparam bit   IS_B     = (position % 2) == 1;
      localparam logic TILE_BIT = 1'((position / 2) % 2);

      logic       read_request;
      logic       write_request;
      logic [7:0] read_address;
      logic       bank_enable;
      logic       bank_write;
      logic [7:0] bank_address;
      logic       bank_read;

      assign read_request  = IS_B ? distributed_b_valid : distributed_a_valid;
      assign read_address  = IS_B ? distributed_b_address : distributed_a_address;
      assign write_request = distributed_fill_valid & (distributed_fill_tile == TILE_BIT);

      // Bank address register, the read wins
      always_ff @(posedge clk) begin
        if (!rst_n[slice]) begin
          bank_enable <= 1'b0;
          bank_write  <= 1'b0;
          bank_read   <= 1'b0;
        end else begin
          bank_enable <= read_request | write_request;
          bank_write  <= !read_request & write_request;
          bank_read   <= read_request;
        end
      end

      always_ff @(posedge clk) begin
        bank_address <= read_request ? read_address : distributed_fill_row;
      end

      cgra_sram_256x64 u_sram (
        .clk    (clk),
        .enable (bank_enable),
        .write  (bank_write),
        .addr   (bank_address),
        .wdata  (IS_B ? stage_fill_data[2*FEED_WIDTH-1:FEED_WIDTH] : stage_fill_data[FEED_WIDTH-1:0]),
        .rdata  (read_data[BANK])
      );

      always_ff @(posedge clk) begin
        if (!rst_n[slice])
          read_valid[BANK] <= 1'b0;
        else
          read_valid[BANK] <= bank_read;
      end

      // The fill issues only in cycles without operand reads
      assert property (@(posedge clk) disable iff (rst_n[slice] !== 1'b1) !(read_request && write_request));

    end

  end

endmodule
