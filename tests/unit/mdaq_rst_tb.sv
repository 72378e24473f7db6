// Unit bench of mdaq_rst (doc/interface.rst, section 10), at LANES = 8, 6
// and 4 side by side.
//
// Runs (+test=NAME):
//   core   rst_core_n alone, at its minimum length (32 clk_core cycles) and
//          longer, asserted at random points of the clk_core cycle;
//   fab    rst_fab_n alone, at its minimum length (8 clk_fab cycles);
//   both   both resets together at their minimum lengths, at random
//          offsets from each other;
//   scan   the same pulses with scan_mode = 1 (synchronizers bypassed).
//
// Each pulse is checked edge by edge against the timing stated in
// mdaq_rst.sv: on assertion, core_gate_force rises on the second clk_core
// edge (it reads only register stages, never the synchronizer's output),
// mem_rst on the second, core_rst_n and every lane_rst_n together on
// edge GROUPS; on release, core_rst_n, every lane_rst_n and the fall of
// mem_rst on edge 2 + GROUPS (GROUPS in scan mode), core_gate_force one
// edge later; fab_rst_n falls on the first clk_fab edge and rises on the
// third (the first in scan mode); core_in_reset_fab follows mem_rst by two
// clk_fab edges. A reset of one domain must not move the other domain's
// outputs.
//
// At the minimum lengths the bench also checks what the lengths must cover
// here: every lane and the top are in reset on at least one edge with the
// clock gates forced open, mem_rst stays high for at least 16 clk_core
// cycles (the memory ports' reset protocol, section 6), and the fabric sees
// core_in_reset_fab at least 2 clk_fab cycles before the core leaves reset
// (one edge to end a waiting access and drop the crossing's request, one
// more for the request's fall to settle before the core side's
// synchronizer leaves reset). It prints the margins as FIGURE lines.
//
// Clocks: clk_core 740.6 ps, clk_fab 2500 ps, random phase. clk_core rises
// on even multiples of 100 fs and clk_fab on odd ones, reset changes avoid
// the edges of the clock that samples them, so no two events race.
module mdaq_rst_tb;

  timeunit 1ps;
  timeprecision 100fs;

  localparam real CORE_HALF = 370.3;
  localparam real FAB_HALF = 1250.0;
  localparam real CORE_P = 2.0 * CORE_HALF;
  localparam real FAB_P = 2.0 * FAB_HALF;
  // Minimum reset lengths of doc/interface.rst, section 10. +core_min=N and
  // +fab_min=N shorten them, only to show that the length checks fail.
  int CORE_MIN = 32;
  int FAB_MIN = 8;
  localparam int NCFG = 3;
  localparam int CFG_LANES [NCFG] = '{8, 6, 4};

  logic clk_core;
  logic clk_fab;
  logic rst_core_n;
  logic rst_fab_n;
  logic scan_mode;

  // Outputs of the three instances.
  logic [NCFG-1:0] core_rst_n;
  logic [NCFG-1:0] lanes_low;
  logic [NCFG-1:0] lanes_high;
  logic [NCFG-1:0] mem_rst;
  logic [NCFG-1:0] gate_force;
  logic [NCFG-1:0] fab_rst_n;
  logic [NCFG-1:0] cir_fab;
  int              groups [NCFG];

  int errors;
  int checks;
  string test;

  // Figures at the minimum lengths (worst over pulses and instances).
  int min_mem_rst_cycles;
  int min_forced_reset_edges;
  real min_fab_lead_cycles;
  int min_fab_reset_edges;

  for (genvar k = 0; k < NCFG; k++) begin : g_cfg
    localparam int L = CFG_LANES[k];
    logic [L-1:0] lane_rst_n;

    mdaq_rst #(
      .LANES (L)
    ) u_rst (
      .clk_core          (clk_core),
      .clk_fab           (clk_fab),
      .rst_core_n        (rst_core_n),
      .rst_fab_n         (rst_fab_n),
      .scan_mode         (scan_mode),
      .core_rst_n        (core_rst_n[k]),
      .lane_rst_n        (lane_rst_n),
      .mem_rst           (mem_rst[k]),
      .core_gate_force   (gate_force[k]),
      .fab_rst_n         (fab_rst_n[k]),
      .core_in_reset_fab (cir_fab[k])
    );

    assign lanes_low[k] = lane_rst_n == '0;
    assign lanes_high[k] = lane_rst_n == '1;
    initial groups[k] = ((L - 1) / 3) + 1;
  end

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  initial begin
    int ph;
    clk_core = 1'b0;
    ph = $urandom_range(0, 3000);
    #(0.2 * ph + 0.1);
    forever begin
      #(CORE_HALF) clk_core = 1'b1;
      #(CORE_HALF) clk_core = 1'b0;
    end
  end

  initial begin
    int ph;
    clk_fab = 1'b0;
    ph = $urandom_range(0, 10000);
    #(0.2 * ph + 0.1);
    forever begin
      #(FAB_HALF) clk_fab = 1'b1;
      #(FAB_HALF) clk_fab = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  task automatic fail(input string what);
    errors++;
    $error("%0.1f ps: %s", $realtime, what);
  endtask

  task automatic expect_bits(input string what, input logic [NCFG-1:0] got, input logic [NCFG-1:0] want);
    checks++;
    if (got !== want) begin
      fail($sformatf("%s: got %b, expected %b", what, got, want));
    end
  endtask

  // No rising edge of one clock may fall on a rising edge of the other.
  realtime last_core_rise;

  always @(posedge clk_core) begin
    last_core_rise = $realtime;
  end

  always @(posedge clk_fab) begin
    #0;
    if ($realtime == last_core_rise) begin
      fail("clk_core and clk_fab rise at the same instant");
    end
  end

  // Every lane and the top's own core reset move together, once the first
  // core reset has reached them.
  bit tree_known;

  always @(negedge clk_core) begin
    if (tree_known) begin
      for (int k = 0; k < NCFG; k++) begin
        checks++;
        if (!(lanes_low[k] && !core_rst_n[k]) && !(lanes_high[k] && core_rst_n[k])) begin
          fail($sformatf("LANES=%0d: lane resets and core_rst_n differ", CFG_LANES[k]));
        end
      end
    end
  end

  // core_in_reset_fab is mem_rst delayed by two clk_fab edges.
  logic [NCFG-1:0] mem_rst_s1;
  logic [NCFG-1:0] mem_rst_s2;
  int fab_edges;

  always @(posedge clk_fab) begin
    mem_rst_s2 <= mem_rst_s1;
    mem_rst_s1 <= mem_rst;
    fab_edges <= fab_edges + 1;
  end

  always @(negedge clk_fab) begin
    if (tree_known && fab_edges > 3) begin
      expect_bits("core_in_reset_fab against mem_rst two clk_fab edges before", cir_fab, mem_rst_s2);
    end
  end

  // Instants at which the fabric first saw the core in reset.
  realtime cir_rise_t [NCFG];
  logic [NCFG-1:0] cir_prev;

  always @(negedge clk_fab) begin
    for (int k = 0; k < NCFG; k++) begin
      if (cir_fab[k] && !cir_prev[k]) begin
        cir_rise_t[k] = $realtime - FAB_HALF;
      end
    end
    cir_prev <= cir_fab;
  end

  // ------------------------------------------------------------------
  // Core reset pulse, checked edge by edge
  // ------------------------------------------------------------------

  // Waits to an instant in the clk_core cycle away from its rising edge,
  // on an odd multiple of 100 fs.
  task automatic to_core_mid();
    int d;
    @(posedge clk_core);
    d = $urandom_range(300, 3400);
    #(0.1 * (2 * d + 1));
  endtask

  // Waits to an instant away from clk_fab's rising edge, on an even multiple
  // of 100 fs.
  task automatic to_fab_mid();
    int d;
    @(posedge clk_fab);
    d = $urandom_range(300, 11500);
    #(0.1 * (2 * d + 1));
  endtask

  // Core outputs of all instances, for the check that a fabric reset alone
  // leaves them.
  function automatic logic [4*NCFG-1:0] core_view();
    return {core_rst_n, lanes_low, mem_rst, gate_force};
  endfunction

  // One rst_core_n pulse of len_c clk_core cycles. Checks the assertion and
  // release timing edge by edge.
  task automatic core_pulse(input int len_c);
    realtime t_fall;
    realtime t_rise;
    logic [NCFG-1:0] was_out;
    logic [NCFG-1:0] fab_before;
    int gmax;
    int rel_edges;
    gmax = 0;
    for (int k = 0; k < NCFG; k++) begin
      if (groups[k] > gmax) begin
        gmax = groups[k];
      end
    end
    to_core_mid();
    was_out = core_rst_n & {NCFG{tree_known}};
    fab_before = fab_rst_n;
    rst_core_n = 1'b0;
    t_fall = $realtime;
    // Assertion: edge by edge.
    for (int e = 1; e <= gmax + 1; e++) begin
      @(posedge clk_core);
      #1;
      if (e >= 2) begin
        expect_bits($sformatf("core_gate_force after edge %0d of the core reset", e), gate_force, '1);
      end
      if (e == 1) begin
        if (tree_known) begin
          expect_bits("mem_rst after the first edge", mem_rst, ~was_out);
        end
      end else begin
        expect_bits($sformatf("mem_rst after edge %0d", e), mem_rst, '1);
      end
      for (int k = 0; k < NCFG; k++) begin
        if (e < groups[k] && was_out[k]) begin
          checks++;
          if (!core_rst_n[k] || !lanes_high[k]) begin
            fail($sformatf("LANES=%0d: core reset reached the tree before edge %0d", CFG_LANES[k], groups[k]));
          end
        end
        if (e >= groups[k]) begin
          checks++;
          if (core_rst_n[k] || !lanes_low[k]) begin
            fail($sformatf("LANES=%0d: tree not in reset after edge %0d", CFG_LANES[k], e));
          end
        end
      end
      if (!scan_mode) begin
        expect_bits("fab_rst_n moved by a core reset", fab_rst_n, fab_before);
      end
    end
    tree_known = 1'b1;
    // Hold to the pulse length.
    #(t_fall + len_c * CORE_P - $realtime);
    rst_core_n = 1'b1;
    t_rise = $realtime;
    // Release: core_rst_n and the lanes rise on edge 2 + GROUPS (GROUPS in
    // scan mode), mem_rst falls on the same edge, core_gate_force one later.
    rel_edges = scan_mode ? 0 : 2;
    for (int e = 1; e <= rel_edges + gmax + 1; e++) begin
      @(posedge clk_core);
      #1;
      for (int k = 0; k < NCFG; k++) begin
        checks++;
        if (e < rel_edges + groups[k]) begin
          if (core_rst_n[k] || !lanes_low[k] || !mem_rst[k] || !gate_force[k]) begin
            fail($sformatf("LANES=%0d: left reset early, edge %0d after release", CFG_LANES[k], e));
          end
        end else if (e == rel_edges + groups[k]) begin
          if (!core_rst_n[k] || !lanes_high[k] || mem_rst[k] || !gate_force[k]) begin
            fail($sformatf("LANES=%0d: release edge %0d wrong: core %b lanes %b mem %b force %b", CFG_LANES[k], e, core_rst_n[k], lanes_high[k], mem_rst[k], gate_force[k]));
          end
        end else begin
          if (!core_rst_n[k] || !lanes_high[k] || mem_rst[k] || gate_force[k]) begin
            fail($sformatf("LANES=%0d: not out of reset %0d edges after release", CFG_LANES[k], e));
          end
        end
      end
    end
  endtask

  // Counts clk_core cycles with mem_rst high and edges on which a lane is in
  // reset with the gates forced, per instance, while enabled.
  bit count_on;
  int cnt_mem [NCFG];
  int cnt_forced [NCFG];

  always @(posedge clk_core) begin
    if (count_on) begin
      for (int k = 0; k < NCFG; k++) begin
        if (mem_rst[k]) begin
          cnt_mem[k] = cnt_mem[k] + 1;
        end
        if (lanes_low[k] && !core_rst_n[k] && gate_force[k]) begin
          cnt_forced[k] = cnt_forced[k] + 1;
        end
      end
    end
  end

  // Core pulse at the minimum length, with the coverage figures.
  task automatic core_min_pulse();
    realtime core_up_t [NCFG];
    for (int k = 0; k < NCFG; k++) begin
      cnt_mem[k] = 0;
      cnt_forced[k] = 0;
      cir_rise_t[k] = -1.0;
    end
    count_on = 1'b1;
    fork
      core_pulse(CORE_MIN);
      begin
        // Instants at which each instance's core_rst_n rises.
        @(negedge rst_core_n);
        for (int k = 0; k < NCFG; k++) begin
          core_up_t[k] = -1.0;
        end
        @(posedge rst_core_n);
        while (core_up_t[NCFG-1] < 0.0 || core_up_t[0] < 0.0 || core_up_t[1] < 0.0) begin
          @(posedge clk_core);
          #1;
          for (int k = 0; k < NCFG; k++) begin
            if (core_rst_n[k] && core_up_t[k] < 0.0) begin
              core_up_t[k] = $realtime - 0.1;
            end
          end
        end
      end
    join
    count_on = 1'b0;
    for (int k = 0; k < NCFG; k++) begin
      real lead;
      checks++;
      if (cnt_mem[k] < 16) begin
        fail($sformatf("LANES=%0d: mem_rst high for %0d clk_core cycles, under 16", CFG_LANES[k], cnt_mem[k]));
      end
      if (cnt_mem[k] < min_mem_rst_cycles) begin
        min_mem_rst_cycles = cnt_mem[k];
      end
      checks++;
      if (cnt_forced[k] < 1) begin
        fail($sformatf("LANES=%0d: no edge with the tree in reset and the gates forced", CFG_LANES[k]));
      end
      if (cnt_forced[k] < min_forced_reset_edges) begin
        min_forced_reset_edges = cnt_forced[k];
      end
      checks++;
      if (cir_rise_t[k] < 0.0) begin
        fail($sformatf("LANES=%0d: the fabric never saw the core in reset", CFG_LANES[k]));
      end else begin
        lead = (core_up_t[k] - cir_rise_t[k]) / FAB_P;
        if (lead < 2.0) begin
          fail($sformatf("LANES=%0d: fabric saw the core reset only %0.2f clk_fab cycles before it ended", CFG_LANES[k], lead));
        end
        if (lead < min_fab_lead_cycles) begin
          min_fab_lead_cycles = lead;
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Fabric reset pulse
  // ------------------------------------------------------------------

  task automatic fab_pulse(input int len_f, input bit check_core_still);
    realtime t_fall;
    logic [4*NCFG-1:0] core_before;
    int low_edges;
    to_fab_mid();
    core_before = core_view();
    rst_fab_n = 1'b0;
    t_fall = $realtime;
    @(posedge clk_fab);
    #1;
    expect_bits("fab_rst_n after the first clk_fab edge", fab_rst_n, '0);
    low_edges = 0;
    fork
      begin
        while ($realtime < t_fall + len_f * FAB_P) begin
          @(posedge clk_fab);
          if ($realtime < t_fall + len_f * FAB_P) begin
            low_edges++;
          end
        end
      end
      #(t_fall + len_f * FAB_P - $realtime);
    join_any
    disable fork;
    rst_fab_n = 1'b1;
    if (scan_mode) begin
      @(posedge clk_fab);
      #1;
      expect_bits("fab_rst_n one edge after release in scan mode", fab_rst_n, '1);
    end else begin
      @(posedge clk_fab);
      #1;
      expect_bits("fab_rst_n one edge after release", fab_rst_n, '0);
      @(posedge clk_fab);
      #1;
      expect_bits("fab_rst_n two edges after release", fab_rst_n, '0);
      @(posedge clk_fab);
      #1;
      expect_bits("fab_rst_n three edges after release", fab_rst_n, '1);
    end
    // Edges with fab_rst_n low that the fabric registers saw.
    if (low_edges + 1 < min_fab_reset_edges) begin
      min_fab_reset_edges = low_edges + 1;
    end
    checks++;
    if (low_edges < 1) begin
      fail("fabric registers saw no edge in reset");
    end
    if (check_core_still) begin
      checks++;
      if (core_view() !== core_before) begin
        fail("a fabric reset moved the core reset outputs");
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  initial begin
    errors = 0;
    checks = 0;
    tree_known = 1'b0;
    count_on = 1'b0;
    min_mem_rst_cycles = 1 << 30;
    min_forced_reset_edges = 1 << 30;
    min_fab_lead_cycles = 1.0e9;
    min_fab_reset_edges = 1 << 30;
    cir_prev = '0;
    fab_edges = 0;
    if ($value$plusargs("core_min=%d", CORE_MIN)) begin
      $display("rst_core_n length set to %0d clk_core cycles", CORE_MIN);
    end
    if ($value$plusargs("fab_min=%d", FAB_MIN)) begin
      $display("rst_fab_n length set to %0d clk_fab cycles", FAB_MIN);
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "core";
    end
    // Random start: both resets high, clocks running, registers as they
    // came up.
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    scan_mode = (test == "scan");
    repeat (5) @(posedge clk_fab);
    case (test)
      "core": begin
        // The first pulse brings the tree out of its random state.
        core_pulse(CORE_MIN);
        repeat (10) begin
          repeat ($urandom_range(3, 40)) @(posedge clk_core);
          core_min_pulse();
          repeat ($urandom_range(3, 20)) @(posedge clk_fab);
          core_pulse($urandom_range(CORE_MIN, 3 * CORE_MIN));
        end
        // A core reset alone leaves fab_rst_n high: checked in core_pulse.
      end
      "fab": begin
        core_pulse(CORE_MIN);
        repeat (4) @(posedge clk_fab);
        repeat (12) begin
          fab_pulse(FAB_MIN, 1'b1);
          repeat ($urandom_range(2, 12)) @(posedge clk_fab);
        end
      end
      "both": begin
        repeat (12) begin
          fork
            core_min_pulse();
            begin
              repeat ($urandom_range(0, 6)) @(posedge clk_core);
              fab_pulse(FAB_MIN, 1'b0);
            end
          join
          repeat ($urandom_range(2, 12)) @(posedge clk_fab);
        end
      end
      "scan": begin
        core_pulse(CORE_MIN);
        repeat (6) begin
          core_pulse(CORE_MIN);
          fab_pulse(FAB_MIN, 1'b1);
        end
      end
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase
    repeat (10) @(posedge clk_fab);
    if (min_mem_rst_cycles < (1 << 30)) begin
      $display("FIGURE rst_core_min_mem_rst_cycles %0d", min_mem_rst_cycles);
      $display("FIGURE rst_core_min_forced_reset_edges %0d", min_forced_reset_edges);
      $display("FIGURE rst_core_min_fabric_lead_fab_cycles %0.2f", min_fab_lead_cycles);
    end
    if (min_fab_reset_edges < (1 << 30)) begin
      $display("FIGURE rst_fab_min_reset_edges %0d", min_fab_reset_edges);
    end
    $display("mdaq_rst_tb %s: %0d checks, %0d errors", test, checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog.
  initial begin
    #(2000000.0);
    $error("watchdog: run did not end");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
