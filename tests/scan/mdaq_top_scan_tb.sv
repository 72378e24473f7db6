// Scan flush of the top's five chains in a gate-level simulation of the
// top's final netlist (build/top/6_final.v), run with the ASAP7 cell models
// and the lanes as their final netlists by tests/scan/run_scan_top.sh.
//
// The top's chains are scan_in/scan_out bits [LANES*8 +: 4] on clk_core and
// bit LANES*8+4 on clk_fab (doc/interface.rst, section 11). scan_mode = 1
// and scan_en = 1 for the whole run; rst_core_n and rst_fab_n are 1 and
// every other input is 0, so that only scan_mode can open the clock gates.
// Both clocks carry the shift clock, 100 MHz, in phase. The five chains are
// shifted at once, in four steps:
//   1. Clear: FILL cycles of 0 on every scan_in (FILL is more than the
//      number of scan flops). Each scan_out must then be a known constant:
//      the chain's inversion (ASAP7's scan flops have only QN, so a chain
//      inverts at each flop and at each inverter on it).
//   2. Length: one 1 on every scan_in, then 0. The cycle in which a scan_out
//      leaves its constant gives the chain's length in flops; it must leave
//      it for exactly one cycle.
//   3. Pattern: a random pattern of PATTERN bits per chain, longer than the
//      longest chain by 64 bits, then zeros. Every bit must come out at its
//      chain's scan_out after the chain's length in cycles, with the
//      chain's inversion, and no output bit may be X or Z.
//   4. Clocks: with clk_fab stopped, one 1 and then zeros are shifted on
//      clk_core alone for the longest chain's length and one cycle more:
//      each core chain must show the 1 after its length, and the fabric
//      chain's scan_out must not move. Then the same with clk_core stopped
//      and clk_fab running: the fabric chain shows the 1, the core chains
//      stay still. So every flop of a chain is on that chain's clock.
// The chain lengths must add up to the number of scan flops in the top's
// netlist, which the runner counts and passes as +flops=N, so that every
// scan flop of the top is on one of its chains.
//
// Plusargs: +flops=N (required), +seed=S (default 1).
// Prints SCAN FLUSH PASS or SCAN FLUSH FAIL and calls $fatal on a failure.
// The top's signals and idle inputs are in tests/common/mdaq_top_dut.svh,
// steps 1 to 3 and the verdict in tests/common/scan_flush_steps.svh.

`timescale 1ns/1ps

module mdaq_top_scan_tb;

  localparam int CHAINS = 5;
  localparam int CORE_CHAINS = 4;
  localparam real HALF_NS = 5.0;

  `include "mdaq_top_dut.svh"

  // The top's chains: scan port bits [FIRST +: CHAINS].
  localparam int FIRST = $bits(scan_in) - CHAINS;

  // The netlist's name in the messages.
  localparam string NETLIST = "the top's netlist";

  `include "bench_common.svh"

  // One shift clock; each domain's clock follows it while its enable is 1.
  // The enables change only while the shift clock is low.
  logic shift_clk;
  logic core_on;
  logic fab_on;

  initial begin
    shift_clk = 1'b0;
    forever begin
      #(HALF_NS) shift_clk = ~shift_clk;
    end
  end

  assign clk_core = shift_clk & core_on;
  assign clk_fab = shift_clk & fab_on;

  // Inputs change at the falling edge; outputs are read just before the
  // rising edge.
  task automatic shift_cycle(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] seen);
    @(negedge shift_clk);
    scan_in[FIRST +: CHAINS] = value;
    #(HALF_NS - 0.5);
    seen = scan_out[FIRST +: CHAINS];
    @(posedge shift_clk);
  endtask

  function automatic string chain_name(input int c);
    return $sformatf("chain %0d (scan bit %0d, %s)", c, FIRST + c,
                     c < CORE_CHAINS ? "clk_core" : "clk_fab");
  endfunction

  `include "scan_flush_steps.svh"

  // Step 4 for one clock: a 1 then zeros with only that clock running.
  task automatic clock_step(input logic core_runs);
    logic [CHAINS-1:0] seen;
    int longest;
    int seen_at [CHAINS];
    int errors_at_start;
    errors_at_start = errors;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      seen_at[c] = -1;
      longest = (length[c] > longest) ? length[c] : longest;
    end
    @(negedge shift_clk);
    core_on = core_runs;
    fab_on = !core_runs;
    for (int t = 0; t <= longest + 1; t++) begin
      shift_cycle(t == 0 ? '1 : '0, seen);
      for (int c = 0; c < CHAINS; c++) begin
        if ($isunknown(seen[c])) begin
          fail($sformatf("%s: scan_out is %b in cycle %0d with only %s running",
                         chain_name(c), seen[c], t, core_runs ? "clk_core" : "clk_fab"));
        end else if (seen[c] != inversion[c] && seen_at[c] < 0) begin
          seen_at[c] = t;
        end
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      logic runs;
      runs = (c < CORE_CHAINS) == core_runs;
      if (runs && seen_at[c] != length[c]) begin
        fail($sformatf("%s: with only its clock running the 1 came out in cycle %0d, not %0d",
                       chain_name(c), seen_at[c], length[c]));
      end else if (!runs && seen_at[c] >= 0) begin
        fail($sformatf("%s: scan_out moved in cycle %0d while its clock was stopped",
                       chain_name(c), seen_at[c]));
      end
    end
    $display("clocks: only %s running: %s", core_runs ? "clk_core" : "clk_fab",
             errors == errors_at_start ? "each chain moved as its clock says" : "wrong");
    @(negedge shift_clk);
    core_on = 1'b1;
    fab_on = 1'b1;
  endtask

  initial begin
    int total;
    int longest;

    errors = 0;
    core_on = 1'b1;
    fab_on = 1'b1;
    read_plusargs();
    idle_inputs(1'b1, 1'b0);
    flush_steps(total, longest);

    // 4. Each chain on its own clock. The chains hold zeros after step 3.
    if (errors == 0) begin
      clock_step(1'b1);
      clock_step(1'b0);
    end

    flush_verdict(total, longest);
  end

endmodule
