// -----------------------------------------------------------------------------
// cgra_cmd_queue.sv : asynchronous command queue with reset handshakes
// -----------------------------------------------------------------------------
module cgra_cmd_queue
  import cgra_pkg::*;
(
  // AHB side
  input  logic                 ahb_hclk,
  input  logic                 ahb_rst_n,
  input  logic                 push,
  input  logic [CMD_WIDTH-1:0] push_command,
  output logic                 push_ready,
  output logic                 queue_full,
  output logic                 queue_empty,
  output logic                 core_in_reset,
  output logic                 ahb_closed,

  // Core side
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  output logic                 command_valid,
  output logic [CMD_WIDTH-1:0] command,
  input  logic                 command_pop,
  output logic                 core_closed
);

  localparam int POINTER_WIDTH = $clog2(CMD_DEPTH) + 1;
  localparam int INDEX_WIDTH   = $clog2(CMD_DEPTH);

  // Each side holds its clear request this many cycles past its reset before
  // it trusts the other side's acknowledge, so that an acknowledge left over
  // from an earlier handshake has drained from the synchronizers. Both holds
  // are 20 ns or more, against about 11 ns for a round trip at the nominal
  // clocks.
  localparam int CORE_HOLD_CYCLES = 32;
  localparam int AHB_HOLD_CYCLES  = 8;

  logic [CMD_WIDTH-1:0]     storage [CMD_DEPTH];

  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] write_binary_next;
  logic [POINTER_WIDTH-1:0] read_gray_synced;
  logic                     ahb_request;
  logic                     ahb_acknowledge;
  logic [3:0]               ahb_hold;
  logic                     ahb_hold_done;
  logic                     core_request_synced;
  logic                     core_acknowledge_synced;
  logic                     write_closed;

  logic [POINTER_WIDTH-1:0] read_binary;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_binary_next;
  logic [POINTER_WIDTH-1:0] write_gray_synced;
  logic                     core_request;
  logic                     core_acknowledge;
  logic [5:0]               core_hold;
  logic                     core_hold_done;
  logic                     ahb_request_synced;
  logic                     ahb_acknowledge_synced;
  logic                     read_closed;
  logic                     queue_has_command;
  logic                     load_command;

  // ---------------------------------------------------------------------------
  // AHB side
  // ---------------------------------------------------------------------------

  for (genvar bit_index = 0; bit_index < POINTER_WIDTH; bit_index++) begin : gen_read_sync
    cgra_sync u_sync (
      .clk   (ahb_hclk),
      .rst_n (1'b1),
      .d     (read_gray[bit_index]),
      .q     (read_gray_synced[bit_index])
    );
  end

  cgra_sync u_core_request_sync (
    .clk   (ahb_hclk),
    .rst_n (1'b1),
    .d     (core_request),
    .q     (core_request_synced)
  );

  cgra_sync u_core_acknowledge_sync (
    .clk   (ahb_hclk),
    .rst_n (1'b1),
    .d     (core_acknowledge),
    .q     (core_acknowledge_synced)
  );

  // Clear handshake
  assign ahb_hold_done = (ahb_hold == 4'(AHB_HOLD_CYCLES));

  always_ff @(posedge ahb_hclk) begin
    if (!ahb_rst_n) begin
      ahb_request     <= 1'b1;
      ahb_hold        <= '0;
      ahb_acknowledge <= 1'b0;
    end else begin
      if (!ahb_hold_done)
        ahb_hold <= ahb_hold + 4'd1;
      if (ahb_request && ahb_hold_done && core_acknowledge_synced)
        ahb_request <= 1'b0;
      ahb_acknowledge <= core_request_synced;
    end
  end

  assign write_closed = ahb_request | ahb_acknowledge | core_request_synced | core_acknowledge_synced;

  // Write pointer
  assign write_binary_next = write_binary + POINTER_WIDTH'(1);

  always_ff @(posedge ahb_hclk) begin
    if (!ahb_rst_n || write_closed) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge ahb_hclk) begin
    if (push)
      storage[write_binary[INDEX_WIDTH-1:0]] <= push_command;
  end

  // Status. A closed queue reads as empty, because its commands are
  // dropped and the synchronized read pointer may still be on its way to 0.
  assign queue_full    = !write_closed & (write_gray == {~read_gray_synced[POINTER_WIDTH-1:POINTER_WIDTH-2],
                                                          read_gray_synced[POINTER_WIDTH-3:0]});
  assign queue_empty   = write_closed | (write_gray == read_gray_synced);
  assign push_ready    = !write_closed & !queue_full;
  assign core_in_reset = core_request_synced | ahb_acknowledge;
  assign ahb_closed    = write_closed;

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  for (genvar bit_index = 0; bit_index < POINTER_WIDTH; bit_index++) begin : gen_write_sync
    cgra_sync u_sync (
      .clk   (core_clk),
      .rst_n (1'b1),
      .d     (write_gray[bit_index]),
      .q     (write_gray_synced[bit_index])
    );
  end

  cgra_sync u_ahb_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (ahb_request),
    .q     (ahb_request_synced)
  );

  cgra_sync u_ahb_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (ahb_acknowledge),
    .q     (ahb_acknowledge_synced)
  );

  // Clear handshake
  assign core_hold_done = (core_hold == 6'(CORE_HOLD_CYCLES));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_request     <= 1'b1;
      core_hold        <= '0;
      core_acknowledge <= 1'b0;
    end else begin
      if (!core_hold_done)
        core_hold <= core_hold + 6'd1;
      if (core_request && core_hold_done && ahb_acknowledge_synced)
        core_request <= 1'b0;
      core_acknowledge <= ahb_request_synced;
    end
  end

  assign read_closed = core_request | core_acknowledge | ahb_request_synced | ahb_acknowledge_synced;
  assign core_closed = read_closed;

  // Read pointer
  assign read_binary_next  = read_binary + POINTER_WIDTH'(1);
  assign queue_has_command = !read_closed & (read_gray != write_gray_synced);
  // The register refills in the cycle after a pop, which keeps the
  // dispatcher's decision off the pointer logic
  assign load_command      = queue_has_command & !command_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || read_closed) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (load_command) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Command register. Its word is qualified by the synchronized write
  // pointer, which changes two core edges after the word was written.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      command_valid <= 1'b0;
    else if (load_command)
      command_valid <= 1'b1;
    else if (command_pop)
      command_valid <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (load_command)
      command <= storage[read_binary[INDEX_WIDTH-1:0]];
  end

endmodule
