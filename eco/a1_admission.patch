--- a/rtl/wot_admit.sv
+++ b/rtl/wot_admit.sv
@@ -615,7 +615,10 @@
     logic [1:0] owed_add;
     logic [4:0] owed_left;
 
-    assign credit_open[k] = headroom_ge1_q[k] & ~credits_stopped & init_done;
+    // Headroom must also cover the packets that occupancy does not count yet.
+    assign credit_open[k] = ((&pipe_write_q) ? headroom_ge3_q[k]
+                          : (|pipe_write_q) ? headroom_ge2_q[k]
+                          : headroom_ge1_q[k]) & ~credits_stopped & init_done;
     assign credit_count[k] = ~credit_open[k] ? 2'd0
                            : (owed_q[k] >= 5'd2) ? 2'd2
                            : owed_q[k][1:0];
