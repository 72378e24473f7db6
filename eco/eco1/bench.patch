--- a/tb/mdaq_lane_tb.sv
+++ b/tb/mdaq_lane_tb.sv
@@ -19,7 +19,9 @@
 // credit pools from rel_, return credits) and as memory and execution
 // (mdaq_tb_mem, mdaq_tb_exe, each with one lane). The reference model
 // (mdaq_ref_pkg) predicts every exl_ beat and drn_ row of the lane; the evt_
-// pulses are counted and compared with the port events. Inputs change at the
+// pulses are counted and compared with the port events. mdaq_tb_sdq_rel
+// checks that the store queue's release counts (rel_rows_sdq, rel_desc_sdq)
+// never run ahead of the rows on drn_ (interface.rst, section 12). Inputs change at the
 // falling edge of clk_core and outputs are sampled at the rising edge.
 module mdaq_lane_tb;
 
@@ -230,6 +232,26 @@
     .exs_mask   (exs_mask)
   );
 
+  // Store release check (mdaq_tb_sdq_rel): rel_rows_sdq and rel_desc_sdq
+  // never count a row or a store before its row is on drn_.
+  mdaq_tb_sdq_rel u_sdq_rel (
+    .clk_core     (clk_core),
+    .rst_core_n   (rst_core_n),
+    .cfg_lane     (cfg_lane),
+    .alc_valid    (alc_valid),
+    .alc_queue    (alc_queue),
+    .alc_first    (alc_first),
+    .alc_rows     (alc_rows),
+    .alc_off      (alc_off),
+    .alc_eew      (alc_eew),
+    .alc_vl       (alc_vl),
+    .alc_null     (alc_null),
+    .drn_valid    (drn_valid),
+    .drn_slot     (drn_slot),
+    .rel_rows_sdq (rel_rows_sdq),
+    .rel_desc_sdq (rel_desc_sdq)
+  );
+
   // ---------------------------------------------------------------------
   // Run state and port checks.
   // ---------------------------------------------------------------------
--- /dev/null
+++ b/tb/mdaq_tb_sdq_rel.sv
@@ -0,0 +1,155 @@
+// Store release check of one lane, on the partition's own ports
+// (doc/interface.rst, sections 8 and 12): an SDQ row is released, and a
+// store descriptor completes, when its row is sent on drn_, never before.
+//
+// The lane bench instantiates it on its own signals. At the top,
+// tests/eco1/mdaq_top_sdq_rel.sv binds it to every instance of mdaq_lane,
+// where it reads the same ports, in a build of the top's bench of its own
+// (mk/eco1_bench.mk): sign-off refuses a bench that binds into the design. It
+// keeps, in order, the stores that the lane has taken on alc_ and not yet
+// completed, each with its run (first, R = alc_rows) and its used rows
+// rows_L, worked out from alc_vl, alc_off, alc_eew and cfg_lane by the
+// reference model's functions (tb/mdaq_ref_pkg.sv; a null store uses no
+// row). Each drn_ row belongs to the oldest store with a row still to
+// send, and must show that store's next row index. At every rising edge,
+// with both sides sampled before the edge:
+//   - rows that rel_rows_sdq has counted <= rows on drn_ so far, plus the
+//     unused rows (R - rows_L) of each store whose rows have all been on
+//     drn_;
+//   - descriptors that rel_desc_sdq has counted <= stores whose rows have
+//     all been on drn_ (a store with no row in the lane: once every older
+//     store's rows have).
+// A count that moves at the edge that puts its row on drn_ passes; one that
+// moves earlier fails with a $error line naming the lane, the store, the
+// edge and both counts. The lane's reset is rst_core_n registered once
+// (rtl/mdaq_lane_ctl.sv): the check follows the same register and clears
+// its state in reset. It judges nothing before the lane has been in reset
+// for RST_SEEN edges in a row: at the top, the lane's rst_core_n comes from
+// the top's reset pipeline, which holds any value before the first reset.
+module mdaq_tb_sdq_rel (
+  input  logic       clk_core,
+  input  logic       rst_core_n,
+  input  logic [2:0] cfg_lane,
+  input  logic       alc_valid,
+  input  logic [1:0] alc_queue,
+  input  logic [6:0] alc_first,
+  input  logic [5:0] alc_rows,
+  input  logic [3:0] alc_off,
+  input  logic [1:0] alc_eew,
+  input  logic [8:0] alc_vl,
+  input  logic       alc_null,
+  input  logic       drn_valid,
+  input  logic [6:0] drn_slot,
+  input  logic [7:0] rel_rows_sdq,
+  input  logic [5:0] rel_desc_sdq
+);
+
+  import mdaq_ref_pkg::*;
+
+  typedef struct {
+    longint num;    // stores taken since the lane's reset, from 0
+    int     first;  // first row of the run
+    int     run;    // R
+    int     used;   // rows_L
+  } st_t;
+
+  st_t    st_q[$];
+  int     sent = 0;            // rows of st_q[0] on drn_ so far
+  longint n_taken = 0;         // stores taken since the lane's reset
+  longint ok_rows = 0;         // rows that may be counted by now
+  longint ok_desc = 0;         // descriptors that may be counted by now
+  longint cnt_rows = 0;        // rows that rel_rows_sdq has counted
+  longint cnt_desc = 0;        // descriptors that rel_desc_sdq has counted
+  logic [7:0] prev_rows = '0;
+  logic [5:0] prev_desc = '0;
+  // The lane's reset flop, rst_core_n registered once; edges in a row with
+  // the lane in reset; 1 once a reset has lasted RST_SEEN edges.
+  localparam int RST_SEEN = 8;
+  bit     lane_rst_q = 1'b1;
+  int     rst_edges = 0;
+  bit     seen_rst = 1'b0;
+  int     n_msg = 0;
+
+  // Stores whose rows have all been on drn_ complete, oldest first, and
+  // release the unused rows of their run.
+  function automatic void complete_done();
+    while (st_q.size() > 0 && sent == st_q[0].used) begin
+      ok_rows += longint'(st_q[0].run - st_q[0].used);
+      ok_desc++;
+      void'(st_q.pop_front());
+      sent = 0;
+    end
+  endfunction
+
+  function automatic string store_name();
+    if (st_q.size() == 0) begin
+      return "no store pending";
+    end
+    return $sformatf("store %0d (first row %0d, R %0d, %0d used, %0d sent)",
+                     st_q[0].num, st_q[0].first, st_q[0].run, st_q[0].used, sent);
+  endfunction
+
+  always @(posedge clk_core) begin
+    if (!lane_rst_q) begin
+      // The lane is in reset: its counters are 0 from the next edge.
+      st_q.delete();
+      sent = 0;
+      n_taken = 0;
+      ok_rows = 0;
+      ok_desc = 0;
+      cnt_rows = 0;
+      cnt_desc = 0;
+      prev_rows = '0;
+      prev_desc = '0;
+      if (rst_edges < RST_SEEN) begin
+        rst_edges++;
+      end
+      if (rst_edges >= RST_SEEN) begin
+        seen_rst = 1'b1;
+      end
+    end else if (!seen_rst) begin
+      rst_edges = 0;
+    end else begin
+      rst_edges = 0;
+      complete_done();
+      if (drn_valid) begin
+        if (st_q.size() == 0) begin
+          $error("SDQ release check: lane %0d, clk_core edge %0d: a drn_ row (slot %0d) with no store pending",
+                 cfg_lane, cyc, drn_slot);
+        end else if (int'(drn_slot) != (st_q[0].first + sent) % 128) begin
+          $error("SDQ release check: lane %0d, clk_core edge %0d: drn_ slot %0d, expected %0d for %s",
+                 cfg_lane, cyc, drn_slot, (st_q[0].first + sent) % 128, store_name());
+        end else begin
+          sent++;
+          ok_rows++;
+        end
+      end
+      complete_done();
+      cnt_rows += longint'(8'(rel_rows_sdq - prev_rows));
+      cnt_desc += longint'(6'(rel_desc_sdq - prev_desc));
+      prev_rows = rel_rows_sdq;
+      prev_desc = rel_desc_sdq;
+      if ((cnt_rows > ok_rows || cnt_desc > ok_desc) && n_msg < 8) begin
+        n_msg++;
+        $error("SDQ release check: lane %0d, clk_core edge %0d (%0.3f ns): %s%s; oldest store not complete: %s",
+               cfg_lane, cyc, $realtime,
+               (cnt_rows > ok_rows) ? $sformatf("rel_rows_sdq has released %0d rows, drn_ has sent or passed %0d", cnt_rows, ok_rows) : "",
+               (cnt_desc > ok_desc) ? $sformatf("%srel_desc_sdq has completed %0d stores, %0d have their last row on drn_",
+                                                (cnt_rows > ok_rows) ? "; " : "", cnt_desc, ok_desc) : "",
+               store_name());
+      end
+      // A store taken at this edge: in the lane's queue two edges later.
+      if (alc_valid && alc_queue == mdaq_pkg::Q_SDQ) begin
+        st_t s;
+        s.num = n_taken;
+        s.first = int'(alc_first);
+        s.run = int'(alc_rows);
+        s.used = alc_null ? 0 : lane_rows(int'(alc_off), lane_cnt(int'(alc_vl), int'(cfg_lane), NEL), 1 << alc_eew);
+        st_q.push_back(s);
+        n_taken++;
+      end
+    end
+    lane_rst_q = rst_core_n;
+  end
+
+endmodule
