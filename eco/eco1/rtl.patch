--- a/rtl/mdaq_lane_ctl.sv
+++ b/rtl/mdaq_lane_ctl.sv
@@ -227,12 +227,19 @@
   // rel_rows_ldqS from the cycle after its read: the release point of
   // doc/interface.rst, section 12, with no cycle lost on the credit loop.
   // The completion pulse (rel_fin) comes with the last step of a load. The
-  // store queue's amount (the row sent on drn_ in the cycle plus the unused
-  // rows of a run that the lane passes) is registered first and added in
-  // the next cycle: it is a multi-bit sum from the drain logic, and the
-  // store path sustains its rate without that cycle.
+  // store queue's amount (the row read for drn_ in the cycle plus the
+  // unused rows of a run that the lane passes) and its completion pulse
+  // are registered at the drain read (amt_sdq_q, fin_sdq_q), then again
+  // at the next edge, which loads the read register (amt_sdq_q2,
+  // fin_sdq_q2), and added at the edge that puts the row on drn_: an SDQ
+  // row is released, and a store descriptor completes, when the row is
+  // sent (section 12), whatever the latency of the release path. The
+  // second stage copies registers that the reset clears, so it holds 0
+  // from the second reset edge on and needs no reset of its own.
   logic [RUN_W-1:0] amt_sdq_q;
   logic             fin_sdq_q;
+  logic [RUN_W-1:0] amt_sdq_q2;
+  logic             fin_sdq_q2;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -245,6 +252,11 @@
   end
 
   always_ff @(posedge clk) begin
+    amt_sdq_q2 <= amt_sdq_q;
+    fin_sdq_q2 <= fin_sdq_q;
+  end
+
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       rel_rows_ldq0 <= '0;
     end else if (rel_row_ldq0) begin
@@ -279,15 +291,15 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       rel_rows_sdq <= '0;
-    end else if (amt_sdq_q != '0) begin
-      rel_rows_sdq <= rel_rows_sdq + 8'(amt_sdq_q);
+    end else if (amt_sdq_q2 != '0) begin
+      rel_rows_sdq <= rel_rows_sdq + 8'(amt_sdq_q2);
     end
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       rel_desc_sdq <= '0;
-    end else if (fin_sdq_q) begin
+    end else if (fin_sdq_q2) begin
       rel_desc_sdq <= rel_desc_sdq + 6'd1;
     end
   end
