// Bench of the partition mdaq_lane, one instance. Written from
// doc/interface.rst (sections 2, 6, 7, 8 and 12); the runs are those of
// designs/mdaq_lane.json, each chosen by +test=NAME (and +seed=N):
//
//   workload   both load streams and stores, 256-element 64-bit operations
//              back to back, execution always ready; FIGURE ld_rate and
//              st_rate over a steady window of 1,200 cycles.
//   idle       clock running, reset done, no descriptor: nothing moves at
//              the ports for 3,000 cycles.
//   partial    one load stream at a quarter of its rate, no stores.
//   random     random operations of every width, offset and length, null
//              operations, back-pressure on every port, a stray return beat,
//              and a reset in mid-traffic, on lanes 0, 7 and 3 in turn.
//   directed   the aligner's start from its second row register, the rate
//              of each stream, the complete flag of every SDQ row (lane 7)
//              and the completion of a store at its last row.
//
// The bench acts as the top (mdaq_tb_lane_issue: alc_ descriptors, alc_perm,
// credit pools from rel_, return credits) and as memory and execution
// (mdaq_tb_mem, mdaq_tb_exe, each with one lane). The reference model
// (mdaq_ref_pkg) predicts every exl_ beat and drn_ row of the lane; the evt_
// pulses are counted and compared with the port events. Inputs change at the
// falling edge of clk_core and outputs are sampled at the rising edge.
module mdaq_lane_tb;

  import mdaq_ref_pkg::*;

  localparam int RST_MIN = 32;

  real        period_ns = 0.7407;
  logic       clk_core = 1'b0;
  logic       rst_core_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(0.1);
    forever begin
      #(period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  always @(negedge clk_core) begin
    cyc++;
  end

  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [2:0]   cfg_lane = 3'd0;
  logic         alc_valid;
  logic [1:0]   alc_queue;
  logic [6:0]   alc_first;
  logic [5:0]   alc_rows;
  logic [3:0]   alc_off;
  logic [1:0]   alc_eew;
  logic [1:0]   alc_sew;
  logic         alc_sext;
  logic [8:0]   alc_vl;
  logic         alc_null;
  logic         alc_perm;
  logic [7:0]   rel_rows_ldq0;
  logic [7:0]   rel_rows_ldq1;
  logic [7:0]   rel_rows_sdq;
  logic [5:0]   rel_desc_ldq0;
  logic [5:0]   rel_desc_ldq1;
  logic [5:0]   rel_desc_sdq;
  logic         evt_ret0;
  logic         evt_ret1;
  logic         evt_exl0;
  logic         evt_exl1;
  logic         evt_exs;
  logic         evt_drn;
  logic         evt_proto;
  logic         ret0_valid;
  logic [6:0]   ret0_slot;
  logic [127:0] ret0_data;
  logic         ret1_valid;
  logic [6:0]   ret1_slot;
  logic [127:0] ret1_data;
  logic         drn_valid;
  logic [6:0]   drn_slot;
  logic [127:0] drn_data;
  logic [15:0]  drn_mask;
  logic         drn_credit;
  logic         drn_rst;
  logic         exl0_valid;
  logic         exl0_ready;
  logic [127:0] exl0_data;
  logic         exl0_last;
  logic         exl1_valid;
  logic         exl1_ready;
  logic [127:0] exl1_data;
  logic         exl1_last;
  logic         exs_valid;
  logic         exs_ready;
  logic [127:0] exs_data;
  logic [15:0]  exs_mask;
  logic         req_valid;
  logic         req_ready;
  logic [63:0]  req_data;
  logic         req_last;
  logic [7:0]   rcrd_cnt0;
  logic [7:0]   rcrd_cnt1;
  logic         rcrd_rst;

  mdaq_lane dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cfg_lane      (cfg_lane),
    .alc_valid     (alc_valid),
    .alc_queue     (alc_queue),
    .alc_first     (alc_first),
    .alc_rows      (alc_rows),
    .alc_off       (alc_off),
    .alc_eew       (alc_eew),
    .alc_sew       (alc_sew),
    .alc_sext      (alc_sext),
    .alc_vl        (alc_vl),
    .alc_null      (alc_null),
    .alc_perm      (alc_perm),
    .rel_rows_ldq0 (rel_rows_ldq0),
    .rel_rows_ldq1 (rel_rows_ldq1),
    .rel_rows_sdq  (rel_rows_sdq),
    .rel_desc_ldq0 (rel_desc_ldq0),
    .rel_desc_ldq1 (rel_desc_ldq1),
    .rel_desc_sdq  (rel_desc_sdq),
    .evt_ret0      (evt_ret0),
    .evt_ret1      (evt_ret1),
    .evt_exl0      (evt_exl0),
    .evt_exl1      (evt_exl1),
    .evt_exs       (evt_exs),
    .evt_drn       (evt_drn),
    .evt_proto     (evt_proto),
    .ret0_valid    (ret0_valid),
    .ret0_slot     (ret0_slot),
    .ret0_data     (ret0_data),
    .ret1_valid    (ret1_valid),
    .ret1_slot     (ret1_slot),
    .ret1_data     (ret1_data),
    .drn_valid     (drn_valid),
    .drn_slot      (drn_slot),
    .drn_data      (drn_data),
    .drn_mask      (drn_mask),
    .drn_credit    (drn_credit),
    .drn_rst       (drn_rst),
    .exl0_valid    (exl0_valid),
    .exl0_ready    (exl0_ready),
    .exl0_data     (exl0_data),
    .exl0_last     (exl0_last),
    .exl1_valid    (exl1_valid),
    .exl1_ready    (exl1_ready),
    .exl1_data     (exl1_data),
    .exl1_last     (exl1_last),
    .exs_valid     (exs_valid),
    .exs_ready     (exs_ready),
    .exs_data      (exs_data),
    .exs_mask      (exs_mask)
  );

  mdaq_tb_lane_issue u_iss (
    .clk           (clk_core),
    .lane_rst_n    (rst_core_n),
    .alc_valid     (alc_valid),
    .alc_queue     (alc_queue),
    .alc_first     (alc_first),
    .alc_rows      (alc_rows),
    .alc_off       (alc_off),
    .alc_eew       (alc_eew),
    .alc_sew       (alc_sew),
    .alc_sext      (alc_sext),
    .alc_vl        (alc_vl),
    .alc_null      (alc_null),
    .alc_perm      (alc_perm),
    .rel_rows_ldq0 (rel_rows_ldq0),
    .rel_rows_ldq1 (rel_rows_ldq1),
    .rel_rows_sdq  (rel_rows_sdq),
    .rel_desc_ldq0 (rel_desc_ldq0),
    .rel_desc_ldq1 (rel_desc_ldq1),
    .rel_desc_sdq  (rel_desc_sdq),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .req_last      (req_last),
    .rcrd_cnt0     (rcrd_cnt0),
    .rcrd_cnt1     (rcrd_cnt1),
    .rcrd_rst      (rcrd_rst)
  );

  mdaq_tb_mem #(.NL(1), .LANE0(0)) u_mem (
    .clk        (clk_core),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_data),
    .req_last   (req_last),
    .ret0_valid (ret0_valid),
    .ret0_slot  (ret0_slot),
    .ret0_data  (ret0_data),
    .ret1_valid (ret1_valid),
    .ret1_slot  (ret1_slot),
    .ret1_data  (ret1_data),
    .rcrd_cnt0  (rcrd_cnt0),
    .rcrd_cnt1  (rcrd_cnt1),
    .rcrd_rst   (rcrd_rst),
    .drn_valid  (drn_valid),
    .drn_slot   (drn_slot),
    .drn_data   (drn_data),
    .drn_mask   (drn_mask),
    .drn_credit (drn_credit),
    .drn_rst    (drn_rst)
  );

  mdaq_tb_exe #(.NL(1), .LANE0(0)) u_exe (
    .clk        (clk_core),
    .exl0_valid (exl0_valid),
    .exl0_ready (exl0_ready),
    .exl0_data  (exl0_data),
    .exl0_last  (exl0_last),
    .exl1_valid (exl1_valid),
    .exl1_ready (exl1_ready),
    .exl1_data  (exl1_data),
    .exl1_last  (exl1_last),
    .exs_valid  (exs_valid),
    .exs_ready  (exs_ready),
    .exs_data   (exs_data),
    .exs_mask   (exs_mask)
  );

  // ---------------------------------------------------------------------
  // Run state and port checks.
  // ---------------------------------------------------------------------
  string  test = "workload";
  int     seed = 1;
  longint max_cycles = 40000;
  bit     judge = 1'b0;
  int     rst_edges = 0;
  int     n_resets = 0;
  // evt_ pulses counted since the last reset, and the port events seen in
  // the same edges: ret0 and ret1 beats (injected ones included), exl0, exl1
  // and exs transfers, drained rows.
  longint evt_n[7];
  longint port_n[7];
  longint inj_n[2] = '{0, 0};
  bit     idle_watch = 1'b0;
  logic [8+3*8+3*6+7+1+7+128+16+1+2*130+1-1:0] idle_ref;
  longint idle_moves = 0;

  function automatic void evt_restart();
    for (int j = 0; j < 7; j++) begin
      evt_n[j] = 0;
      port_n[j] = 0;
    end
  endfunction

  // In reset, from the third edge: no valid, no ready, drn_rst 1, no event.
  // Out of reset: every evt_ pulse follows a port event.
  always @(posedge clk_core) begin
    logic [6:0] ev;
    ev = {evt_proto, evt_drn, evt_exs, evt_exl1, evt_exl0, evt_ret1, evt_ret0};
    if (!rst_core_n) begin
      rst_edges++;
      if (judge && rst_edges >= 3) begin
        if (exs_ready !== 1'b0 || exl0_valid !== 1'b0 || exl1_valid !== 1'b0 || drn_valid !== 1'b0 || drn_rst !== 1'b1) begin
          fail($sformatf("reset: exs_ready %b exl0_valid %b exl1_valid %b drn_valid %b drn_rst %b in reset",
                         exs_ready, exl0_valid, exl1_valid, drn_valid, drn_rst));
        end
        if (ev !== 7'h0) begin
          fail($sformatf("reset: evt_ pulses %b in reset", ev));
        end
      end
    end else begin
      rst_edges = 0;
      if (judge) begin
        logic [6:0] pe;
        pe = {ret0_valid | ret1_valid, drn_valid, exs_valid & exs_ready, exl1_valid & exl1_ready,
              exl0_valid & exl0_ready, ret1_valid, ret0_valid};
        // An evt_ pulse leaves a flop, in the cycle of its event or later:
        // never more pulses than events so far. A dropped beat (evt_proto)
        // is one of the return beats.
        for (int j = 0; j < 7; j++) begin
          if (j == 6) begin
            port_n[6] += longint'(ret0_valid) + longint'(ret1_valid);
          end else if (pe[j]) begin
            port_n[j]++;
          end
          if (ev[j]) begin
            evt_n[j]++;
          end
          if (evt_n[j] > port_n[j]) begin
            fail($sformatf("evt: pulse %0d counted %0d events, the ports showed %0d", j, evt_n[j], port_n[j]));
            port_n[j] = evt_n[j];
          end
        end
      end
    end
  end

  always @(posedge clk_core) begin
    logic [$bits(idle_ref)-1:0] now_v;
    now_v = {scan_out, rel_rows_ldq0, rel_rows_ldq1, rel_rows_sdq, rel_desc_ldq0, rel_desc_ldq1, rel_desc_sdq,
             evt_ret0, evt_ret1, evt_exl0, evt_exl1, evt_exs, evt_drn, evt_proto, drn_valid, drn_slot, drn_data,
             drn_mask, drn_rst, exl0_valid, exl0_data, exl0_last, exl1_valid, exl1_data, exl1_last, exs_ready};
    if (idle_watch && now_v !== idle_ref) begin
      idle_moves++;
      if (idle_moves <= 3) begin
        fail($sformatf("idle: an output of the lane changed (bits %0d)", $countones(now_v ^ idle_ref)));
      end
    end
    idle_ref = now_v;
  end

  // ---------------------------------------------------------------------
  // Tasks and functions used by the runs.
  // ---------------------------------------------------------------------
  task automatic wait_core(input int n);
    repeat (n) @(posedge clk_core);
  endtask

  function automatic void set_active(input bit a);
    u_iss.active = a;
    u_mem.active = a;
    u_exe.active = a;
  endfunction

  // O6 is checked on lane 0 only: there every row of a run is used and
  // released as execution takes its beats. Another lane releases the rows
  // it does not use one per cycle as it passes them, a time that
  // interface.rst does not bound, while the model counts them consumed at
  // once.
  function automatic void set_lane(input int lane);
    u_mem.chk_o6 = (lane == 0);
    cfg_lane = 3'(lane);
    u_mem.lane_base = lane;
    u_exe.lane_base = lane;
    rm.lane_lo = lane;
    rm.lane_hi = lane;
  endfunction

  // The lane's reset: synchronous, RST_MIN cycles, applied at a falling
  // edge. cfg_lane may change while it is asserted.
  task automatic lane_reset(input int lane);
    n_resets++;
    u_mem.rst_window = 1'b1;
    u_exe.rst_window = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    wait_core(RST_MIN);
    set_lane(lane);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rm.reset_core();
    rm.mem.copy_from(u_mem.img);
    u_exe.flush();
    evt_restart();
    wait_core(40);
    u_mem.rst_window = 1'b0;
    u_exe.rst_window = 1'b0;
  endtask

  task automatic first_reset();
    #(0.2);
    rst_core_n = 1'b0;
    wait_core(3);
    judge = 1'b1;
    set_active(1'b1);
    u_mem.rst_window = 1'b1;
    u_exe.rst_window = 1'b1;
    wait_core(RST_MIN - 3);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rm.reset_core();
    evt_restart();
    wait_core(8);
    u_mem.rst_window = 1'b0;
    u_exe.rst_window = 1'b0;
  endtask

  task automatic wait_quiet(input int limit);
    int n;
    n = 0;
    while ((u_iss.size() != 0 || rm.pending() != 0 || !u_mem.quiet()) && n < limit) begin
      @(posedge clk_core);
      n++;
    end
    if (n >= limit) begin
      fail($sformatf("hang: still busy after %0d cycles: %0d commands queued, %0d items expected, memory quiet %0d",
                     limit, u_iss.size(), rm.pending(), u_mem.quiet()));
      for (int i = 0; i < LANES; i++) begin
        if (rm.keep(i)) begin
          $display("NOTE: lane %0d expects exl0 %0d exl1 %0d drn %0d, exs beats to send %0d",
                   i, rm.exl_q[i][0].size(), rm.exl_q[i][1].size(), rm.drn_q[i].size(), rm.exs_q[i].size());
        end
      end
    end
    wait_core(48);
  endtask

  // Quiet point: every allocated row and descriptor released, every evt_
  // pulse matching a port event, memory image equal to the model's.
  task automatic final_checks();
    wait_quiet(20000);
    for (int j = 0; j < 3; j++) begin
      if (u_iss.rel_rows[j] != u_iss.alloc_rows[j] || u_iss.rel_desc[j] != u_iss.alloc_desc[j]) begin
        fail($sformatf("rel: queue %0d released %0d of %0d rows and %0d of %0d descriptors at the end",
                       j, u_iss.rel_rows[j], u_iss.alloc_rows[j], u_iss.rel_desc[j], u_iss.alloc_desc[j]));
      end
    end
    // At the end: every landed beat, transfer and row pulsed once, and every
    // injected beat counted as dropped.
    begin
      longint want[7];
      want[0] = port_n[0] - inj_n[0];
      want[1] = port_n[1] - inj_n[1];
      want[2] = port_n[2];
      want[3] = port_n[3];
      want[4] = port_n[4];
      want[5] = port_n[5];
      want[6] = inj_n[0] + inj_n[1];
      for (int j = 0; j < 7; j++) begin
        if (evt_n[j] != want[j]) begin
          fail($sformatf("evt: pulse %0d counted %0d events, expected %0d", j, evt_n[j], want[j]));
        end
      end
    end
    if (u_mem.compare_image(rm.mem) != 0) begin
      fail("memory image differs from the model");
    end
  endtask

  task automatic finish_run();
    $display("SUMMARY: test %s seed %0d: %0d clk_core cycles, %0d commands, %0d return beats, %0d exl beats (%0d and %0d cycles held back), %0d exs beats, %0d rows drained, %0d resets, %0d errors",
             test, seed, cyc, u_iss.taken, u_mem.ret_beats, u_exe.exl_beats[0] + u_exe.exl_beats[1],
             stall_n[0], stall_n[1], u_exe.exs_beats, u_mem.drn_rows, n_resets, n_errors);
    if (n_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", n_errors);
    end
    $finish;
  endtask

  function automatic int rnd_vl();
    int p;
    p = rnd_range(0, 99);
    if (p < 40) begin
      return rnd_range(1, 16);
    end else if (p < 70) begin
      return rnd_range(17, 96);
    end else if (p < 90) begin
      return rnd_range(97, 255);
    end
    return 256;
  endfunction

  // Commands on fresh addresses only: the lane bench has no hazard check.
  longint unsigned next_addr = 64'h0000_0100_0000;

  function automatic bit [127:0] rnd_cmd(input int store_pct, input int null_pct);
    int eew;
    int vl;
    longint unsigned base;
    cmd_t c;
    eew = rnd_range(0, 3);
    vl = rnd_vl();
    base = next_addr + longint'(rnd_range(0, 15) & ~((1 << eew) - 1));
    next_addr += 64'h1000;
    if (rnd_pct(store_pct)) begin
      c = mk_store(eew, vl, base);
    end else begin
      c = mk_load(rnd_range(0, 1), eew, rnd_range(eew, 3), rnd_pct(50), vl, base);
    end
    if (rnd_pct(null_pct)) begin
      case (rnd_range(0, 3))
        0: c.resv = 64'h1;
        1: c.vl = 9'd0;
        2: begin
          c.base = c.base | 48'h1;
          c.eew = 2'd3;
          if (!c.kind) begin
            c.sew = 2'd3;
          end
        end
        default: begin
          if (c.kind) begin
            c.sext = 1'b1;
          end else begin
            c.eew = 2'd2;
            c.sew = 2'd1;
          end
        end
      endcase
    end
    return c;
  endfunction

  // ---------------------------------------------------------------------
  // Runs.
  // ---------------------------------------------------------------------
  task automatic run_workload();
    longint b0;
    longint s0;
    int nops;
    int window;
    nops = 110;
    window = 1200;
    u_exe.lat_chk = 1'b1;
    u_mem.rows_in_order = 1'b1;
    for (int j = 0; j < nops; j++) begin
      u_iss.push(mk_load(0, 3, 3, 1'b0, 256, 64'h0000_1000_0000 + 64'((j % 32) * 2048)), 0);
      u_iss.push(mk_load(1, 3, 3, 1'b0, 256, 64'h0000_2000_0000 + 64'((j % 32) * 2048)), 0);
      u_iss.push(mk_store(3, 256, 64'h0000_3000_0000 + 64'(j * 2048)), 0);
    end
    wait_core(400);
    $display("FIGURE steady_from_ns %0.1f", $realtime);
    b0 = u_mem.ret_beats;
    s0 = u_exe.exs_beats;
    wait_core(window);
    $display("FIGURE steady_to_ns %0.1f", $realtime);
    if (u_iss.size() == 0) begin
      fail("workload: the commands ran out before the end of the steady window");
    end
    $display("FIGURE ld_rate %0.3f", real'(u_mem.ret_beats - b0) / real'(window));
    $display("FIGURE st_rate %0.3f", real'(u_exe.exs_beats - s0) / real'(window));
    final_checks();
    $display("FIGURE ret_to_exl_max_cycles %0d", rm.lat_max_seen);
  endtask

  task automatic run_idle();
    wait_core(200);
    idle_watch = 1'b1;
    wait_core(3000);
    idle_watch = 1'b0;
    $display("FIGURE idle_port_changes %0d", idle_moves);
    final_checks();
  endtask

  task automatic run_partial();
    longint b0;
    u_exe.lat_chk = 1'b1;
    for (int j = 0; j < 44; j++) begin
      u_iss.push(mk_load(0, 3, 3, 1'b0, 256, 64'h0000_1000_0000 + 64'((j % 16) * 2048)), (j == 0) ? 0 : 63);
    end
    wait_core(300);
    b0 = u_mem.ret_beats_s[0];
    wait_core(2048);
    $display("FIGURE partial_ld_rate %0.3f", real'(u_mem.ret_beats_s[0] - b0) / 2048.0);
    if (u_mem.ret_beats_s[1] != 0 || u_exe.exs_beats != 0 || u_mem.drn_rows != 0) begin
      fail("partial: a port of stream 1 or of the store path moved");
    end
    final_checks();
  endtask

  // Back-pressure of the random run: new settings every 200 cycles.
  bit shake = 1'b0;
  // Cycles in which exl0_ and exl1_ offered a beat that execution did not
  // take (the SUMMARY line prints them).
  longint stall_n[2] = '{0, 0};

  always @(posedge clk_core) begin
    if (judge && rst_core_n && exl0_valid && !exl0_ready) begin
      stall_n[0]++;
    end
    if (judge && rst_core_n && exl1_valid && !exl1_ready) begin
      stall_n[1]++;
    end
  end

  always @(posedge clk_core) begin
    if (shake && cyc % 200 == 0) begin
      for (int s = 0; s < 2; s++) begin
        int sel;
        sel = rnd_range(0, 9);
        u_exe.exl_ready_pct[s] = (sel < 4) ? 100 : (sel < 7) ? 60 : (sel < 9) ? 25 : 0;
      end
      u_exe.exs_valid_pct = rnd_range(40, 100);
      u_mem.req_ready_pct = rnd_range(40, 100);
      u_mem.drn_credit_pct = rnd_range(20, 100);
      u_mem.drn_credit_max = rnd_range(1, 16);
      u_mem.oldest_first = rnd_pct(50);
      u_mem.lat_min = rnd_pct(20) ? 0 : 20;
      u_mem.lat_max = (u_mem.lat_min == 0) ? 3 : 100;
      u_iss.idle_pct = rnd_range(0, 60);
      rm.mask_pct = rnd_range(0, 40);
    end
  end

  task automatic run_random();
    int lanes[3];
    lanes = '{0, 7, 3};
    noise = 1'b1;
    u_mem.snap_pct = 50;
    shake = 1'b1;
    for (int ph = 0; ph < 3; ph++) begin
      if (ph > 0) begin
        // Mid-traffic reset, then the next lane index.
        for (int j = 0; j < 30; j++) begin
          u_iss.push(rnd_cmd(35, 5), 0);
        end
        wait_core(300);
        lane_reset(lanes[ph]);
        u_iss.q.delete();
        u_iss.gap_q.delete();
      end
      for (int j = 0; j < 400; j++) begin
        u_iss.push(rnd_cmd(35, 5), 0);
      end
      wait_quiet(20000);
      // Descriptor entries full: one-row loads with execution stalled.
      u_exe.stall_exl[1] = 1'b1;
      for (int j = 0; j < 24; j++) begin
        // Eight elements of 8 bits in this lane: one row.
        u_iss.push(mk_load(1, 0, rnd_range(0, 3), rnd_pct(50), int'(cfg_lane) * NEL + 8, next_addr), 0);
        next_addr += 64'h100;
      end
      wait_core(300);
      if (u_iss.size() == 0) begin
        fail("random: all 24 one-row loads were sent with execution stalled; the descriptor credits allow 16");
      end
      u_exe.stall_exl[1] = 1'b0;
      wait_quiet(20000);
    end
    shake = 1'b0;
    // Drain credits scarce: memory grants one at a time, at random; stores
    // of whole rows must wait for each.
    u_mem.drn_credit_max = 1;
    u_mem.drn_credit_pct = 25;
    u_exe.exs_valid_pct = 100;
    for (int j = 0; j < 12; j++) begin
      u_iss.push(mk_store(3, 256, next_addr), 0);
      next_addr += 64'h1000;
    end
    wait_quiet(20000);
    u_mem.drn_credit_max = 16;
    u_mem.drn_credit_pct = 100;
    // A stray return beat: dropped and counted on evt_proto.
    u_mem.inject(0, 1, 77, 128'h5);
    inj_n[1]++;
    wait_core(20);
    final_checks();
  endtask

  // ---------------------------------------------------------------------
  // Directed run (bench checks block).
  // ---------------------------------------------------------------------

  // D1: a load whose first row waits in the aligner's second row register
  // (hi) because execution holds the load before it: the load before it
  // has three rows of one beat each, so that with execution stalled two
  // beats wait at the port, its third row waits in lo and the next load's
  // first row in hi. For each stream, each load of 1 to 16 bytes in the
  // lane, once with sew = eew and once with a random sew, every element is
  // checked (section 7).
  task automatic d_hi_start();
    u_mem.lat_min = 0;
    u_mem.lat_max = 3;
    for (int s = 0; s < 2; s++) begin
      for (int n = 1; n <= 32; n++) begin
        int eew;
        int nb;
        int sew;
        nb = (n - 1) % 16 + 1;
        eew = (nb % 8 == 0) ? 3 : (nb % 4 == 0) ? 2 : (nb % 2 == 0) ? 1 : 0;
        sew = (n <= 16) ? eew : rnd_range(eew, 3);
        u_exe.stall_exl[s] = 1'b1;
        u_iss.push(mk_load(s, 3, 3, rnd_pct(50), 6, next_addr), 0);
        next_addr += 64'h100;
        // nb bytes in the lane: nb >> eew elements of eew.
        u_iss.push(mk_load(s, eew, sew, rnd_pct(50), nb >> eew, next_addr), 0);
        next_addr += 64'h100;
        wait_core(40);
        u_exe.stall_exl[s] = 1'b0;
        wait_quiet(2000);
      end
    end
  endtask

  // D2: rate of one stream (requirement 1): a 256-element 64-bit load,
  // aligned and at byte offset 8, with memory sending its rows back to back:
  // the lane's 16 beats leave in 16 consecutive cycles. Then both streams at
  // once.
  task automatic d_rate();
    u_mem.b2b = 1'b1;
    for (int v = 0; v < 5; v++) begin
      int s;
      int off;
      s = v % 2;
      off = (v / 2 == 1) ? 8 : 0;
      u_exe.clear_times();
      if (v == 4) begin
        u_iss.push(mk_load(0, 3, 3, 1'b0, 256, next_addr + 64'd8), 0);
        u_iss.push(mk_load(1, 3, 3, 1'b0, 256, next_addr + 64'h1000 + 64'd8), 0);
      end else begin
        u_iss.push(mk_load(s, 3, 3, 1'b0, 256, next_addr + 64'(off)), 0);
      end
      next_addr += 64'h2000;
      wait_quiet(3000);
      for (int t = 0; t < 2; t++) begin
        longint c;
        if (v < 4 && t != s) begin
          continue;
        end
        c = u_exe.exl_last_t[0][t] - u_exe.exl_first[0][t] + 1;
        if (u_exe.exl_first[0][t] < 0 || c != 16) begin
          fail($sformatf("directed D2.%0d: stream %0d gave its 16 beats over %0d cycles, expected 16", v, t, c));
        end
      end
    end
    u_mem.b2b = 1'b0;
  endtask

  // D3: the complete flag of every SDQ row (section 8). On lane 7, stores of
  // 240 elements of 8 bits (16 bytes in lane 7) use one row of a two-row
  // run, so the row after
  // each used row is never sent. Each pass of 64 such stores covers the 128
  // rows once; the next pass reuses them with store beats 12 cycles apart,
  // so the drain head reaches each row before its beat: a row must not leave
  // before it is written. Even rows first, then, after one three-row run,
  // odd rows.
  task automatic d_sdq_rows();
    lane_reset(7);
    u_mem.lat_min = 0;
    u_mem.lat_max = 3;
    // Every element written, so every row has bytes to compare.
    rm.mask_pct = 0;
    for (int ph = 0; ph < 2; ph++) begin
      if (ph == 1) begin
        u_iss.push(mk_store(0, 225, next_addr + 64'd1), 0);
        next_addr += 64'h1000;
        wait_quiet(4000);
      end
      for (int pass = 0; pass < 2; pass++) begin
        u_exe.exs_gap = (pass == 1) ? 12 : 0;
        // The first beat of the pass comes late as well.
        u_exe.gap_left[0] = (pass == 1) ? 40 : 0;
        for (int j = 0; j < 64; j++) begin
          u_iss.push(mk_store(0, 240, next_addr), 0);
          next_addr += 64'h400;
        end
        wait_quiet(8000);
      end
    end
    u_exe.exs_gap = 0;
    rm.mask_pct = 10;
  endtask

  // D4: a store completes when its last row is sent (section 12): with the
  // next store's beats held back, rel_desc_sdq counts the first store within
  // 16 cycles of its row on drn_.
  task automatic d_st_done();
    for (int v = 0; v < 4; v++) begin
      longint d0;
      longint r0;
      int n;
      wait_quiet(4000);
      d0 = u_mem.drn_rows;
      r0 = u_iss.rel_desc[2];
      u_exe.exs_allow[0] = 1;
      // Two elements of 64 bits in this lane (one row), then four of the
      // next store.
      u_iss.push(mk_store(3, int'(cfg_lane) * NEL + 2, next_addr), 0);
      u_iss.push(mk_store(v % 4, int'(cfg_lane) * NEL + 4, next_addr + 64'h1000), 0);
      next_addr += 64'h2000;
      n = 0;
      while (u_mem.drn_rows == d0 && n < 400) begin
        @(posedge clk_core);
        n++;
      end
      wait_core(16);
      if (u_mem.drn_rows == d0 || u_iss.rel_desc[2] != r0 + 1) begin
        fail($sformatf("directed D4.%0d: %0d rows drained, %0d stores completed; expected the first store complete 16 cycles after its row",
                       v, u_mem.drn_rows - d0, u_iss.rel_desc[2] - r0));
      end
      u_exe.exs_allow[0] = -1;
    end
    wait_quiet(4000);
  endtask

  task automatic run_directed();
    d_hi_start();
    d_rate();
    d_st_done();
    d_sdq_rows();
    d_st_done();
    final_checks();
  endtask

  // ---------------------------------------------------------------------
  // End of the directed run (bench checks block).
  // ---------------------------------------------------------------------

  // ---------------------------------------------------------------------
  // Main.
  // ---------------------------------------------------------------------
  initial begin
    $assertoff;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    rng_seed(longint'(seed) * 1000003 + longint'(test.len()) * 7919 + longint'(test.getc(0)) + 17);
    rm = new(0, 0);
    if (check_distribution() != 0) begin
      fail("model: element distribution check for 4, 6 and 8 lanes failed");
    end
    set_lane(0);
    $display("NOTE: test %s seed %0d, lane %0d, %0d elements per lane, clk_core period %0.4f ns",
             test, seed, cfg_lane, NEL, period_ns);
    first_reset();
    $asserton;
    case (test)
      "workload": run_workload();
      "idle": run_idle();
      "partial": run_partial();
      "random": run_random();
      "directed": run_directed();
      default: fail($sformatf("no run named %s", test));
    endcase
    finish_run();
  end

  initial begin
    void'($value$plusargs("max_cycles=%d", max_cycles));
    wait (cyc >= max_cycles);
    fail($sformatf("watchdog: run not finished after %0d clk_core cycles", max_cycles));
    finish_run();
  end

endmodule
