diff --git a/designs/cluster.json b/designs/cluster.json
index 189fb93..279fe15 100644
--- a/designs/cluster.json
+++ b/designs/cluster.json
@@ -7,6 +7,7 @@
     "rtl/cgra_clock_gate.sv",
     "rtl/cgra_cmd_queue.sv",
     "rtl/cgra_completion.sv",
+    "rtl/cgra_watchdog.sv",
     "rtl/cgra_dispatch.sv",
     "rtl/cgra_drain.sv",
     "rtl/cgra_feeder.sv",
diff --git a/rtl/cgra_ahb_slave.sv b/rtl/cgra_ahb_slave.sv
index a1ce34a..654cf64 100644
--- a/rtl/cgra_ahb_slave.sv
+++ b/rtl/cgra_ahb_slave.sv
@@ -3,7 +3,9 @@
 // -----------------------------------------------------------------------------
 module cgra_ahb_slave
   import cgra_pkg::*;
-(
+#(
+  parameter int LIMIT_WIDTH = 20
+) (
   input  logic                    ahb_hclk,
   input  logic                    ahb_hresetn,
   input  logic                    ahb_hsel,
@@ -25,7 +27,10 @@ module cgra_ahb_slave
   input  logic                    queue_full,
   input  logic                    queue_empty,
   input  logic                    completion,
-  input  logic [RESULT_FLAGS-1:0] notify_flags
+  input  logic [RESULT_FLAGS-1:0] notify_flags,
+  output logic [LIMIT_WIDTH-1:0]  watchdog_limit,
+  output logic                    watchdog_write,
+  input  logic                    stall_report
 );
 
   localparam logic [11:0] OFFSET_CMD_LO       = 12'h000;
@@ -35,6 +40,7 @@ module cgra_ahb_slave
   localparam logic [11:0] OFFSET_IRQ_ENABLE   = 12'h010;
   localparam logic [11:0] OFFSET_IRQ_STATUS   = 12'h014;
   localparam logic [11:0] OFFSET_WINDOW_FLAGS = 12'h018;
+  localparam logic [11:0] OFFSET_WATCHDOG     = 12'h01C;
 
   logic [2:0]              reset_pipe;
   logic                    address_phase;
@@ -62,6 +68,9 @@ module cgra_ahb_slave
   logic [31:0]             done_count;
   logic [RESULT_FLAGS-1:0] window_flags;
   logic                    irq_q;
+  logic                    stall_irq_enable;
+  logic                    stall_irq_status;
+  logic                    stall_in_transfer;
 
   // ---------------------------------------------------------------------------
   // Internal reset
@@ -149,13 +158,15 @@ module cgra_ahb_slave
       OFFSET_DONE_COUNT,
       OFFSET_IRQ_ENABLE,
       OFFSET_IRQ_STATUS,
-      OFFSET_WINDOW_FLAGS: mapped = 1'b1;
+      OFFSET_WINDOW_FLAGS,
+      OFFSET_WATCHDOG:     mapped = 1'b1;
       default:             mapped = 1'b0;
     endcase
   end
 
   assign command_write = write_q & (offset_q == OFFSET_CMD_HI);
-  assign refuse        = !size_ok_q | !mapped | (command_write & core_in_reset);
+  assign refuse        = !size_ok_q | !mapped | (command_write & core_in_reset) |
+                         (command_write & queue_full & stall_irq_status);
   assign finish_error  = active & refuse;
   assign finish_okay   = active & !refuse & (!command_write | push_ready);
   assign write_now     = finish_okay & write_q;
@@ -169,16 +180,24 @@ module cgra_ahb_slave
 
   always_ff @(posedge ahb_hclk) begin
     if (!logic_rst_n) begin
-      command_low <= '0;
-      irq_enable  <= 1'b0;
+      command_low      <= '0;
+      irq_enable       <= 1'b0;
+      stall_irq_enable <= 1'b0;
+      watchdog_limit   <= '0;
     end else if (write_now) begin
       if (offset_q == OFFSET_CMD_LO)
         command_low <= hwdata_q;
-      if (offset_q == OFFSET_IRQ_ENABLE)
-        irq_enable <= hwdata_q[0];
+      if (offset_q == OFFSET_IRQ_ENABLE) begin
+        irq_enable       <= hwdata_q[0];
+        stall_irq_enable <= hwdata_q[1];
+      end
+      if (offset_q == OFFSET_WATCHDOG)
+        watchdog_limit <= hwdata_q[LIMIT_WIDTH-1:0];
     end
   end
 
+  assign watchdog_write = write_now & (offset_q == OFFSET_WATCHDOG);
+
   // A completion in the same cycle as a clear leaves the bit set
   always_ff @(posedge ahb_hclk) begin
     if (!logic_rst_n)
@@ -189,6 +208,27 @@ module cgra_ahb_slave
       irq_status <= 1'b0;
   end
 
+  // A stall report that arrives after the address phase of a write that
+  // clears the stall cause leaves the cause set, since the host cannot
+  // have seen it
+  always_ff @(posedge ahb_hclk) begin
+    if (!logic_rst_n)
+      stall_in_transfer <= 1'b0;
+    else if (stall_report)
+      stall_in_transfer <= 1'b1;
+    else if (hreadyout_q && address_phase)
+      stall_in_transfer <= 1'b0;
+  end
+
+  always_ff @(posedge ahb_hclk) begin
+    if (!logic_rst_n)
+      stall_irq_status <= 1'b0;
+    else if (stall_report)
+      stall_irq_status <= 1'b1;
+    else if (write_now && offset_q == OFFSET_IRQ_STATUS && hwdata_q[1] && !stall_in_transfer)
+      stall_irq_status <= 1'b0;
+  end
+
   always_ff @(posedge ahb_hclk) begin
     if (!logic_rst_n)
       done_count <= '0;
@@ -209,7 +249,7 @@ module cgra_ahb_slave
     if (!logic_rst_n)
       irq_q <= 1'b0;
     else
-      irq_q <= irq_status & irq_enable;
+      irq_q <= (irq_status & irq_enable) | (stall_irq_status & stall_irq_enable);
   end
 
   assign irq = irq_q;
@@ -218,11 +258,12 @@ module cgra_ahb_slave
   always_comb begin
     case (offset_q)
       OFFSET_CMD_LO:       read_data = command_low;
-      OFFSET_STATUS:       read_data = {29'd0, queue_empty, queue_full, core_in_reset};
+      OFFSET_STATUS:       read_data = {28'd0, stall_irq_status, queue_empty, queue_full, core_in_reset};
       OFFSET_DONE_COUNT:   read_data = done_count;
-      OFFSET_IRQ_ENABLE:   read_data = {31'd0, irq_enable};
-      OFFSET_IRQ_STATUS:   read_data = {31'd0, irq_status};
+      OFFSET_IRQ_ENABLE:   read_data = {30'd0, stall_irq_enable, irq_enable};
+      OFFSET_IRQ_STATUS:   read_data = {30'd0, stall_irq_status, irq_status};
       OFFSET_WINDOW_FLAGS: read_data = {{(32 - RESULT_FLAGS){1'b0}}, window_flags};
+      OFFSET_WATCHDOG:     read_data = {{(32 - LIMIT_WIDTH){1'b0}}, watchdog_limit};
       default:             read_data = '0;
     endcase
   end
diff --git a/rtl/cgra_cluster.sv b/rtl/cgra_cluster.sv
index 53d29bc..beb1e75 100644
--- a/rtl/cgra_cluster.sv
+++ b/rtl/cgra_cluster.sv
@@ -73,6 +73,11 @@ module cgra_cluster
   logic [RESULT_FLAGS-1:0]     window_flags;
   logic [RESULT_FLAGS-1:0]     notify_flags;
 
+  // Watchdog
+  logic [19:0]                 watchdog_limit;
+  logic                        watchdog_write;
+  logic                        stall_report;
+
   // Dispatch
   logic [3:0]                  set_pattern;
   logic [11:0]                 stride_j;
@@ -169,28 +174,31 @@ module cgra_cluster
   // ===========================================================================
 
   cgra_ahb_slave u_ahb_slave (
-    .ahb_hclk      (ahb_hclk),
-    .ahb_hresetn   (ahb_hresetn),
-    .ahb_hsel      (ahb_hsel),
-    .ahb_haddr     (ahb_haddr),
-    .ahb_htrans    (ahb_htrans),
-    .ahb_hwrite    (ahb_hwrite),
-    .ahb_hsize     (ahb_hsize),
-    .ahb_hwdata    (ahb_hwdata),
-    .ahb_hready    (ahb_hready),
-    .ahb_hreadyout (ahb_hreadyout),
-    .ahb_hresp     (ahb_hresp),
-    .ahb_hrdata    (ahb_hrdata),
-    .irq           (irq),
-    .logic_rst_n   (ahb_rst_n),
-    .push          (push),
-    .push_command  (push_command),
-    .push_ready    (push_ready),
-    .core_in_reset (core_in_reset),
-    .queue_full    (queue_full),
-    .queue_empty   (queue_empty),
-    .completion    (completion),
-    .notify_flags  (notify_flags)
+    .ahb_hclk       (ahb_hclk),
+    .ahb_hresetn    (ahb_hresetn),
+    .ahb_hsel       (ahb_hsel),
+    .ahb_haddr      (ahb_haddr),
+    .ahb_htrans     (ahb_htrans),
+    .ahb_hwrite     (ahb_hwrite),
+    .ahb_hsize      (ahb_hsize),
+    .ahb_hwdata     (ahb_hwdata),
+    .ahb_hready     (ahb_hready),
+    .ahb_hreadyout  (ahb_hreadyout),
+    .ahb_hresp      (ahb_hresp),
+    .ahb_hrdata     (ahb_hrdata),
+    .irq            (irq),
+    .logic_rst_n    (ahb_rst_n),
+    .push           (push),
+    .push_command   (push_command),
+    .push_ready     (push_ready),
+    .core_in_reset  (core_in_reset),
+    .queue_full     (queue_full),
+    .queue_empty    (queue_empty),
+    .completion     (completion),
+    .notify_flags   (notify_flags),
+    .watchdog_limit (watchdog_limit),
+    .watchdog_write (watchdog_write),
+    .stall_report   (stall_report)
   );
 
   cgra_cmd_queue u_cmd_queue (
@@ -211,6 +219,19 @@ module cgra_cluster
     .core_closed   (queue_core_closed)
   );
 
+  cgra_watchdog u_watchdog (
+    .core_clk      (core_clk),
+    .core_rst_n    (dispatch_rst_n),
+    .command_valid (command_valid),
+    .command_pop   (command_pop),
+    .ahb_hclk      (ahb_hclk),
+    .ahb_rst_n     (ahb_rst_n),
+    .limit         (watchdog_limit),
+    .limit_write   (watchdog_write),
+    .core_in_reset (core_in_reset),
+    .stall_report  (stall_report)
+  );
+
   cgra_completion u_completion (
     .core_clk     (core_clk),
     .core_rst_n   (dispatch_rst_n),
diff --git a/rtl/cgra_watchdog.sv b/rtl/cgra_watchdog.sv
new file mode 100644
index 0000000..59d0b17
--- /dev/null
+++ b/rtl/cgra_watchdog.sv
@@ -0,0 +1,182 @@
+// -----------------------------------------------------------------------------
+// cgra_watchdog.sv : command wait limit and stall report
+// -----------------------------------------------------------------------------
+module cgra_watchdog #(
+  parameter int LIMIT_WIDTH = 20
+) (
+  // Core side
+  input  logic                   core_clk,
+  input  logic                   core_rst_n,
+  input  logic                   command_valid,
+  input  logic                   command_pop,
+
+  // AHB side
+  input  logic                   ahb_hclk,
+  input  logic                   ahb_rst_n,
+  input  logic [LIMIT_WIDTH-1:0] limit,
+  input  logic                   limit_write,
+  input  logic                   core_in_reset,
+  output logic                   stall_report
+);
+
+  logic                   limit_request;
+  logic                   limit_dirty;
+  logic [LIMIT_WIDTH-1:0] limit_hold;
+  logic                   limit_acknowledge;
+  logic                   limit_request_synced;
+  logic                   limit_acknowledge_synced;
+  logic                   limit_load;
+  logic [LIMIT_WIDTH-1:0] core_limit;
+  logic [LIMIT_WIDTH-1:0] wait_count;
+  logic                   command_ends;
+  logic                   over_limit;
+  logic                   reported;
+  logic                   new_stall;
+  logic                   stall_request;
+  logic                   stall_pending;
+  logic                   stall_acknowledge;
+  logic                   stall_request_synced;
+  logic                   stall_acknowledge_synced;
+
+  // ---------------------------------------------------------------------------
+  // Limit, AHB side
+  // ---------------------------------------------------------------------------
+
+  cgra_sync u_limit_acknowledge_sync (
+    .clk   (ahb_hclk),
+    .rst_n (1'b1),
+    .d     (limit_acknowledge),
+    .q     (limit_acknowledge_synced)
+  );
+
+  // A value is sent again after every write and after every core reset. The
+  // held copy changes only between handshakes, so the core can load it
+  // whole, and it has no reset, so an AHB reset never changes it under a
+  // load.
+  always_ff @(posedge ahb_hclk) begin
+    if (!ahb_rst_n) begin
+      limit_request <= 1'b0;
+      limit_dirty   <= 1'b1;
+    end else if (limit_request) begin
+      if (limit_write || core_in_reset)
+        limit_dirty <= 1'b1;
+      if (limit_acknowledge_synced)
+        limit_request <= 1'b0;
+    end else if (limit_write || core_in_reset) begin
+      limit_dirty <= 1'b1;
+    end else if (limit_dirty && !limit_acknowledge_synced) begin
+      limit_request <= 1'b1;
+      limit_dirty   <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge ahb_hclk) begin
+    if (!limit_request && !limit_acknowledge_synced && limit_dirty && !limit_write && !core_in_reset)
+      limit_hold <= limit;
+  end
+
+  // ---------------------------------------------------------------------------
+  // Limit, core side
+  // ---------------------------------------------------------------------------
+
+  cgra_sync u_limit_request_sync (
+    .clk   (core_clk),
+    .rst_n (1'b1),
+    .d     (limit_request),
+    .q     (limit_request_synced)
+  );
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n)
+      limit_acknowledge <= 1'b0;
+    else
+      limit_acknowledge <= limit_request_synced;
+  end
+
+  assign limit_load = limit_request_synced & !limit_acknowledge;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n)
+      core_limit <= '0;
+    else if (limit_load)
+      core_limit <= limit_hold;
+  end
+
+  // ---------------------------------------------------------------------------
+  // Wait count
+  // ---------------------------------------------------------------------------
+
+  assign command_ends = !command_valid | command_pop;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n)
+      wait_count <= '0;
+    else if (command_ends)
+      wait_count <= '0;
+    else if (wait_count != '1)
+      wait_count <= wait_count + 1'b1;
+  end
+
+  assign over_limit = !command_ends & (core_limit != '0) & (wait_count >= core_limit);
+
+  // One report for each command, and one more for each new limit that it
+  // is still over
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n)
+      reported <= 1'b0;
+    else if (command_ends || limit_load)
+      reported <= 1'b0;
+    else if (over_limit)
+      reported <= 1'b1;
+  end
+
+  assign new_stall = over_limit & !reported & !limit_load;
+
+  // ---------------------------------------------------------------------------
+  // Stall report
+  // ---------------------------------------------------------------------------
+
+  cgra_sync u_stall_acknowledge_sync (
+    .clk   (core_clk),
+    .rst_n (1'b1),
+    .d     (stall_acknowledge),
+    .q     (stall_acknowledge_synced)
+  );
+
+  // A report that comes while the previous handshake is still closing
+  // waits in stall_pending and starts the next one
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      stall_request <= 1'b0;
+      stall_pending <= 1'b0;
+    end else if (stall_request) begin
+      if (new_stall)
+        stall_pending <= 1'b1;
+      if (stall_acknowledge_synced)
+        stall_request <= 1'b0;
+    end else if (stall_acknowledge_synced) begin
+      if (new_stall)
+        stall_pending <= 1'b1;
+    end else if (new_stall || stall_pending) begin
+      stall_request <= 1'b1;
+      stall_pending <= 1'b0;
+    end
+  end
+
+  cgra_sync u_stall_request_sync (
+    .clk   (ahb_hclk),
+    .rst_n (1'b1),
+    .d     (stall_request),
+    .q     (stall_request_synced)
+  );
+
+  always_ff @(posedge ahb_hclk) begin
+    if (!ahb_rst_n)
+      stall_acknowledge <= 1'b0;
+    else
+      stall_acknowledge <= stall_request_synced;
+  end
+
+  assign stall_report = ahb_rst_n & stall_request_synced & !stall_acknowledge;
+
+endmodule
