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

`timescale 1ns/1ps

module mdaq_lane_xprop_tb;

  localparam real PERIOD_NS = 0.7407;
  localparam real SAMPLE_NS = 0.05;

  logic         clk_core;
  logic         rst_core_n;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic [2:0]   cfg_lane;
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

  mdaq_lane dut (.*);

  int rst_cycles;
  int settle;
  int after_cycles;
  int errors;
  int checks;

  initial begin
    clk_core = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0) clk_core = ~clk_core;
    end
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %s", text);
    end
  endtask

  // The control outputs that are X or Z, with their names: first the
  // valid, ready and reset outputs, then the release counts and events.
  function automatic string unknown_outputs();
    string s;
    s = "";
    if ($isunknown(exl0_valid)) begin
      s = {s, $sformatf(" exl0_valid=%b", exl0_valid)};
    end
    if ($isunknown(exl1_valid)) begin
      s = {s, $sformatf(" exl1_valid=%b", exl1_valid)};
    end
    if ($isunknown(exs_ready)) begin
      s = {s, $sformatf(" exs_ready=%b", exs_ready)};
    end
    if ($isunknown(drn_valid)) begin
      s = {s, $sformatf(" drn_valid=%b", drn_valid)};
    end
    if ($isunknown(drn_rst)) begin
      s = {s, $sformatf(" drn_rst=%b", drn_rst)};
    end
    return {s, unknown_counts()};
  endfunction

  function automatic string unknown_counts();
    string s;
    s = "";
    if ($isunknown(rel_rows_ldq0)) begin
      s = {s, $sformatf(" rel_rows_ldq0=%b", rel_rows_ldq0)};
    end
    if ($isunknown(rel_rows_ldq1)) begin
      s = {s, $sformatf(" rel_rows_ldq1=%b", rel_rows_ldq1)};
    end
    if ($isunknown(rel_rows_sdq)) begin
      s = {s, $sformatf(" rel_rows_sdq=%b", rel_rows_sdq)};
    end
    if ($isunknown(rel_desc_ldq0)) begin
      s = {s, $sformatf(" rel_desc_ldq0=%b", rel_desc_ldq0)};
    end
    if ($isunknown(rel_desc_ldq1)) begin
      s = {s, $sformatf(" rel_desc_ldq1=%b", rel_desc_ldq1)};
    end
    if ($isunknown(rel_desc_sdq)) begin
      s = {s, $sformatf(" rel_desc_sdq=%b", rel_desc_sdq)};
    end
    if ($isunknown(evt_ret0)) begin
      s = {s, $sformatf(" evt_ret0=%b", evt_ret0)};
    end
    if ($isunknown(evt_ret1)) begin
      s = {s, $sformatf(" evt_ret1=%b", evt_ret1)};
    end
    if ($isunknown(evt_exl0)) begin
      s = {s, $sformatf(" evt_exl0=%b", evt_exl0)};
    end
    if ($isunknown(evt_exl1)) begin
      s = {s, $sformatf(" evt_exl1=%b", evt_exl1)};
    end
    if ($isunknown(evt_exs)) begin
      s = {s, $sformatf(" evt_exs=%b", evt_exs)};
    end
    if ($isunknown(evt_drn)) begin
      s = {s, $sformatf(" evt_drn=%b", evt_drn)};
    end
    if ($isunknown(evt_proto)) begin
      s = {s, $sformatf(" evt_proto=%b", evt_proto)};
    end
    return s;
  endfunction

  // The outputs whose value in reset doc/interface.rst gives, where they
  // differ from it.
  function automatic string wrong_in_reset();
    string s;
    s = "";
    if (exl0_valid !== 1'b0) begin
      s = {s, $sformatf(" exl0_valid=%b", exl0_valid)};
    end
    if (exl1_valid !== 1'b0) begin
      s = {s, $sformatf(" exl1_valid=%b", exl1_valid)};
    end
    if (exs_ready !== 1'b0) begin
      s = {s, $sformatf(" exs_ready=%b", exs_ready)};
    end
    if (drn_valid !== 1'b0) begin
      s = {s, $sformatf(" drn_valid=%b", drn_valid)};
    end
    if (drn_rst !== 1'b1) begin
      s = {s, $sformatf(" drn_rst=%b", drn_rst)};
    end
    return s;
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
    if (!$value$plusargs("rst_cycles=%d", rst_cycles)) begin
      rst_cycles = 32;
    end
    if (!$value$plusargs("settle=%d", settle)) begin
      settle = 6;
    end
    if (!$value$plusargs("after_cycles=%d", after_cycles)) begin
      after_cycles = 200;
    end

    rst_core_n = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    cfg_lane = 3'd0;
    alc_valid = 1'b0;
    alc_queue = '0;
    alc_first = '0;
    alc_rows = '0;
    alc_off = '0;
    alc_eew = '0;
    alc_sew = '0;
    alc_sext = 1'b0;
    alc_vl = '0;
    alc_null = 1'b0;
    alc_perm = 1'b0;
    ret0_valid = 1'b0;
    ret0_slot = '0;
    ret0_data = '0;
    ret1_valid = 1'b0;
    ret1_slot = '0;
    ret1_data = '0;
    drn_credit = 1'b0;
    exl0_ready = 1'b1;
    exl1_ready = 1'b1;
    exs_valid = 1'b0;
    exs_data = '0;
    exs_mask = '0;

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
        what = {wrong_in_reset(), unknown_counts()};
        if (what != "") begin
          bad++;
          if (first_bad < 0) begin
            first_bad = k;
          end
          if (bad <= 3) begin
            fail($sformatf("in reset, before rising edge %0d after the fall:%s", k, what));
          end
        end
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
      if (what != "") begin
        bad++;
        if (first_bad < 0) begin
          first_bad = k;
        end
        if (bad <= 3) begin
          fail($sformatf("after reset, before rising edge %0d after the rise:%s", k, what));
        end
      end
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
    if (errors == 0) begin
      $display("XPROP PASS");
      $finish;
    end
    $display("XPROP FAIL (%0d errors)", errors);
    $fatal(1, "xprop failed");
  end

endmodule
