// -----------------------------------------------------------------------------
// cgra_completion.sv : NOTIFY handshake into the AHB domain
// -----------------------------------------------------------------------------
module cgra_completion
  import cgra_pkg::*;
(
  // Core side
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    notify,
  input  logic                    cancel,
  input  logic [RESULT_FLAGS-1:0] flags,
  output logic                    notify_done,
  output logic [RESULT_FLAGS-1:0] notify_flags,

  // AHB side
  input  logic                    ahb_hclk,
  input  logic                    ahb_rst_n,
  input  logic                    ahb_closed,
  output logic                    completion
);

  logic request;
  logic acknowledge;
  logic request_synced;
  logic acknowledge_synced;

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  cgra_sync u_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  // A new request waits for the previous acknowledge to fall, so one that
  // is left over from before a core reset is never taken as an answer.
  // The queue's clear handshake after an AHB reset withdraws a request.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      request <= 1'b0;
    else if (cancel)
      request <= 1'b0;
    else if (request && acknowledge_synced)
      request <= 1'b0;
    else if (notify && !acknowledge_synced)
      request <= 1'b1;
  end

  assign notify_done = request & acknowledge_synced;

  // Window flags as they stood when the NOTIFY started, loaded only in the
  // cycle in which the request rises. A request rises only once the
  // previous acknowledge has fallen, that is once the AHB side is done with
  // the flags it may have taken, and nothing else writes them: the register
  // has no reset, so a core reset that withdraws a request the AHB side has
  // already caught leaves the flags that go with it.
  always_ff @(posedge core_clk) begin
    if (core_rst_n && !cancel && notify && !request && !acknowledge_synced)
      notify_flags <= flags;
  end

  // ---------------------------------------------------------------------------
  // AHB side
  // ---------------------------------------------------------------------------

  cgra_sync u_request_sync (
    .clk   (ahb_hclk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_synced)
  );

  always_ff @(posedge ahb_hclk) begin
    if (!ahb_rst_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_synced;
  end

  // One count for each rising request. While the queue is closed a request
  // is acknowledged without a count, because the core withdraws it.
  assign completion = ahb_rst_n & !ahb_closed & request_synced & !acknowledge;

endmodule
