// -----------------------------------------------------------------------------
// cgra_ahb_slave.sv : AHB-Lite register slave and command push
// -----------------------------------------------------------------------------
module cgra_ahb_slave
  import cgra_pkg::*;
#(
  parameter int LIMIT_WIDTH = 20
) (
  input  logic                    ahb_hclk,
  input  logic                    ahb_hresetn,
  input  logic                    ahb_hsel,
  input  logic [31:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,
  output logic [31:0]             ahb_hrdata,
  output logic                    irq,
  output logic                    logic_rst_n,
  output logic                    push,
  output logic [CMD_WIDTH-1:0]    push_command,
  input  logic                    push_ready,
  input  logic                    core_in_reset,
  input  logic                    queue_full,
  input  logic                    queue_empty,
  input  logic                    completion,
  input  logic [RESULT_FLAGS-1:0] notify_flags,
  output logic [LIMIT_WIDTH-1:0]  watchdog_limit,
  output logic                    watchdog_write,
  input  logic                    stall_report
);

  localparam logic [11:0] OFFSET_CMD_LO       = 12'h000;
  localparam logic [11:0] OFFSET_CMD_HI       = 12'h004;
  localparam logic [11:0] OFFSET_STATUS       = 12'h008;
  localparam logic [11:0] OFFSET_DONE_COUNT   = 12'h00C;
  localparam logic [11:0] OFFSET_IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] OFFSET_IRQ_STATUS   = 12'h014;
  localparam logic [11:0] OFFSET_WINDOW_FLAGS = 12'h018;
  localparam logic [11:0] OFFSET_WATCHDOG     = 12'h01C;

  logic [2:0]              reset_pipe;
  logic                    address_phase;
  logic                    pending;
  logic                    settled;
  logic                    write_q;
  logic                    size_ok_q;
  logic [11:0]             offset_q;
  logic                    hreadyout_q;
  logic                    hresp_q;
  logic [31:0]             hrdata_q;
  logic [31:0]             hwdata_q;
  logic                    active;
  logic                    mapped;
  logic                    command_write;
  logic                    refuse;
  logic                    finish_okay;
  logic                    finish_error;
  logic                    write_now;
  logic                    read_now;
  logic [31:0]             read_data;
  logic [31:0]             command_low;
  logic                    irq_enable;
  logic                    irq_status;
  logic [31:0]             done_count;
  logic [RESULT_FLAGS-1:0] window_flags;
  logic                    irq_q;
  logic                    stall_irq_enable;
  logic                    stall_irq_status;
  logic                    stall_in_transfer;

  // ---------------------------------------------------------------------------
  // Internal reset
  // ---------------------------------------------------------------------------

  // The logic behind the bus registers leaves reset three cycles after
  // ahb_hresetn, and a transfer that arrives meanwhile is held with wait
  // states.
  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn)
      reset_pipe <= '0;
    else
      reset_pipe <= {reset_pipe[1:0], 1'b1};
  end

  assign logic_rst_n = reset_pipe[2];

  // ---------------------------------------------------------------------------
  // Bus-facing registers
  // ---------------------------------------------------------------------------

  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      pending     <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
      write_q     <= 1'b0;
      size_ok_q   <= 1'b0;
      offset_q    <= '0;
    end else if (hreadyout_q) begin
      pending     <= address_phase;
      hreadyout_q <= !address_phase;
      hresp_q     <= 1'b0;
      if (address_phase) begin
        write_q   <= ahb_hwrite;
        size_ok_q <= (ahb_hsize == 3'd2);
        offset_q  <= ahb_haddr[11:0];
      end
    end else if (hresp_q) begin
      hreadyout_q <= 1'b1;
    end else if (finish_okay) begin
      hreadyout_q <= 1'b1;
    end else if (finish_error) begin
      hresp_q     <= 1'b1;
    end
  end

  // Write data is registered at the pins, so a transfer is decided in its
  // second data-phase cycle at the earliest
  always_ff @(posedge ahb_hclk) begin
    hwdata_q <= ahb_hwdata;
  end

  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn)
      settled <= 1'b0;
    else
      settled <= pending & !hreadyout_q;
  end

  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn)
      hrdata_q <= '0;
    else if (read_now)
      hrdata_q <= read_data;
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;
  assign ahb_hrdata    = hrdata_q;

  // ---------------------------------------------------------------------------
  // Transfer decision
  // ---------------------------------------------------------------------------

  // A transfer takes effect only at an edge at which ahb_hresetn is high: a
  // reset that comes first abandons it, while the internal reset, one edge
  // behind, still lets the logic act
  assign active = pending & !hreadyout_q & !hresp_q & settled & logic_rst_n & ahb_hresetn;

  always_comb begin
    case (offset_q)
      OFFSET_CMD_LO,
      OFFSET_CMD_HI,
      OFFSET_STATUS,
      OFFSET_DONE_COUNT,
      OFFSET_IRQ_ENABLE,
      OFFSET_IRQ_STATUS,
      OFFSET_WINDOW_FLAGS,
      OFFSET_WATCHDOG:     mapped = 1'b1;
      default:             mapped = 1'b0;
    endcase
  end

  assign command_write = write_q & (offset_q == OFFSET_CMD_HI);
  assign refuse        = !size_ok_q | !mapped | (command_write & core_in_reset) |
                         (command_write & queue_full & stall_irq_status);
  assign finish_error  = active & refuse;
  assign finish_okay   = active & !refuse & (!command_write | push_ready);
  assign write_now     = finish_okay & write_q;
  assign read_now      = finish_okay & !write_q;
  assign push          = finish_okay & command_write;
  assign push_command  = {hwdata_q, command_low};

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge ahb_hclk) begin
    if (!logic_rst_n) begin
      command_low      <= '0;
      irq_enable       <= 1'b0;
      stall_irq_enable <= 1'b0;
      watchdog_limit   <= '0;
    end else if (write_now) begin
      if (offset_q == OFFSET_CMD_LO)
        command_low <= hwdata_q;
      if (offset_q == OFFSET_IRQ_ENABLE) begin
        irq_enable       <= hwdata_q[0];
        stall_irq_enable <= hwdata_q[1];
      end
      if (offset_q == OFFSET_WATCHDOG)
        watchdog_limit <= hwdata_q[LIMIT_WIDTH-1:0];
    end
  end

  assign watchdog_write = write_now & (offset_q == OFFSET_WATCHDOG);

  // A completion in the same cycle as a clear leaves the bit set
  always_ff @(posedge ahb_hclk) begin
    if (!logic_rst_n)
      irq_status <= 1'b0;
    else if (completion)
      irq_status <= 1'b1;
    else if (write_now && offset_q == OFFSET_IRQ_STATUS && hwdata_q[0])
      irq_status <= 1'b0;
  end

  // A stall report that arrives after the address phase of a write that
  // clears the stall cause leaves the cause set, since the host cannot
  // have seen it
  always_ff @(posedge ahb_hclk) begin
    if (!logic_rst_n)
      stall_in_transfer <= 1'b0;
    else if (stall_report)
      stall_in_transfer <= 1'b1;
    else if (hreadyout_q && address_phase)
      stall_in_transfer <= 1'b0;
  end

  always_ff @(posedge ahb_hclk) begin
    if (!logic_rst_n)
      stall_irq_status <= 1'b0;
    else if (stall_report)
      stall_irq_status <= 1'b1;
    else if (write_now && offset_q == OFFSET_IRQ_STATUS && hwdata_q[1] && !stall_in_transfer)
      stall_irq_status <= 1'b0;
  end

  always_ff @(posedge ahb_hclk) begin
    if (!logic_rst_n)
      done_count <= '0;
    else if (completion)
      done_count <= done_count + 32'd1;
  end

  // The flags of a NOTIFY arrive with its count. They come from core-domain
  // registers that are loaded only as the request rises, after the previous
  // acknowledge has fallen, and have no reset, so they hold still while this
  // side takes them, through a core reset too.
  always_ff @(posedge ahb_hclk) begin
    if (!logic_rst_n)
      window_flags <= '0;
    else if (completion)
      window_flags <= notify_flags;
  end

  always_ff @(posedge ahb_hclk) begin
    if (!logic_rst_n)
      irq_q <= 1'b0;
    else
      irq_q <= (irq_status & irq_enable) | (stall_irq_status & stall_irq_enable);
  end

  assign irq = irq_q;

  // Read data
  always_comb begin
    case (offset_q)
      OFFSET_CMD_LO:       read_data = command_low;
      OFFSET_STATUS:       read_data = {28'd0, stall_irq_status, queue_empty, queue_full, core_in_reset};
      OFFSET_DONE_COUNT:   read_data = done_count;
      OFFSET_IRQ_ENABLE:   read_data = {30'd0, stall_irq_enable, irq_enable};
      OFFSET_IRQ_STATUS:   read_data = {30'd0, stall_irq_status, irq_status};
      OFFSET_WINDOW_FLAGS: read_data = {{(32 - RESULT_FLAGS){1'b0}}, window_flags};
      OFFSET_WATCHDOG:     read_data = {{(32 - LIMIT_WIDTH){1'b0}}, watchdog_limit};
      default:             read_data = '0;
    endcase
  end

endmodule
