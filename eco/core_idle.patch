--- a/rtl/csu.sv
+++ b/rtl/csu.sv
@@ -161,6 +161,7 @@
     .pslverr         (apb_pslverr),
     .clk             (clk),
     .rst             (core_rst),
+    .port_open       (core_port_open),
     .core_idle       (core_idle),
     .close_vtx       (close_vtx),
     .close_tri       (close_tri),
--- a/rtl/csu_apb_regs.sv
+++ b/rtl/csu_apb_regs.sv
@@ -24,6 +24,7 @@
   // core side
   input  logic              clk,
   input  logic              rst,
+  input  logic              port_open,
   input  logic              core_idle,
   output logic              close_vtx,
   output logic              close_tri,
@@ -70,6 +71,11 @@
   localparam int DRAIN_CYCLES = 4;
   localparam int DRAIN_W      = $clog2(DRAIN_CYCLES);
 
+  // CORE_IDLE waits for this many idle cycles in a row, so that a short
+  // busy spell (a lone vertex write) stays visible across the crossing for
+  // more than three pclk cycles
+  localparam int IDLE_HOLD_W = 5;
+
   // ==========================================================================
   // APB side
   // ==========================================================================
@@ -92,6 +98,8 @@
   logic [MACROS-1:0] bist_fail_core;
   logic              commit_ack;
   logic              bist_ack;
+  logic              idle_flag;
+  logic              idle_flag_sync;
 
   function automatic logic [31:0] apply_strobe(
     input logic [31:0] current,
@@ -106,11 +114,13 @@
   // address decode
   logic [1:0]  control_bits;
   logic        bist_result_shown;
+  logic        core_idle_shown;
   logic [31:0] read_data;
   logic        access_error;
 
   assign control_bits      = pwdata[1:0] & {2{pstrb[0]}};
   assign bist_result_shown = bist_result_valid & ~bist_busy;
+  assign core_idle_shown   = idle_flag_sync & ~commit_busy & ~bist_busy;
 
   always_comb begin
     read_data    = '0;
@@ -123,7 +133,7 @@
       end
       ADDR_STATUS: begin
         access_error = pwrite;
-        read_data    = {28'd0, bist_result_shown & ~(|bist_fail_apb), bist_result_shown, bist_busy, commit_busy};
+        read_data    = {27'd0, core_idle_shown, bist_result_shown & ~(|bist_fail_apb), bist_result_shown, bist_busy, commit_busy};
       end
       ADDR_CONTROL: begin
         access_error = pwrite & ((control_bits == 2'b11) | ((control_bits != 2'b00) & (commit_busy | bist_busy)));
@@ -264,6 +274,7 @@
   csu_sync u_sync_bist_req   (.clk(clk),  .data_in(bist_req),   .data_out(bist_req_sync));
   csu_sync u_sync_commit_ack (.clk(pclk), .data_in(commit_ack), .data_out(commit_ack_sync));
   csu_sync u_sync_bist_ack   (.clk(pclk), .data_in(bist_ack),   .data_out(bist_ack_sync));
+  csu_sync u_sync_core_idle  (.clk(pclk), .data_in(idle_flag),  .data_out(idle_flag_sync));
 
   // ==========================================================================
   // Core side
@@ -379,6 +390,37 @@
     end
   end
 
+  // ==========================================================================
+  // Core idle status
+  // ==========================================================================
+  // The run count restarts on every busy cycle. It is full while the reset
+  // synchronizer holds the ports closed, and once a commit or BIST has
+  // drained the core with its ports closed, so that the flag rises on the
+  // edge on which the acknowledge falls. The port gate is low for the whole
+  // of a core reset, so it also clears the flag.
+  logic [IDLE_HOLD_W-1:0] idle_run;
+  logic                   idle_run_full;
+  logic                   idle_state;
+
+  assign idle_run_full = &idle_run;
+  assign idle_state    = (core_state == CORE_IDLE) | ((core_state == CORE_ACK) & ~request_held);
+
+  always_ff @(posedge clk) begin
+    if (!port_open) begin
+      idle_run <= '1;
+    end else if (!core_idle_q) begin
+      idle_run <= '0;
+    end else if ((core_state == CORE_COPY) | (core_state == CORE_TEST) | idle_run_full) begin
+      idle_run <= '1;
+    end else begin
+      idle_run <= idle_run + 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    idle_flag <= port_open & core_idle_q & idle_run_full & idle_state;
+  end
+
   // BIST result, held for the APB side until the next test ends
   always_ff @(posedge clk) begin
     if ((core_state == CORE_TEST) & request_held & bist_done) begin
