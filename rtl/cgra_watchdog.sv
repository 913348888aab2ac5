// -----------------------------------------------------------------------------
// cgra_watchdog.sv : command wait limit and stall report
// -----------------------------------------------------------------------------
module cgra_watchdog #(
  parameter int LIMIT_WIDTH = 20
) (
  // Core side
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   command_valid,
  input  logic                   command_pop,

  // AHB side
  input  logic                   ahb_hclk,
  input  logic                   ahb_rst_n,
  input  logic [LIMIT_WIDTH-1:0] limit,
  input  logic                   limit_write,
  input  logic                   core_in_reset,
  output logic                   stall_report
);

  logic                   limit_request;
  logic                   limit_dirty;
  logic [LIMIT_WIDTH-1:0] limit_hold;
  logic                   limit_acknowledge;
  logic                   limit_request_synced;
  logic                   limit_acknowledge_synced;
  logic                   limit_load;
  logic [LIMIT_WIDTH-1:0] core_limit;
  logic [LIMIT_WIDTH-1:0] wait_count;
  logic                   command_ends;
  logic                   over_limit;
  logic                   reported;
  logic                   new_stall;
  logic                   stall_request;
  logic                   stall_pending;
  logic                   stall_acknowledge;
  logic                   stall_request_synced;
  logic                   stall_acknowledge_synced;

  // ---------------------------------------------------------------------------
  // Limit, AHB side
  // ---------------------------------------------------------------------------

  cgra_sync u_limit_acknowledge_sync (
    .clk   (ahb_hclk),
    .rst_n (1'b1),
    .d     (limit_acknowledge),
    .q     (limit_acknowledge_synced)
  );

  // A value is sent again after every write and after every core reset. The
  // held copy changes only between handshakes, so the core can load it
  // whole, and it has no reset, so an AHB reset never changes it under a
  // load.
  always_ff @(posedge ahb_hclk) begin
    if (!ahb_rst_n) begin
      limit_request <= 1'b0;
      limit_dirty   <= 1'b1;
    end else if (limit_request) begin
      if (limit_write || core_in_reset)
        limit_dirty <= 1'b1;
      if (limit_acknowledge_synced)
        limit_request <= 1'b0;
    end else if (limit_write || core_in_reset) begin
      limit_dirty <= 1'b1;
    end else if (limit_dirty && !limit_acknowledge_synced) begin
      limit_request <= 1'b1;
      limit_dirty   <= 1'b0;
    end
  end

  always_ff @(posedge ahb_hclk) begin
    if (!limit_request && !limit_acknowledge_synced && limit_dirty && !limit_write && !core_in_reset)
      limit_hold <= limit;
  end

  // ---------------------------------------------------------------------------
  // Limit, core side
  // ---------------------------------------------------------------------------

  cgra_sync u_limit_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (limit_request),
    .q     (limit_request_synced)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      limit_acknowledge <= 1'b0;
    else
      limit_acknowledge <= limit_request_synced;
  end

  assign limit_load = limit_request_synced & !limit_acknowledge;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      core_limit <= '0;
    else if (limit_load)
      core_limit <= limit_hold;
  end

  // ---------------------------------------------------------------------------
  // Wait count
  // ---------------------------------------------------------------------------

  assign command_ends = !command_valid | command_pop;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      wait_count <= '0;
    else if (command_ends)
      wait_count <= '0;
    else if (wait_count != '1)
      wait_count <= wait_count + 1'b1;
  end

  assign over_limit = !command_ends & (core_limit != '0) & (wait_count >= core_limit);

  // One report for each command, and one more for each new limit that it
  // is still over
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      reported <= 1'b0;
    else if (command_ends || limit_load)
      reported <= 1'b0;
    else if (over_limit)
      reported <= 1'b1;
  end

  assign new_stall = over_limit & !reported & !limit_load;

  // ---------------------------------------------------------------------------
  // Stall report
  // ---------------------------------------------------------------------------

  cgra_sync u_stall_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (stall_acknowledge),
    .q     (stall_acknowledge_synced)
  );

  // A report that comes while the previous handshake is still closing
  // waits in stall_pending and starts the next one
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stall_request <= 1'b0;
      stall_pending <= 1'b0;
    end else if (stall_request) begin
      if (new_stall)
        stall_pending <= 1'b1;
      if (stall_acknowledge_synced)
        stall_request <= 1'b0;
    end else if (stall_acknowledge_synced) begin
      if (new_stall)
        stall_pending <= 1'b1;
    end else if (new_stall || stall_pending) begin
      stall_request <= 1'b1;
      stall_pending <= 1'b0;
    end
  end

  cgra_sync u_stall_request_sync (
    .clk   (ahb_hclk),
    .rst_n (1'b1),
    .d     (stall_request),
    .q     (stall_request_synced)
  );

  always_ff @(posedge ahb_hclk) begin
    if (!ahb_rst_n)
      stall_acknowledge <= 1'b0;
    else
      stall_acknowledge <= stall_request_synced;
  end

  assign stall_report = ahb_rst_n & stall_request_synced & !stall_acknowledge;

endmodule
