--- a/tb/mdaq_tb.sv
+++ b/tb/mdaq_tb.sv
@@ -1,44 +1,6 @@
-// Bench of mdaq_top. Written from doc/interface.rst; the runs are those of
-// designs/mdaq_top.json, each chosen by +test=NAME (and +seed=N):
-//
-//   workload   both load streams and stores on all lanes, 256-element 64-bit
-//              operations back to back on disjoint regions, execution always
-//              ready; FIGURE ld_rate and st_rate over a steady window of
-//              1,200 cycles.
-//   idle       clock running, reset done, no command: nothing moves at the
-//              ports for 3,000 cycles.
-//   partial    one load stream at a quarter of its rate, no stores.
-//   vload256   one 256-element 64-bit load, aligned base, stream 0, memory
-//              returning back to back at its minimum latency;
-//              FIGURE vload256_cycles.
-//   hazard     store-to-load, store-to-store (across lanes) and load-to-store
-//              overlaps, the one-cycle visibility, the top of the address
-//              space, every malformed code; every entry of the range table
-//              as a store entry and as a load entry (H8).
-//   random     random operations, back-pressure on every port, full
-//              descriptor credits, rows and range table, minimum latency.
-//   reset_core, reset_fab, reset_both
-//              each reset alone and both together in mid-traffic, at the
-//              minimum lengths of section 10, in each cycle of a register
-//              transfer between the clocks, with an access in the first
-//              cycle after each reset; traffic checked to the last element;
-//              for the core resets, dropped return beats at each of the
-//              edges around the reset's fall, and every counter read as 0
-//              right after it.
-//   ahb        every register and every response of section 9.
-//   credit     each queue filled to its 128 rows while one lane keeps every
-//              row, for every lane and both load streams, across the
-//              128-row and 256-count wraps: all fitting operations issue
-//              (a load queue allocates up to 224 rows ahead of the
-//              releases), the next waits, and the return credits are exact.
-//
-// Every run starts with a reset at the minimum lengths, from whatever state
-// the simulator gives (tests/run_bench.sh starts Verilator from random
-// two-state values), and judges no output before that reset has acted. The
-// reference model is mdaq_ref_pkg; the components are mdaq_tb_cmd (command
-// source), mdaq_tb_mem (memory), mdaq_tb_exe (execution) and mdaq_tb_ahb
-// (AHB-Lite master). Inputs change at the falling edge of their clock and
-// outputs are sampled at the rising edge.
+// ============================================================================
+// mdaq_tb.sv: bench of mdaq_top
+// ============================================================================
 module mdaq_tb;
 
   import mdaq_ref_pkg::*;
@@ -1267,6 +1229,22 @@
     access_after_core_reset();
   endtask
 
+  // A store whose data execution withholds, a load on its range, and four
+  // loads behind it: STATUS must show a command held, with cmd_ready low.
+  task automatic decisions_waiting(input longint unsigned w);
+    u_exe.stall_exs = '1;
+    u_cmd.push(mk_store(3, 32, w), 0);
+    u_cmd.push(mk_load(0, 3, 3, 1'b0, 16, w + 64), 0);
+    for (int j = 0; j < 4; j++) begin
+      u_cmd.push(mk_load(j % 2, 2, 2, 1'b0, 8, w + 64'h1000 + 64'(j * 256)), 0);
+    end
+    wait_core(40);
+    expect_status(4'b0011, 4'b0011, "reset: decisions waiting before the reset");
+    if (cmd_ready !== 1'b0) begin
+      fail("reset: cmd_ready high with a load held and commands offered behind it");
+    end
+  endtask
+
   task automatic run_reset(input int which);
     longint unsigned win;
     bit [31:0] d;
@@ -1311,6 +1289,19 @@
       end
     end
 
+    // Each reset with decisions waiting: a load held behind a store whose
+    // data execution withholds, and commands queued behind it.
+    for (int k = 0; k < 4; k++) begin
+      decisions_waiting(win + 64'h80_0000 + 64'(k * 65536));
+      reset_in_transfer(which, k, k[0]);
+      u_exe.stall_exs = '0;
+      if (which == 2) begin
+        wait_quiet(20000);
+      end else begin
+        end_rst_window();
+      end
+    end
+
     // During a core reset, a core register answers ERROR and a fabric one
     // OKAY.
     if (which != 2) begin
@@ -1346,6 +1337,97 @@
     final_checks();
   endtask
 
+  // Counts, over n cycles, the commands taken and the cycles with cmd_ready
+  // low while a command is offered; at most max_taken may be taken.
+  task automatic refuse_window(input int n, input int max_taken, input string what);
+    longint t0;
+    int low;
+    t0 = u_cmd.taken;
+    low = 0;
+    repeat (n) begin
+      @(posedge clk_core);
+      if (cmd_valid === 1'b1 && cmd_ready !== 1'b1) begin
+        low++;
+      end
+    end
+    if (u_cmd.taken - t0 > longint'(max_taken)) begin
+      fail($sformatf("%s: %0d commands taken in %0d cycles, at most %0d expected", what, u_cmd.taken - t0, n,
+                     max_taken));
+    end
+    if (low < n - max_taken) begin
+      fail($sformatf("%s: cmd_ready low in %0d of %0d cycles with a command offered", what, low, n));
+    end
+    $display("backpressure: %s: %0d commands taken, cmd_ready low in %0d of %0d cycles", what,
+             u_cmd.taken - t0, low, n);
+  endtask
+
+  task automatic run_backpressure();
+    longint unsigned x;
+    bit resp;
+
+    // B1, a load held behind a store for several hundred cycles, a command
+    // offered in every cycle behind it.
+    x = 64'h0000_6000_0000;
+    u_exe.stall_exs = '1;
+    u_cmd.push(mk_store(2, 100, x + 4), 0);
+    u_cmd.push(mk_load(0, 3, 3, 1'b0, 64, x - 64), 0);
+    for (int j = 0; j < 300; j++) begin
+      u_cmd.push(mk_load(j % 2, 3, 3, 1'b0, 16, x + 64'h10_0000 + 64'(j * 256)), 0);
+    end
+    wait_core(40);
+    expect_status(4'b0011, 4'b0011, "backpressure B1 (load held on a store)");
+    refuse_window(500, 0, "B1 load held");
+    u_exe.stall_exs = '0;
+    wait_quiet(40000);
+
+    // B2, mdaq_issue without room: 24 stores on disjoint ranges while
+    // execution withholds store data; 16 store descriptors fill every lane.
+    x = 64'h0000_6100_0000;
+    u_exe.stall_exs = '1;
+    for (int j = 0; j < 24; j++) begin
+      u_cmd.push(mk_store(3, 16, x + 64'(j * 4096)), 0);
+    end
+    wait_core(60);
+    refuse_window(200, 0, "B2 descriptor limit");
+    u_exe.stall_exs = '0;
+    wait_quiet(20000);
+
+    // B3, a full range table: 16 loads on each stream while execution
+    // takes no load element, then 8 stores.
+    x = 64'h0000_6200_0000;
+    u_exe.stall_exl[0] = 1'b1;
+    u_exe.stall_exl[1] = 1'b1;
+    for (int j = 0; j < 32; j++) begin
+      u_cmd.push(mk_load(j / 16, 3, 3, 1'b0, 16, x + 64'(j * 4096)), 0);
+    end
+    for (int j = 0; j < 8; j++) begin
+      u_cmd.push(mk_store(3, 16, x + 64'h10_0000 + 64'(j * 4096)), 0);
+    end
+    wait_core(200);
+    expect_status(4'b0101, 4'b0101, "backpressure B3 (range table full)");
+    refuse_window(200, 0, "B3 range table full");
+    u_exe.stall_exl[0] = 1'b0;
+    u_exe.stall_exl[1] = 1'b0;
+    wait_quiet(20000);
+
+    // B4, CTRL.cmd_enable written 0 while commands are taken back to back.
+    x = 64'h0000_6300_0000;
+    for (int j = 0; j < 200; j++) begin
+      u_cmd.push(mk_load(j % 2, 3, 3, 1'b0, 16, x + 64'(j * 256)), 0);
+    end
+    wait_core(20);
+    ahb_write(R_CTRL, 32'h0, resp);
+    rm.cmd_enable = 1'b0;
+    wait_core(20);
+    refuse_window(200, 0, "B4 cmd_enable 0");
+    if (u_cmd.size() == 0) begin
+      fail("backpressure B4: every command was taken before cmd_enable fell");
+    end
+    ahb_write(R_CTRL, 32'h1, resp);
+    rm.cmd_enable = 1'b1;
+    final_checks();
+  endtask
+
   task automatic expect_error(input bit [31:0] addr, input bit wr, input bit [2:0] size, input string what);
     u_ahb.add(1'b1, 2'b10, addr, wr, size, 32'hFFFF_FFFF);
     u_ahb.run();
@@ -2184,6 +2266,7 @@
       "reset_both": run_reset(3);
       "ahb": run_ahb();
       "credit": run_credit();
+      "backpressure": run_backpressure();
       default: fail($sformatf("no run named %s", test));
     endcase
     finish_run();
