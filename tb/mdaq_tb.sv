// Bench of mdaq_top. Written from doc/interface.rst; the runs are those of
// designs/mdaq_top.json, each chosen by +test=NAME (and +seed=N):
//
//   workload   both load streams and stores on all lanes, 256-element 64-bit
//              operations back to back on disjoint regions, execution always
//              ready; FIGURE ld_rate and st_rate over a steady window of
//              1,200 cycles.
//   idle       clock running, reset done, no command: nothing moves at the
//              ports for 3,000 cycles.
//   partial    one load stream at a quarter of its rate, no stores.
//   vload256   one 256-element 64-bit load, aligned base, stream 0, memory
//              returning back to back at its minimum latency;
//              FIGURE vload256_cycles.
//   hazard     store-to-load, store-to-store (across lanes) and load-to-store
//              overlaps, the one-cycle visibility, the top of the address
//              space, every malformed code; every entry of the range table
//              as a store entry and as a load entry (H8).
//   random     random operations, back-pressure on every port, full
//              descriptor credits, rows and range table, minimum latency.
//   reset_core, reset_fab, reset_both
//              each reset alone and both together in mid-traffic, at the
//              minimum lengths of section 10, in each cycle of a register
//              transfer between the clocks, with an access in the first
//              cycle after each reset; traffic checked to the last element;
//              for the core resets, dropped return beats at each of the
//              edges around the reset's fall, and every counter read as 0
//              right after it.
//   ahb        every register and every response of section 9.
//   credit     each queue filled to its 128 rows while one lane keeps every
//              row, for every lane and both load streams, across the
//              128-row and 256-count wraps: all fitting operations issue
//              (a load queue allocates up to 224 rows ahead of the
//              releases), the next waits, and the return credits are exact.
//
// Every run starts with a reset at the minimum lengths, from whatever state
// the simulator gives (tests/run_bench.sh starts Verilator from random
// two-state values), and judges no output before that reset has acted. The
// reference model is mdaq_ref_pkg; the components are mdaq_tb_cmd (command
// source), mdaq_tb_mem (memory), mdaq_tb_exe (execution) and mdaq_tb_ahb
// (AHB-Lite master). Inputs change at the falling edge of their clock and
// outputs are sampled at the rising edge.
module mdaq_tb;

  import mdaq_ref_pkg::*;

  localparam int L = mdaq_pkg::LANES;
  localparam int NSCAN = L * 8 + 5;

  // Minimum reset lengths (interface.rst section 10).
  localparam int RST_CORE_MIN = 32;
  localparam int RST_FAB_MIN = 8;

  // ---------------------------------------------------------------------
  // Clocks.
  // ---------------------------------------------------------------------
  real         period_ns = 0.7407;
  real         fab_period_ns = 2.5;
  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  // Both resets start high and fall at 0.2 ns, before the first clock edge,
  // so that their asynchronous assertion is an event.
  logic        rst_core_n = 1'b1;
  logic        rst_fab_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(0.1);
    forever begin
      #(period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    #(0.37);
    forever begin
      #(fab_period_ns / 2.0) clk_fab = ~clk_fab;
    end
  end

  always @(negedge clk_core) begin
    cyc++;
  end

  always @(negedge clk_fab) begin
    fcyc++;
  end

  // ---------------------------------------------------------------------
  // Ports.
  // ---------------------------------------------------------------------
  logic               scan_en = 1'b0;
  logic               scan_mode = 1'b0;
  logic [NSCAN-1:0]   scan_in = '0;
  logic [NSCAN-1:0]   scan_out;
  logic               cmd_valid;
  logic               cmd_ready;
  logic [127:0]       cmd_data;
  logic               req_valid;
  logic               req_ready;
  logic [63:0]        req_data;
  logic               req_last;
  logic [L-1:0]       ret0_valid;
  logic [7*L-1:0]     ret0_slot;
  logic [128*L-1:0]   ret0_data;
  logic [L-1:0]       ret1_valid;
  logic [7*L-1:0]     ret1_slot;
  logic [128*L-1:0]   ret1_data;
  logic [7:0]         rcrd_cnt0;
  logic [7:0]         rcrd_cnt1;
  logic               rcrd_rst;
  logic [L-1:0]       exl0_valid;
  logic [L-1:0]       exl0_ready;
  logic [128*L-1:0]   exl0_data;
  logic [L-1:0]       exl0_last;
  logic [L-1:0]       exl1_valid;
  logic [L-1:0]       exl1_ready;
  logic [128*L-1:0]   exl1_data;
  logic [L-1:0]       exl1_last;
  logic [L-1:0]       exs_valid;
  logic [L-1:0]       exs_ready;
  logic [128*L-1:0]   exs_data;
  logic [16*L-1:0]    exs_mask;
  logic [L-1:0]       drn_valid;
  logic [7*L-1:0]     drn_slot;
  logic [128*L-1:0]   drn_data;
  logic [16*L-1:0]    drn_mask;
  logic [L-1:0]       drn_credit;
  logic [L-1:0]       drn_rst;
  logic               ahb_hsel;
  logic [31:0]        ahb_haddr;
  logic [1:0]         ahb_htrans;
  logic               ahb_hwrite;
  logic [2:0]         ahb_hsize;
  logic [2:0]         ahb_hburst;
  logic [3:0]         ahb_hprot;
  logic [31:0]        ahb_hwdata;
  logic               ahb_hready;
  logic               ahb_hreadyout;
  logic [31:0]        ahb_hrdata;
  logic               ahb_hresp;

  mdaq_top dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .req_last      (req_last),
    .ret0_valid    (ret0_valid),
    .ret0_slot     (ret0_slot),
    .ret0_data     (ret0_data),
    .ret1_valid    (ret1_valid),
    .ret1_slot     (ret1_slot),
    .ret1_data     (ret1_data),
    .rcrd_cnt0     (rcrd_cnt0),
    .rcrd_cnt1     (rcrd_cnt1),
    .rcrd_rst      (rcrd_rst),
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
    .exs_mask      (exs_mask),
    .drn_valid     (drn_valid),
    .drn_slot      (drn_slot),
    .drn_data      (drn_data),
    .drn_mask      (drn_mask),
    .drn_credit    (drn_credit),
    .drn_rst       (drn_rst),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  mdaq_tb_cmd u_cmd (
    .clk       (clk_core),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data)
  );

  mdaq_tb_mem #(.NL(L), .LANE0(0)) u_mem (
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

  mdaq_tb_exe #(.NL(L), .LANE0(0)) u_exe (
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

  mdaq_tb_ahb u_ahb (
    .clk       (clk_fab),
    .rst_n     (rst_fab_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // ---------------------------------------------------------------------
  // Run state.
  // ---------------------------------------------------------------------
  string  test = "workload";
  int     seed = 1;
  longint max_cycles = 40000;
  bit     judge = 1'b0;          // outputs are judged (reset has acted)
  int     core_rst_edges = 0;    // rising edges of clk_core since rst_core_n fell
  int     fab_rst_edges = 0;     // rising edges of clk_fab since rst_fab_n fell
  bit     idle_watch = 1'b0;
  localparam int IDLE_W = NSCAN + 414 * L + 117;
  logic [IDLE_W-1:0] idle_ref;
  longint idle_moves = 0;
  int     n_core_resets = 0;
  int     n_fab_resets = 0;

  // ---------------------------------------------------------------------
  // Reset checks (interface.rst sections 6, 8 and 10). While rst_core_n is
  // low: from the fourth rising edge, rcrd_rst is 1 (section 6: from the
  // third edge after the fall). From the 7th edge the ports accept and
  // grant nothing (section 10: within 6 clk_core cycles of the fall). While rst_fab_n is low, from the third clk_fab edge: hreadyout 1
  // and hresp 0.
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_rst_edges++;
      if (judge && core_rst_edges >= 4 && rcrd_rst !== 1'b1) begin
        fail($sformatf("reset: rcrd_rst is 0 at rising edge %0d after rst_core_n fell (1 from the third edge, section 6)",
                       core_rst_edges));
      end
      if (judge && core_rst_edges >= 7) begin
        if (cmd_ready !== 1'b0 || req_valid !== 1'b0) begin
          fail($sformatf("reset: cmd_ready %b req_valid %b while rst_core_n is low", cmd_ready, req_valid));
        end
        if (rcrd_cnt0 !== 8'd0 || rcrd_cnt1 !== 8'd0) begin
          fail("reset: a return credit granted while rst_core_n is low");
        end
        if (exs_ready !== '0 || exl0_valid !== '0 || exl1_valid !== '0 || drn_valid !== '0) begin
          fail($sformatf("reset: lane ports active while rst_core_n is low: exs_ready %h exl0_valid %h exl1_valid %h drn_valid %h",
                         exs_ready, exl0_valid, exl1_valid, drn_valid));
        end
        if (drn_rst !== '1) begin
          fail($sformatf("reset: drn_rst %h while rst_core_n is low", drn_rst));
        end
      end
    end else begin
      core_rst_edges = 0;
    end
  end

  always @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      fab_rst_edges++;
      if (judge && fab_rst_edges >= 3 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail($sformatf("reset: hreadyout %b hresp %b while rst_fab_n is low", ahb_hreadyout, ahb_hresp));
      end
    end else begin
      fab_rst_edges = 0;
    end
  end

  // Idle: every output of the DAQ keeps its value.
  always @(posedge clk_core) begin
    logic [IDLE_W-1:0] now_v;
    now_v = {scan_out, exl0_valid, exl0_data, exl0_last, exl1_valid, exl1_data, exl1_last,
             drn_valid, drn_slot, drn_data, drn_mask, rcrd_cnt0, rcrd_cnt1, rcrd_rst, req_valid, req_data,
             req_last, exs_ready, drn_rst, cmd_ready, ahb_hrdata, ahb_hreadyout};
    if (idle_watch && now_v !== idle_ref) begin
      idle_moves++;
      if (idle_moves <= 3) begin
        fail($sformatf("idle: an output of the DAQ changed (bits %0d)", $countones(now_v ^ idle_ref)));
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

  task automatic wait_fab(input int n);
    repeat (n) @(posedge clk_fab);
  endtask

  function automatic void set_active(input bit a);
    u_cmd.active = a;
    u_mem.active = a;
    u_exe.active = a;
  endfunction

  // The first reset of a run: both resets at their minimum lengths, from the
  // simulator's start state.
  task automatic first_reset();
    #(0.2);
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    fork
      begin
        wait_fab(RST_FAB_MIN);
        @(negedge clk_fab);
        rst_fab_n = 1'b1;
      end
      begin
        wait_core(3);
        judge = 1'b1;
        wait_core(14);
        set_active(1'b1);
        u_mem.rst_window = 1'b1;
        u_exe.rst_window = 1'b1;
        wait_core(RST_CORE_MIN - 17);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
    join
    rm.reset_core();
    rm.mem.copy_from(u_mem.img);
    wait_for_ready(400);
    u_mem.rst_window = 1'b0;
    u_exe.rst_window = 1'b0;
  endtask

  task automatic wait_for_ready(input int limit);
    int n;
    n = 0;
    while (cmd_ready !== 1'b1 && n < limit) begin
      @(posedge clk_core);
      n++;
    end
    if (cmd_ready !== 1'b1) begin
      fail($sformatf("reset: cmd_ready not high %0d cycles after rst_core_n rose", limit));
    end
  endtask

  // A core reset of `len` clk_core cycles, asserted at a falling edge of
  // clk_core. At its end the model and the execution side drop every
  // operation in flight, and the model takes the memory's image (rows
  // drained before the reset stay written).
  bit out_at_reset = 1'b0;

  task automatic core_reset(input int len);
    n_core_resets++;
    u_mem.rst_window = 1'b1;
    u_exe.rst_window = 1'b1;
    @(negedge clk_core);
    out_at_reset = outstanding();
    rst_core_n = 1'b0;
    wait_core(len);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rm.reset_core();
    rm.mem.copy_from(u_mem.img);
    u_exe.flush();
  endtask

  task automatic end_rst_window();
    wait_core(48);
    u_mem.rst_window = 1'b0;
    u_exe.rst_window = 1'b0;
  endtask

  task automatic fab_reset(input int len);
    n_fab_resets++;
    @(negedge clk_fab);
    rst_fab_n = 1'b0;
    wait_fab(len);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    rm.scratch = 32'h0;
  endtask

  // After rst_fab_n rises, the bench waits three clk_fab edges before the
  // first access: the two-flop synchronizer of section 10 and one register
  // stage behind it. Section 10 gives no number of cycles for the fabric
  // domain; the bench takes this one.
  task automatic fab_settle();
    wait_fab(3);
  endtask

  // Waits until no command is queued, nothing is expected at any port and
  // memory has nothing outstanding, then lets the release and credit
  // pipelines settle.
  task automatic wait_quiet(input int limit);
    int n;
    n = 0;
    while ((u_cmd.size() != 0 || rm.pending() != 0 || !u_mem.quiet()) && n < limit) begin
      @(posedge clk_core);
      n++;
    end
    if (n >= limit) begin
      fail($sformatf("hang: still busy after %0d cycles: %0d commands queued, %0d items expected, memory quiet %0d",
                     limit, u_cmd.size(), rm.pending(), u_mem.quiet()));
      dump_pending();
    end
    wait_core(64);
  endtask

  function automatic void dump_pending();
    $display("NOTE: request words expected %0d", rm.req_q.size());
    for (int i = 0; i < L; i++) begin
      $display("NOTE: lane %0d expects exl0 %0d exl1 %0d drn %0d, exs beats to send %0d, mem beats %0d %0d rows %0d",
               i, rm.exl_q[i][0].size(), rm.exl_q[i][1].size(), rm.drn_q[i].size(), rm.exs_q[i].size(),
               u_mem.elig[2*i].size(), u_mem.elig[2*i+1].size(), u_mem.dexp[i].size());
    end
    $display("NOTE: memory: %0d loads waiting, %0d loads and %0d stores pending, credits %0d %0d, allocated %0d %0d %0d",
             u_mem.waitq.size(), u_mem.ld_pend.size(), u_mem.st_pend.size(), u_mem.cred_tot[0], u_mem.cred_tot[1],
             u_mem.alloc_tot[0], u_mem.alloc_tot[1], u_mem.alloc_tot[2]);
    foreach (u_mem.ld_pend[j]) begin
      $display("NOTE: memory: load %0d has %0d beats to send", u_mem.ld_pend[j], u_mem.reqs[u_mem.ld_pend[j]].remaining);
    end
  endfunction

  task automatic ahb_read(input bit [11:0] off, output bit [31:0] d, output bit resp);
    u_ahb.read({20'h0, off}, d, resp);
  endtask

  task automatic ahb_write(input bit [11:0] off, input bit [31:0] d, output bit resp);
    u_ahb.write({20'h0, off}, d, resp);
  endtask

  // Reads a register and compares it with the model (at a quiet point).
  task automatic check_reg(input bit [11:0] off);
    bit [31:0] d;
    bit [31:0] exp;
    bit [31:0] mask;
    bit resp;
    ahb_read(off, d, resp);
    exp = rm.reg_value(off, mask);
    if (resp !== 1'b0) begin
      fail($sformatf("ahb: read of 0x%03h got ERROR", off));
    end else if ((d & mask) !== (exp & mask)) begin
      fail($sformatf("ahb: register 0x%03h reads 0x%08h, expected 0x%08h (bits 0x%08h)", off, d, exp, mask));
    end
  endtask

  task automatic check_all_regs();
    bit [11:0] offs[$];
    offs = '{R_ID, R_CONFIG, R_SCRATCH, R_FAB_STATUS, R_CTRL, R_STATUS, R_ERR_INFO, R_ERR_CMD,
             R_CNT_CMD, R_CNT_LOAD, R_CNT_STORE, R_CNT_MALFORMED, R_CNT_REQ, R_CNT_RET,
             R_CNT_EXL, R_CNT_EXS, R_CNT_DRN, R_CNT_PROTO};
    foreach (offs[j]) begin
      check_reg(offs[j]);
    end
  endtask

  // End of every run: quiet, registers, memory image.
  task automatic final_checks();
    wait_quiet(20000);
    check_all_regs();
    if (u_mem.compare_image(rm.mem) != 0) begin
      fail("memory image differs from the model");
    end
  endtask

  // O1 (design-review.md): stores of every eew, aligned and misaligned,
  // checked row by row on drn_. `need` makes a missing class a failure.
  function automatic void report_o1(input bit need);
    $display("CHECK O1: drained rows checked by eew 8/16/32/64 bits, aligned: %0d %0d %0d %0d, misaligned: %0d %0d %0d %0d; rows with an empty mask: %0d",
             rm.rows_checked[0][0], rm.rows_checked[1][0], rm.rows_checked[2][0], rm.rows_checked[3][0],
             rm.rows_checked[0][1], rm.rows_checked[1][1], rm.rows_checked[2][1], rm.rows_checked[3][1],
             rm.rows_empty_mask);
    if (need) begin
      for (int e = 0; e < 4; e++) begin
        if (rm.rows_checked[e][1] == 0) begin
          fail($sformatf("O1: no misaligned store of eew code %0d was drained and checked", e));
        end
      end
    end
  endfunction

  task automatic finish_run();
    if (u_mem.req_in_rst > 0) begin
      note($sformatf("req_valid was 1 in %0d cycles while rcrd_rst was 1", u_mem.req_in_rst));
    end
    $display("SUMMARY: test %s seed %0d: %0d clk_core cycles, %0d commands, %0d return beats, %0d exl beats (%0d and %0d lane-cycles held back), %0d exs beats, %0d rows drained, %0d core resets, %0d fabric resets, %0d errors",
             test, seed, cyc, u_cmd.taken, u_mem.ret_beats, u_exe.exl_beats[0] + u_exe.exl_beats[1],
             stall_n[0], stall_n[1], u_exe.exs_beats, u_mem.drn_rows, n_core_resets, n_fab_resets, n_errors);
    if (n_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", n_errors);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------
  // Command generators.
  // ---------------------------------------------------------------------
  function automatic int rnd_vl();
    int p;
    p = rnd_range(0, 99);
    if (p < 40) begin
      return rnd_range(1, 16);
    end else if (p < 70) begin
      return rnd_range(17, 64);
    end else if (p < 90) begin
      return rnd_range(65, 255);
    end
    return 256;
  endfunction

  // A legal random operation inside [win, win + size).
  function automatic bit [127:0] rnd_legal(input longint unsigned win, input int size, input int store_pct);
    int eew;
    int vl;
    longint unsigned base;
    int span;
    eew = rnd_range(0, 3);
    vl = rnd_vl();
    span = vl << eew;
    base = win + longint'(rnd_range(0, size - span));
    base = base & ~longint'((1 << eew) - 1);
    if (rnd_pct(store_pct)) begin
      return mk_store(eew, vl, base);
    end
    return mk_load(rnd_range(0, 1), eew, rnd_range(eew, 3), rnd_pct(50), vl, base);
  endfunction

  // A malformed command of the given code (section 3.2).
  function automatic bit [127:0] mk_bad(input int code, input bit store);
    cmd_t c;
    int eew;
    eew = rnd_range(1, 3);
    c = store ? mk_store(eew, rnd_range(1, 256), 64'h0000_2000_0000 + 64'(rnd_range(0, 255) * 16))
              : mk_load(rnd_range(0, 1), eew, eew, 1'b0, rnd_range(1, 256), 64'h0000_2000_0000 + 64'(rnd_range(0, 255) * 16));
    case (code)
      1: c.vl = 9'd0;
      2: c.vl = 9'(rnd_range(257, 511));
      3: c.resv = {rnd(), rnd() | 32'h1};
      4: begin
        c.kind = 1'b1;
        c.sew = 2'd0;
        c.sext = 1'b0;
        c.stream = 1'b0;
        case (rnd_range(0, 2))
          0: c.stream = 1'b1;
          1: c.sew = 2'(rnd_range(1, 3));
          default: c.sext = 1'b1;
        endcase
      end
      5: begin
        c.kind = 1'b0;
        c.eew = 2'(rnd_range(1, 3));
        c.sew = 2'(rnd_range(0, int'(c.eew) - 1));
      end
      6: begin
        c.eew = 2'(rnd_range(1, 3));
        if (!c.kind) begin
          c.sew = c.eew;
        end
        c.base = c.base + 48'(rnd_range(1, (1 << c.eew) - 1));
      end
      default: begin
        int k;
        c.vl = 9'(rnd_range(2, 256));
        k = rnd_range(1, int'(c.vl) - 1);
        if (!c.kind) begin
          c.sew = c.eew;
        end
        c.base = 48'(64'h1_0000_0000_0000 - 64'(k << c.eew));
      end
    endcase
    return c;
  endfunction

  // ---------------------------------------------------------------------
  // Runs.
  // ---------------------------------------------------------------------
  // Memory returns each request's rows in row order, requests out of order
  // (oldest due request first, latencies 20 to 100 cycles) for the figure
  // window; a second window, with each request's rows in random order in
  // every lane, gives ld_rate_rows_shuffled.
  task automatic run_workload();
    longint b0;
    longint s0;
    longint b1;
    longint s1;
    int nops;
    int window;
    real ld_rate;
    real st_rate;
    nops = 230;
    window = 1200;
    u_exe.lat_chk = 1'b1;
    u_mem.rows_in_order = 1'b1;
    for (int j = 0; j < nops; j++) begin
      u_cmd.push(mk_load(0, 3, 3, 1'b0, 256, 64'h0000_1000_0000 + 64'((j % 32) * 2048)), 0);
      u_cmd.push(mk_load(1, 3, 3, 1'b0, 256, 64'h0000_2000_0000 + 64'((j % 32) * 2048)), 0);
      u_cmd.push(mk_store(3, 256, 64'h0000_3000_0000 + 64'(j * 2048)), 0);
    end
    wait_core(400);
    $display("FIGURE steady_from_ns %0.1f", $realtime);
    b0 = u_mem.ret_beats;
    s0 = u_exe.exs_beats;
    diag_on = 1'b1;
    wait_core(window);
    diag_on = 1'b0;
    $display("FIGURE steady_to_ns %0.1f", $realtime);
    b1 = u_mem.ret_beats;
    s1 = u_exe.exs_beats;
    ld_rate = real'(b1 - b0) / real'(L * window);
    st_rate = real'(s1 - s0) / real'(L * window);
    $display("FIGURE ld_rate %0.3f", ld_rate);
    $display("FIGURE st_rate %0.3f", st_rate);
    // The counts behind the two rates: full rate is two return beats and one
    // store beat per lane and cycle.
    $display("workload: %0d return beats in the window, %0d at full rate (%0d lanes x %0d cycles x 2)",
             b1 - b0, 2 * L * window, L, window);
    $display("workload: %0d store beats in the window, %0d at full rate", s1 - s0, L * window);
    diag_report(window);
    u_mem.rows_in_order = 1'b0;
    wait_core(300);
    b0 = u_mem.ret_beats;
    wait_core(window);
    $display("FIGURE ld_rate_rows_shuffled %0.3f", real'(u_mem.ret_beats - b0) / real'(L * window));
    if (u_cmd.size() == 0) begin
      fail("workload: the commands ran out before the end of the steady windows");
    end
    final_checks();
    if (u_mem.rt_rows > 0 && u_mem.mem_rows > 0) begin
      $display("FIGURE row_round_trip_mean_cycles %0.1f", real'(u_mem.rt_sum) / real'(u_mem.rt_rows));
      $display("FIGURE row_round_trip_max_cycles %0d", u_mem.rt_max);
      $display("FIGURE memory_latency_mean_cycles %0.1f", real'(u_mem.mem_sum) / real'(u_mem.mem_rows));
    end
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
    longint t0;
    longint b0;
    real rate;
    u_exe.lat_chk = 1'b1;
    for (int j = 0; j < 44; j++) begin
      u_cmd.push(mk_load(0, 3, 3, 1'b0, 256, 64'h0000_1000_0000 + 64'((j % 16) * 2048)), (j == 0) ? 0 : 63);
    end
    wait_core(300);
    t0 = cyc;
    b0 = u_mem.ret_beats_s[0];
    wait_core(2048);
    rate = real'(u_mem.ret_beats_s[0] - b0) / real'(L * 2048);
    if (u_mem.ret_beats_s[1] != 0 || u_exe.exs_beats != 0 || u_mem.drn_rows != 0) begin
      fail("partial: a port of stream 1 or of the store path moved");
    end
    $display("FIGURE partial_ld_rate %0.3f", rate);
    final_checks();
  endtask

  task automatic run_vload256();
    int worst;
    worst = 0;
    u_exe.lat_chk = 1'b1;
    u_mem.b2b = 1'b1;
    for (int rep = 0; rep < 2; rep++) begin
      u_exe.clear_times();
      u_cmd.push(mk_load(0, 3, 3, 1'b0, 256, 64'h0000_4000_0000 + 64'(rep * 4096)), 0);
      wait_quiet(3000);
      for (int i = 0; i < L; i++) begin
        int c;
        if (u_exe.exl_first[i][0] < 0) begin
          fail($sformatf("vload256: lane %0d released nothing", i));
          continue;
        end
        c = int'(u_exe.exl_last_t[i][0] - u_exe.exl_first[i][0] + 1);
        if (c > worst) begin
          worst = c;
        end
      end
    end
    $display("FIGURE vload256_cycles %0d", worst);
    final_checks();
    $display("FIGURE ret_to_exl_max_cycles %0d", rm.lat_max_seen);
  endtask

  // Reads CNT_HOLD.
  task automatic read_hold(output bit [31:0] v);
    bit resp;
    ahb_read(R_CNT_HOLD, v, resp);
    if (resp) begin
      fail("ahb: CNT_HOLD read got ERROR");
    end
  endtask

  // Reads STATUS and checks the bits given in `mask`.
  task automatic expect_status(input bit [3:0] exp, input bit [3:0] mask, input string what);
    bit [31:0] d;
    bit resp;
    ahb_read(R_STATUS, d, resp);
    if (resp || ((d[3:0] ^ exp) & mask) != 0) begin
      fail($sformatf("%s: STATUS reads 0x%08h (response %0d), expected bits %04b under %04b", what, d, resp, exp, mask));
    end
  endtask

  task automatic expect_hold_growth(input bit [31:0] h_before, input int min_growth, input string what);
    bit [31:0] after;
    read_hold(after);
    if (after - h_before < 32'(min_growth)) begin
      fail($sformatf("%s: CNT_HOLD grew by %0d, expected at least %0d", what, after - h_before, min_growth));
    end
  endtask

  task automatic expect_no_hold(input bit [31:0] h_before, input string what);
    bit [31:0] after;
    read_hold(after);
    if (after != h_before) begin
      fail($sformatf("%s: CNT_HOLD grew by %0d for operations that do not overlap", what, after - h_before));
    end
  endtask

  // Malformed command of a given code, then ERR_INFO, ERR_CMD and the clear.
  task automatic bad_and_check(input bit [127:0] c, input int code);
    bit [31:0] d;
    bit resp;
    op_t o;
    o = decode(c);
    if (o.code != code) begin
      fail($sformatf("bench: command built for code %0d decodes to %0d", code, o.code));
    end
    u_cmd.push(c, 0);
    wait_quiet(4000);
    check_reg(R_ERR_INFO);
    check_reg(R_ERR_CMD);
    check_reg(R_STATUS);
    ahb_write(R_ERR_INFO, 32'h0000_0000, resp);
    check_reg(R_ERR_INFO);
    ahb_write(R_ERR_INFO, 32'h8000_0000, resp);
    rm.err_flag = 1'b0;
    check_reg(R_ERR_INFO);
    check_reg(R_STATUS);
  endtask

  task automatic run_hazard();
    bit [31:0] h0;
    longint unsigned x;
    int vis0;
    u_exe.lat_chk = 1'b1;

    // H1, store to load: the store's data come late, so the overlapping load
    // must wait for its drain; memory reads the load when it takes the
    // request, so a load issued early returns old data.
    x = 64'h0000_5000_0000;
    read_hold(h0);
    u_exe.stall_exs = '1;
    u_cmd.push(mk_store(2, 100, x + 4), 0);
    u_mem.snap_next = 1;
    u_cmd.push(mk_load(0, 3, 3, 1'b0, 64, x - 64), 0);
    wait_core(100);
    expect_status(4'b0011, 4'b0011, "hazard H1 (load held on a store)");
    wait_core(60);
    u_exe.stall_exs = '0;
    wait_quiet(4000);
    expect_hold_growth(h0, 100, "hazard H1");

    // H2, the one-cycle visibility: store and load taken in consecutive
    // edges; six overlaps (inside, first byte, last byte, all, and one-byte
    // overlaps at an odd and an even address) and two touching ranges that
    // do not overlap.
    for (int v = 0; v < 8; v++) begin
      longint unsigned sb;
      bit [127:0] ld;
      bit [127:0] st;
      sb = 64'h0000_5100_0000 + 64'(v * 8192);
      st = mk_store(3, 16, sb);
      case (v)
        0: ld = mk_load(0, 3, 3, 1'b0, 4, sb + 32);          // inside
        1: ld = mk_load(1, 0, 0, 1'b0, 16, sb - 15);         // last byte = store's first byte
        2: ld = mk_load(1, 0, 2, 1'b1, 16, sb + 127);        // first byte = store's last byte
        3: ld = mk_load(0, 3, 3, 1'b0, 64, sb - 64);         // covers the store
        4: ld = mk_load(0, 3, 3, 1'b0, 16, sb + 128);        // starts after the store's last byte
        5: ld = mk_load(1, 1, 1, 1'b0, 8, sb - 16);          // ends before the store's first byte
        6: begin                                             // last byte = store's first byte, odd
          st = mk_store(0, 16, sb + 1);
          ld = mk_load(0, 0, 1, 1'b0, 16, sb - 14);
        end
        default: begin                                       // first byte = store's last byte, even
          st = mk_store(0, 15, sb);
          ld = mk_load(1, 0, 0, 1'b0, 4, sb + 14);
        end
      endcase
      read_hold(h0);
      vis0 = rm.vis_pairs;
      u_exe.stall_exs = '1;
      u_cmd.push(st, 0);
      u_mem.snap_next = 1;
      u_cmd.push(ld, 0);
      wait_core(80);
      u_exe.stall_exs = '0;
      wait_quiet(4000);
      if (v < 4 || v >= 6) begin
        if (rm.vis_pairs != vis0 + 1) begin
          fail($sformatf("hazard H2.%0d: store and load were not taken in consecutive edges", v));
        end
        expect_hold_growth(h0, 40, $sformatf("hazard H2.%0d", v));
      end else begin
        expect_no_hold(h0, $sformatf("hazard H2.%0d (touching ranges)", v));
      end
    end

    // H3, load to store (WAR): memory answers the load late and reads it when
    // it sends the beats; the younger overlapping store must not drain
    // before the load's rows have been read.
    x = 64'h0000_5200_0000;
    u_mem.lat_next = 150;
    u_mem.snap_next = 0;
    read_hold(h0);
    u_cmd.push(mk_load(1, 3, 3, 1'b0, 32, x), 0);
    u_cmd.push(mk_store(3, 8, x + 8), 0);
    u_cmd.push(mk_load(0, 3, 3, 1'b0, 32, x), 0);
    wait_quiet(4000);
    expect_hold_growth(h0, 100, "hazard H3");

    // H4, store to store across lanes (O4): S1 covers lanes 0 to 3; S2 starts
    // at S1's lane-3 segment, so S2's lane 0 overlaps S1's lane 3. Lane 3
    // of S1 is held back (its beats in H4a, its drain credits in H4b); S2
    // must wait. Final image checked.
    for (int v = 0; v < 2; v++) begin
      x = 64'h0000_5300_0000 + 64'(v * 65536);
      read_hold(h0);
      if (v == 0) begin
        u_exe.stall_exs[3] = 1'b1;
      end else begin
        // No new drain credit for lane 3, and a first store of 16 rows in
        // each of lanes 0 to 3 that uses up the credits lane 3 holds.
        u_mem.drn_hold[3] = 1'b1;
        u_cmd.push(mk_store(3, 128, x + 64'h8000), 0);
      end
      u_cmd.push(mk_store(3, 128, x), 0);
      u_cmd.push(mk_store(3, 16, x + 3 * 32 * 8), 0);
      u_cmd.push(mk_load(0, 3, 3, 1'b0, 256, x), 0);
      wait_core(200);
      u_exe.stall_exs = '0;
      u_mem.drn_hold = '0;
      wait_quiet(4000);
      expect_hold_growth(h0, 100, $sformatf("hazard H4.%0d", v));
    end

    // H5, the top of the address space (L5).
    read_hold(h0);
    u_exe.stall_exs = '1;
    u_cmd.push(mk_store(3, 16, 64'h0000_FFFF_FFFF_FF80), 0);          // ends on the last byte: legal
    u_mem.snap_next = 1;
    u_cmd.push(mk_load(0, 3, 3, 1'b0, 1, 64'h0000_FFFF_FFFF_FFF8), 0);  // overlaps it: held
    u_cmd.push(mk_load(1, 3, 3, 1'b0, 2, 64'h0000_FFFF_FFFF_FFF8), 0);  // wraps: code 7, null
    wait_core(80);
    u_exe.stall_exs = '0;
    wait_quiet(4000);
    expect_hold_growth(h0, 40, "hazard H5 (load at the top held on the store)");
    read_hold(h0);
    u_exe.stall_exs = '1;
    u_cmd.push(mk_store(3, 16, 64'h0000_FFFF_FFFF_FFC0), 0);          // wraps at 2^48: code 7, null
    u_cmd.push(mk_load(0, 3, 3, 1'b0, 8, 64'h0), 0);                  // would overlap a wrapped range
    u_cmd.push(mk_load(1, 3, 3, 1'b0, 8, 64'h0000_FFFF_FFFF_FFC0), 0);
    wait_core(80);
    u_exe.stall_exs = '0;
    wait_quiet(4000);
    expect_no_hold(h0, "hazard H5 (wrapped store is null)");
    u_cmd.push(mk_load(0, 3, 3, 1'b1, 256, 64'h0000_FFFF_FFFF_F800), 0);   // 256 x 64 bits ending on the last byte
    u_cmd.push(mk_load(1, 3, 3, 1'b1, 256, 64'h0000_FFFF_FFFF_F808), 0);   // one element past: code 7
    u_cmd.push(mk_store(0, 256, 64'h0000_FFFF_FFFF_FF00), 0);              // bytes ending on the last byte
    u_cmd.push(mk_store(0, 256, 64'h0000_FFFF_FFFF_FF01), 0);              // one byte past: code 7
    u_cmd.push(mk_load(0, 0, 1, 1'b1, 256, 64'h0000_FFFF_FFFF_FF00), 0);
    wait_quiet(4000);

    // H6, every malformed code, each between legal operations, with
    // ERR_INFO, ERR_CMD and STATUS checked and cleared after each.
    begin
      bit resp;
      ahb_write(R_ERR_INFO, 32'h8000_0000, resp);
      rm.err_flag = 1'b0;
    end
    for (int code = 1; code <= 7; code++) begin
      for (int st = 0; st < 2; st++) begin
        if ((code == 4 && st == 0) || (code == 5 && st == 1)) begin
          continue;
        end
        u_cmd.push(mk_load(0, 2, 3, 1'b1, 40, 64'h0000_5400_0000 + 64'(code * 4096)), 0);
        u_cmd.push(mk_store(1, 50, 64'h0000_5480_0000 + 64'(code * 4096 + st * 512)), 0);
        bad_and_check(mk_bad(code, st[0]), code);
        u_cmd.push(mk_load(1, 1, 2, 1'b0, 70, 64'h0000_5400_0000 + 64'(code * 4096 + 2)), 0);
        u_cmd.push(mk_store(2, 33, 64'h0000_5480_0000 + 64'(code * 4096 + st * 512 + 1024)), 0);
      end
    end
    // Precedence of the codes: the first rule that applies.
    begin
      cmd_t c;
      c = mk_load(0, 1, 1, 1'b0, 0, 64'h0000_5500_0001);
      c.resv = 64'h1;
      bad_and_check(c, 1);
      c = mk_store(2, 4, 64'h0000_5500_0000);
      c.resv = 64'h8000_0000_0000_0000;
      c.stream = 1'b1;
      bad_and_check(c, 3);
      c = mk_store(2, 4, 64'h0000_5500_0001);
      c.sew = 2'd1;
      bad_and_check(c, 4);
      c = mk_load(1, 2, 1, 1'b1, 4, 64'h0000_5500_0002);
      bad_and_check(c, 5);
      c = mk_load(1, 3, 3, 1'b1, 8, 64'h0000_FFFF_FFFF_FFF4);
      bad_and_check(c, 6);
    end
    // H7, masked store elements (second review, case 3): a store with every
    // element masked drains rows with drn_mask 0, a half-masked one drains
    // the rest, and neither stops the drain of the stores behind it; a load
    // then reads the image.
    x = 64'h0000_5600_0000;
    rm.mask_pct = 100;
    u_cmd.push(mk_store(1, 100, x + 6), 0);
    wait_core(4);
    rm.mask_pct = 50;
    u_cmd.push(mk_store(0, 77, x + 64'd301), 0);
    wait_core(4);
    rm.mask_pct = 10;
    u_cmd.push(mk_store(2, 60, x + 64'd1000), 0);
    u_cmd.push(mk_load(1, 0, 3, 1'b1, 256, x), 0);
    u_cmd.push(mk_load(0, 3, 3, 1'b0, 256, x), 0);
    wait_quiet(4000);
    if (rm.rows_empty_mask == 0) begin
      fail("hazard H7: no row with an empty byte mask was drained");
    end
    // H8: every entry of the range table (bench checks block).
    run_table();
    final_checks();
    report_o1(1'b0);
    $display("FIGURE one_cycle_visibility_pairs %0d", rm.vis_pairs);
  endtask

  // Background: new back-pressure settings every 256 cycles.
  bit shake = 1'b0;
  // Cycles in which an exl0_ or exl1_ beat waited for execution, all lanes.
  longint stall_n[2] = '{0, 0};

  always @(posedge clk_core) begin
    if (judge && rst_core_n) begin
      stall_n[0] += longint'($countones(exl0_valid & ~exl0_ready));
      stall_n[1] += longint'($countones(exl1_valid & ~exl1_ready));
    end
  end

  always @(posedge clk_core) begin
    if (shake && cyc % 256 == 0) begin
      int sel;
      for (int s = 0; s < 2; s++) begin
        sel = rnd_range(0, 9);
        u_exe.exl_ready_pct[s] = (sel < 4) ? 100 : (sel < 7) ? 60 : (sel < 9) ? 25 : 0;
      end
      u_exe.exs_valid_pct = rnd_range(40, 100);
      u_mem.req_ready_pct = rnd_range(40, 100);
      u_mem.drn_credit_pct = rnd_range(20, 100);
      u_mem.drn_credit_max = rnd_range(1, 16);
      u_cmd.idle_pct = rnd_range(0, 60);
      u_mem.oldest_first = rnd_pct(50);
      u_mem.lat_min = rnd_pct(20) ? 0 : 20;
      u_mem.lat_max = (u_mem.lat_min == 0) ? 3 : 100;
      rm.mask_pct = rnd_range(0, 40);
    end
  end

  task automatic run_random();
    longint unsigned win;
    int n_l0;
    u_mem.snap_pct = 50;
    noise = 1'b1;
    win = 64'h0000_6000_0000 + 64'(seed * 65536);

    // R1: random mix on an 8 KB window, with malformed commands.
    shake = 1'b1;
    for (int j = 0; j < 900; j++) begin
      if (rnd_pct(4)) begin
        u_cmd.push(mk_bad(rnd_range(1, 7), rnd_pct(50)), 0);
      end else begin
        u_cmd.push(rnd_legal(win, 8192, 35), 0);
      end
    end
    wait_quiet(30000);
    shake = 1'b0;
    u_exe.exl_ready_pct = '{100, 100};
    u_exe.exs_valid_pct = 100;
    u_mem.req_ready_pct = 100;
    u_mem.drn_credit_pct = 100;
    u_mem.drn_credit_max = 16;
    u_cmd.idle_pct = 0;
    u_mem.lat_min = 20;
    u_mem.lat_max = 100;

    // R2, O3/L3: 60 one-row loads on stream 0 with execution stalled. The
    // DAQ issues as many as its 16 descriptor entries allow, plus those
    // whose rows the aligner has already read (their descriptors are
    // complete); interface.rst gives no figure for that read-ahead, and the
    // bench allows 8. It loses none and applies each one's widths.
    u_exe.stall_exl[0] = 1'b1;
    n_l0 = int'(u_mem.n_ld_req);
    for (int j = 0; j < 60; j++) begin
      int eew;
      eew = rnd_range(0, 1);
      u_cmd.push(mk_load(0, eew, rnd_range(eew, 3), rnd_pct(50), 8 >> eew, win + 64'(j * 16 + rnd_range(0, 1) * 8)), 0);
    end
    wait_core(600);
    begin
      int issued;
      int issued2;
      issued = int'(u_mem.n_ld_req) - n_l0;
      wait_core(300);
      issued2 = int'(u_mem.n_ld_req) - n_l0;
      $display("NOTE: random R2: %0d of 60 one-row loads issued with exl0_ready low", issued);
      if (issued < 16 || issued > 24 || issued2 != issued) begin
        fail($sformatf("random R2 (O3/L3): %0d, then %0d one-row loads issued with execution stalled; 16 descriptor entries and 8 rows read ahead allow 16 to 24, and no more while stalled",
                       issued, issued2));
      end
    end
    expect_status(4'b0001, 4'b0101, "random R2 (busy, table not full)");
    u_exe.stall_exl[0] = 1'b0;
    wait_quiet(6000);

    // R2b: rows full: misaligned 256-element 64-bit loads on stream 1 with
    // execution stalled. Each takes a run of N_EL / 2 + 1 rows (17 at
    // LANES = 8, 25 at 6, 33 at 4), and a load queue allocates up to
    // LD_ALLOC (224) rows ahead of the releases (interface.rst section 2):
    // LD_ALLOC / run loads issue (13 at LANES = 8).
    u_exe.stall_exl[1] = 1'b1;
    n_l0 = int'(u_mem.n_ld_req);
    for (int j = 0; j < 15; j++) begin
      u_cmd.push(mk_load(1, 3, 3, 1'b0, 256, win + 64'(j * 2048 + 8)), 0);
    end
    wait_core(600);
    begin
      int issued;
      int run;
      run = mdaq_pkg::N_EL / 2 + 1;
      issued = int'(u_mem.n_ld_req) - n_l0;
      $display("NOTE: random R2b: %0d of 15 %0d-row loads issued with exl1_ready low", issued, run);
      if (issued != mdaq_pkg::LD_ALLOC / run) begin
        fail($sformatf("random R2b: %0d %0d-row loads issued with execution stalled; %0d rows allow %0d",
                       issued, run, mdaq_pkg::LD_ALLOC, mdaq_pkg::LD_ALLOC / run));
      end
    end
    u_exe.stall_exl[1] = 1'b0;
    wait_quiet(8000);

    // R3: the range table full: 45 one-row operations, execution stalled on
    // every port.
    u_exe.stall_exl = '{1'b1, 1'b1};
    u_exe.stall_exs = '1;
    for (int j = 0; j < 15; j++) begin
      u_cmd.push(mk_load(0, 3, 3, 1'b0, 1, win + 64'(j * 64)), 0);
      u_cmd.push(mk_load(1, 3, 3, 1'b0, 1, win + 64'(j * 64 + 16)), 0);
      u_cmd.push(mk_store(3, 1, win + 64'(j * 64 + 32)), 0);
    end
    wait_core(400);
    expect_status(4'b0101, 4'b0101, "random R3 (range table full)");
    u_exe.stall_exl = '{1'b0, 1'b0};
    u_exe.stall_exs = '0;
    wait_quiet(8000);

    // R6: drain credits scarce: memory grants one at a time per lane, at
    // random; stores of whole rows must wait for each.
    u_mem.drn_credit_max = 1;
    u_mem.drn_credit_pct = 25;
    for (int j = 0; j < 8; j++) begin
      u_cmd.push(mk_store(3, 256, win + 64'h2_0000 + 64'(j * 2048)), 0);
    end
    wait_quiet(10000);
    u_mem.drn_credit_max = 16;
    u_mem.drn_credit_pct = 100;

    // R5, O2: the same element index lands in the same lane whatever vl
    // is: loads of 1, 100 and 256 elements from one base; the model places
    // element e in lane e / N_EL and checks every beat.
    for (int e = 0; e < 4; e++) begin
      int vls[3];
      vls = '{1, 100, 256};
      foreach (vls[j]) begin
        u_cmd.push(mk_load(j % 2, e, 3, 1'b1, vls[j], win + 64'h1_0000 + 64'(e * 4096)), 0);
      end
    end
    wait_quiet(6000);

    // R4, L2: memory at its minimum latency, random order.
    u_mem.lat_min = 0;
    u_mem.lat_max = 0;
    for (int j = 0; j < 60; j++) begin
      u_cmd.push(rnd_legal(win + 65536, 8192, 30), rnd_range(0, 2));
    end
    wait_quiet(10000);
    u_mem.lat_min = 20;
    u_mem.lat_max = 100;

    // R7, second review case 2: memory holds req_ready low for 24 cycles
    // after each first request word, while execution offers every store
    // beat and memory grants drain credits. The memory model fails any row
    // on drn_ whose store's request word 1 has not been taken.
    u_mem.w1_hold = 24;
    for (int j = 0; j < 24; j++) begin
      u_cmd.push(mk_store(j % 4, rnd_range(1, 256), win + 64'h3_0000 + 64'(j * 2048 + 8)), 0);
    end
    wait_quiet(10000);
    u_mem.w1_hold = 0;
    $display("NOTE: random R7: req_ready held low after %0d first request words", u_mem.w1_holds);
    if (u_mem.w1_holds < 24) begin
      fail($sformatf("random R7: req_ready held low after %0d first words, expected 24", u_mem.w1_holds));
    end
    final_checks();
    report_o1(1'b1);
  endtask

  // Random traffic for the reset runs: `n` operations with light
  // back-pressure on a 16 KB window.
  function automatic void push_traffic(input int n, input longint unsigned win);
    for (int j = 0; j < n; j++) begin
      if (rnd_pct(3)) begin
        u_cmd.push(mk_bad(rnd_range(1, 7), rnd_pct(50)), 0);
      end else begin
        u_cmd.push(rnd_legal(win, 16384, 35), rnd_range(0, 2));
      end
    end
  endfunction

  // Something outstanding at the memory ports at this moment: requests
  // waiting for their beats, and drain credits granted and unused.
  function automatic bit outstanding();
    int credits;
    credits = 0;
    for (int i = 0; i < L; i++) begin
      credits += u_mem.dcred[i];
    end
    return (u_mem.waitq.size() + u_mem.ld_pend.size() > 0) && (credits > 0);
  endfunction

  // After a core reset: FAB_STATUS.core_in_reset is polled back to back;
  // the access right after it reads 0 goes to a core register and must be
  // answered OKAY.
  task automatic access_after_core_reset();
    bit [31:0] d;
    bit resp;
    int n;
    n = 0;
    do begin
      ahb_read(R_FAB_STATUS, d, resp);
      n++;
    end while (d[0] && n < 200);
    if (d[0]) begin
      fail("reset: FAB_STATUS.core_in_reset still 1 long after the core reset");
    end
    ahb_read(R_CTRL, d, resp);
    if (resp || d != 32'h1) begin
      fail($sformatf("reset: first core access after the reset: CTRL reads 0x%08h response %0d", d, resp));
    end
  endtask

  // A core register access in flight while a reset begins at `k` cycles of
  // its clock after its address phase; `which` selects the resets (1 core,
  // 2 fabric, 3 both).
  task automatic reset_in_transfer(input int which, input int k, input bit wr);
    bit [31:0] d;
    bit resp;
    bit ab;
    fork
      begin
        if (wr) begin
          u_ahb.write({20'h0, R_CTRL}, 32'h1, resp);
        end else begin
          u_ahb.read({20'h0, R_CNT_CMD}, d, resp);
        end
        ab = u_ahb.abandoned;
      end
      begin
        wait (ahb_htrans == 2'b10);
        if (which == 2) begin
          wait_fab(k);
          fab_reset(RST_FAB_MIN);
        end else if (which == 1) begin
          wait_core(k);
          core_reset(RST_CORE_MIN);
        end else begin
          wait_fab(k);
          fork
            core_reset(RST_CORE_MIN);
            fab_reset(RST_FAB_MIN);
          join
        end
      end
    join
    if (!ab && resp == 1'b0 && !wr && d > 32'(u_cmd.taken)) begin
      fail($sformatf("reset: CNT_CMD read 0x%08h around a reset, more than the %0d commands taken", d, u_cmd.taken));
    end
    if (which != 2) begin
      wait_for_ready(400);
    end
    fab_settle();
    if (which != 1) begin
      bit [31:0] id;
      ahb_read(R_ID, id, resp);
      if (resp || id != ID_VALUE) begin
        fail($sformatf("reset: first access after the clk_fab reset: ID reads 0x%08h response %0d", id, resp));
      end
      check_reg(R_SCRATCH);
    end
    access_after_core_reset();
  endtask

  task automatic run_reset(input int which);
    longint unsigned win;
    bit [31:0] d;
    bit resp;
    win = 64'h0000_7000_0000;
    noise = 1'b1;
    u_mem.snap_pct = 30;

    // Mid-traffic with requests and drain credits outstanding, during a core
    // register access (AHB read of CNT_EXL started, reset a few cycles in).
    ahb_write(R_SCRATCH, 32'hC0DE_0001, resp);
    rm.scratch = 32'hC0DE_0001;
    push_traffic(120, win);
    begin
      int n;
      n = 0;
      wait_core(150);
      while (!outstanding() && n < 2000) begin
        @(posedge clk_core);
        n++;
      end
    end
    reset_in_transfer(which, 3, 1'b0);
    if (which != 2 && !out_at_reset) begin
      fail("reset: stimulus: no request or drain credit outstanding when rst_core_n fell");
    end
    end_rst_window();
    push_traffic(40, win + 65536);
    wait_quiet(20000);
    check_all_regs();

    // The reset in each cycle of a register transfer between the clocks
    // (about 27 clk_core or 8 clk_fab cycles), with traffic in between.
    begin
      int kmax;
      kmax = (which == 1) ? 30 : 10;
      for (int k = 0; k <= kmax; k++) begin
        push_traffic(4, win + 131072 + 64'(k * 65536));
        wait_core(rnd_range(5, 40));
        reset_in_transfer(which, k, k[0]);
        end_rst_window();
      end
    end

    // During a core reset, a core register answers ERROR and a fabric one
    // OKAY.
    if (which != 2) begin
      fork
        core_reset(RST_CORE_MIN);
        begin
          wait_core(3);
          do begin
            ahb_read(R_FAB_STATUS, d, resp);
          end while (!d[0] && rst_core_n == 1'b0);
          if (rst_core_n == 1'b0) begin
            ahb_read(R_STATUS, d, resp);
            if (!resp) begin
              fail("reset: a core register answered OKAY while FAB_STATUS.core_in_reset is 1");
            end
          end
        end
      join
      end_rst_window();
      access_after_core_reset();
    end

    // Dropped return beats around the fall of rst_core_n (bench checks
    // block).
    if (which != 2) begin
      for (int e = 0; e < 4; e++) begin
        drop_reset(e);
      end
      drop_count();
    end

    push_traffic(60, win + 64'h100_0000);
    final_checks();
  endtask

  task automatic expect_error(input bit [31:0] addr, input bit wr, input bit [2:0] size, input string what);
    u_ahb.add(1'b1, 2'b10, addr, wr, size, 32'hFFFF_FFFF);
    u_ahb.run();
    if (u_ahb.res_resp[0] !== 1'b1) begin
      fail($sformatf("ahb: %s at 0x%08h answered OKAY, expected ERROR", what, addr));
    end
  endtask

  task automatic run_ahb();
    bit [31:0] d;
    bit resp;
    bit [31:0] pats[$];

    // Fabric registers.
    check_all_regs();
    pats = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h0000_0001, 32'h8000_0000, 32'h0};
    foreach (pats[j]) begin
      ahb_write(R_SCRATCH, pats[j], resp);
      rm.scratch = pats[j];
      if (resp) begin
        fail("ahb: SCRATCH write got ERROR");
      end
      check_reg(R_SCRATCH);
    end
    // Bits [31:12] of the address are ignored.
    u_ahb.write(32'hABCD_E008, 32'h1234_5678, resp);
    rm.scratch = 32'h1234_5678;
    check_reg(R_SCRATCH);
    u_ahb.read(32'hFFFF_F000, d, resp);
    if (resp || d != ID_VALUE) begin
      fail($sformatf("ahb: ID at 0xFFFFF000 reads 0x%08h", d));
    end
    // Writes to read-only registers are ignored with OKAY.
    foreach (pats[j]) begin
      bit [11:0] ro[$];
      ro = '{R_ID, R_CONFIG, R_FAB_STATUS, R_STATUS, R_ERR_CMD, R_CNT_CMD, R_CNT_LOAD, R_CNT_STORE,
             R_CNT_MALFORMED, R_CNT_HOLD, R_CNT_REQ, R_CNT_RET, R_CNT_EXL, R_CNT_EXS, R_CNT_DRN, R_CNT_PROTO};
      ahb_write(ro[j % ro.size()], pats[j], resp);
      if (resp) begin
        fail($sformatf("ahb: write to read-only 0x%03h got ERROR", ro[j % ro.size()]));
      end
    end
    for (int j = 0; j < 5; j++) begin
      ahb_write(R_CNT_EXL + 12'(4 * j), 32'hDEAD_BEEF, resp);
    end
    check_all_regs();

    // ERROR responses: addresses not in the map, sizes other than a word.
    begin
      bit [11:0] holes[$];
      holes = '{12'h010, 12'h014, 12'h0FC, 12'h110, 12'h13C, 12'h16C, 12'h170, 12'h200, 12'h800, 12'hFFC};
      foreach (holes[j]) begin
        expect_error({20'h0, holes[j]}, j[0], 3'd2, "unmapped address");
      end
      expect_error(32'h0, 1'b0, 3'd0, "byte access");
      expect_error(32'h8, 1'b1, 3'd1, "halfword access");
      expect_error(32'h100, 1'b0, 3'd3, "doubleword access");
      expect_error(32'h140, 1'b0, 3'd0, "byte access to a core register");
      check_reg(R_SCRATCH);
    end
    // IDLE, BUSY and unselected transfers: zero-wait OKAY, no effect.
    u_ahb.add(1'b1, 2'b00, 32'h008, 1'b1, 3'd2, 32'h0BAD_0BAD);
    u_ahb.add(1'b1, 2'b01, 32'h008, 1'b1, 3'd2, 32'h0BAD_0BAD);
    u_ahb.add(1'b0, 2'b10, 32'h008, 1'b1, 3'd2, 32'h0BAD_0BAD);
    u_ahb.add(1'b0, 2'b10, 32'h100, 1'b1, 3'd2, 32'h0);
    u_ahb.run();
    check_reg(R_SCRATCH);
    check_reg(R_CTRL);
    // Pipelined: NONSEQ and SEQ transfers back to back over fabric and core
    // registers, with an ERROR among them.
    u_ahb.add(1'b1, 2'b10, 32'h000, 1'b0, 3'd2, 32'h0);
    u_ahb.add(1'b1, 2'b11, 32'h004, 1'b0, 3'd2, 32'h0);
    u_ahb.add(1'b1, 2'b11, 32'h008, 1'b1, 3'd2, 32'h7777_0000);
    u_ahb.add(1'b1, 2'b11, 32'h00C, 1'b0, 3'd2, 32'h0);
    u_ahb.add(1'b1, 2'b10, 32'h100, 1'b0, 3'd2, 32'h0);
    u_ahb.add(1'b1, 2'b11, 32'h104, 1'b0, 3'd2, 32'h0);
    u_ahb.add(1'b1, 2'b10, 32'h010, 1'b0, 3'd2, 32'h0);
    u_ahb.add(1'b1, 2'b10, 32'h008, 1'b0, 3'd2, 32'h0);
    u_ahb.run();
    begin
      bit [31:0] exp[8];
      bit er[8];
      exp = '{ID_VALUE, 32'h2010_8008, 32'h0, 32'h0, 32'h1, 32'h0, 32'h0, 32'h7777_0000};
      exp[1] = {8'(TABLE_ENTRIES), 8'(QDESCS), 8'(QROWS), 4'h0, 4'(L)};
      er = '{0, 0, 0, 0, 0, 0, 1, 0};
      for (int j = 0; j < 8; j++) begin
        if (u_ahb.res_resp[j] !== er[j] || (j != 2 && j != 6 && u_ahb.res_data[j] !== exp[j])) begin
          fail($sformatf("ahb: pipelined transfer %0d: data 0x%08h response %0d, expected 0x%08h response %0d",
                         j, u_ahb.res_data[j], u_ahb.res_resp[j], exp[j], er[j]));
        end
        if (j >= 4 && j <= 5 && (u_ahb.res_waits[j] < 1 || u_ahb.res_waits[j] > 8)) begin
          fail($sformatf("ahb: core register access took %0d wait states, section 9 gives 4 to 8 cycles", u_ahb.res_waits[j]));
        end
      end
      rm.scratch = 32'h7777_0000;
    end

    // Counters after traffic, then cnt_clear.
    for (int j = 0; j < 40; j++) begin
      u_cmd.push(rnd_legal(64'h0000_8000_0000, 16384, 40), 0);
    end
    u_cmd.push(mk_bad(6, 1'b0), 0);
    wait_quiet(10000);
    check_all_regs();
    ahb_write(R_ERR_INFO, 32'h8000_0000, resp);
    rm.err_flag = 1'b0;
    ahb_write(R_CTRL, 32'h3, resp);
    rm.clear_counters();
    check_all_regs();

    // cmd_enable = 0 holds commands; 1 lets them in.
    ahb_write(R_CTRL, 32'h0, resp);
    rm.cmd_enable = 1'b0;
    check_reg(R_CTRL);
    u_cmd.push(mk_load(0, 3, 3, 1'b0, 16, 64'h0000_8100_0000), 0);
    wait_core(200);
    if (u_cmd.size() != 1 || cmd_ready !== 1'b0) begin
      fail("ahb: a command was taken with CTRL.cmd_enable = 0");
    end
    ahb_write(R_CTRL, 32'h1, resp);
    rm.cmd_enable = 1'b1;
    wait_quiet(4000);
    check_reg(R_CNT_CMD);

    // ERR_INFO: first malformed command kept, later ones counted only;
    // writing 0 changes nothing; writing 1 to bit 31 clears.
    u_cmd.push(mk_bad(6, 1'b1), 0);
    u_cmd.push(mk_bad(2, 1'b0), 0);
    u_cmd.push(mk_bad(5, 1'b0), 0);
    wait_quiet(4000);
    check_all_regs();
    ahb_write(R_ERR_INFO, 32'h7FFF_FFFF, resp);
    check_reg(R_ERR_INFO);
    ahb_write(R_ERR_INFO, 32'h8000_0000, resp);
    rm.err_flag = 1'b0;
    check_reg(R_ERR_INFO);
    check_reg(R_STATUS);

    // STATUS busy and held, CNT_HOLD.
    begin
      bit [31:0] h0;
      read_hold(h0);
      u_exe.stall_exs = '1;
      u_cmd.push(mk_store(3, 40, 64'h0000_8200_0000), 0);
      u_cmd.push(mk_load(1, 3, 3, 1'b0, 8, 64'h0000_8200_0000 + 64'd160), 0);
      wait_core(60);
      expect_status(4'b0011, 4'b0111, "ahb (busy and held)");
      wait_core(100);
      u_exe.stall_exs = '0;
      wait_quiet(4000);
      expect_hold_growth(h0, 100, "ahb");
    end

    // CNT_PROTO: beats for rows that no operation owns are dropped and
    // counted; a second beat for a row that has landed and not been read
    // is dropped too, and the load's data are those of the first beat.
    wait_quiet(1000);
    u_mem.inject(2, 0, 5, 128'h1);
    wait_core(4);
    u_mem.inject(L - 1, 1, 100, 128'h2);
    wait_core(40);
    rm.n_proto += 2;
    u_exe.stall_exl[0] = 1'b1;
    u_mem.lat_next = 0;
    u_cmd.push(mk_load(0, 3, 3, 1'b0, 2, 64'h0000_8300_0000), 0);
    wait_core(60);
    u_mem.inject(0, 0, int'((u_mem.alloc_tot[0] - 1) % 128), 128'hBAD);
    wait_core(20);
    rm.n_proto += 1;
    u_exe.stall_exl[0] = 1'b0;
    wait_quiet(2000);
    check_all_regs();
    final_checks();
  endtask

  // ---------------------------------------------------------------------
  // Bench checks block, start: range-table entries (H8), credit pools (the
  // credit run), dropped return beats around a core reset.
  // ---------------------------------------------------------------------

  // Number of load (0) or store (1) requests that memory has taken.
  function automatic longint n_req_of(input bit st);
    return st ? u_mem.n_st_req : u_mem.n_ld_req;
  endfunction

  // Waits until `want` requests of the kind have been taken since `base`
  // (at most `limit` cycles), then `settle` cycles more, and checks that
  // exactly `want` were taken.
  task automatic expect_reqs(input bit st, input longint base, input longint want, input int limit,
                             input int settle, input string what);
    int n;
    n = 0;
    while (n_req_of(st) - base < want && n < limit) begin
      @(posedge clk_core);
      n++;
    end
    wait_core(settle);
    if (n_req_of(st) - base != want) begin
      fail($sformatf("%s: %0d %s requests taken, expected %0d", what, n_req_of(st) - base,
                     st ? "store" : "load", want));
    end
  endtask

  // H8, one round on the range table (interface.rst section 4). The table
  // is filled, from empty, with `nfill` one-row operations in 32-byte steps:
  // stores S_k at ws + 32k, loads L_k at wl + 32k (stream 0), stores first
  // (layout 0) or loads first (layout 1), so that operation number j takes
  // entry j. Memory keeps back every beat of the loads (gate) and lane 0
  // gets no drain credit, so none of them completes. Then:
  //   - with 31 entries filled, a null load over every range and a legal
  //     load over every load range pass without a hold;
  //   - stores S_0..S_{p_from-1} and loads L_0..L_{q_from-1} are let go;
  //   - P chain: a load probe over S_k alone, for each remaining store in
  //     order, is held until S_k has drained; lane 0 gets one drain credit at
  //     a time and the probes taken are counted after each;
  //   - Q chain: a store probe over L_k alone, for each remaining load in
  //     order, is held until L_k's rows are read out; memory sends one
  //     load's beats at a time.
  // A probe that leaves early also trips memory's ordering checks.
  task automatic table_round(input int layout, input int nfill, input int p_from, input int q_from,
                             input longint unsigned w);
    longint unsigned ws;
    longint unsigned wl;
    int ns;
    int nl;
    int g0;
    longint b;
    bit [31:0] h0;
    string tag;
    ws = w;
    wl = w + 64'd1024;
    ns = (layout == 0) ? 16 : nfill - 16;
    nl = nfill - ns;
    tag = $sformatf("hazard H8 (layout %0d, %0d entries)", layout, nfill);
    wait_quiet(4000);
    // Lane 0 must hold no drain credit: the credits it holds are used up by
    // one-row stores first.
    u_mem.drn_hold[0] = 1'b1;
    wait_core(3);
    for (int j = 0; j < u_mem.dcred[0]; j++) begin
      u_cmd.push(mk_store(3, 2, w + 64'h1000 + 64'(j * 16)), 0);
    end
    wait_quiet(4000);
    if (u_mem.dcred[0] != 0) begin
      fail($sformatf("%s: stimulus: lane 0 still holds %0d drain credits", tag, u_mem.dcred[0]));
    end
    g0 = u_mem.gate_seq;
    u_mem.gate_open = g0;
    u_mem.gate_left = nl;
    for (int j = 0; j < nfill; j++) begin
      bit st;
      int k;
      st = (layout == 0) ? (j < ns) : (j >= nl);
      k = (layout == 0) ? (st ? j : j - ns) : (st ? j - nl : j);
      u_cmd.push(st ? mk_store(3, 2, ws + 64'(k * 32)) : mk_load(0, 3, 3, 1'b0, 2, wl + 64'(k * 32)), 0);
    end
    wait_core(80);
    if (nfill == 32) begin
      expect_status(4'b0101, 4'b0111, $sformatf("%s: table full", tag));
    end else begin
      expect_status(4'b0001, 4'b0111, $sformatf("%s: busy", tag));
      // Operations that must not wait: a null load (code 3) over every
      // range, and a legal load over the load ranges only (loads do not hold
      // loads).
      read_hold(h0);
      b = u_mem.n_ld_req;
      begin
        cmd_t c;
        c = mk_load(1, 3, 3, 1'b0, 256, ws);
        c.resv = 64'h1;
        u_cmd.push(c, 0);
      end
      u_cmd.push(mk_load(1, 3, 3, 1'b0, 128, wl), 0);
      expect_reqs(1'b0, b, 1, 200, 20, $sformatf("%s: legal load over the load entries", tag));
      expect_no_hold(h0, $sformatf("%s: null load and load over load entries", tag));
    end
    // Let the first stores and loads go.
    if (p_from > 0) begin
      u_mem.drn_give[0] = p_from;
    end
    u_mem.gate_open = g0 + q_from;
    wait_core(150);
    read_hold(h0);
    // P chain.
    b = u_mem.n_ld_req;
    for (int k = p_from; k < ns; k++) begin
      u_cmd.push(mk_load(1, 3, 3, 1'b0, 1, ws + 64'(k * 32 + 8)), 0);
    end
    for (int k = p_from; k < ns; k++) begin
      int e;
      e = (layout == 0) ? k : nl + k;
      expect_reqs(1'b0, b, k - p_from, 200, 40, $sformatf("%s: load probe over the store in entry %0d", tag, e));
      u_mem.drn_give[0] = 1;
    end
    expect_reqs(1'b0, b, ns - p_from, 200, 10, $sformatf("%s: P chain end", tag));
    // Q chain: drain credits free again, loads let go one at a time.
    u_mem.drn_hold[0] = 1'b0;
    b = u_mem.n_st_req;
    for (int k = q_from; k < nl; k++) begin
      u_cmd.push(mk_store(3, 1, wl + 64'(k * 32 + 8)), 0);
    end
    for (int k = q_from; k < nl; k++) begin
      int e;
      e = (layout == 0) ? ns + k : k;
      expect_reqs(1'b1, b, k - q_from, 200, 40, $sformatf("%s: store probe over the load in entry %0d", tag, e));
      u_mem.gate_open = g0 + k + 1;
    end
    expect_reqs(1'b1, b, nl - q_from, 300, 10, $sformatf("%s: Q chain end", tag));
    u_mem.gate_open = u_mem.gate_seq;
    wait_quiet(4000);
    if (ns + nl - p_from - q_from > 0) begin
      expect_hold_growth(h0, 20 * (ns + nl - p_from - q_from), tag);
    end
  endtask

  // H8: every entry index of the range table, as a store entry and as a
  // load entry, against the matching probe. Rounds of 31 entries cover
  // entries 0 to 30 (the probes take entry 31); rounds of 32 entries cover
  // entry 31 as a load (after the 16 stores and 15 loads before it are let
  // go) and as a store.
  task automatic run_table();
    table_round(0, 31, 0, 0, 64'h0000_5700_0000);
    table_round(1, 31, 0, 0, 64'h0000_5710_0000);
    table_round(0, 32, 16, 15, 64'h0000_5720_0000);
    table_round(1, 32, 15, 16, 64'h0000_5730_0000);
  endtask

  // The credit run (interface.rst sections 2, 4 and 6). In each pass one
  // lane of each queue keeps every row: memory keeps back the beats of lane
  // x0 on stream 0 and of lane x1 on stream 1, and gives lane z no drain
  // credit. Eight operations of 16 rows on each queue fill its 128 rows
  // exactly; all 24 must issue, the ninth ones must wait (queue p mod 3
  // first, the others behind it in order), and the return credits must stay
  // at 128 plus the rows that lanes
  // x0 and x1 had released before the pass. Each pass ends with the holds
  // lifted and every row credited again. The ninth operations take 5, 11
  // and 16 rows, so the allocation pointers move by 133, 139 and 144 rows a
  // pass and cross the 128-row and 256-count wraps at varied values.
  task automatic credit_pass(input int p, input int x0, input int x1, input int z, input longint unsigned w);
    longint a[3];
    longint c0;
    int q9;
    int r9[3];
    int dz;
    string tag;
    r9 = '{5, 11, 16};
    q9 = p % 3;
    tag = $sformatf("credit pass %0d (lanes %0d, %0d, %0d held)", p, x0, x1, z);
    wait_quiet(6000);
    for (int s = 0; s < 2; s++) begin
      if (u_mem.cred_tot[s] != 128 + u_mem.alloc_tot[s]) begin
        fail($sformatf("%s: stream %0d: %0d credits with every row released, expected %0d", tag, s,
                       u_mem.cred_tot[s], 128 + u_mem.alloc_tot[s]));
      end
    end
    u_mem.ret_hold[x0][0] = 1'b1;
    u_mem.ret_hold[x1][1] = 1'b1;
    u_mem.drn_hold[z] = 1'b1;
    wait_core(3);
    dz = u_mem.dcred[z];
    for (int q = 0; q < 3; q++) begin
      a[q] = u_mem.alloc_tot[q];
    end
    for (int j = 0; j < 8; j++) begin
      u_cmd.push(mk_load(0, 3, 3, 1'b0, 256, w + 64'(j * 2048)), 0);
      u_cmd.push(mk_load(1, 3, 3, 1'b1, 256, w + 64'h1_0000 + 64'(j * 2048)), 0);
      u_cmd.push(mk_store(3, 256, w + 64'h2_0000 + 64'(j * 2048)), 0);
    end
    // The ninth operation of each queue, queue q9 first: vl = 2 * rows at 64
    // bits fills rows of lane 0 only. The ninth store waits for its rows,
    // and in-order issue holds what follows it; the ninth loads fit in the
    // LD_ALLOC rows of their queues.
    for (int j = 0; j < 3; j++) begin
      int q;
      q = (q9 + j) % 3;
      if (q == 2) begin
        u_cmd.push(mk_store(3, 2 * r9[2], w + 64'h2_8000), 0);
      end else begin
        u_cmd.push(mk_load(q, 3, 3, 1'b0, 2 * r9[q], w + 64'h3_0000 + 64'(q * 4096)), 0);
      end
    end
    begin
      int n;
      n = 0;
      while ((u_mem.alloc_tot[0] - a[0] < 128 || u_mem.alloc_tot[1] - a[1] < 128
              || u_mem.alloc_tot[2] - a[2] < 128) && n < 800) begin
        @(posedge clk_core);
        n++;
      end
    end
    wait_core(150);
    for (int q = 0; q < 3; q++) begin
      longint want;
      bit st_ahead;
      want = 128;
      // Lane z drains the rows that its leftover drain credits allow.
      if (q == 2 && dz >= r9[2]) begin
        want = 128 + r9[2];
      end
      // A load queue allocates up to LD_ALLOC rows ahead of the releases
      // (section 2), so the ninth load of its queue issues, unless the
      // ninth store, ahead of it in order, waits for its rows.
      st_ahead = ((2 - q9 + 3) % 3) < ((q - q9 + 3) % 3);
      if (q < 2 && !(st_ahead && dz < r9[2])) begin
        want = 128 + r9[q];
      end
      if (u_mem.alloc_tot[q] - a[q] != want) begin
        fail($sformatf("%s: queue %0d: %0d rows allocated, expected %0d (128 rows per queue)", tag, q,
                       u_mem.alloc_tot[q] - a[q], want));
      end
    end
    c0 = u_mem.cred_tot[0];
    if (c0 != 128 + a[0] || u_mem.cred_tot[1] != 128 + a[1]) begin
      fail($sformatf("%s: credits %0d and %0d while the held lanes keep every new row, expected %0d and %0d",
                     tag, c0, u_mem.cred_tot[1], 128 + a[0], 128 + a[1]));
    end
    expect_status(4'b0001, 4'b0111, tag);
    u_mem.ret_hold[x0][0] = 1'b0;
    u_mem.ret_hold[x1][1] = 1'b0;
    u_mem.drn_hold[z] = 1'b0;
    wait_quiet(6000);
    for (int s = 0; s < 2; s++) begin
      if (u_mem.cred_tot[s] != 128 + u_mem.alloc_tot[s]) begin
        fail($sformatf("%s: stream %0d: %0d credits after the pass, expected %0d", tag, s,
                       u_mem.cred_tot[s], 128 + u_mem.alloc_tot[s]));
      end
    end
  endtask

  // The first loads after the reset, with execution stalled (interface.rst
  // sections 2 and 7). One byte load on each stream gives every lane two
  // rows and two beats; the rows reach the aligners while exl_ready is low
  // on every lane. The beats must stay offered, unchanged, until execution
  // takes them, and each must be taken once: the stream's logic has to keep
  // running while its aligner still owes beats, with nothing else in the
  // queue. This is the first work after the reset, while the count of beats
  // owed is at its reset value.
  task automatic first_loads_stalled(input longint unsigned w);
    int n;
    u_exe.stall_exl = '{1'b1, 1'b1};
    u_cmd.push(mk_load(0, 0, 0, 1'b0, NEL * L, w), 0);
    u_cmd.push(mk_load(1, 0, 0, 1'b0, NEL * L, w + 64'h1000), 0);
    n = 0;
    while ((exl0_valid !== '1 || exl1_valid !== '1) && n < 600) begin
      @(posedge clk_core);
      n++;
    end
    if (exl0_valid !== '1 || exl1_valid !== '1) begin
      fail($sformatf("credit: first loads: exl0_valid %h exl1_valid %h, 600 cycles after two one-row loads",
                     exl0_valid, exl1_valid));
    end
    // Long enough for any root clock gate to close behind an idle queue.
    wait_core(24);
    u_exe.stall_exl = '{1'b0, 1'b0};
    wait_quiet(2000);
    for (int i = 0; i < L; i++) begin
      if (rm.exl_q[i][0].size() != 0 || rm.exl_q[i][1].size() != 0) begin
        fail($sformatf("credit: first loads: lane %0d still expects %0d and %0d beats", i,
                       rm.exl_q[i][0].size(), rm.exl_q[i][1].size()));
      end
    end
  endtask

  // The store queue's pool against each lane as the one that keeps its
  // rows (interface.rst sections 2, 4 and 8). Lane z gets no new drain
  // credit and drains only the dz rows of the credits it holds; eight stores
  // of 16 rows fill the 128 rows. A ninth store of dz + 1 rows (lane 0's
  // rows of a short store; its run takes dz + 1 rows in every lane) finds
  // dz rows free in lane z and must wait until lane z drains again; then it
  // issues. With z at each lane, every pair of lanes in the free-row check
  // sees the lane that is behind holding 112 to 128 rows.
  task automatic sdq_hold_pass(input int z, input longint unsigned w);
    longint a2;
    longint b;
    int dz;
    string tag;
    tag = $sformatf("credit: store rows held by lane %0d", z);
    wait_quiet(6000);
    u_mem.drn_hold[z] = 1'b1;
    wait_core(3);
    dz = u_mem.dcred[z];
    a2 = u_mem.alloc_tot[2];
    b = u_mem.n_st_req;
    for (int j = 0; j < 8; j++) begin
      u_cmd.push(mk_store(3, 256, w + 64'(j * 2048)), 0);
    end
    // dz + 1 rows: 2(dz + 1) - 1 64-bit elements from byte 8 of a row, or
    // at dz = 16 all 32 elements of lane 0 from byte 8.
    u_cmd.push(mk_store(3, (2 * dz + 1 < NEL) ? 2 * dz + 1 : NEL, w + 64'h8008), 0);
    expect_reqs(1'b1, b, 8, 800, 150, $sformatf("%s (%0d drain credits): eight 16-row stores", tag, dz));
    if (u_mem.alloc_tot[2] - a2 != 128) begin
      fail($sformatf("%s: %0d rows allocated with %0d rows free in lane %0d, expected 128", tag,
                     u_mem.alloc_tot[2] - a2, dz, z));
    end
    u_mem.drn_hold[z] = 1'b0;
    expect_reqs(1'b1, b, 9, 800, 10, $sformatf("%s: the ninth store after the hold", tag));
    wait_quiet(6000);
  endtask

  task automatic run_credit();
    u_mem.lat_min = 0;
    u_mem.lat_max = 3;
    first_loads_stalled(64'h0000_9800_0000);
    for (int p = 0; p < 16; p++) begin
      credit_pass(p, p % L, (p + 3 + p / L) % L, (p + 5) % L, 64'h0000_9000_0000 + 64'(p % 4) * 64'h10_0000);
    end
    for (int z = 0; z < L; z++) begin
      sdq_hold_pass(z, 64'h0000_9900_0000 + 64'(z) * 64'h1_0000);
    end
    check_all_regs();
    final_checks();
  endtask

  // Return beats dropped in the cycles around the fall of rst_core_n: a
  // beat for a row that no operation owns (counted in CNT_PROTO, section 6)
  // reaches every lane and both streams at rising edge `e` after the fall
  // (0: the edge before it; 3: the last edge before rcrd_rst is 1, which
  // section 6 allows). Whatever was counted,
  // every counter is 0 after the reset (section 10); the registers are read
  // in the first accesses after it.
  task automatic drop_reset(input int e);
    wait_quiet(4000);
    n_core_resets++;
    u_mem.rst_window = 1'b1;
    u_exe.rst_window = 1'b1;
    @(posedge clk_core);
    if (e == 0) begin
      inject_all();
    end
    @(posedge clk_core);
    if (e == 1) begin
      inject_all();
    end
    @(negedge clk_core);
    rst_core_n = 1'b0;
    for (int k = 1; k <= 2; k++) begin
      @(posedge clk_core);
      if (e == k + 1) begin
        inject_all();
      end
    end
    wait_core(RST_CORE_MIN - 2);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rm.reset_core();
    rm.mem.copy_from(u_mem.img);
    u_exe.flush();
    wait_for_ready(400);
    access_after_core_reset();
    check_all_regs();
    end_rst_window();
  endtask

  // Dropped beats counted: one beat for a row that no operation owns on
  // every lane and both streams in one cycle, then CNT_PROTO, twice.
  task automatic drop_count();
    for (int j = 0; j < 2; j++) begin
      wait_quiet(4000);
      @(posedge clk_core);
      inject_all();
      wait_core(40);
      rm.n_proto += longint'(2 * L);
      check_reg(R_CNT_PROTO);
    end
  endtask

  task automatic inject_all();
    for (int i = 0; i < L; i++) begin
      u_mem.inject(i, 0, rnd_range(0, 127), rnd128());
      u_mem.inject(i, 1, rnd_range(0, 127), rnd128());
    end
  endtask

  // ---------------------------------------------------------------------
  // Bench checks block, end.
  // ---------------------------------------------------------------------

  // ---------------------------------------------------------------------
  // Gaps of the return ports in the workload's steady window. For each
  // lane and load stream, each cycle in which memory sends no beat is given
  // one cause, the first that applies in this order (the causes overlap):
  //   1 no_credit   a request of the stream with rows in this lane has passed
  //                 its latency but lacks credits for its rows (an older
  //                 row still holds them);
  //   2 latency     requests of the stream with rows in this lane are at
  //                 memory, all still in their latency;
  //   3 exl_bp      no request of the stream at memory, and exlS_ready of
  //                 the lane is low;
  //   4 rows_own    no request at memory; the stream's next load has been
  //                 taken on cmd_ but its rows are not free (credits held
  //                 by memory short of its run);
  //   5 rows_other  no request at memory; an older command of another queue,
  //                 not yet requested, waits for rows of its queue (in-order
  //                 issue);
  //   6 req_port    no request at memory; req_valid is 1 and req_ready 0;
  //   7 range       no request at memory; the range table is full (or the
  //                 load is held by an overlap: none in the workload);
  //   8 daq_pipe    no request at memory; the stream's next load has its
  //                 rows free as the credits show, and its request has not
  //                 left the DAQ yet (release to issue, issue to req_);
  //   9 no_cmd      no request at memory and no load of the stream taken on
  //                 cmd_ and not yet requested.
  // The bench observes the ports and the memory model's own state (its
  // requests, their due cycles and its credit count); free rows of a load
  // queue are memory's credits beyond the rows of taken requests, free rows
  // of the store queue are 128 less the rows requested and not yet drained
  // in every lane. Sampled after memory has chosen the next cycle's beats.
  localparam int NDC = 10;
  bit     diag_on = 1'b0;
  longint diag_n[L][2][NDC];
  // Latency cycles (cause 2) by the state of the stream's next load that
  // memory has not taken, as causes 4 to 9 classify it.
  longint diag_c2[2][NDC];
  longint diag_tbl_max = 0;
  longint diag_drained[L];

  initial begin
    for (int i = 0; i < L; i++) begin
      diag_drained[i] = 0;
      for (int s = 0; s < 2; s++) begin
        for (int c = 0; c < NDC; c++) begin
          diag_n[i][s][c] = 0;
        end
      end
    end
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < NDC; c++) begin
        diag_c2[s][c] = 0;
      end
    end
  end

  always @(posedge clk_core) begin
    for (int i = 0; i < L; i++) begin
      if (drn_valid[i] === 1'b1) begin
        diag_drained[i]++;
      end
    end
  end

  function automatic void diag_sample();
    int     oq[$];
    int     orr[$];
    bit     blk[$];
    longint avail[3];
    longint need[3];
    longint dmin;
    int     nxt[2];
    int     tbl;
    // Commands taken on cmd_ whose request memory has not taken, oldest
    // first, from the model's expected request words. A request whose
    // first word memory holds is the oldest.
    if (rm.req_q.size() > 0 && rm.req_q[0].last) begin
      oq.push_back(int'(u_mem.w0[60:59]));
      orr.push_back(int'(rm.req_q[0].data[12:7]));
    end
    for (int j = 0; j < rm.req_q.size(); j++) begin
      if (!rm.req_q[j].last) begin
        oq.push_back(int'(rm.req_q[j].data[60:59]));
        orr.push_back((j + 1 < rm.req_q.size()) ? int'(rm.req_q[j + 1].data[12:7]) : 0);
      end
    end
    dmin = diag_drained[0];
    for (int i = 1; i < L; i++) begin
      if (diag_drained[i] < dmin) begin
        dmin = diag_drained[i];
      end
    end
    avail[0] = u_mem.cred_tot[0] - u_mem.alloc_tot[0];
    avail[1] = u_mem.cred_tot[1] - u_mem.alloc_tot[1];
    avail[2] = 128 - (u_mem.alloc_tot[2] - dmin);
    need = '{0, 0, 0};
    nxt = '{-1, -1};
    tbl = rm.ld_op_id[0].size() + rm.ld_op_id[1].size() + u_mem.st_pend.size();
    foreach (oq[j]) begin
      blk.push_back((need[oq[j]] + longint'(orr[j])) > avail[oq[j]]);
      need[oq[j]] += longint'(orr[j]);
      if (oq[j] < 2 && nxt[oq[j]] < 0) begin
        nxt[oq[j]] = j;
      end
      if (oq[j] == 2) begin
        tbl++;
      end
    end
    if (tbl > diag_tbl_max) begin
      diag_tbl_max = tbl;
    end
    for (int i = 0; i < L; i++) begin
      for (int s = 0; s < 2; s++) begin
        bit v;
        bit rdy;
        bit at_mem;
        bit due_nc;
        bit older_blk;
        int c;
        int nc;
        v = (s == 0) ? ret0_valid[i] : ret1_valid[i];
        rdy = (s == 0) ? exl0_ready[i] : exl1_ready[i];
        if (v === 1'b1) begin
          c = 0;
        end else begin
          at_mem = 1'b0;
          due_nc = 1'b0;
          foreach (u_mem.waitq[j]) begin
            int rid;
            rid = u_mem.waitq[j];
            if (u_mem.reqs.exists(rid) && u_mem.reqs[rid].q == s
                && lane_rows(u_mem.reqs[rid].off, lane_cnt(u_mem.reqs[rid].vl, i, NEL), u_mem.reqs[rid].eb) > 0) begin
              at_mem = 1'b1;
              if (u_mem.reqs[rid].due <= cyc - 1
                  && u_mem.cred_tot[s] < u_mem.reqs[rid].alloc0 + longint'(u_mem.reqs[rid].rr)) begin
                due_nc = 1'b1;
              end
            end
          end
          older_blk = 1'b0;
          foreach (oq[j]) begin
            if ((nxt[s] < 0 || j < nxt[s]) && oq[j] != s && blk[j]) begin
              older_blk = 1'b1;
            end
          end
          // The state of the stream's next load not yet at memory.
          if (nxt[s] >= 0 && blk[nxt[s]]) begin
            nc = 4;
          end else if (older_blk) begin
            nc = 5;
          end else if (req_valid === 1'b1 && req_ready !== 1'b1) begin
            nc = 6;
          end else if (tbl >= 32) begin
            nc = 7;
          end else if (nxt[s] >= 0) begin
            nc = 8;
          end else begin
            nc = 9;
          end
          if (due_nc) begin
            c = 1;
          end else if (at_mem) begin
            c = 2;
            diag_c2[s][nc]++;
          end else if (rdy !== 1'b1) begin
            c = 3;
          end else begin
            c = nc;
          end
        end
        diag_n[i][s][c]++;
      end
    end
  endfunction

  always @(negedge clk_core) begin
    #(period_ns / 4.0);
    if (diag_on) begin
      diag_sample();
    end
  end

  function automatic void diag_report(input int window);
    string nm[NDC];
    string line;
    longint tot[NDC];
    nm = '{"beat", "no_credit", "latency", "exl_bp", "rows_own", "rows_other", "req_port", "range", "daq_pipe", "no_cmd"};
    $display("ld_gap: cycles of the steady window (%0d) per lane and stream, by cause", window);
    line = "ld_gap: lane.stream";
    for (int c = 0; c < NDC; c++) begin
      line = {line, $sformatf(" %10s", nm[c])};
    end
    $display("%s", line);
    for (int c = 0; c < NDC; c++) begin
      tot[c] = 0;
    end
    for (int i = 0; i < L; i++) begin
      for (int s = 0; s < 2; s++) begin
        line = $sformatf("ld_gap: %6d.%0d     ", i, s);
        for (int c = 0; c < NDC; c++) begin
          line = {line, $sformatf(" %10d", diag_n[i][s][c])};
          tot[c] += diag_n[i][s][c];
        end
        $display("%s", line);
      end
    end
    line = "ld_gap: total        ";
    for (int c = 0; c < NDC; c++) begin
      line = {line, $sformatf(" %10d", tot[c])};
    end
    $display("%s", line);
    for (int s = 0; s < 2; s++) begin
      line = $sformatf("ld_gap: latency cycles of stream %0d by its next load:", s);
      for (int c = 4; c < NDC; c++) begin
        line = {line, $sformatf(" %s %0d", nm[c], diag_c2[s][c])};
      end
      $display("%s", line);
    end
    $display("ld_gap: range table entries in use, at most %0d of 32", diag_tbl_max);
    $display("FIGURE ld_gap_latency %0d", tot[2]);
    $display("FIGURE ld_gap_other %0d", (L * 2 * window) - tot[0] - tot[2]);
  endfunction

  // ---------------------------------------------------------------------
  // Main.
  // ---------------------------------------------------------------------
  // The design's own assertions judge its state; before the first reset has
  // acted that state is the simulator's start state, so they are off until
  // then.
  initial begin
    $assertoff;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    // Memory latency range: the runs of the design file use 20 to 100
    // cycles; these plusargs are for trials outside them.
    void'($value$plusargs("lat_min=%d", u_mem.lat_min));
    void'($value$plusargs("lat_max=%d", u_mem.lat_max));
    rng_seed(longint'(seed) * 1000003 + longint'(test.len()) * 7919 + longint'(test.getc(0)));
    rm = new(0, L - 1);
    if (check_distribution() != 0) begin
      fail("model: element distribution check for 4, 6 and 8 lanes failed");
    end
    if (NEL != mdaq_pkg::N_EL) begin
      fail($sformatf("model: N_EL is %0d, the design's package gives %0d", NEL, mdaq_pkg::N_EL));
    end
    $display("NOTE: test %s seed %0d, %0d lanes, %0d elements per lane, clk_core period %0.4f ns",
             test, seed, L, NEL, period_ns);
    first_reset();
    $asserton;
    fab_settle();
    case (test)
      "workload": run_workload();
      "idle": run_idle();
      "partial": run_partial();
      "vload256": run_vload256();
      "hazard": run_hazard();
      "random": run_random();
      "reset_core": run_reset(1);
      "reset_fab": run_reset(2);
      "reset_both": run_reset(3);
      "ahb": run_ahb();
      "credit": run_credit();
      default: fail($sformatf("no run named %s", test));
    endcase
    finish_run();
  end

  // Watchdog: every run ends within max_cycles of clk_core.
  initial begin
    void'($value$plusargs("max_cycles=%d", max_cycles));
    wait (cyc >= max_cycles);
    fail($sformatf("watchdog: run not finished after %0d clk_core cycles", max_cycles));
    dump_pending();
    finish_run();
  end

endmodule
