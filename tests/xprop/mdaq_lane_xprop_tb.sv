// Unknowns on the control outputs of the lane's final netlist
// (build/lane/6_final.v) after its reset, in a four-state gate-level
// simulation; run by tests/xprop/run_xprop.sh lane with the ASAP7 cell
// models.
//
// Four-state start: every flop, latch and macro word of the netlist starts
// at X. The inputs are idle from time 0 (no descriptor, no return beat, no
// credit, no store beat, execution ready), scan_mode and scan_en are 0,
// clk_core runs at 1.35 GHz (0.7407 ns). After 4 cycles rst_core_n falls at
// a falling edge of clk_core and stays low for RST_CYCLES rising edges
// (default 32: the minimum length of rst_core_n in doc/interface.rst,
// section 10; the lane's rst_core_n comes from the top's reset pipeline and
// is low at least as long), then rises at a falling edge.
//
// Control outputs: exl0_valid, exl1_valid, exs_ready, drn_valid, drn_rst
// (the lane's share of the top's valid, ready and reset ports), and
// rel_rows_*, rel_desc_* (the release counts from which the top grants
// credits) and evt_* (doc/interface.rst, section 12). Outputs are sampled
// 0.05 ns before each rising edge of clk_core.
//   During reset, from the sample before rising edge SETTLE+1 after the fall
//   (default SETTLE 6: "within 6 clk_core cycles of rst_core_n falling",
//   doc/interface.rst, section 10) to the last sample before the rise:
//   exl0_valid, exl1_valid, exs_ready and drn_valid are 0 and drn_rst is 1;
//   the rel_ and evt_ outputs, whose value in reset that section does not
//   give, are known.
//   After reset, every sample from the rise for AFTER_CYCLES cycles (default
//   200): every control output is known (not X or Z).
//
// Plusargs: +rst_cycles=N, +settle=N, +after_cycles=N.
// Prints one line per check and XPROP PASS or XPROP FAIL; calls $fatal on a
// failure.
// The lane's signals and idle inputs are in tests/common/mdaq_lane_dut.svh,
// the notes of unknown and wrong outputs and the count of wrong samples in
// tests/common/xprop_checks.svh.

`timescale 1ns/1ps

module mdaq_lane_xprop_tb;

  localparam real PERIOD_NS = 0.7407;
  localparam real SAMPLE_NS = 0.05;

  `include "mdaq_lane_dut.svh"
  `include "bench_common.svh"
  `include "xprop_checks.svh"

  int rst_cycles;
  int settle;
  int after_cycles;
  int checks;

  initial begin
    clk_core = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0) clk_core = ~clk_core;
    end
  end

  // The control outputs that are X or Z, with their names: first the
  // valid, ready and reset outputs, then the release counts and events.
  function automatic string unknown_outputs();
    return {lane_control_unknown(), unknown_counts()};
  endfunction

  // The release counts and events that are X or Z.
  function automatic string unknown_counts();
    return {`XPROP_UNKNOWN(rel_rows_ldq0),
            `XPROP_UNKNOWN(rel_rows_ldq1),
            `XPROP_UNKNOWN(rel_rows_sdq),
            `XPROP_UNKNOWN(rel_desc_ldq0),
            `XPROP_UNKNOWN(rel_desc_ldq1),
            `XPROP_UNKNOWN(rel_desc_sdq),
            `XPROP_UNKNOWN(evt_ret0),
            `XPROP_UNKNOWN(evt_ret1),
            `XPROP_UNKNOWN(evt_exl0),
            `XPROP_UNKNOWN(evt_exl1),
            `XPROP_UNKNOWN(evt_exs),
            `XPROP_UNKNOWN(evt_drn),
`ifdef MDAQ_LANE_R3
            `XPROP_UNKNOWN(rel_busy),
`endif
            `XPROP_UNKNOWN(evt_proto)};
  endfunction

  // Waits for the sample point before the next rising edge.
  task automatic to_sample();
    @(posedge clk_core);
    #(PERIOD_NS - SAMPLE_NS);
  endtask

  initial begin
    int bad;
    int first_bad;
    string what;

    errors = 0;
    checks = 0;
    rst_cycles = plusarg_int("rst_cycles=%d", 32);
    settle = plusarg_int("settle=%d", 6);
    after_cycles = plusarg_int("after_cycles=%d", 200);

    idle_inputs(1'b0, 1'b1);

    // Four cycles from the four-state start, then the reset. What is unknown
    // before the reset is printed, to show the start.
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    what = unknown_outputs();
    $display("four-state start: control outputs unknown before the reset:%s", what == "" ? " none" : what);
    rst_core_n = 1'b0;

    // During reset: samples before rising edges 1 .. rst_cycles after the
    // fall; rst_core_n rises at the falling edge after edge rst_cycles.
    bad = 0;
    first_bad = -1;
    for (int k = 1; k <= rst_cycles; k++) begin
      #(PERIOD_NS / 2.0 - SAMPLE_NS);
      if (k > settle) begin
        checks++;
        what = {lane_control_wrong_in_reset(), unknown_counts()};
        count_sample(what, k, "in reset, before rising edge", "after the fall", bad, first_bad);
      end
      @(posedge clk_core);
      #(PERIOD_NS / 2.0);
    end
    rst_core_n = 1'b1;
    if (bad == 0) begin
      $display("PASS lane reset: reset values and no X/Z before rising edges %0d to %0d after the fall (%0d samples)",
               settle + 1, rst_cycles, rst_cycles - settle);
    end else begin
      $display("FAIL lane reset: %0d of %0d samples wrong in reset, the first before edge %0d",
               bad, rst_cycles - settle, first_bad);
    end

    // After reset: every sample from the rise.
    bad = 0;
    first_bad = -1;
    for (int k = 1; k <= after_cycles; k++) begin
      #(PERIOD_NS / 2.0 - SAMPLE_NS);
      checks++;
      what = unknown_outputs();
      count_sample(what, k, "after reset, before rising edge", "after the rise", bad, first_bad);
      @(posedge clk_core);
      #(PERIOD_NS / 2.0);
    end
    if (bad == 0) begin
      $display("PASS lane after reset: no X/Z on the control outputs in %0d cycles from the rise",
               after_cycles);
    end else begin
      $display("FAIL lane after reset: %0d of %0d samples with X/Z, the first before edge %0d",
               bad, after_cycles, first_bad);
    end

    $display("at the end: exl0_valid=%b exl1_valid=%b exs_ready=%b drn_valid=%b drn_rst=%b rel_rows_ldq0=%0d rel_rows_sdq=%0d",
             exl0_valid, exl1_valid, exs_ready, drn_valid, drn_rst, rel_rows_ldq0, rel_rows_sdq);
    $display("xprop lane: rst_core_n %0d cycles, %0d samples, %0d errors", rst_cycles, checks, errors);
    bench_verdict("XPROP", "xprop");
  end

endmodule
