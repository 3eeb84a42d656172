--- a/rtl/wot_cfg.sv
+++ b/rtl/wot_cfg.sv
@@ -258,11 +258,9 @@
   logic [1:0] dropped_q;
   logic [3:0] ndr_dropped_q;                 // NDRs dropped this cycle, all ports
   logic [3:0] retired_q;                     // writes retired this cycle, all ports
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic timeout_event_q;
   (* keep *) logic timeout_open_q;
   (* keep *) logic status_clear_q;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -285,6 +283,17 @@
     end
   end
 
+  // TIMEOUT STICKY FLAG
+  logic timeout_sticky_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      timeout_sticky_q <= 1'b0;
+    end else begin
+      timeout_sticky_q <= (timeout_sticky_q && !status_clear_q) || (timeout_event_q && timeout_open_q);
+    end
+  end
+
   // COUNTERS
   logic [31:0] writes_count;
   logic [31:0] flushes_count;
@@ -428,6 +437,7 @@
       read_word[i][STATUS_ERROR_OVERFLOW] |= status_sel_q[i] & log_overflow_q;
       read_word[i][STATUS_PWR_FAIL_DONE] |= status_sel_q[i] & pwr_fail_done_q;
       read_word[i][STATUS_INIT_DONE] |= status_sel_q[i] & init_done;
+      read_word[i][STATUS_TIMEOUT_STICKY] |= status_sel_q[i] & timeout_sticky_q;
       read_word[i][21:0] |= {22{select[SEL_ERROR0]}} & {log_q.closed, log_q.epoch, log_q.stream, log_q.tag, log_q.port, log_q.kind};
       read_word[i][ADDR_BITS-1:0] |= {ADDR_BITS{select[SEL_ERROR1]}} & log_q.addr;
       read_word[i][OCCUPANCY_BITS-1:0] |= {OCCUPANCY_BITS{select[SEL_OCCUPANCY]}} & occupancy;
