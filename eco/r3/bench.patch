--- a/tb/mdaq_lane_tb.sv
+++ b/tb/mdaq_lane_tb.sv
@@ -73,7 +73,8 @@
   logic         evt_exl1;
   logic         evt_exs;
   logic         evt_drn;
-  logic         evt_proto;
+  logic [1:0]   evt_proto;
+  logic         rel_busy;
   logic         ret0_valid;
   logic [6:0]   ret0_slot;
   logic [127:0] ret0_data;
@@ -131,6 +132,7 @@
     .rel_desc_ldq0 (rel_desc_ldq0),
     .rel_desc_ldq1 (rel_desc_ldq1),
     .rel_desc_sdq  (rel_desc_sdq),
+    .rel_busy      (rel_busy),
     .evt_ret0      (evt_ret0),
     .evt_ret1      (evt_ret1),
     .evt_exl0      (evt_exl0),
@@ -268,7 +270,7 @@
   longint port_n[7];
   longint inj_n[2] = '{0, 0};
   bit     idle_watch = 1'b0;
-  logic [8+3*8+3*6+7+1+7+128+16+1+2*130+1-1:0] idle_ref;
+  logic [8+3*8+3*6+1+8+1+7+128+16+1+2*130+1-1:0] idle_ref;
   longint idle_moves = 0;
 
   function automatic void evt_restart();
@@ -278,11 +280,12 @@
     end
   endfunction
 
-  // In reset, from the third edge: no valid, no ready, drn_rst 1, no event.
-  // Out of reset: every evt_ pulse follows a port event.
+  // In reset, from the third edge: no valid, no ready, drn_rst 1, no event,
+  // rel_busy 0. Out of reset: every evt_ pulse follows a port event;
+  // evt_proto gives the number of beats dropped (0 to 2).
   always @(posedge clk_core) begin
     logic [6:0] ev;
-    ev = {evt_proto, evt_drn, evt_exs, evt_exl1, evt_exl0, evt_ret1, evt_ret0};
+    ev = {|evt_proto, evt_drn, evt_exs, evt_exl1, evt_exl0, evt_ret1, evt_ret0};
     if (!rst_core_n) begin
       rst_edges++;
       if (judge && rst_edges >= 3) begin
@@ -293,6 +296,9 @@
         if (ev !== 7'h0) begin
           fail($sformatf("reset: evt_ pulses %b in reset", ev));
         end
+        if (rel_busy !== 1'b0) begin
+          fail("reset: rel_busy 1 in reset");
+        end
       end
     end else begin
       rst_edges = 0;
@@ -309,7 +315,9 @@
           end else if (pe[j]) begin
             port_n[j]++;
           end
-          if (ev[j]) begin
+          if (j == 6) begin
+            evt_n[6] += longint'(evt_proto);
+          end else if (ev[j]) begin
             evt_n[j]++;
           end
           if (evt_n[j] > port_n[j]) begin
@@ -323,7 +331,7 @@
 
   always @(posedge clk_core) begin
     logic [$bits(idle_ref)-1:0] now_v;
-    now_v = {scan_out, rel_rows_ldq0, rel_rows_ldq1, rel_rows_sdq, rel_desc_ldq0, rel_desc_ldq1, rel_desc_sdq,
+    now_v = {scan_out, rel_rows_ldq0, rel_rows_ldq1, rel_rows_sdq, rel_desc_ldq0, rel_desc_ldq1, rel_desc_sdq, rel_busy,
              evt_ret0, evt_ret1, evt_exl0, evt_exl1, evt_exs, evt_drn, evt_proto, drn_valid, drn_slot, drn_data,
              drn_mask, drn_rst, exl0_valid, exl0_data, exl0_last, exl1_valid, exl1_data, exl1_last, exs_ready};
     if (idle_watch && now_v !== idle_ref) begin
@@ -421,10 +429,14 @@
     wait_core(48);
   endtask
 
-  // Quiet point: every allocated row and descriptor released, every evt_
-  // pulse matching a port event, memory image equal to the model's.
+  // Quiet point: every allocated row and descriptor released, rel_busy 0,
+  // every evt_ pulse matching a port event, memory image equal to the
+  // model's.
   task automatic final_checks();
     wait_quiet(20000);
+    if (rel_busy !== 1'b0) begin
+      fail("rel: rel_busy is 1 with no work left in the lane");
+    end
     for (int j = 0; j < 3; j++) begin
       if (u_iss.rel_rows[j] != u_iss.alloc_rows[j] || u_iss.rel_desc[j] != u_iss.alloc_desc[j]) begin
         fail($sformatf("rel: queue %0d released %0d of %0d rows and %0d of %0d descriptors at the end",
--- a/tb/mdaq_tb.sv
+++ b/tb/mdaq_tb.sv
@@ -236,6 +236,7 @@
   longint idle_moves = 0;
   int     n_core_resets = 0;
   int     n_fab_resets = 0;
+  bit     port_exit = 1'b0;      // a port run: exit code 1 on any error
 
   // ---------------------------------------------------------------------
   // Reset checks (interface.rst sections 6, 8 and 10). While rst_core_n is
@@ -503,6 +504,10 @@
       $display("BENCH PASS");
     end else begin
       $display("BENCH FAIL: %0d errors", n_errors);
+      // A port run ends with a non-zero exit code on any error.
+      if (port_exit) begin
+        $fatal(1, "%s: %0d errors", test, n_errors);
+      end
     end
     $finish;
   endtask
@@ -594,11 +599,28 @@
   // (oldest due request first, latencies 20 to 100 cycles) for the figure
   // window; a second window, with each request's rows in random order in
   // every lane, gives ld_rate_rows_shuffled.
+  // Lanes that hold N_EL elements of a 256-element operation.
+  localparam int FULL_L = 256 / mdaq_pkg::N_EL;
+
+  // Return beats (store: store beats taken) so far in those lanes.
+  function automatic longint full_lane_beats(input bit store);
+    longint n;
+    n = 0;
+    for (int i = 0; i < FULL_L; i++) begin
+      n += store ? u_exe.exs_beats_l[i] : u_mem.ret_beats_l[i];
+    end
+    return n;
+  endfunction
+
   task automatic run_workload();
     longint b0;
     longint s0;
     longint b1;
     longint s1;
+    longint fb0;
+    longint fs0;
+    longint fb1;
+    longint fs1;
     int nops;
     int window;
     real ld_rate;
@@ -616,14 +638,20 @@
     $display("FIGURE steady_from_ns %0.1f", $realtime);
     b0 = u_mem.ret_beats;
     s0 = u_exe.exs_beats;
+    fb0 = full_lane_beats(1'b0);
+    fs0 = full_lane_beats(1'b1);
     diag_on = 1'b1;
     wait_core(window);
     diag_on = 1'b0;
     $display("FIGURE steady_to_ns %0.1f", $realtime);
     b1 = u_mem.ret_beats;
     s1 = u_exe.exs_beats;
-    ld_rate = real'(b1 - b0) / real'(L * window);
-    st_rate = real'(s1 - s0) / real'(L * window);
+    fb1 = full_lane_beats(1'b0);
+    fs1 = full_lane_beats(1'b1);
+    // The rates count the lanes that hold N_EL elements of a 256-element
+    // operation (all of them at 4 and 8 lanes, five at 6: plan section 12.3).
+    ld_rate = real'(fb1 - fb0) / real'(FULL_L * window);
+    st_rate = real'(fs1 - fs0) / real'(FULL_L * window);
     $display("FIGURE ld_rate %0.3f", ld_rate);
     $display("FIGURE st_rate %0.3f", st_rate);
     // The counts behind the two rates: full rate is two return beats and one
@@ -1604,6 +1632,708 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // Port runs, outside the twelve runs of the design file (like
+  // backpressure). Each drives one case at mdaq_top's ports, prints one
+  // line "<run>: PASS: <figures>" or "<run>: FAIL: <figures>" from its own
+  // check, and ends with a non-zero exit code when the run has any error
+  // (port_exit, read by finish_run).
+  // ---------------------------------------------------------------------
+
+  // Prints the verdict line of a port run; a FAIL is also a bench error.
+  function automatic void port_verdict(input string run, input bit ok, input string figures);
+    if (ok) begin
+      $display("%s: PASS: %s", run, figures);
+    end else begin
+      $display("%s: FAIL: %s", run, figures);
+      fail($sformatf("%s: %s", run, figures));
+    end
+  endfunction
+
+  // Reads a register and reports an ERROR response as a bench error.
+  task automatic port_read(input bit [11:0] off, output bit [31:0] d);
+    bit resp;
+    ahb_read(off, d, resp);
+    if (resp) begin
+      fail($sformatf("ahb: read of 0x%03h got ERROR", off));
+    end
+  endtask
+
+  // Waits until the command port has taken `n` commands more than `t0`.
+  task automatic wait_taken(input longint t0, input int n, input int limit);
+    int k;
+    k = 0;
+    while (u_cmd.taken - t0 < longint'(n) && k < limit) begin
+      @(posedge clk_core);
+      k++;
+    end
+    if (u_cmd.taken - t0 < longint'(n)) begin
+      fail($sformatf("cmd: %0d of %0d commands taken in %0d cycles", u_cmd.taken - t0, n, limit));
+    end
+  endtask
+
+  // ret_skip_latency monitor: per lane, the rising edge that latches the
+  // beat for row skip_row on ret0_, and the first rising edge with
+  // exl0_valid high from then on.
+  bit     skip_mon = 1'b0;
+  int     skip_row = 0;
+  longint skip_ret[L];
+  longint skip_exl[L];
+
+  always @(posedge clk_core) begin
+    if (skip_mon) begin
+      for (int i = 0; i < L; i++) begin
+        if (skip_ret[i] < 0 && ret0_valid[i] === 1'b1 && int'(ret0_slot[7*i +: 7]) == skip_row) begin
+          skip_ret[i] = cyc;
+        end
+        if (skip_ret[i] >= 0 && skip_exl[i] < 0 && exl0_valid[i] === 1'b1) begin
+          skip_exl[i] = cyc;
+        end
+      end
+    end
+  end
+
+  // Return beat to element latency behind the unused rows of older loads
+  // (interface.rst section 7: by t+8). Memory answers each request in the
+  // cycle after it takes its last word, each row as soon as the count rule
+  // lets it (b2b); execution is always ready. Six loads of 32 64-bit
+  // elements at base mod 16 = 8 take R = 17 rows each, all of their
+  // elements in lane 0; then one load of 256 64-bit elements. In every lane
+  // from 1 up the long load's row 0 is the first beat, and its first
+  // element beat is the lane's first on exl0_; the cycles between the two
+  // must be at most 8.
+  task automatic run_ret_skip_latency();
+    int rs;
+    int worst;
+    int worst_lane;
+    int last_lat;
+    bit ok;
+    string fig;
+    port_exit = 1'b1;
+    u_exe.lat_chk = 1'b1;
+    u_mem.b2b = 1'b1;
+    u_mem.b2b_lat = 1;
+    // +b2b_lat=N: another fixed memory latency, for trials.
+    void'($value$plusargs("b2b_lat=%d", u_mem.b2b_lat));
+    rs = lane_rows(8, lane_cnt(32, 0, NEL), 8);
+    skip_row = (6 * rs) % QROWS;
+    for (int i = 0; i < L; i++) begin
+      skip_ret[i] = -1;
+      skip_exl[i] = -1;
+    end
+    skip_mon = 1'b1;
+    for (int j = 0; j < 6; j++) begin
+      u_cmd.push(mk_load(0, 3, 3, 1'b0, 32, 64'h0010_0008 + 64'(j * 4096)), 0);
+    end
+    u_cmd.push(mk_load(0, 3, 3, 1'b0, 256, 64'h0020_0000), 0);
+    wait_quiet(4000);
+    skip_mon = 1'b0;
+    ok = 1'b1;
+    worst = -1;
+    worst_lane = -1;
+    fig = "";
+    for (int i = 1; i < L; i++) begin
+      int lat;
+      if (skip_ret[i] < 0 || skip_exl[i] < 0) begin
+        ok = 1'b0;
+        fig = {fig, $sformatf(" lane %0d: row %0d landed at edge %0d, first beat at edge %0d;", i, skip_row,
+                               skip_ret[i], skip_exl[i])};
+        continue;
+      end
+      lat = int'(skip_exl[i] - skip_ret[i]);
+      fig = {fig, $sformatf(" lane %0d: %0d;", i, lat)};
+      if (lat > worst) begin
+        worst = lat;
+        worst_lane = i;
+      end
+      if (lat > 8) begin
+        ok = 1'b0;
+      end
+    end
+    last_lat = (skip_ret[L-1] >= 0 && skip_exl[L-1] >= 0) ? int'(skip_exl[L-1] - skip_ret[L-1]) : -1;
+    fig = {$sformatf("LANES %0d: lane %0d: long load's row 0 on ret0_ at edge %0d, first beat valid on exl0_ at edge %0d: %0d cycles; largest over lanes 1 to %0d: %0d cycles (lane %0d); limit 8",
+                     L, L - 1, skip_ret[L-1], skip_exl[L-1], last_lat, L - 1, worst, worst_lane), "; cycles by lane:", fig};
+    port_verdict("ret_skip_latency", ok, fig);
+    $display("FIGURE ret_skip_latency_cycles %0d", worst);
+    u_mem.b2b = 1'b0;
+    final_checks();
+  endtask
+
+  // STATUS.busy while lanes owe load beats (interface.rst section 9: lane
+  // work outstanding). Execution takes no load beat. A null load of code 3
+  // (eew 0, sew 3, 256 elements) owes zero beats in every lane; 200 cycles
+  // after it is taken STATUS.busy must be 1. A one-row load on stream 1
+  // then owes a beat in lane 0; 300 cycles after it is taken STATUS.busy
+  // must be 1. With execution ready again and everything delivered,
+  // STATUS.busy must be 0.
+  task automatic run_status_busy_lanes();
+    bit [31:0] s_null;
+    bit [31:0] s_load;
+    bit [31:0] s_quiet;
+    longint t0;
+    cmd_t c;
+    bit ok;
+    port_exit = 1'b1;
+    u_exe.stall_exl = '{1'b1, 1'b1};
+    t0 = u_cmd.taken;
+    c = mk_load(0, 0, 3, 1'b0, 256, 64'h1000);
+    c.resv = 64'h1;
+    u_cmd.push(c, 0);
+    wait_taken(t0, 1, 200);
+    wait_core(200);
+    port_read(R_STATUS, s_null);
+    u_cmd.push(mk_load(1, 3, 3, 1'b0, 2, 64'h2000), 0);
+    wait_taken(t0, 2, 200);
+    wait_core(300);
+    port_read(R_STATUS, s_load);
+    u_exe.stall_exl = '{1'b0, 1'b0};
+    wait_quiet(4000);
+    port_read(R_STATUS, s_quiet);
+    ok = s_null[0] && s_load[0] && !s_quiet[0];
+    port_verdict("status_busy_lanes", ok,
+                 $sformatf("LANES %0d: STATUS 0x%08h 200 cycles after the null load, 0x%08h 300 cycles after the one-row load (busy expected 1, beats not taken), 0x%08h with every beat taken (busy expected 0)",
+                           L, s_null, s_load, s_quiet));
+    final_checks();
+  endtask
+
+  // CNT_PROTO counts every dropped beat of a cycle (interface.rst sections 6
+  // and 9). With no row allocated, one lane gets a beat on ret0_ and one on
+  // ret1_ in each of 20 consecutive cycles; all 40 are dropped. Rounds:
+  // slots 7 and 7 in lane 0; slots 3 and 90 in lane 0; slots 7 and 7 with
+  // the ret1_ beats in lane 1 (one drop per lane and cycle). CNT_PROTO must
+  // grow by 40 in each round.
+  task automatic run_proto_two_drops();
+    int lane_b[3];
+    int slot_a[3];
+    int slot_b[3];
+    longint growth[3];
+    bit ok;
+    port_exit = 1'b1;
+    lane_b = '{0, 0, 1};
+    slot_a = '{7, 3, 7};
+    slot_b = '{7, 90, 7};
+    ok = 1'b1;
+    for (int r = 0; r < 3; r++) begin
+      bit [31:0] c0;
+      bit [31:0] c1;
+      wait_quiet(1000);
+      port_read(R_CNT_PROTO, c0);
+      for (int k = 0; k < 20; k++) begin
+        @(posedge clk_core);
+        u_mem.inject(0, 0, slot_a[r], rnd128());
+        u_mem.inject(lane_b[r], 1, slot_b[r], rnd128());
+      end
+      wait_core(40);
+      port_read(R_CNT_PROTO, c1);
+      growth[r] = longint'(c1 - c0);
+      rm.n_proto += 40;
+      if (growth[r] != 40) begin
+        ok = 1'b0;
+      end
+    end
+    port_verdict("proto_two_drops", ok,
+                 $sformatf("LANES %0d: CNT_PROTO grew by %0d (lane 0, slots 7 and 7), %0d (lane 0, slots 3 and 90), %0d (lanes 0 and 1, slots 7 and 7) for 40 dropped beats each",
+                           L, growth[0], growth[1], growth[2]));
+    final_checks();
+  endtask
+
+  // Drain credits granted ahead (interface.rst section 8: each drn_credit
+  // pulse adds one). Memory grants every lane a credit in every cycle until
+  // it holds 256 granted and unused, before any store, and keeps that
+  // number granted; then 12 stores of 256 64-bit elements. Every row must
+  // drain.
+  task automatic run_drain_credits_256();
+    int rows_lane;
+    longint want;
+    longint d0;
+    longint got;
+    int n;
+    int cmin;
+    bit ok;
+    port_exit = 1'b1;
+    u_mem.drn_credit_pct = 100;
+    u_mem.drn_credit_max = 256;
+    n = 0;
+    cmin = 0;
+    while (n < 600) begin
+      cmin = u_mem.dcred[0];
+      for (int i = 1; i < L; i++) begin
+        if (u_mem.dcred[i] < cmin) begin
+          cmin = u_mem.dcred[i];
+        end
+      end
+      if (cmin >= 256) begin
+        break;
+      end
+      @(posedge clk_core);
+      n++;
+    end
+    wait_core(4);
+    want = 0;
+    for (int i = 0; i < L; i++) begin
+      rows_lane = lane_rows(0, lane_cnt(256, i, NEL), 8);
+      want += 12 * longint'(rows_lane);
+    end
+    d0 = u_mem.drn_rows;
+    for (int j = 0; j < 12; j++) begin
+      u_cmd.push(mk_store(3, 256, 64'h0030_0000 + 64'(j * 4096)), 0);
+    end
+    wait_quiet(4000);
+    got = u_mem.drn_rows - d0;
+    ok = (cmin >= 256) && (got == want);
+    port_verdict("drain_credits_256", ok,
+                 $sformatf("LANES %0d: %0d drain credits granted to every lane before the first store; %0d of %0d rows drained",
+                           L, cmin, got, want));
+    final_checks();
+  endtask
+
+  // null_narrow_sew monitor: load beats taken on exl0_ per lane, how many
+  // had exl0_last set, and the first beat of lane 0.
+  bit         nns_mon = 1'b0;
+  int         nns_beats[L];
+  int         nns_lasts[L];
+  bit [127:0] nns_first_data;
+  logic       nns_first_last;
+
+  always @(posedge clk_core) begin
+    if (nns_mon) begin
+      for (int i = 0; i < L; i++) begin
+        if (exl0_valid[i] === 1'b1 && exl0_ready[i] === 1'b1) begin
+          if (i == 0 && nns_beats[0] == 0) begin
+            nns_first_data = exl0_data[127:0];
+            nns_first_last = exl0_last[0];
+          end
+          nns_beats[i]++;
+          if (exl0_last[i] === 1'b1) begin
+            nns_lasts[i]++;
+          end
+        end
+      end
+    end
+  end
+
+  // A null load of code 3 with sew below eew (interface.rst section 3.2:
+  // code 3 keeps sew as given). Load, stream 0, eew 1, sew 0, 8 elements,
+  // reserved bit 64 set; in the next cycle a legal load of 256 64-bit
+  // elements with sign extension; execution ready. Lane 0 must send one beat
+  // of 16 zero elements of 8 bits with exl0_last 1, then the legal load's
+  // beats; the other lanes the legal load's beats alone (every beat is also
+  // compared with the reference model).
+  task automatic run_null_narrow_sew();
+    cmd_t c;
+    int want_beats[L];
+    int want_lasts[L];
+    bit ok;
+    string fig;
+    port_exit = 1'b1;
+    for (int i = 0; i < L; i++) begin
+      int cnt;
+      nns_beats[i] = 0;
+      nns_lasts[i] = 0;
+      cnt = lane_cnt(256, i, NEL);
+      want_beats[i] = (cnt + 1) / 2;
+      want_lasts[i] = (cnt > 0) ? 1 : 0;
+    end
+    want_beats[0] = want_beats[0] + 1;
+    want_lasts[0] = want_lasts[0] + 1;
+    nns_first_data = '1;
+    nns_first_last = 1'b0;
+    nns_mon = 1'b1;
+    c = mk_load(0, 1, 0, 1'b0, 8, 64'h1000);
+    c.resv = 64'h1;
+    u_cmd.push(c, 0);
+    u_cmd.push(mk_load(0, 3, 3, 1'b1, 256, 64'h2000), 0);
+    wait_quiet(4000);
+    nns_mon = 1'b0;
+    ok = (nns_first_data == '0) && (nns_first_last === 1'b1);
+    fig = $sformatf("LANES %0d: lane 0 first beat 0x%032h last %b (expected 0, last 1);", L, nns_first_data,
+                    nns_first_last);
+    for (int i = 0; i < L; i++) begin
+      if (nns_beats[i] != want_beats[i] || nns_lasts[i] != want_lasts[i]) begin
+        ok = 1'b0;
+      end
+      fig = {fig, $sformatf(" lane %0d: %0d beats, %0d with last (expected %0d, %0d);", i, nns_beats[i],
+                            nns_lasts[i], want_beats[i], want_lasts[i])};
+    end
+    port_verdict("null_narrow_sew", ok, fig);
+    final_checks();
+  endtask
+
+  // One case of ahb_after_fab_reset: rst_fab_n low for RST_FAB_MIN clk_fab
+  // cycles, asserted and released at falling edges of clk_fab, while the
+  // bench's AHB master (reset by the same pin) offers one transfer whose
+  // address phase is at clk_fab rising edge `n` with rst_fab_n high. Returns
+  // the transfer's response, read data and wait states.
+  task automatic fab_reset_access(input int n, input bit wr, input bit [11:0] off, input bit [31:0] wdata,
+                                  output bit resp, output bit [31:0] rdata, output int waits);
+    n_fab_resets++;
+    u_ahb.add(1'b1, 2'b10, {20'h0, off}, wr, 3'd2, wdata);
+    fork
+      begin
+        @(negedge clk_fab);
+        rst_fab_n = 1'b0;
+        wait_fab(RST_FAB_MIN);
+        @(negedge clk_fab);
+        rst_fab_n = 1'b1;
+      end
+      begin
+        u_ahb.run_from_reset_edge(n);
+      end
+    join
+    rm.scratch = 32'h0;
+    resp = u_ahb.res_resp[0];
+    rdata = u_ahb.res_data[0];
+    waits = u_ahb.res_waits[0];
+    fab_settle();
+  endtask
+
+  // AHB transfers in the first clk_fab cycles after rst_fab_n rises
+  // (requirements: the first cycle after a reset ends accepts an access;
+  // interface.rst section 10). The master is reset by rst_fab_n and starts
+  // a transfer at edge 2, 3 or 4 (edge 1 being the first rising edge of
+  // clk_fab with the pin high): a write of SCRATCH (0x5EED0010), a read of
+  // ID, and a write of 0 to CTRL. Each must end OKAY and take effect (wait
+  // states allowed): SCRATCH and CTRL are read back after three more
+  // edges; CTRL is then written 1 again.
+  task automatic run_ahb_after_fab_reset();
+    bit ok;
+    string fig;
+    port_exit = 1'b1;
+    ok = 1'b1;
+    fig = $sformatf("LANES %0d:", L);
+    for (int k = 0; k < 3; k++) begin
+      for (int n = 2; n <= 4; n++) begin
+        bit resp;
+        bit [31:0] rd;
+        bit [31:0] back;
+        int waits;
+        bit good;
+        string what;
+        string rtxt;
+        string etxt;
+        case (k)
+          0: begin
+            what = "SCRATCH write";
+            fab_reset_access(n, 1'b1, R_SCRATCH, 32'h5EED_0010, resp, rd, waits);
+            port_read(R_SCRATCH, back);
+            good = !resp && back == 32'h5EED_0010;
+            rm.scratch = back;
+          end
+          1: begin
+            what = "ID read";
+            fab_reset_access(n, 1'b0, R_ID, 32'h0, resp, rd, waits);
+            back = rd;
+            good = !resp && rd == ID_VALUE;
+          end
+          default: begin
+            bit r2;
+            what = "CTRL write of 0";
+            fab_reset_access(n, 1'b1, R_CTRL, 32'h0, resp, rd, waits);
+            port_read(R_CTRL, back);
+            good = !resp && back == 32'h0;
+            ahb_write(R_CTRL, 32'h1, r2);
+            rm.cmd_enable = 1'b1;
+            check_reg(R_CTRL);
+          end
+        endcase
+        if (resp) begin
+          rtxt = "ERROR";
+        end else begin
+          rtxt = "OKAY";
+        end
+        if (good) begin
+          etxt = "took effect";
+        end else begin
+          etxt = "no effect";
+        end
+        if (!good) begin
+          ok = 1'b0;
+        end
+        fig = {fig, $sformatf(" %s at edge %0d: %s, %0d wait states, reads 0x%08h (%s);", what, n, rtxt, waits,
+                              back, etxt)};
+      end
+    end
+    port_verdict("ahb_after_fab_reset", ok, fig);
+    final_checks();
+  endtask
+
+  // hreadyout during the fabric reset itself (interface.rst section 10:
+  // while rst_fab_n is low, hreadyout is 1, hresp 0 and no transfer is
+  // taken), with a bus that is not IDLE: a NONSEQ word write of SCRATCH is
+  // offered in every cycle of a reset of minimum length. hreadyout and hresp
+  // are sampled after every clk_fab edge of the reset; SCRATCH must keep its
+  // value from before the reset's return to 0 (it reads 0 after it).
+  task automatic run_ahb_during_fab_reset();
+    int lows;
+    int errs;
+    bit ok;
+    bit [31:0] d;
+    bit resp;
+    port_exit = 1'b1;
+    lows = 0;
+    errs = 0;
+    ahb_write(R_SCRATCH, 32'h1111_2222, resp);
+    @(negedge clk_fab);
+    rst_fab_n = 1'b0;
+    u_ahb.hsel = 1'b1;
+    u_ahb.htrans = 2'b10;
+    u_ahb.haddr = 32'h008;
+    u_ahb.hwrite = 1'b1;
+    u_ahb.hsize = 3'd2;
+    u_ahb.hwdata = 32'hBAD0_BAD0;
+    repeat (RST_FAB_MIN) begin
+      @(posedge clk_fab);
+      #0.1;
+      if (ahb_hreadyout !== 1'b1) begin
+        lows++;
+      end
+      if (ahb_hresp !== 1'b0) begin
+        errs++;
+      end
+    end
+    @(negedge clk_fab);
+    u_ahb.hsel = 1'b0;
+    u_ahb.htrans = 2'b00;
+    rst_fab_n = 1'b1;
+    fab_settle();
+    port_read(R_SCRATCH, d);
+    ok = (lows == 0) && (errs == 0) && (d == 32'h0);
+    port_verdict("ahb_during_fab_reset", ok,
+                 $sformatf(" hreadyout 0 after %0d and hresp 1 after %0d of %0d clk_fab edges with rst_fab_n low and a NONSEQ write offered; SCRATCH reads 0x%08h after the reset (expected 0)",
+                           lows, errs, RST_FAB_MIN, d));
+    final_checks();
+  endtask
+
+  // ---------------------------------------------------------------------
+  // Reuse of load-queue rows (interface.rst sections 2 and 6; plan, load
+  // queue), in lane 3 on stream 1. A lane clears a row's landed flag when
+  // its head reads the row or passes it, and keeps the flag of a row that a
+  // younger load has landed on ahead of the head. Two parts:
+  //
+  //   wraps: full-lane byte loads (every lane uses the whole run of r2 rows)
+  //   back to back for r2 + 1 wraps of the 128-row ring, wrap w starting
+  //   with a w-row load of lane 0 alone, so that over the wraps a load's
+  //   last row falls on every row index from r2 - 1 to 127 - r2, and the
+  //   next wrap uses that row index again as a data row of another address.
+  //   A flag left set after the read takes the next owner's row as landed:
+  //   old data on exl1_, its beat dropped (CNT_PROTO).
+  //
+  //   ahead: for each row r = 34, 38, 42, ..., 62, a load H whose one row in
+  //   lane 3 is at row r (allocation count h) is held in memory (the memory
+  //   model's gate); loads of lane 0 alone take the counts up to
+  //   h + 127 - rn, and a full-lane 16-bit load N from byte 8 of a row takes
+  //   the last rn counts up to h + 127 (rn = 5 at 8 lanes), so its rows in
+  //   lane 3 end at rows r - 2 and r - 1. Their credits need only the
+  //   releases of the counts below h, so memory may return N at once
+  //   (section 6, count rule), and it does, with latencies of 0 to 3 cycles:
+  //   N's rows land 128 counts ahead of the releases while the head waits on
+  //   row r. Once N's beats have come on every row of N in lane 3, and 16
+  //   cycles more, memory sends H. The head then reads row r and passes to
+  //   N's first row; N's rows must keep their flags. N's first row is read
+  //   as soon as the head moves to it; over the cases N's other rows, r - 4
+  //   to r - 1 at 8 lanes, cover rows 30 to 61. A case takes about 130
+  //   cycles (lane 0 reads all 128 rows of it), and all runs of the bench
+  //   together must stay under 40 s, so the cases cover a quarter of the
+  //   ring. The run checks from the ports that N's beats on rows r - 2 and
+  //   r - 1 of lane 3 came before H's beat on row r, so that the case was
+  //   formed, and that lane 3 then sends every beat of H and N on exl1_
+  //   within 1000 cycles. The next case follows at once (N's row r - 1 is
+  //   at count h + 127, and the next H at h + 132).
+  //
+  // Every beat's data and last are checked by the bench's model, and the
+  // end checks (quiet ports, counters, image) apply.
+  localparam int RR_LANE = 3;
+  localparam int RR_NAHEAD = 8;
+  bit              rr_mon = 1'b0;
+  longint          rr_t[QROWS];
+  longint unsigned rr_addr = 64'h0000_7000_0000;
+  int              rr_loads = 0;
+  // Allocation count of stream 1 after the loads pushed so far, and memory's
+  // count of load requests taken once they have all been taken.
+  longint          rr_cnt = 0;
+  longint          rr_req = 0;
+
+  // The clk_core cycle of the last ret1_ beat of lane RR_LANE on each slot.
+  always @(posedge clk_core) begin
+    if (rr_mon && ret1_valid[RR_LANE] === 1'b1) begin
+      rr_t[int'(ret1_slot[7*RR_LANE +: 7])] = cyc;
+    end
+  end
+
+  // A stream-1 load at the next free address (4 KB apart, so that no two
+  // loads of the run read the same bytes).
+  task automatic rr_push(input int eew, input int vl, input int off);
+    u_cmd.push(mk_load(1, eew, eew, 1'b0, vl, rr_addr + 64'(off)), 0);
+    rr_addr += 64'h1000;
+    rr_loads++;
+    rr_req++;
+    rr_cnt += longint'(lane_rows(off, lane_cnt(vl, 0, NEL), 1 << eew));
+  endtask
+
+  // Loads of lane 0 alone that take `rows` rows of stream 1: 64-bit
+  // elements, two a row, at most NEL / 2 rows a load.
+  task automatic rr_pad(input int rows);
+    int k;
+    while (rows > 0) begin
+      k = (rows < NEL / 2) ? rows : NEL / 2;
+      rr_push(3, 2 * k, 0);
+      rows -= k;
+    end
+  endtask
+
+  function automatic int rr_pos();
+    return int'(rr_cnt % QROWS);
+  endfunction
+
+  // Waits until memory has taken the request of every load pushed.
+  task automatic rr_wait_req(input int limit, input string what);
+    int k;
+    k = 0;
+    while (u_mem.n_ld_req < rr_req && k < limit) begin
+      @(posedge clk_core);
+      k++;
+    end
+    if (u_mem.n_ld_req < rr_req) begin
+      fail($sformatf("ldq_row_reuse: %s: %0d of %0d load requests taken after %0d cycles", what,
+                     u_mem.n_ld_req, rr_req, limit));
+    end
+  endtask
+
+  task automatic rr_wraps(output int first_end, output int last_end);
+    int r2;
+    int used;
+    r2 = lane_rows(0, NEL, 1);
+    first_end = r2 - 1;
+    last_end = 127 - r2;
+    rr_pad((QROWS - rr_pos()) % QROWS);
+    for (int w = 0; w <= r2; w++) begin
+      used = 0;
+      if (w > 0) begin
+        rr_pad(w);
+        used = w;
+      end
+      while (used + r2 <= QROWS) begin
+        rr_push(0, 256, 0);
+        used += r2;
+      end
+      rr_pad(QROWS - used);
+    end
+    wait_quiet(20000);
+  endtask
+
+  task automatic rr_ahead(input int r, output bit formed, output string fig);
+    int rh;
+    int rn;
+    int k;
+    int n_rows;
+    longint t0;
+    rh = lane_rows(0, NEL, 1);
+    rn = lane_rows(8, NEL, 2);
+    rr_pad((r - rr_pos() + QROWS) % QROWS);
+    // H must be the next request that memory takes, for the gate.
+    rr_wait_req(4000, $sformatf("row %0d, before H", r));
+    for (int j = 0; j < QROWS; j++) begin
+      rr_t[j] = -1;
+    end
+    t0 = cyc;
+    rr_mon = 1'b1;
+    u_mem.gate_left = 1;
+    // H: lanes 0 to RR_LANE - 1 full, lane RR_LANE 16 bytes (one row).
+    rr_push(0, RR_LANE * NEL + 16, 0);
+    rr_pad(QROWS - rh - rn);
+    // N: every lane full, rn rows each.
+    rr_push(1, 256, 8);
+    // N's beats on its rn rows in lane RR_LANE, then H.
+    k = 0;
+    n_rows = 0;
+    while (n_rows < rn && k < 4000) begin
+      @(posedge clk_core);
+      k++;
+      n_rows = 0;
+      for (int j = 1; j <= rn; j++) begin
+        if (rr_t[(r + QROWS - j) % QROWS] > t0) begin
+          n_rows++;
+        end
+      end
+    end
+    if (n_rows < rn) begin
+      fail($sformatf("ldq_row_reuse: row %0d: N's beats came on %0d of its %0d rows of lane %0d in %0d cycles with H held (rows of lane %0d not released?)",
+                     r, n_rows, rn, RR_LANE, k, RR_LANE));
+    end
+    wait_core(16);
+    u_mem.gate_open = u_mem.gate_seq;
+    k = 0;
+    while (rr_t[r] <= t0 && k < 4000) begin
+      @(posedge clk_core);
+      k++;
+    end
+    rr_mon = 1'b0;
+    // Then every beat of H and N in lane RR_LANE (the bench's model checks
+    // their data and last as they come).
+    k = 0;
+    while (rm.exl_q[RR_LANE][1].size() != 0 && k < 1000) begin
+      @(posedge clk_core);
+      k++;
+    end
+    if (rm.exl_q[RR_LANE][1].size() != 0) begin
+      fail($sformatf("ldq_row_reuse: row %0d: hang: lane %0d still owes %0d beats on exl1_ %0d cycles after H's beat on row %0d",
+                     r, RR_LANE, rm.exl_q[RR_LANE][1].size(), k, r));
+    end
+    formed = (rr_t[r] > t0) && (rr_t[(r + QROWS - 1) % QROWS] > t0) && (rr_t[(r + QROWS - 2) % QROWS] > t0)
+             && (rr_t[(r + QROWS - 1) % QROWS] < rr_t[r]) && (rr_t[(r + QROWS - 2) % QROWS] < rr_t[r]);
+    fig = $sformatf(" row %0d: beats on rows %0d, %0d, %0d at cycles %0d, %0d, %0d after H was pushed;", r,
+                    (r + QROWS - 2) % QROWS, (r + QROWS - 1) % QROWS, r, rr_t[(r + QROWS - 2) % QROWS] - t0,
+                    rr_t[(r + QROWS - 1) % QROWS] - t0, rr_t[r] - t0);
+  endtask
+
+  task automatic run_ldq_row_reuse();
+    int first_end;
+    int last_end;
+    int n_formed;
+    bit formed;
+    string fig;
+    string f1;
+    int e0;
+    int n_done;
+    port_exit = 1'b1;
+    u_mem.lat_min = 0;
+    u_mem.lat_max = 3;
+    rr_cnt = u_mem.alloc_tot[1];
+    rr_req = u_mem.n_ld_req;
+    rr_wraps(first_end, last_end);
+    if (rr_cnt != u_mem.alloc_tot[1]) begin
+      fail($sformatf("ldq_row_reuse: stream 1 allocation count %0d after the wraps, the run counted %0d",
+                     u_mem.alloc_tot[1], rr_cnt));
+    end
+    e0 = int'(n_errors);
+    $display("NOTE: ldq_row_reuse: wraps: %0d loads, last rows at row indices %0d to %0d, %0d errors, cycle %0d",
+             rr_loads, first_end, last_end, e0, cyc);
+    n_formed = 0;
+    n_done = 0;
+    fig = "";
+    // After a case with errors (a hang or wrong data) the later cases are
+    // not run, and the end checks read the registers without waiting for
+    // quiet ports, so that the run ends with its own line before the
+    // watchdog.
+    for (int j = 0; j < RR_NAHEAD && n_errors == 0; j++) begin
+      rr_ahead(34 + 4 * j, formed, f1);
+      fig = {fig, f1};
+      n_done++;
+      if (formed) begin
+        n_formed++;
+      end
+    end
+    if (n_errors == 0) begin
+      final_checks();
+    end else begin
+      dump_pending();
+      check_all_regs();
+    end
+    port_verdict("ldq_row_reuse", (n_errors == 0) && (n_formed == RR_NAHEAD),
+                 $sformatf("LANES %0d: lane %0d, stream 1: %0d loads; wraps: last rows at row indices %0d to %0d, %0d errors after them; ahead: %0d of %0d cases run, %0d formed (a younger load's rows landed 128 counts ahead before the beat of the row the head waits on), %0d errors in all;%s",
+                           L, RR_LANE, rr_loads, first_end, last_end, e0, n_done, RR_NAHEAD, n_formed, n_errors, fig));
+  endtask
+
+  // ---------------------------------------------------------------------
   // Bench checks block, start: range-table entries (H8), credit pools (the
   // credit run), dropped return beats around a core reset.
   // ---------------------------------------------------------------------
@@ -2267,6 +2997,14 @@
       "ahb": run_ahb();
       "credit": run_credit();
       "backpressure": run_backpressure();
+      "ret_skip_latency": run_ret_skip_latency();
+      "status_busy_lanes": run_status_busy_lanes();
+      "proto_two_drops": run_proto_two_drops();
+      "drain_credits_256": run_drain_credits_256();
+      "null_narrow_sew": run_null_narrow_sew();
+      "ahb_after_fab_reset": run_ahb_after_fab_reset();
+      "ahb_during_fab_reset": run_ahb_during_fab_reset();
+      "ldq_row_reuse": run_ldq_row_reuse();
       default: fail($sformatf("no run named %s", test));
     endcase
     finish_run();
--- a/tb/mdaq_tb_ahb.sv
+++ b/tb/mdaq_tb_ahb.sv
@@ -5,7 +5,9 @@
 // The bench fills a list of transfers with add() and runs them with run():
 // the transfers go out pipelined (the address phase of one during the data
 // phase of the one before), and each gets its read data, response and count
-// of wait states. read() and write() run one transfer.
+// of wait states. read() and write() run one transfer. run_from_reset_edge()
+// runs them as a master reset by rst_n, from a given clk edge after rst_n
+// rises.
 //
 // Protocol assertions on the slave's outputs:
 //   - an ERROR response takes two cycles: hresp = 1 with hreadyout = 0, then
@@ -194,6 +196,24 @@
     xq.delete();
   endtask
 
+  // Runs every transfer of xq as a master that is reset by rst_n: called
+  // while rst_n is low or before it falls, it waits for rst_n to fall and
+  // rise again, and puts the first address phase at the n-th rising edge of
+  // clk at which rst_n is high (n >= 2; such a master drives its first
+  // transfer after the first of these edges at the earliest).
+  task automatic run_from_reset_edge(input int n);
+    int k;
+    wait (rst_n == 1'b0);
+    k = 0;
+    while (k < n - 1) begin
+      @(posedge clk);
+      if (rst_n) begin
+        k++;
+      end
+    end
+    run();
+  endtask
+
   task automatic read(input bit [31:0] addr, output bit [31:0] data, output bit resp);
     add(1'b1, NONSEQ, addr, 1'b0, 3'd2, 32'h0);
     run();
--- a/tb/mdaq_tb_exe.sv
+++ b/tb/mdaq_tb_exe.sv
@@ -60,6 +60,7 @@
   // Counts and figures.
   longint        exl_beats[2] = '{0, 0};
   longint        exs_beats = 0;
+  longint        exs_beats_l[NL];
   longint        exl_first[NL][2];
   longint        exl_last_t[NL][2];
 
@@ -143,6 +144,7 @@
       end
       if (active && exs_valid[i] && exs_ready[i] && offered[i]) begin
         exs_beats++;
+        exs_beats_l[i]++;
         offered[i] = 1'b0;
         gap_left[i] = exs_gap;
         if (exs_allow[i] > 0) begin
--- a/tb/mdaq_tb_mem.sv
+++ b/tb/mdaq_tb_mem.sv
@@ -97,6 +97,10 @@
   int          lat_max = 100;
   int          lat_next = -1;     // latency of the next load request only
   bit          b2b = 1'b0;        // beats in row order, as soon as credited
+  // Latency of every load request with b2b set: 0 puts its first beat on
+  // retS_ in the cycle right after the edge that takes its last word, N puts
+  // it N cycles later (a fixed latency).
+  int          b2b_lat = 0;
   bit          oldest_first = 1'b1; // among due beats, the oldest request's first; 0: any due beat at random
   bit          rows_in_order = 1'b0; // with oldest_first: a request's rows in row order, else at random
   int          snap_pct = 0;      // share of loads read when the request is taken
@@ -128,6 +132,7 @@
   // Figures and counts.
   longint      ret_beats = 0;     // beats sent, both streams, all NL lanes
   longint      ret_beats_s[2] = '{0, 0};
+  longint      ret_beats_l[NL];   // beats sent, both streams, by lane
   longint      req_words = 0;
   longint      drn_rows = 0;
   longint      inj_beats = 0;
@@ -407,7 +412,7 @@
       lat = (lat_next >= 0) ? lat_next : rnd_range(lat_min, lat_max);
       lat_next = -1;
       if (b2b) begin
-        lat = 0;
+        lat = b2b_lat;
       end
       r.due = cyc + longint'(lat);
       if (snap_next >= 0) begin
@@ -546,6 +551,7 @@
             bt = cur[i][s];
             ret_beats++;
             ret_beats_s[s]++;
+            ret_beats_l[i]++;
             if (rm != null) begin
               rm.note_land(lane_base + i, s, bt.aidx, cyc);
             end
