// Unknowns on the control outputs of the top's final netlist
// (build/top/6_final.v, with its eight lanes as the lane's final netlist,
// build/lane/6_final.v) after each reset, in a four-state gate-level
// simulation; run by tests/xprop/run_xprop.sh top with the ASAP7 cell
// models, once for each of +reset=core, +reset=fab and +reset=both.
//
// Four-state start: every flop, latch and macro word starts at X. The
// inputs are idle from time 0 (no command, no return beat, no credit, no
// store beat, execution and memory ready, no AHB transfer: hsel 0, htrans
// IDLE, hready 1), scan_mode and scan_en are 0. clk_core runs at 1.35 GHz
// (0.7407 ns), clk_fab at 400 MHz (2.5 ns), starting 0.3 ns later. After
// 4 clk_core cycles the reset falls, at a falling edge of its clock, and
// rises at the falling edge after its last rising edge in reset
// (doc/interface.rst, section 10, minimum lengths):
//   core  rst_core_n low for 32 clk_core rising edges; rst_fab_n stays 1
//         and the fabric domain is never reset (it stays four-state).
//   fab   rst_fab_n low for 8 clk_fab rising edges; rst_core_n stays 1 and
//         the core domain is never reset.
//   both  both fall at once; each rises after its own minimum length.
// A domain's outputs are checked only in runs that reset it.
//
// Control outputs (doc/interface.rst, sections 3 to 10):
//   core: cmd_ready, req_valid, rcrd_cnt0, rcrd_cnt1, rcrd_rst,
//         exl0_valid, exl1_valid, exs_ready, drn_valid, drn_rst (each lane);
//   fab:  ahb_hreadyout, ahb_hresp.
// Each domain's outputs are sampled 0.05 ns before each rising edge of its
// clock.
//   Core, in reset: from the sample before rising edge CORE_SETTLE+1 after
//   the fall (default 6: "within 6 clk_core cycles of rst_core_n falling",
//   section 10) to the last sample before the rise: cmd_ready, req_valid,
//   exlS_valid, exs_ready and drn_valid 0, rcrd_rst and drn_rst 1, rcrd_cnt0
//   and rcrd_cnt1 0 (no credit is granted).
//   Fab, in reset: from the sample before rising edge FAB_SETTLE+1 after the
//   fall (default 2; section 10 gives the value, hreadyout 1 and hresp 0,
//   but no bound: 2 is the depth in rtl/mdaq_rst.sv and
//   rtl/mdaq_ahb_regs.sv, the synchronizer asserting at once, then the
//   fab_rst_n stage and the response registers) to the last sample before
//   the rise.
//   After reset: every sample from the rise, for AFTER_CYCLES cycles of
//   the domain's clock (default 200 clk_core, 60 clk_fab): no output of the
//   domain is X or Z.
//
// Plusargs: +reset=core|fab|both (required), +core_cycles=N (32),
// +fab_cycles=N (8), +core_settle=N (6), +fab_settle=N (2),
// +core_after=N (200), +fab_after=N (60).
// Prints one line per check and XPROP PASS or XPROP FAIL; calls $fatal on a
// failure.
// The top's signals and idle inputs are in tests/common/mdaq_top_dut.svh,
// the notes of unknown and wrong outputs and the count of wrong samples in
// tests/common/xprop_checks.svh.

`timescale 1ns/1ps

module mdaq_top_xprop_tb;

  localparam real CORE_NS = 0.7407;
  localparam real FAB_NS = 2.5;
  localparam real FAB_START_NS = 0.3;
  localparam real SAMPLE_NS = 0.05;

  `include "mdaq_top_dut.svh"
  `include "bench_common.svh"
  `include "xprop_checks.svh"

  string mode;
  logic do_core;
  logic do_fab;
  int core_cycles;
  int fab_cycles;
  int core_settle;
  int fab_settle;
  int core_after;
  int fab_after;

  // Phase of each domain: 0 before its reset, 1 in reset, 2 after it, 3 done
  // (or never reset).
  int core_phase;
  int fab_phase;
  int core_edges;
  int fab_edges;
  int core_bad [2];
  int fab_bad [2];
  int core_first [2];
  int fab_first [2];
  int core_samples [2];
  int fab_samples [2];

  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_NS / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    clk_fab = 1'b0;
    #(FAB_START_NS);
    forever begin
      #(FAB_NS / 2.0) clk_fab = ~clk_fab;
    end
  end

  // The core domain's control outputs that are X or Z.
  function automatic string core_unknown();
    return {`XPROP_UNKNOWN(cmd_ready),
            `XPROP_UNKNOWN(req_valid),
            `XPROP_UNKNOWN(rcrd_cnt0),
            `XPROP_UNKNOWN(rcrd_cnt1),
            `XPROP_UNKNOWN(rcrd_rst),
            lane_control_unknown()};
  endfunction

  // The core domain's control outputs where they differ from their value
  // in reset.
  function automatic string core_wrong_in_reset();
    return {`XPROP_WRONG(cmd_ready, 1'b0),
            `XPROP_WRONG(req_valid, 1'b0),
            `XPROP_WRONG(rcrd_cnt0, 8'd0),
            `XPROP_WRONG(rcrd_cnt1, 8'd0),
            `XPROP_WRONG(rcrd_rst, 1'b1),
            lane_control_wrong_in_reset()};
  endfunction

  // The AHB outputs that are X or Z.
  function automatic string fab_unknown();
    return {`XPROP_UNKNOWN(ahb_hreadyout),
            `XPROP_UNKNOWN(ahb_hresp)};
  endfunction

  // The AHB outputs where they differ from their value in reset.
  function automatic string fab_wrong_in_reset();
    return {`XPROP_WRONG(ahb_hreadyout, 1'b1),
            `XPROP_WRONG(ahb_hresp, 1'b0)};
  endfunction

  // Rising edges of each clock since the domain's reset fell (phase 1) or
  // rose (phase 2).
  always @(posedge clk_core) begin
    if (core_phase == 1 || core_phase == 2) begin
      core_edges++;
    end
  end

  always @(posedge clk_fab) begin
    if (fab_phase == 1 || fab_phase == 2) begin
      fab_edges++;
    end
  end

  // Core samples: before rising edge core_edges+1 of the phase.
  always begin
    string what;
    int k;
    @(posedge clk_core);
    #(CORE_NS - SAMPLE_NS);
    k = core_edges + 1;
    what = "";
    if (core_phase == 1 && k > core_settle) begin
      core_samples[0]++;
      what = core_wrong_in_reset();
      count_sample(what, k, "core reset, before clk_core edge", "after the fall", core_bad[0], core_first[0]);
    end else if (core_phase == 2) begin
      core_samples[1]++;
      what = core_unknown();
      count_sample(what, k, "after the core reset, before clk_core edge", "after the rise", core_bad[1], core_first[1]);
      if (k >= core_after) begin
        core_phase = 3;
      end
    end
  end

  // Fabric samples, in the same way on clk_fab.
  always begin
    string what;
    int k;
    @(posedge clk_fab);
    #(FAB_NS - SAMPLE_NS);
    k = fab_edges + 1;
    what = "";
    if (fab_phase == 1 && k > fab_settle) begin
      fab_samples[0]++;
      what = fab_wrong_in_reset();
      count_sample(what, k, "fabric reset, before clk_fab edge", "after the fall", fab_bad[0], fab_first[0]);
    end else if (fab_phase == 2) begin
      fab_samples[1]++;
      what = fab_unknown();
      count_sample(what, k, "after the fabric reset, before clk_fab edge", "after the rise", fab_bad[1], fab_first[1]);
      if (k >= fab_after) begin
        fab_phase = 3;
      end
    end
  end

  task automatic core_release();
    repeat (core_cycles) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_edges = 0;
    core_phase = 2;
  endtask

  task automatic fab_release();
    repeat (fab_cycles) @(posedge clk_fab);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    fab_edges = 0;
    fab_phase = 2;
  endtask

  task automatic report(input string name, input string clk, input int settle,
                        input int bad [2], input int first [2], input int samples [2],
                        input int after);
    if (samples[0] == 0 || samples[1] < after) begin
      fail($sformatf("%s: too few samples (%0d in reset, %0d after)", name, samples[0], samples[1]));
      $display("FAIL %s: the checks did not run in full", name);
      return;
    end
    if (bad[0] == 0) begin
      $display("PASS %s, in reset: reset values before %s edges %0d to the last before the rise (%0d samples)",
               name, clk, settle + 1, samples[0]);
    end else begin
      $display("FAIL %s, in reset: %0d of %0d samples wrong, the first before %s edge %0d",
               name, bad[0], samples[0], clk, first[0]);
    end
    if (bad[1] == 0) begin
      $display("PASS %s, after reset: no X/Z in %0d %s cycles from the rise", name, samples[1], clk);
    end else begin
      $display("FAIL %s, after reset: %0d of %0d samples with X/Z, the first before %s edge %0d",
               name, bad[1], samples[1], clk, first[1]);
    end
  endtask

  initial begin
    errors = 0;
    core_phase = 0;
    fab_phase = 0;
    core_edges = 0;
    fab_edges = 0;
    for (int i = 0; i < 2; i++) begin
      core_bad[i] = 0;
      fab_bad[i] = 0;
      core_first[i] = -1;
      fab_first[i] = -1;
      core_samples[i] = 0;
      fab_samples[i] = 0;
    end
    if (!$value$plusargs("reset=%s", mode)) begin
      mode = "";
    end
    do_core = (mode == "core" || mode == "both");
    do_fab = (mode == "fab" || mode == "both");
    if (!do_core && !do_fab) begin
      $display("ERROR: +reset=core|fab|both is required");
      $display("XPROP FAIL");
      $fatal(1, "no +reset");
    end
    core_cycles = plusarg_int("core_cycles=%d", 32);
    fab_cycles = plusarg_int("fab_cycles=%d", 8);
    core_settle = plusarg_int("core_settle=%d", 6);
    fab_settle = plusarg_int("fab_settle=%d", 2);
    core_after = plusarg_int("core_after=%d", 200);
    fab_after = plusarg_int("fab_after=%d", 60);

    idle_inputs(1'b0, 1'b1);
    // A word size on the idle AHB port.
    ahb_hsize = 3'd2;

    // Four clk_core cycles from the four-state start; what is unknown then
    // is printed, to show the start.
    repeat (4) @(posedge clk_core);
    $display("four-state start: outputs unknown before the reset:%s%s",
             core_unknown(), fab_unknown());
    if (mode == "fab") begin
      @(negedge clk_fab);
    end else begin
      @(negedge clk_core);
    end
    if (do_core) begin
      rst_core_n = 1'b0;
      core_edges = 0;
      core_phase = 1;
    end else begin
      core_phase = 3;
    end
    if (do_fab) begin
      rst_fab_n = 1'b0;
      fab_edges = 0;
      fab_phase = 1;
    end else begin
      fab_phase = 3;
    end
    fork
      if (do_core) begin
        core_release();
      end
      if (do_fab) begin
        fab_release();
      end
    join
    wait (core_phase == 3 && fab_phase == 3);

    $display("at the end: cmd_ready=%b req_valid=%b rcrd_rst=%b rcrd_cnt0=%0d rcrd_cnt1=%0d",
             cmd_ready, req_valid, rcrd_rst, rcrd_cnt0, rcrd_cnt1);
    $display("at the end: exl0_valid=%b exl1_valid=%b exs_ready=%b drn_valid=%b drn_rst=%b",
             exl0_valid, exl1_valid, exs_ready, drn_valid, drn_rst);
    $display("at the end: ahb_hreadyout=%b ahb_hresp=%b", ahb_hreadyout, ahb_hresp);
    if (do_core) begin
      report($sformatf("top %s reset, core outputs", mode), "clk_core", core_settle,
             core_bad, core_first, core_samples, core_after);
    end
    if (do_fab) begin
      report($sformatf("top %s reset, AHB outputs", mode), "clk_fab", fab_settle,
             fab_bad, fab_first, fab_samples, fab_after);
    end
    $display("xprop top: +reset=%s, rst_core_n %0d clk_core cycles, rst_fab_n %0d clk_fab cycles, %0d errors",
             mode, do_core ? core_cycles : 0, do_fab ? fab_cycles : 0, errors);
    bench_verdict("XPROP", "xprop");
  end

endmodule
