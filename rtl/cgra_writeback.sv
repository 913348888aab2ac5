// -----------------------------------------------------------------------------
// cgra_writeback.sv : result buffers, staging banks and drain reads
// -----------------------------------------------------------------------------
module cgra_writeback
  import cgra_pkg::*;
#(
  parameter int DRAIN_SLOTS = 8
) (
  input  logic                          clk,
  input  logic [STAGE_BANKS-1:0]        rst_n,
  input  logic                          scan_en,

  // Tile result ports
  input  logic [TILE_COUNT-1:0]         result_valid,
  input  logic [RESULT_WIDTH-1:0]       result_data [TILE_COUNT],
  input  logic [RESULT_FLAGS-1:0]       result_flags [TILE_COUNT],
  output logic [TILE_COUNT-1:0]         result_credit,

  // Commands
  input  logic                          results_reset,
  output logic                          idle,

  // Sticky window flags of the results written to staging
  output logic [RESULT_FLAGS-1:0]       window_flags,

  // Drain reads
  input  logic [STAGE_BANKS-1:0]        drain_request,
  input  logic [7:0]                    drain_row,
  input  logic [$clog2(DRAIN_SLOTS)-1:0] drain_tag,
  output logic [STAGE_BANKS-1:0]        drain_return,
  output logic [$clog2(DRAIN_SLOTS)-1:0] drain_return_tag [STAGE_BANKS],
  output logic [RESULT_WIDTH-1:0]       drain_return_data [STAGE_BANKS]
);

  localparam int TAG_WIDTH    = $clog2(DRAIN_SLOTS);
  localparam int BUFFER_DEPTH = RESULT_CREDITS;
  localparam int INDEX_WIDTH  = $clog2(BUFFER_DEPTH);
  localparam int QUEUE_INDEX  = $clog2(DRAIN_SLOTS);

  logic [TILE_COUNT-1:0]   port_valid;
  logic [TILE_COUNT-1:0]   ready_next;
  logic [TILE_COUNT-1:0]   buffer_filled;
  logic [RESULT_WIDTH-1:0] buffer_head [TILE_COUNT];
  logic [RESULT_FLAGS-1:0] buffer_flags [TILE_COUNT];
  logic [RESULT_FLAGS-1:0] written_flags;
  logic [6:0]              row_pointer [TILE_COUNT];
  logic [TILE_COUNT-1:0]   take;
  logic [STAGE_BANKS-1:0]  bank_busy;

  // ---------------------------------------------------------------------------
  // Result buffers, one per tile
  // ---------------------------------------------------------------------------

  for (genvar tile = 0; tile < TILE_COUNT; tile++) begin : gen_tile

    localparam int SLICE = tile / 2;

    logic                    port_clk;
    logic                    entry_clk;
    logic [RESULT_WIDTH-1:0] port_data;
    logic [RESULT_FLAGS-1:0] port_flags;
    logic [RESULT_WIDTH-1:0] entries [BUFFER_DEPTH];
    logic [RESULT_FLAGS-1:0] entry_flags [BUFFER_DEPTH];
    logic [INDEX_WIDTH-1:0]  write_index;
    logic [INDEX_WIDTH-1:0]  read_index;
    logic [INDEX_WIDTH:0]    fill_count;
    logic [INDEX_WIDTH:0]    fill_count_next;

    // Result port registers
    cgra_clock_gate u_port_gate (
      .clk_in      (clk),
      .enable      (result_valid[tile]),
      .test_enable (scan_en),
      .clk_out     (port_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n[SLICE])
        port_valid[tile] <= 1'b0;
      else
        port_valid[tile] <= result_valid[tile];
    end

    always_ff @(posedge port_clk) begin
      port_data  <= result_data[tile];
      port_flags <= result_flags[tile];
    end

    // Buffer entries. The tile holds one credit per entry, so a result
    // never meets a full buffer.
    cgra_clock_gate u_entry_gate (
      .clk_in      (clk),
      .enable      (port_valid[tile]),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (port_valid[tile]) begin
        entries[write_index]     <= port_data;
        entry_flags[write_index] <= port_flags;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n[SLICE]) begin
        write_index <= '0;
        read_index  <= '0;
        fill_count  <= '0;
      end else begin
        if (port_valid[tile])
          write_index <= write_index + INDEX_WIDTH'(1);
        if (take[tile])
          read_index <= read_index + INDEX_WIDTH'(1);
        fill_count <= fill_count_next;
      end
    end

    assign fill_count_next     = fill_count + (INDEX_WIDTH+1)'(port_valid[tile]) - (INDEX_WIDTH+1)'(take[tile]);
    assign ready_next[tile]    = (fill_count_next != '0);
    assign buffer_filled[tile] = (fill_count != '0);
    assign buffer_head[tile]   = entries[read_index];
    assign buffer_flags[tile]  = entry_flags[read_index];

    // One credit back for each result written to staging
    always_ff @(posedge clk) begin
      if (!rst_n[SLICE])
        result_credit[tile] <= 1'b0;
      else
        result_credit[tile] <= take[tile];
    end

    // Row pointer, wrapping within the tile's half of the bank
    always_ff @(posedge clk) begin
      if (!rst_n[SLICE] || results_reset)
        row_pointer[tile] <= '0;
      else if (take[tile])
        row_pointer[tile] <= row_pointer[tile] + 7'd1;
    end

    assert property (@(posedge clk) disable iff (rst_n[SLICE] !== 1'b1)
      !(port_valid[tile] && fill_count == (INDEX_WIDTH+1)'(BUFFER_DEPTH)));
    assert property (@(posedge clk) disable iff (rst_n[SLICE] !== 1'b1)
      !(take[tile] && fill_count == '0));

  end

  // ---------------------------------------------------------------------------
  // Staging banks, one per tile pair
  // ---------------------------------------------------------------------------

  for (genvar bank = 0; bank < STAGE_BANKS; bank++) begin : gen_bank

    localparam int EVEN = 2 * bank;
    localparam int ODD  = 2 * bank + 1;

    logic                    turn;
    logic                    grant_even;
    logic                    grant_odd;
    logic                    grant_odd_next;
    logic                    write_request;
    logic [7:0]              write_row;
    logic [RESULT_WIDTH-1:0] write_data;
    logic [7:0]              queue_row [DRAIN_SLOTS];
    logic [TAG_WIDTH-1:0]    queue_tag [DRAIN_SLOTS];
    logic [QUEUE_INDEX-1:0]  queue_write;
    logic [QUEUE_INDEX-1:0]  queue_read;
    logic [QUEUE_INDEX:0]    queue_count;
    logic                    read_request;
    logic                    bank_enable;
    logic                    bank_write;
    logic                    bank_read;
    logic [7:0]              bank_address;
    logic [TAG_WIDTH-1:0]    bank_tag;
    logic                    data_clk;
    logic [RESULT_WIDTH-1:0] bank_data;
    logic [RESULT_WIDTH-1:0] read_data;
    logic                    sram_valid;
    logic [TAG_WIDTH-1:0]    sram_tag;
    logic                    return_clk;
    logic [TAG_WIDTH-1:0]    return_tag;
    logic [RESULT_WIDTH-1:0] return_data;

    // Round robin between the pair, each tile's results in order. The grant
    // is decided a cycle ahead from the buffers' next fill, so the 128-bit
    // write select comes straight from a register.
    assign grant_odd_next = ready_next[ODD] & (!ready_next[EVEN] | (grant_even | (turn & !grant_odd)));

    always_ff @(posedge clk) begin
      if (!rst_n[bank]) begin
        grant_even <= 1'b0;
        grant_odd  <= 1'b0;
        turn       <= 1'b0;
      end else begin
        grant_odd  <= grant_odd_next;
        grant_even <= ready_next[EVEN] & !grant_odd_next;
        if (write_request)
          turn <= grant_even;
      end
    end

    assign write_request = grant_even | grant_odd;
    assign take[EVEN]    = grant_even;
    assign take[ODD]     = grant_odd;
    assign write_row     = grant_odd ? {1'b1, row_pointer[ODD]} : {1'b0, row_pointer[EVEN]};
    assign write_data    = grant_odd ? buffer_head[ODD] : buffer_head[EVEN];

    // Drain read queue. It holds one entry per drain slot, so it never
    // overflows.
    always_ff @(posedge clk) begin
      if (drain_request[bank]) begin
        queue_row[queue_write] <= drain_row;
        queue_tag[queue_write] <= drain_tag;
      end
    end

    // A result write wins the bank, and the drain read waits
    assign read_request = (queue_count != '0) & !write_request;

    always_ff @(posedge clk) begin
      if (!rst_n[bank]) begin
        queue_write <= '0;
        queue_read  <= '0;
        queue_count <= '0;
      end else begin
        if (drain_request[bank])
          queue_write <= queue_write + QUEUE_INDEX'(1);
        if (read_request)
          queue_read <= queue_read + QUEUE_INDEX'(1);
        queue_count <= queue_count + (QUEUE_INDEX+1)'(drain_request[bank]) - (QUEUE_INDEX+1)'(read_request);
      end
    end

    // Bank address register
    always_ff @(posedge clk) begin
      if (!rst_n[bank]) begin
        bank_enable <= 1'b0;
        bank_write  <= 1'b0;
        bank_read   <= 1'b0;
      end else begin
        bank_enable <= write_request | read_request;
        bank_write  <= write_request;
        bank_read   <= read_request;
      end
    end

    always_ff @(posedge clk) begin
      bank_address <= write_request ? write_row : queue_row[queue_read];
      bank_tag     <= queue_tag[queue_read];
    end

    cgra_clock_gate u_data_gate (
      .clk_in      (clk),
      .enable      (write_request),
      .test_enable (scan_en),
      .clk_out     (data_clk)
    );

    always_ff @(posedge data_clk) begin
      bank_data <= write_data;
    end

    cgra_sram_256x128 u_sram (
      .clk    (clk),
      .enable (bank_enable),
      .write  (bank_write),
      .addr   (bank_address),
      .wdata  (bank_data),
      .rdata  (read_data)
    );

    // Read register, returned to the drain with its slot
    always_ff @(posedge clk) begin
      if (!rst_n[bank]) begin
        sram_valid         <= 1'b0;
        drain_return[bank] <= 1'b0;
      end else begin
        sram_valid         <= bank_read;
        drain_return[bank] <= sram_valid;
      end
    end

    always_ff @(posedge clk) begin
      sram_tag <= bank_tag;
    end

    cgra_clock_gate u_return_gate (
      .clk_in      (clk),
      .enable      (sram_valid),
      .test_enable (scan_en),
      .clk_out     (return_clk)
    );

    always_ff @(posedge return_clk) begin
      return_tag  <= sram_tag;
      return_data <= read_data;
    end

    assign drain_return_tag[bank]  = return_tag;
    assign drain_return_data[bank] = return_data;

    assign bank_busy[bank] = bank_write;

    assert property (@(posedge clk) disable iff (rst_n[bank] !== 1'b1)
      !(drain_request[bank] && queue_count == (QUEUE_INDEX+1)'(DRAIN_SLOTS)));

  end

  // ---------------------------------------------------------------------------
  // Window flags
  // ---------------------------------------------------------------------------

  always_comb begin
    written_flags = '0;
    for (int tile = 0; tile < TILE_COUNT; tile++) begin
      if (take[tile])
        written_flags = written_flags | buffer_flags[tile];
    end
  end

  // RESULTS clears the flags with the row pointers. A result written in the
  // same cycle took a row before the reset, so its flags are cleared too.
  always_ff @(posedge clk) begin
    if (!rst_n[0] || results_reset)
      window_flags <= '0;
    else
      window_flags <= window_flags | written_flags;
  end

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------

  assign idle = !(|port_valid) & !(|buffer_filled) & !(|bank_busy);

endmodule
