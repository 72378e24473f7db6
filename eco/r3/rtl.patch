--- a/rtl/mdaq_ahb_regs.sv
+++ b/rtl/mdaq_ahb_regs.sv
@@ -22,12 +22,32 @@
 // Only ahb_haddr[11:0] is decoded (bits [31:12] are ignored); ahb_hburst
 // and ahb_hprot are not used and are not ports of this module.
 //
-// The outputs come from registers. In reset hreadyout is 1 and hresp 0.
+// Fabric reset window. rst_n (mdaq_rst's fab_rst_n) rises on the third
+// clk_fab edge after rst_fab_n rises; rel_n, the fabric reset
+// synchronizer's output, on the second. A master reset by the same pin
+// drives IDLE while the pin is low and may start an address phase at the
+// next edge after the first edge at which the pin is high. An address phase
+// taken while rst_n is 0 is kept in the early registers (early_v and the
+// address and control fields, loaded from the bus whatever the reset), and
+// gets wait states until the first edge with rst_n at 1, which takes it as
+// if its address phase were then; the transfer then ends as any other.
+// While the pin is low, rel_n is 0: early_v holds nothing over an edge, and
+// hreadyout stays 1 whatever the bus does. From the second edge after the
+// pin rises rel_n is 1, and a kept address phase holds hreadyout at 0.
+// early_v holds over an edge only with rel_n, only while rst_n is 0, and
+// only while ahb_hready is 0, as it is in the data phase of the kept
+// transfer (the slave's own hreadyout); so an idle bus clears it at the
+// first edge even when the fabric domain has never been reset.
+//
+// The outputs come from registers; ahb_hreadyout is its register, held at 0
+// by a kept address phase (early_v and rel_n). In reset hreadyout is 1 and
+// hresp 0.
 module mdaq_ahb_regs #(
   parameter int LANES = 8
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        rel_n,
   // AHB-Lite slave
   input  logic        ahb_hsel,
   input  logic [11:0] ahb_haddr,
@@ -61,6 +81,15 @@
   localparam logic [1:0] W_SCRATCH = 2'd2;
   localparam logic [1:0] W_FAB_STATUS = 2'd3;
 
+  logic        ap_bus;
+  logic        early_v;
+  logic [11:0] early_addr;
+  logic        early_write;
+  logic [2:0]  early_size;
+  logic [11:0] a_addr;
+  logic        a_write;
+  logic [2:0]  a_size;
+  logic        hreadyout_q;
   logic        ap_take;
   logic        ap_word;
   logic        ap_fab;
@@ -81,20 +110,40 @@
   // Address phase decode
   // ------------------------------------------------------------------
 
-  assign ap_take = ahb_hsel & ahb_hready & ahb_htrans[1];
-  assign ap_word = ahb_hsize == 3'b010;
-  assign ap_fab = (ahb_haddr[11:4] == 8'h00) & (ahb_haddr[1:0] == 2'b00);
-  assign ap_core = ahb_haddr[11:8] == 4'h1;
+  assign ap_bus = ahb_hsel & ahb_hready & ahb_htrans[1];
+
+  // Address phase taken in the reset window (see above).
+  always_ff @(posedge clk) begin
+    early_v <= ~rst_n & (ap_bus | (early_v & rel_n & ~ahb_hready));
+  end
+
+  always_ff @(posedge clk) begin
+    if (~rst_n & ap_bus) begin
+      early_addr <= ahb_haddr;
+      early_write <= ahb_hwrite;
+      early_size <= ahb_hsize;
+    end
+  end
+
+  // The address phase of this edge: the early one, or the bus's.
+  assign a_addr = early_v ? early_addr : ahb_haddr;
+  assign a_write = early_v ? early_write : ahb_hwrite;
+  assign a_size = early_v ? early_size : ahb_hsize;
+
+  assign ap_take = early_v | ap_bus;
+  assign ap_word = a_size == 3'b010;
+  assign ap_fab = (a_addr[11:4] == 8'h00) & (a_addr[1:0] == 2'b00);
+  assign ap_core = a_addr[11:8] == 4'h1;
   assign ap_err = ~ap_word | ~(ap_fab | ap_core) | (ap_core & core_in_reset);
-  assign ap_scratch_wr = ahb_hwrite & (ahb_haddr[3:2] == W_SCRATCH);
+  assign ap_scratch_wr = a_write & (a_addr[3:2] == W_SCRATCH);
 
   // Data phase states, from the output registers:
   //   hreadyout 1, hresp 0: idle, or the last cycle of an OKAY transfer;
   //   hreadyout 0, hresp 0: a core access waits;
   //   hreadyout 0, hresp 1: first ERROR cycle;
   //   hreadyout 1, hresp 1: second ERROR cycle.
-  assign core_wait = ~ahb_hreadyout & ~ahb_hresp;
-  assign err_first = ~ahb_hreadyout & ahb_hresp;
+  assign core_wait = ~hreadyout_q & ~ahb_hresp;
+  assign err_first = ~hreadyout_q & ahb_hresp;
 
   // ------------------------------------------------------------------
   // Core access
@@ -114,8 +163,8 @@
       cdc_addr <= '0;
       cdc_write <= 1'b0;
     end else if (ap_take & ap_core & ~ap_err) begin
-      cdc_addr <= ahb_haddr;
-      cdc_write <= ahb_hwrite;
+      cdc_addr <= a_addr;
+      cdc_write <= a_write;
     end
   end
 
@@ -153,7 +202,7 @@
   assign scratch_now = scratch_wr ? ahb_hwdata : scratch;
 
   always_comb begin
-    case (ahb_haddr[3:2])
+    case (a_addr[3:2])
       W_ID: fab_value = ID_VALUE;
       W_CONFIG: fab_value = CONFIG_VALUE;
       W_SCRATCH: fab_value = scratch_now;
@@ -167,28 +216,30 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      ahb_hreadyout <= 1'b1;
+      hreadyout_q <= 1'b1;
       ahb_hresp <= 1'b0;
     end else if (err_first) begin
-      ahb_hreadyout <= 1'b1;
+      hreadyout_q <= 1'b1;
     end else if (core_wait) begin
-      ahb_hreadyout <= cdc_ok;
+      hreadyout_q <= cdc_ok;
       ahb_hresp <= cdc_fail;
     end else if (ap_take) begin
-      ahb_hreadyout <= ~ap_err & ap_fab;
+      hreadyout_q <= ~ap_err & ap_fab;
       ahb_hresp <= ap_err;
     end else begin
-      ahb_hreadyout <= 1'b1;
+      hreadyout_q <= 1'b1;
       ahb_hresp <= 1'b0;
     end
   end
 
+  assign ahb_hreadyout = hreadyout_q & ~(early_v & rel_n);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ahb_hrdata <= '0;
     end else if (cdc_ok & ~cdc_write) begin
       ahb_hrdata <= cdc_rdata;
-    end else if (ap_take & ap_fab & ~ap_err & ~ahb_hwrite) begin
+    end else if (ap_take & ap_fab & ~ap_err & ~a_write) begin
       ahb_hrdata <= fab_value;
     end
   end
--- a/rtl/mdaq_cmd_in.sv
+++ b/rtl/mdaq_cmd_in.sv
@@ -83,6 +83,7 @@
   logic [10:0]  row_sum;
   logic [RW-1:0] rows;
   logic [1:0]   sew_dec;
+  logic [1:0]   eew_dec;
   logic [1:0]   queue;
 
   // C1 result register.
@@ -96,6 +97,7 @@
   logic         c1_stream;
   logic [1:0]   c1_queue;
   logic [1:0]   c1_eew;
+  logic [1:0]   c1_eew_raw;
   logic [1:0]   c1_sew_raw;
   logic [1:0]   c1_sew;
   logic         c1_sext;
@@ -213,8 +215,11 @@
   // has its class from a register; here it would wait for the 48-bit add.
   assign rows = RW'(row_sum[10:4]);
 
-  // A null load of code 5 takes sew as eew.
+  // A null load of code 5 takes sew as eew. A null load of code 3 keeps
+  // sew as given; with sew below eew its descriptor carries sew as eew, so
+  // the lanes count rows and beats of one element width (section 3.2).
   assign sew_dec = (code == 3'd5) ? f_eew : f_sew;
+  assign eew_dec = (~vl_zero & ~vl_big & resv_set & sew_bad) ? f_sew : f_eew;
   assign queue = f_kind ? mdaq_pkg::Q_SDQ : {1'b0, f_stream};
 
   always_ff @(posedge clk) begin
@@ -235,7 +240,8 @@
       c1_kind <= f_kind;
       c1_stream <= f_stream;
       c1_queue <= queue;
-      c1_eew <= f_eew;
+      c1_eew <= eew_dec;
+      c1_eew_raw <= f_eew;
       c1_sew_raw <= f_sew;
       c1_sew <= sew_dec;
       c1_sext <= f_sext;
@@ -272,7 +278,7 @@
   // bits [31:0] of the command, rebuilt from the C1 fields.
   assign evt_malformed = c1_valid & ~c1_legal;
   assign mal_code = {1'b0, c1_code};
-  assign mal_cmd = {c1_lo[0][15:0], c1_vl, c1_sext, c1_sew_raw, c1_eew, c1_stream, c1_kind};
+  assign mal_cmd = {c1_lo[0][15:0], c1_vl, c1_sext, c1_sew_raw, c1_eew_raw, c1_stream, c1_kind};
 
   assign busy = m_valid | c1_valid;
 
--- a/rtl/mdaq_counters.sv
+++ b/rtl/mdaq_counters.sv
@@ -60,7 +60,7 @@
   input  logic [LANES-1:0] ev_exl1,
   input  logic [LANES-1:0] ev_exs,
   input  logic [LANES-1:0] ev_drn,
-  input  logic [LANES-1:0] ev_proto
+  input  logic [2*LANES-1:0] ev_proto
 );
 
   // Register offsets (doc/interface.rst, section 9).
@@ -104,6 +104,16 @@
     return n;
   endfunction
 
+  // Sum of the lanes' 2-bit drop counts (0 to 2 a lane).
+  function automatic logic [S2W-1:0] sum2(input logic [2*LANES-1:0] a);
+    logic [S2W-1:0] n;
+    n = '0;
+    for (int i = 0; i < LANES; i++) begin
+      n = n + S2W'(a[2*i +: 2]);
+    end
+    return n;
+  endfunction
+
   // Number of set bits of a lane vector.
   function automatic logic [S1W-1:0] ones1(input logic [LANES-1:0] a);
     logic [S1W-1:0] n;
@@ -152,7 +162,7 @@
   logic [S2W-1:0] sum_exl;
   logic [S1W-1:0] sum_exs;
   logic [S1W-1:0] sum_drn;
-  logic [S1W-1:0] sum_proto;
+  logic [S2W-1:0] sum_proto;
 
   logic [31:0] rd_value;
   logic        rd_unmapped;
@@ -260,7 +270,7 @@
     if (!rst_n) begin
       sum_proto <= '0;
     end else if (any_proto) begin
-      sum_proto <= ones1(ev_proto);
+      sum_proto <= sum2(ev_proto);
     end
   end
 
--- a/rtl/mdaq_lane.sv
+++ b/rtl/mdaq_lane.sv
@@ -46,13 +46,14 @@
   output logic [5:0]   rel_desc_ldq0,
   output logic [5:0]   rel_desc_ldq1,
   output logic [5:0]   rel_desc_sdq,
+  output logic         rel_busy,
   output logic         evt_ret0,
   output logic         evt_ret1,
   output logic         evt_exl0,
   output logic         evt_exl1,
   output logic         evt_exs,
   output logic         evt_drn,
-  output logic         evt_proto,
+  output logic [1:0]   evt_proto,
   input  logic         ret0_valid,
   input  logic [6:0]   ret0_slot,
   input  logic [127:0] ret0_data,
@@ -107,10 +108,10 @@
   logic             gclk_ldq0;
   logic             gclk_ldq1;
   logic             gclk_sdq;
-  logic             rel_row_ldq0;
-  logic             rel_fin_ldq0;
-  logic             rel_row_ldq1;
-  logic             rel_fin_ldq1;
+  logic [7:0]       rel_amt_ldq0;
+  logic [4:0]       rel_fin_ldq0;
+  logic [7:0]       rel_amt_ldq1;
+  logic [4:0]       rel_fin_ldq1;
   logic [RUN_W-1:0] rel_amt_sdq;
   logic             rel_fin_sdq;
   logic             ev_ret0;
@@ -158,9 +159,9 @@
     .gclk_ldq0     (gclk_ldq0),
     .gclk_ldq1     (gclk_ldq1),
     .gclk_sdq      (gclk_sdq),
-    .rel_row_ldq0  (rel_row_ldq0),
+    .rel_amt_ldq0  (rel_amt_ldq0),
     .rel_fin_ldq0  (rel_fin_ldq0),
-    .rel_row_ldq1  (rel_row_ldq1),
+    .rel_amt_ldq1  (rel_amt_ldq1),
     .rel_fin_ldq1  (rel_fin_ldq1),
     .rel_amt_sdq   (rel_amt_sdq),
     .rel_fin_sdq   (rel_fin_sdq),
@@ -170,6 +171,7 @@
     .rel_desc_ldq0 (rel_desc_ldq0),
     .rel_desc_ldq1 (rel_desc_ldq1),
     .rel_desc_sdq  (rel_desc_sdq),
+    .rel_busy      (rel_busy),
     .ev_ret0       (ev_ret0),
     .ev_ret1       (ev_ret1),
     .ev_drop0      (ev_drop0),
@@ -235,8 +237,6 @@
     .a_first     (d_first),
     .a_run       (d_run),
     .a_rows      (d_rows),
-    .a_skip      (d_skip),
-    .a_beats     (d_beats),
     .a_off       (d_off),
     .a_eew       (d_eew),
     .a_sew       (d_sew),
@@ -263,7 +263,7 @@
     .al_cnt      (l0_al_cnt),
     .exl_valid   (exl0_valid),
     .exl_ready   (exl0_ready),
-    .rel_row     (rel_row_ldq0),
+    .rel_amt     (rel_amt_ldq0),
     .rel_fin     (rel_fin_ldq0),
     .busy        (busy_ldq0)
   );
@@ -335,8 +335,6 @@
     .a_first     (d_first),
     .a_run       (d_run),
     .a_rows      (d_rows),
-    .a_skip      (d_skip),
-    .a_beats     (d_beats),
     .a_off       (d_off),
     .a_eew       (d_eew),
     .a_sew       (d_sew),
@@ -363,7 +361,7 @@
     .al_cnt      (l1_al_cnt),
     .exl_valid   (exl1_valid),
     .exl_ready   (exl1_ready),
-    .rel_row     (rel_row_ldq1),
+    .rel_amt     (rel_amt_ldq1),
     .rel_fin     (rel_fin_ldq1),
     .busy        (busy_ldq1)
   );
--- a/rtl/mdaq_lane_ctl.sv
+++ b/rtl/mdaq_lane_ctl.sv
@@ -12,7 +12,9 @@
 //   otherwise 1 while its path is busy or a descriptor for it is at the
 //   alc_ port or in the intake register. scan_mode opens the gates through
 //   their test pin.
-// - Counts released rows and completed descriptors (rel_) and registers the
+// - Counts released rows and completed descriptors (rel_), reports the
+//   lane's work in rel_busy (the OR of the three gate enables' next
+//   values: a path busy or a descriptor for it arriving), and registers the
 //   event pulses (evt_). Every rel_ and evt_ output is a flop.
 module mdaq_lane_ctl (
   input  logic                       clk,
@@ -52,10 +54,10 @@
   output logic                       gclk_ldq0,
   output logic                       gclk_ldq1,
   output logic                       gclk_sdq,
-  input  logic                       rel_row_ldq0,
-  input  logic                       rel_fin_ldq0,
-  input  logic                       rel_row_ldq1,
-  input  logic                       rel_fin_ldq1,
+  input  logic [7:0]                 rel_amt_ldq0,
+  input  logic [4:0]                 rel_fin_ldq0,
+  input  logic [7:0]                 rel_amt_ldq1,
+  input  logic [4:0]                 rel_fin_ldq1,
   input  logic [mdaq_pkg::RUN_W-1:0] rel_amt_sdq,
   input  logic                       rel_fin_sdq,
   output logic [7:0]                 rel_rows_ldq0,
@@ -64,6 +66,7 @@
   output logic [5:0]                 rel_desc_ldq0,
   output logic [5:0]                 rel_desc_ldq1,
   output logic [5:0]                 rel_desc_sdq,
+  output logic                       rel_busy,
   input  logic                       ev_ret0,
   input  logic                       ev_ret1,
   input  logic                       ev_drop0,
@@ -78,7 +81,7 @@
   output logic                       evt_exl1,
   output logic                       evt_exs,
   output logic                       evt_drn,
-  output logic                       evt_proto
+  output logic [1:0]                 evt_proto
 );
 
   localparam int RUN_W = mdaq_pkg::RUN_W;
@@ -200,6 +203,16 @@
     end
   end
 
+  // The lane's work for STATUS.busy: 1 while a path is busy or a
+  // descriptor for it is at the alc_ port or in the intake register.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      rel_busy <= 1'b0;
+    end else begin
+      rel_busy <= wake_ldq0 || busy_ldq0 || wake_ldq1 || busy_ldq1 || wake_sdq || busy_sdq;
+    end
+  end
+
   mdaq_icg u_gate_ldq0 (
     .clk     (clk),
     .en      (en_ldq0_q),
@@ -221,12 +234,13 @@
     .gclk    (gclk_sdq)
   );
 
-  // Release reporting. A load queue's row pulse (rel_row) comes in the
-  // cycle of the head step that reads the row out of the macro, and is
-  // added to the count at the edge of that read, so the row is in
-  // rel_rows_ldqS from the cycle after its read: the release point of
-  // doc/interface.rst, section 12, with no cycle lost on the credit loop.
-  // The completion pulse (rel_fin) comes with the last step of a load. The
+  // Release reporting. A load queue's amount (rel_amt) comes in the cycle
+  // of the head step that reads or passes its rows, and is added to the
+  // count at the edge of that step, so a row is in rel_rows_ldqS from the
+  // cycle after its read: the release point of doc/interface.rst, section
+  // 12, with no cycle lost on the credit loop. The completion count
+  // (rel_fin) comes with the last step of a load, for it and the
+  // descriptors without rows that followed it. The
   // store queue's amount (the row read for drn_ in the cycle plus the
   // unused rows of a run that the lane passes) and its completion pulse
   // are registered at the drain read (amt_sdq_q, fin_sdq_q), then again
@@ -267,32 +281,32 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       rel_rows_ldq0 <= '0;
-    end else if (rel_row_ldq0) begin
-      rel_rows_ldq0 <= rel_rows_ldq0 + 8'd1;
+    end else if (rel_amt_ldq0 != 8'd0) begin
+      rel_rows_ldq0 <= rel_rows_ldq0 + rel_amt_ldq0;
     end
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       rel_desc_ldq0 <= '0;
-    end else if (rel_fin_ldq0) begin
-      rel_desc_ldq0 <= rel_desc_ldq0 + 6'd1;
+    end else if (rel_fin_ldq0 != 5'd0) begin
+      rel_desc_ldq0 <= rel_desc_ldq0 + 6'(rel_fin_ldq0);
     end
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       rel_rows_ldq1 <= '0;
-    end else if (rel_row_ldq1) begin
-      rel_rows_ldq1 <= rel_rows_ldq1 + 8'd1;
+    end else if (rel_amt_ldq1 != 8'd0) begin
+      rel_rows_ldq1 <= rel_rows_ldq1 + rel_amt_ldq1;
     end
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       rel_desc_ldq1 <= '0;
-    end else if (rel_fin_ldq1) begin
-      rel_desc_ldq1 <= rel_desc_ldq1 + 6'd1;
+    end else if (rel_fin_ldq1 != 5'd0) begin
+      rel_desc_ldq1 <= rel_desc_ldq1 + 6'(rel_fin_ldq1);
     end
   end
 
@@ -312,22 +326,8 @@
     end
   end
 
-  // Event pulses. Both streams can drop a beat in one cycle, and evt_proto
-  // is one bit: the drops are registered, and drops not yet reported wait
-  // in a counter that saturates at 3, so the count stays exact while drops
-  // average at most one a cycle. evt_proto is one cycle later than the
-  // other events.
-  logic       drop0_q;
-  logic       drop1_q;
-  logic [1:0] proto_pend;
-  logic [2:0] proto_sum;
-  logic       proto_now;
-  logic [2:0] proto_left;
-
-  assign proto_sum = 3'(proto_pend) + 3'(drop0_q) + 3'(drop1_q);
-  assign proto_now = (proto_sum != 3'd0);
-  assign proto_left = proto_sum - 3'(proto_now);
-
+  // Event pulses, registered once. evt_proto gives the beats dropped in the
+  // cycle (0 to 2: one a stream), so that every drop is counted.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       evt_ret0 <= 1'b0;
@@ -336,21 +336,15 @@
       evt_exl1 <= 1'b0;
       evt_exs <= 1'b0;
       evt_drn <= 1'b0;
-      evt_proto <= 1'b0;
-      drop0_q <= 1'b0;
-      drop1_q <= 1'b0;
-      proto_pend <= 2'd0;
+      evt_proto <= 2'd0;
     end else begin
-      drop0_q <= ev_drop0;
-      drop1_q <= ev_drop1;
       evt_ret0 <= ev_ret0;
       evt_ret1 <= ev_ret1;
       evt_exl0 <= ev_exl0;
       evt_exl1 <= ev_exl1;
       evt_exs <= ev_exs;
       evt_drn <= ev_drn;
-      evt_proto <= proto_now;
-      proto_pend <= (proto_left > 3'd3) ? 2'd3 : proto_left[1:0];
+      evt_proto <= 2'(ev_drop0) + 2'(ev_drop1);
     end
   end
 
--- a/rtl/mdaq_ldq.sv
+++ b/rtl/mdaq_ldq.sv
@@ -5,22 +5,40 @@
 // cycle that writes the macro, and cleared when the head reads or passes
 // its row.
 //
-// Descriptors wait in a 16-entry FIFO. Up to LD_ALLOC (224) rows are
-// allocated and not yet released, so a descriptor may name rows that older
-// loads still hold: a row is reused only after the head has read or passed
-// it, and its beat never comes before that (memory holds no credit for it
-// until every lane has released the row). The head register holds the oldest
-// load and steps through it one row a cycle:
-//   - data rows k < rows_L: a normal load reads row rd_row once it has
-//     landed; a null load sends a row of zeros and reads nothing;
-//   - unused rows rows_L..R-1 of the run: released without a read.
-// Each read or passed row is released (rel_row); a load completes
-// (rel_fin) on its last step. The next descriptor enters the head in the
-// same cycle, so loads follow one another without a gap.
+// Row positions: rd_pos and alloc_pos count rows modulo 256 (the row index
+// is the low 7 bits). rd_pos is the oldest row not yet read or passed,
+// alloc_pos the end of the rows allocated so far; outstanding is their
+// difference, at most LD_ALLOC (224), so the modulo-256 differences are
+// exact.
 //
-// The rows of a run are consecutive from the last allocated one, modulo
-// 128, so the head needs no first row: rd_row counts on from 0 after reset.
-// An assertion checks the first row of every descriptor against it.
+// Descriptors wait in a 16-entry FIFO. An entry keeps its first row
+// position (alloc_pos when it is pushed), the count of descriptors without
+// rows pushed since the entry before it (n_before), and the fields of the
+// beats; its data rows (rows_L) and beats are formed again from cnt_L,
+// off, eew and sew when it enters the head. A descriptor with no rows in
+// this lane (cnt_L = 0: a load with no elements here, or such a null load)
+// takes no entry: its run counts in alloc_pos, and it completes with the
+// entry after it or, when the queue holds nothing older, at once. So every
+// descriptor completes in order, and rel_fin gives the descriptors
+// completed in the cycle (0 to 16).
+//
+// The head register holds the oldest entry and steps through its data rows,
+// one a cycle: a normal load reads row rd_row once it has landed; a null
+// load sends a row of zeros and reads nothing. In a cycle in which the head
+// is free (empty, or taking its last step), rd_pos moves at once to the
+// first row of the next entry, or to alloc_pos when the FIFO is empty, and
+// every row passed is released: the last data row read in the cycle, the
+// unused rows rows_L..R-1 of the runs, and the runs of descriptors without
+// rows. No cycle is spent on unused rows or on descriptors without rows, so
+// a landed row of the next load is read in the cycle after the last step of
+// the load before. rel_amt gives the rows released in the cycle (0 to
+// LD_ALLOC).
+//
+// A row is reused only after the head has read or passed it, and its beat
+// never comes before that (memory holds no credit for it until every lane
+// has released the row). The landed flops of the rows passed are cleared
+// with the move (a beat for an unused row is taken and thus discarded). An
+// assertion checks the first row of every descriptor against alloc_pos.
 //
 // Pipeline from the head to mdaq_align:
 //   cycle 3: head check and macro read (ren);
@@ -33,8 +51,9 @@
 // mdaq_align's in_ready is a register, so that term is short.
 //
 // busy keeps the stream's root gate open while rows are outstanding,
-// descriptors are held, rows are in the pipeline, or the aligner owes beats
-// of a load that has started (counted from the descriptor's beat count).
+// descriptors are held or pending, rows are in the pipeline, or the aligner
+// owes beats of a load that has started (counted from the descriptor's
+// beat count).
 module mdaq_ldq (
   input  logic                       gclk,
   input  logic                       rst_n,
@@ -43,8 +62,6 @@
   input  logic [6:0]                 a_first,
   input  logic [mdaq_pkg::RUN_W-1:0] a_run,
   input  logic [mdaq_pkg::RUN_W-1:0] a_rows,
-  input  logic [mdaq_pkg::RUN_W-1:0] a_skip,
-  input  logic [mdaq_pkg::RUN_W-1:0] a_beats,
   input  logic [3:0]                 a_off,
   input  logic [1:0]                 a_eew,
   input  logic [1:0]                 a_sew,
@@ -71,40 +88,77 @@
   output logic [6:0]                 al_cnt,
   input  logic                       exl_valid,
   input  logic                       exl_ready,
-  output logic                       rel_row,
-  output logic                       rel_fin,
+  output logic [7:0]                 rel_amt,
+  output logic [4:0]                 rel_fin,
   output logic                       busy
 );
 
   localparam int RUN_W = mdaq_pkg::RUN_W;
   localparam int CNT_W = mdaq_pkg::CNT_W;
-  // Descriptor entry: rows_L, skip, beats, off, eew, sew, sext, cnt_L, null.
-  localparam int DW = 3 * RUN_W + 4 + 2 + 2 + 1 + CNT_W + 1;
+  // Descriptors without rows counted before one entry: at most DESCS - 1.
+  localparam int NB_W = 4;
+  // Descriptor entry: first row position, n_before, off, eew, sew, sext,
+  // cnt_L, null.
+  localparam int DW = 8 + NB_W + 4 + 2 + 2 + 1 + CNT_W + 1;
   // Row meta toward the aligner: first, last, off, eew, sew, sext, cnt_L.
   localparam int MW = 2 + 4 + 2 + 2 + 1 + CNT_W;
   // Beats that the aligner owes: at most a few loads of N_EL beats.
   localparam int PB_W = 10;
 
+  // Row positions (modulo 256).
+  logic [7:0] rd_pos;
+  logic [7:0] alloc_pos;
+  logic [7:0] alloc_next;
+
+  assign rd_row = rd_pos[6:0];
+  assign alloc_next = alloc_pos + (push ? 8'(a_run) : 8'd0);
+
   // Descriptor FIFO.
-  logic [DW-1:0] fifo [mdaq_pkg::DESCS];
-  logic [4:0]    wp;
-  logic [4:0]    rp;
-  logic          fifo_ne;
-  logic [DW-1:0] fifo_out;
+  logic [DW-1:0]    fifo [mdaq_pkg::DESCS];
+  logic [4:0]       wp;
+  logic [4:0]       rp;
+  logic             fifo_ne;
+  logic [DW-1:0]    fifo_out;
+  logic [7:0]       f_first;
+  logic [NB_W-1:0]  f_nb;
+  logic [3:0]       f_off;
+  logic [1:0]       f_eew;
+  logic [1:0]       f_sew;
+  logic             f_sext;
+  logic [CNT_W-1:0] f_cnt;
+  logic             f_null;
+  logic             push_entry;
+  logic             push_none;
+  logic [NB_W-1:0]  n_pend;
+  logic [NB_W-1:0]  n_left;
+
+  assign push_entry = push && (a_rows != '0);
+  assign push_none = push && (a_rows == '0);
+  assign fifo_ne = (wp != rp);
+  assign fifo_out = fifo[rp[3:0]];
+  assign {f_first, f_nb, f_off, f_eew, f_sew, f_sext, f_cnt, f_null} = fifo_out;
 
   always_ff @(posedge gclk) begin
-    if (push) begin
-      fifo[wp[3:0]] <= {a_rows, a_skip, a_beats, a_off, a_eew, a_sew, a_sext, a_cnt, a_null};
+    if (push_entry) begin
+      fifo[wp[3:0]] <= {alloc_pos, n_left, a_off, a_eew, a_sew, a_sext, a_cnt, a_null};
     end
   end
 
-  assign fifo_ne = (wp != rp);
-  assign fifo_out = fifo[rp[3:0]];
+  // An entry's data rows and beats: rows_L = ceil((off + cnt_L*EB) / 16),
+  // beats = ceil(cnt_L*SB / 16) (doc/interface.rst, section 2).
+  logic [10:0]      f_row_end;
+  logic [10:0]      f_beat_end;
+  logic [RUN_W-1:0] f_rows;
+  logic [RUN_W-1:0] f_beats;
+
+  assign f_row_end = (11'(f_cnt) << f_eew) + 11'(f_off) + 11'd15;
+  assign f_beat_end = (11'(f_cnt) << f_sew) + 11'd15;
+  assign f_rows = f_row_end[RUN_W+3:4];
+  assign f_beats = f_beat_end[RUN_W+3:4];
 
   // Head register.
   logic             h_v;
   logic [RUN_W-1:0] h_data;
-  logic [RUN_W-1:0] h_skip;
   logic [RUN_W-1:0] h_beats;
   logic [3:0]       h_off;
   logic [1:0]       h_eew;
@@ -133,33 +187,44 @@
   assign pop = e0_v && al_ready;
   assign space = (occ < 2'd2) || pop;
 
-  // Head step.
+  // Head step. The head is free in a cycle in which it is empty or takes
+  // its last step; then rd_pos moves to target. adv1 advances by one row
+  // after a data row that is not the last.
   logic data_row;
   logic landed_h;
   logic step;
   logic rd_en;
   logic issue;
-  logic adv;
+  logic adv1;
   logic last;
   logic fin;
+  logic free;
   logic load;
+  logic report;
 
   assign data_row = (h_data != '0);
   assign step = h_v && (!data_row || ((h_null || landed_h) && space));
   assign issue = step && data_row;
   assign rd_en = issue && !h_null;
-  assign adv = step && (data_row ? !h_null : (h_skip != '0));
-  assign last = data_row ? ((h_data == RUN_W'(1)) && (h_skip == '0)) : (h_skip <= RUN_W'(1));
+  assign last = !data_row || (h_data == RUN_W'(1));
   assign fin = step && last;
-  assign load = (!h_v || fin) && fifo_ne;
+  assign free = !h_v || fin;
+  assign load = free && fifo_ne;
+  assign adv1 = issue && !h_null && !last;
+  // Descriptors without rows that are pending complete when the head is
+  // free and the FIFO is empty.
+  assign report = free && !fifo_ne;
+  assign n_left = report ? '0 : n_pend;
 
   always_ff @(posedge gclk) begin
     if (!rst_n) begin
       wp <= '0;
       rp <= '0;
       h_v <= 1'b0;
+      alloc_pos <= '0;
+      n_pend <= '0;
     end else begin
-      if (push) begin
+      if (push_entry) begin
         wp <= wp + 5'd1;
       end
       if (load) begin
@@ -170,68 +235,131 @@
       end else if (fin) begin
         h_v <= 1'b0;
       end
+      alloc_pos <= alloc_next;
+      if (push_entry) begin
+        n_pend <= '0;
+      end else if (push_none && !report) begin
+        n_pend <= n_pend + NB_W'(1);
+      end else begin
+        n_pend <= n_left;
+      end
     end
   end
 
   always_ff @(posedge gclk) begin
     if (load) begin
-      {h_data, h_skip, h_beats, h_off, h_eew, h_sew, h_sext, h_cnt, h_null} <= fifo_out;
+      h_data <= f_rows;
+      h_beats <= f_beats;
+      h_off <= f_off;
+      h_eew <= f_eew;
+      h_sew <= f_sew;
+      h_sext <= f_sext;
+      h_cnt <= f_cnt;
+      h_null <= f_null;
       h_first <= 1'b1;
-    end else if (step) begin
-      if (data_row) begin
-        h_data <= h_data - RUN_W'(1);
-        h_first <= 1'b0;
-      end else begin
-        h_skip <= h_skip - RUN_W'(1);
-      end
+    end else if (issue) begin
+      h_data <= h_data - RUN_W'(1);
+      h_first <= 1'b0;
     end
   end
 
-  // Read pointer, outstanding rows, landed flops. landed_h is a register
-  // copy of landed[rd_row], so the head step starts from flops: it follows
-  // a beat that lands on rd_row, and on a step it takes the flop of the
-  // next row (rd_row_p1 holds rd_row + 1) or a beat landing there. For these
-  // two rows the window check of mdaq_ret_land reduces to outstanding > 0
-  // and outstanding > 1, and a beat that is dropped because its row has
-  // landed leaves the flag at 1 anyway; so the terms do not wait for the
-  // accept decision.
+  // Where the head goes when free: the next entry's first row, or
+  // alloc_pos. jump rows are passed; with 128 or more (jump[7]) the row
+  // index of target is also one of the rows passed.
+  logic [7:0] target;
+  logic [7:0] jump;
+  logic [6:0] tg_row;
+
+  assign target = fifo_ne ? f_first : alloc_pos;
+  assign jump = target - rd_pos;
+  assign tg_row = target[6:0];
+
+  // Landed flops cleared in the cycle: the rows passed when free, else the
+  // row read. The range [rd_row, tg_row) comes from two thermometer codes
+  // (bit i set for i below the row); 128 or more rows passed clear every
+  // flop (no beat may have landed for the new owner of a row index passed
+  // now, since its credit needs this release).
+  logic [127:0] th_rd;
+  logic [127:0] th_tg;
+  logic [127:0] passed;
   logic [127:0] clr;
-  logic [6:0]   rd_row_p1;
-  logic         land_h;
-  logic         land_p1;
-  logic         landed_h_n;
-
-  assign land_h = land_v && (wr_slot == rd_row) && (outstanding != 8'd0);
-  assign land_p1 = land_v && (wr_slot == rd_row_p1) && (outstanding > 8'd1);
-  assign landed_h_n = adv ? (landed[rd_row_p1] || land_p1) : (landed_h || land_h);
 
-  // Outstanding rows: both sums are formed before the step decides.
-  logic [7:0] out_add;
-  logic [7:0] out_add_m1;
+  for (genvar i = 0; i < 127; i++) begin : g_th
+    assign th_rd[i] = (rd_row > 7'(i));
+    assign th_tg[i] = (tg_row > 7'(i));
+  end
 
-  assign out_add = outstanding + (push ? 8'(a_run) : 8'd0);
-  assign out_add_m1 = out_add - 8'd1;
+  // No row index lies above 127.
+  assign th_rd[127] = 1'b0;
+  assign th_tg[127] = 1'b0;
+
+  always_comb begin
+    if (jump[7]) begin
+      passed = '1;
+    end else if (tg_row >= rd_row) begin
+      passed = th_tg & ~th_rd;
+    end else begin
+      passed = th_tg | ~th_rd;
+    end
+  end
 
   for (genvar i = 0; i < 128; i++) begin : g_clr
-    assign clr[i] = adv && (rd_row == 7'(i));
+    assign clr[i] = free ? passed[i] : (rd_en && (rd_row == 7'(i)));
   end
 
+  // landed_h is a register copy of landed[rd_row], so the head step starts
+  // from flops: it follows a beat that lands on rd_row, and when the head
+  // moves it takes the flop of the row it moves to (next_row: rd_row + 1
+  // after a data row that is not the last, target otherwise, chosen from
+  // registers) or a beat landing there. For rd_row + 1 the window check of
+  // mdaq_ret_land reduces to outstanding > 1. target is an allocated row
+  // when the FIFO holds an entry, and its flop is not among those cleared
+  // with the move; when 128 or more rows are passed, every flop is cleared
+  // and no beat may land on target in this cycle (its credit needs the
+  // release of the row 128 counts older, passed now). For rd_row the check
+  // reduces to outstanding > 0, and a beat that is dropped because its row
+  // has landed leaves the flag at 1 anyway; so no term waits for the accept
+  // decision.
+  logic [6:0] rd_row_p1;
+  logic       to_target;
+  logic [6:0] next_row;
+  logic       land_h;
+  logic       land_next;
+  logic       landed_next;
+  logic       landed_h_n;
+
+  assign rd_row_p1 = rd_row + 7'd1;
+  assign to_target = !h_v || last;
+  assign next_row = to_target ? tg_row : rd_row_p1;
+  assign land_h = land_v && (wr_slot == rd_row) && (outstanding != 8'd0);
+  assign land_next = land_v && (wr_slot == next_row) && (to_target ? fifo_ne : (outstanding > 8'd1));
+  assign landed_next = (landed[next_row] || land_next) && !(to_target && jump[7]);
+  assign landed_h_n = (free || adv1) ? landed_next : (landed_h || land_h);
+
+  // Outstanding rows: alloc_next less the new rd_pos, formed for each move
+  // before the step decides.
+  logic [7:0] out_free;
+  logic [7:0] out_adv;
+  logic [7:0] out_stay;
+
+  assign out_free = alloc_next - target;
+  assign out_stay = alloc_next - rd_pos;
+  assign out_adv = out_stay - 8'd1;
+
   always_ff @(posedge gclk) begin
     if (!rst_n) begin
-      rd_row <= '0;
-      rd_row_p1 <= 7'd1;
+      rd_pos <= '0;
       outstanding <= '0;
       landed <= '0;
       landed_h <= 1'b0;
     end else begin
-      if (adv) begin
-        rd_row <= rd_row_p1;
-        rd_row_p1 <= rd_row_p1 + 7'd1;
+      if (free) begin
+        rd_pos <= target;
+      end else if (adv1) begin
+        rd_pos <= rd_pos + 8'd1;
       end
       landed_h <= landed_h_n;
-      if (push || adv) begin
-        outstanding <= adv ? out_add_m1 : out_add;
-      end
+      outstanding <= free ? out_free : (adv1 ? out_adv : out_stay);
       landed <= (landed | land_set) & ~clr;
     end
   end
@@ -350,24 +478,30 @@
     end
   end
 
-  assign rel_row = adv;
-  assign rel_fin = fin;
-  assign busy = (outstanding != 8'd0) || fifo_ne || h_v || (occ != 2'd0) || (owed != '0);
+  // Rows released and descriptors completed in the cycle.
+  assign rel_amt = free ? jump : {7'd0, adv1};
+  assign rel_fin = 5'(fin) + (load ? 5'(f_nb) : 5'd0) + (report ? (5'(n_pend) + 5'(push_none)) : 5'd0);
+  assign busy = (outstanding != 8'd0) || fifo_ne || h_v || (n_pend != '0) || (occ != 2'd0) || (owed != '0);
 
   // Protocol assumptions of the lane (doc/interface.rst, section 2): runs
-  // follow one another, so a normal load's first row is the row after the
-  // last allocated one; the top never holds more than 16 descriptors or
+  // follow one another, so a load's first row is the end of the rows
+  // allocated before it; the top never holds more than 16 descriptors or
   // LD_ALLOC (224) rows in this queue; the aligner sends the beats that the
   // descriptor counts.
   always_ff @(posedge gclk) begin
     if (rst_n) begin
       if (push && !a_null) begin
-        assert (a_first == 7'(rd_row + outstanding[6:0]));
+        assert (a_first == alloc_pos[6:0]);
       end
-      if (push) begin
+      if (push_entry) begin
         assert (5'(wp - rp) + 5'(h_v) < 5'd16);
+      end
+      if (push) begin
         assert (9'(outstanding) + 9'(a_run) <= 9'(mdaq_pkg::LD_ALLOC));
       end
+      if (push_none && !report) begin
+        assert (n_pend != '1);
+      end
       if (exl_take && !add_q) begin
         assert (owed != '0);
       end
--- a/rtl/mdaq_pipe.sv
+++ b/rtl/mdaq_pipe.sv
@@ -19,13 +19,14 @@
 // descriptor; valid and perm load while either is set at the stage's input
 // or output.
 //
-// rel_ and evt_: for each lane, stage 1 sits over the lane, and the later
-// stages along the strip towards mdaq_issue. Stage 1 is clocked through a
-// clock gate (mdaq_icg) that opens when the lane's counts differ from it or
-// an event pulse is present, and is forced open by gate_force; a later
-// stage loads in the cycle after the stage before it loaded. The counts
-// after stage 1 go to mdaq_rcrd; after the last stage, to mdaq_issue, whose
-// pair registers take them. evt_ stages load while a pulse is at their
+// rel_ (with the lane's rel_busy) and evt_: for each lane, stage 1 sits
+// over the lane, and the later stages along the strip towards mdaq_issue.
+// Stage 1 is clocked through a clock gate (mdaq_icg) that opens when the
+// lane's counts differ from it or an event pulse is present, and is forced
+// open by gate_force; a later stage loads in the cycle after the stage
+// before it loaded. The counts after stage 1 go to mdaq_rcrd; after the
+// last stage, to mdaq_issue, whose pair registers take them, and rel_busy
+// to mdaq_top's STATUS.busy. evt_ stages load while a pulse is at their
 // input or output, and deliver to mdaq_counters.
 //
 // Every value reaches its destination a fixed number of cycles later; the
@@ -67,6 +68,7 @@
   input  logic [mdaq_pkg::DCNT_W*mdaq_pkg::LANES-1:0]   rel_desc_ldq0_i,
   input  logic [mdaq_pkg::DCNT_W*mdaq_pkg::LANES-1:0]   rel_desc_ldq1_i,
   input  logic [mdaq_pkg::DCNT_W*mdaq_pkg::LANES-1:0]   rel_desc_sdq_i,
+  input  logic [mdaq_pkg::LANES-1:0]                    rel_busy_i,
   // evt_ from the lanes.
   input  logic [mdaq_pkg::LANES-1:0]                    evt_ret0_i,
   input  logic [mdaq_pkg::LANES-1:0]                    evt_ret1_i,
@@ -74,7 +76,7 @@
   input  logic [mdaq_pkg::LANES-1:0]                    evt_exl1_i,
   input  logic [mdaq_pkg::LANES-1:0]                    evt_exs_i,
   input  logic [mdaq_pkg::LANES-1:0]                    evt_drn_i,
-  input  logic [mdaq_pkg::LANES-1:0]                    evt_proto_i,
+  input  logic [2*mdaq_pkg::LANES-1:0]                  evt_proto_i,
   // Load-queue release counts after stage 1, to mdaq_rcrd.
   output logic [mdaq_pkg::RCNT_W*mdaq_pkg::LANES-1:0]   rel_rows_ldq0_s1,
   output logic [mdaq_pkg::RCNT_W*mdaq_pkg::LANES-1:0]   rel_rows_ldq1_s1,
@@ -85,6 +87,7 @@
   output logic [mdaq_pkg::DCNT_W*mdaq_pkg::LANES-1:0]   rel_desc_ldq0_o,
   output logic [mdaq_pkg::DCNT_W*mdaq_pkg::LANES-1:0]   rel_desc_ldq1_o,
   output logic [mdaq_pkg::DCNT_W*mdaq_pkg::LANES-1:0]   rel_desc_sdq_o,
+  output logic [mdaq_pkg::LANES-1:0]                    rel_busy_o,
   // evt_ after the last stage, to mdaq_counters.
   output logic [mdaq_pkg::LANES-1:0]                    evt_ret0_o,
   output logic [mdaq_pkg::LANES-1:0]                    evt_ret1_o,
@@ -92,7 +95,7 @@
   output logic [mdaq_pkg::LANES-1:0]                    evt_exl1_o,
   output logic [mdaq_pkg::LANES-1:0]                    evt_exs_o,
   output logic [mdaq_pkg::LANES-1:0]                    evt_drn_o,
-  output logic [mdaq_pkg::LANES-1:0]                    evt_proto_o
+  output logic [2*mdaq_pkg::LANES-1:0]                  evt_proto_o
 );
 
   localparam int LANES = mdaq_pkg::LANES;
@@ -106,9 +109,11 @@
   localparam int SPAN_UM = 250;
   // Descriptor fields: queue, first, rows, off, eew, sew, sext, vl, null.
   localparam int FW = 2 + mdaq_pkg::ROW_W + mdaq_pkg::RUN_W + 4 + 2 + 2 + 1 + 9 + 1;
-  // Release counts of one lane: three row counts and three descriptor counts.
-  localparam int RELW = 3 * CW + 3 * DW;
-  localparam int EW = 7;
+  // Release counts of one lane: three row counts, three descriptor counts
+  // and the lane's busy flag.
+  localparam int RELW = 3 * CW + 3 * DW + 1;
+  // Event pulses of one lane: six one-bit events and the 2-bit drop count.
+  localparam int EW = 8;
 
   function automatic int stages(input int lane);
     int x;
@@ -189,9 +194,9 @@
 
     assign r_in = {rel_rows_ldq0_i[CW*l +: CW], rel_rows_ldq1_i[CW*l +: CW],
                    rel_rows_sdq_i[CW*l +: CW], rel_desc_ldq0_i[DW*l +: DW],
-                   rel_desc_ldq1_i[DW*l +: DW], rel_desc_sdq_i[DW*l +: DW]};
+                   rel_desc_ldq1_i[DW*l +: DW], rel_desc_sdq_i[DW*l +: DW], rel_busy_i[l]};
     assign e_in = {evt_ret0_i[l], evt_ret1_i[l], evt_exl0_i[l], evt_exl1_i[l],
-                   evt_exs_i[l], evt_drn_i[l], evt_proto_i[l]};
+                   evt_exs_i[l], evt_drn_i[l], evt_proto_i[2*l +: 2]};
 
     // Stage 1 sits behind a clock gate of its own, open in a cycle in which
     // the lane's counts differ from the stage or an event pulse is at its
@@ -246,9 +251,9 @@
     assign rel_rows_ldq1_s1[CW*l +: CW] = r_st[0][RELW-1-CW -: CW];
     assign {rel_rows_ldq0_o[CW*l +: CW], rel_rows_ldq1_o[CW*l +: CW],
             rel_rows_sdq_o[CW*l +: CW], rel_desc_ldq0_o[DW*l +: DW],
-            rel_desc_ldq1_o[DW*l +: DW], rel_desc_sdq_o[DW*l +: DW]} = r_st[S-1];
+            rel_desc_ldq1_o[DW*l +: DW], rel_desc_sdq_o[DW*l +: DW], rel_busy_o[l]} = r_st[S-1];
     assign {evt_ret0_o[l], evt_ret1_o[l], evt_exl0_o[l], evt_exl1_o[l],
-            evt_exs_o[l], evt_drn_o[l], evt_proto_o[l]} = e_st[S-1];
+            evt_exs_o[l], evt_drn_o[l], evt_proto_o[2*l +: 2]} = e_st[S-1];
   end
 
 endmodule
--- a/rtl/mdaq_rst.sv
+++ b/rtl/mdaq_rst.sv
@@ -17,7 +17,12 @@
 // the synchronizer asserts (west_n[1] first, then core_gate_force).
 //
 // Fabric domain. rst_fab_n is released through a two-flop synchronizer and
-// one register stage, fab_rst_n.
+// one register stage, fab_rst_n: the synchronizer's output (fab_rel_n)
+// rises on the second clk_fab edge after rst_fab_n rises, fab_rst_n on the
+// third. fab_rel_n goes to mdaq_ahb_regs, to keep an address phase taken in
+// that window. It is the synchronizer's own output, not the scan-mode
+// choice after it, so that no path runs from the rst_fab_n pin through
+// logic to a register's D or to a port.
 //
 // core_in_reset_fab carries mem_rst into clk_fab through a two-flop
 // synchronizer that has no reset, so that a fabric reset alone never shows
@@ -38,6 +43,7 @@
   output logic             mem_rst,
   output logic             core_gate_force,
   output logic             fab_rst_n,
+  output logic             fab_rel_n,
   output logic             core_in_reset_fab
 );
 
@@ -138,6 +144,7 @@
   );
 
   assign fab_src_n = scan_mode ? rst_fab_n : fab_sync_n;
+  assign fab_rel_n = fab_sync_n;
 
   always_ff @(posedge clk_fab) begin
     fab_rst_n <= fab_src_n;
--- a/rtl/mdaq_stq.sv
+++ b/rtl/mdaq_stq.sv
@@ -29,7 +29,7 @@
 // completion the unused rows rows_L..R-1 of its run are released with its
 // last row.
 //
-// The drain credit count is on the free-running clock, since drn_credit
+// The drain credit count (16 bits) is on the free-running clock, since drn_credit
 // arrives unannounced: 0 after reset, +1 a credit, -1 a row sent.
 module mdaq_stq (
   input  logic                       clk,
@@ -240,7 +240,7 @@
   logic             h_perm;
   logic [4:0]       h_ptr;
   logic [4:0]       perms;
-  logic [7:0]       credits;
+  logic [15:0]      credits;
   logic [127:0]     complete;
   logic [15:0]      bmask [128];
 
@@ -270,7 +270,7 @@
   assign take_perm = h_v && !h_null && !h_perm && (perms != 5'd0);
   assign perm_ok = h_perm || take_perm;
   assign data_row = (h_data != '0);
-  assign send = h_v && !h_null && perm_ok && data_row && h_comp && (credits != 8'd0);
+  assign send = h_v && !h_null && perm_ok && data_row && h_comp && (credits != 16'd0);
   assign fin = h_v && passed && (h_null || (perm_ok && (!data_row || (send && (h_data == RUN_W'(1))))));
   assign load = (!h_v || fin) && n_v;
   assign n_load = (!n_v || load) && (dp != wp);
@@ -387,7 +387,7 @@
     if (!rst_n) begin
       credits <= '0;
     end else if (credit_q != send) begin
-      credits <= credit_q ? (credits + 8'd1) : (credits - 8'd1);
+      credits <= credit_q ? (credits + 16'd1) : (credits - 16'd1);
     end
   end
 
@@ -483,8 +483,9 @@
   assign busy = push_q || (wp != ap) || (wp != dp) || n_v || h_v || v4 || v5 || drn_valid || a_v || b_v || exs_ready || (owed != '0);
 
   // Protocol assumptions of the lane (doc/interface.rst, sections 2 and 8):
-  // the top never holds more than 16 descriptors in this queue; memory never
-  // grants more than 255 drain credits ahead; every permission has a store.
+  // the top never holds more than 16 descriptors in this queue; memory holds
+  // at most 65,535 drain credits of this lane granted and not used (section
+  // 8), the range of the 16-bit count; every permission has a store.
   always_ff @(posedge gclk) begin
     if (rst_n) begin
       if (push) begin
@@ -499,7 +500,7 @@
   always_ff @(posedge clk) begin
     if (rst_n) begin
       if (credit_q && !send) begin
-        assert (credits != 8'hFF);
+        assert (credits != 16'hFFFF);
       end
     end
   end
--- a/rtl/mdaq_top.sv
+++ b/rtl/mdaq_top.sv
@@ -88,6 +88,7 @@
   logic             mem_rst;
   logic             core_gate_force;
   logic             fab_rst_n;
+  logic             fab_rel_n;
   logic             core_in_reset_fab;
 
   mdaq_rst #(
@@ -103,6 +104,7 @@
     .mem_rst           (mem_rst),
     .core_gate_force   (core_gate_force),
     .fab_rst_n         (fab_rst_n),
+    .fab_rel_n         (fab_rel_n),
     .core_in_reset_fab (core_in_reset_fab)
   );
 
@@ -129,6 +131,7 @@
   ) u_ahb (
     .clk           (clk_fab),
     .rst_n         (fab_rst_n),
+    .rel_n         (fab_rel_n),
     .ahb_hsel      (ahb_hsel),
     .ahb_haddr     (ahb_haddr[11:0]),
     .ahb_htrans    (ahb_htrans),
@@ -362,7 +365,8 @@
   logic [LANES-1:0]      l_evt_exl1;
   logic [LANES-1:0]      l_evt_exs;
   logic [LANES-1:0]      l_evt_drn;
-  logic [LANES-1:0]      l_evt_proto;
+  logic [2*LANES-1:0]    l_evt_proto;
+  logic [LANES-1:0]      l_rel_busy;
 
   logic [CW*LANES-1:0]   s1_rows_ldq0;
   logic [CW*LANES-1:0]   s1_rows_ldq1;
@@ -378,7 +382,8 @@
   logic [LANES-1:0]      p_evt_exl1;
   logic [LANES-1:0]      p_evt_exs;
   logic [LANES-1:0]      p_evt_drn;
-  logic [LANES-1:0]      p_evt_proto;
+  logic [2*LANES-1:0]    p_evt_proto;
+  logic [LANES-1:0]      p_rel_busy;
 
   mdaq_issue u_iss (
     .clk           (gclk_iss),
@@ -482,6 +487,7 @@
     .rel_desc_ldq0_i  (l_rel_desc_ldq0),
     .rel_desc_ldq1_i  (l_rel_desc_ldq1),
     .rel_desc_sdq_i   (l_rel_desc_sdq),
+    .rel_busy_i       (l_rel_busy),
     .evt_ret0_i       (l_evt_ret0),
     .evt_ret1_i       (l_evt_ret1),
     .evt_exl0_i       (l_evt_exl0),
@@ -497,6 +503,7 @@
     .rel_desc_ldq0_o  (p_rel_desc_ldq0),
     .rel_desc_ldq1_o  (p_rel_desc_ldq1),
     .rel_desc_sdq_o   (p_rel_desc_sdq),
+    .rel_busy_o       (p_rel_busy),
     .evt_ret0_o       (p_evt_ret0),
     .evt_ret1_o       (p_evt_ret1),
     .evt_exl0_o       (p_evt_exl0),
@@ -520,6 +527,28 @@
 
   // ------------------------------------------------------------------ counters
 
+  // STATUS.busy: the top's own units, any lane's rel_busy (after the rel_
+  // stages), and a hold of BUSY_HOLD cycles after the top's own term falls.
+  // The hold covers the trip of the last descriptor to the farthest lane
+  // (at most two alc_ stages), the lane's rel_busy flop and the trip back
+  // (at most two rel_ stages): 5 cycles at LANES = 8, in which neither term
+  // shows the operation.
+  localparam int BUSY_HOLD = 8;
+  logic [3:0] busy_hold;
+  logic       busy_status;
+
+  always_ff @(posedge clk_core) begin
+    if (!core_rst_n) begin
+      busy_hold <= '0;
+    end else if (busy_all) begin
+      busy_hold <= 4'(BUSY_HOLD);
+    end else if (busy_hold != '0) begin
+      busy_hold <= busy_hold - 4'd1;
+    end
+  end
+
+  assign busy_status = busy_all | (|p_rel_busy) | (busy_hold != '0);
+
   mdaq_counters #(
     .LANES (LANES)
   ) u_cnt (
@@ -532,7 +561,7 @@
     .acc_rdata     (acc_rdata),
     .acc_err       (acc_err),
     .cmd_enable    (cfg_cmd_enable),
-    .st_busy       (busy_all),
+    .st_busy       (busy_status),
     .st_held       (st_held),
     .st_table_full (st_table_full),
     .ev_cmd        (ev_cmd),
@@ -665,13 +694,14 @@
       .rel_desc_ldq0 (l_rel_desc_ldq0[DW*l +: DW]),
       .rel_desc_ldq1 (l_rel_desc_ldq1[DW*l +: DW]),
       .rel_desc_sdq  (l_rel_desc_sdq[DW*l +: DW]),
+      .rel_busy      (l_rel_busy[l]),
       .evt_ret0      (l_evt_ret0[l]),
       .evt_ret1      (l_evt_ret1[l]),
       .evt_exl0      (l_evt_exl0[l]),
       .evt_exl1      (l_evt_exl1[l]),
       .evt_exs       (l_evt_exs[l]),
       .evt_drn       (l_evt_drn[l]),
-      .evt_proto     (l_evt_proto[l]),
+      .evt_proto     (l_evt_proto[2*l +: 2]),
       .ret0_valid    (q_ret0_valid[l]),
       .ret0_slot     (q_ret0_slot[7*l +: 7]),
       .ret0_data     (q_ret0_data[128*l +: 128]),
