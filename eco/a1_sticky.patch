--- a/rtl/wot_cfg.sv
+++ b/rtl/wot_cfg.sv
@@ -262,11 +262,9 @@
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
@@ -289,6 +287,17 @@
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
@@ -398,9 +407,7 @@
   logic log_read_q;                          // lane 0; lane 1 reads select_q[SEL_LOG]
   logic [SELECTS-1:0] select_q;              // lane 1
   logic [PORT_BITS+TAG_BITS-1:0] log_address_q;  // lane 1
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic [1:0] status_sel_q;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -482,6 +489,9 @@
   always_comb begin
     read_word[0] = RSP_DATA_BITS'(early_word_q);
     read_word[1] = RSP_DATA_BITS'(register_word[1]);
+    read_word[0][STATUS_TIMEOUT_STICKY] |= status_sel_q[0] & timeout_sticky_q;
+    // A clear from lane 0 of the same cycle reaches the flag a cycle late, so lane 1 masks it here.
+    read_word[1][STATUS_TIMEOUT_STICKY] |= status_sel_q[1] & timeout_sticky_q & ~status_clear_q;
   end
 
   // RESPONSES
