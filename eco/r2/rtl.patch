--- a/rtl/mdaq_lane_ctl.sv
+++ b/rtl/mdaq_lane_ctl.sv
@@ -233,9 +233,8 @@
   // at the next edge, which loads the read register (amt_sdq_q2,
   // fin_sdq_q2), and added at the edge that puts the row on drn_: an SDQ
   // row is released, and a store descriptor completes, when the row is
-  // sent (section 12), whatever the latency of the release path. The
-  // second stage copies registers that the reset clears, so it holds 0
-  // from the second reset edge on and needs no reset of its own.
+  // sent (section 12), whatever the latency of the release path.
+  // Second stage: loaded only when its source differs (register-bank gate).
   logic [RUN_W-1:0] amt_sdq_q;
   logic             fin_sdq_q;
   logic [RUN_W-1:0] amt_sdq_q2;
@@ -251,9 +250,18 @@
     end
   end
 
+  logic             sdq_q2_load;
+
+  assign sdq_q2_load = (amt_sdq_q != amt_sdq_q2) || (fin_sdq_q != fin_sdq_q2);
+
   always_ff @(posedge clk) begin
-    amt_sdq_q2 <= amt_sdq_q;
-    fin_sdq_q2 <= fin_sdq_q;
+    if (!rst_n) begin
+      amt_sdq_q2 <= '0;
+      fin_sdq_q2 <= 1'b0;
+    end else if (sdq_q2_load) begin
+      amt_sdq_q2 <= amt_sdq_q;
+      fin_sdq_q2 <= fin_sdq_q;
+    end
   end
 
   always_ff @(posedge clk) begin
