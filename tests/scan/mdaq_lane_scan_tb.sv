// Scan flush of the final lane netlist (build/lane/6_final.v), run with the
// ASAP7 cell models by tests/unit/run_scan_lane.sh.
//
// scan_mode = 1 and scan_en = 1 for the whole run; every other input is 0
// and rst_core_n is 1, so that only scan_mode can open the clock gates. The
// shift clock is 100 MHz. The eight chains are shifted at once, in three
// steps:
//   1. Clear: FILL cycles of 0 on every scan_in (FILL is more than the
//      number of scan flops). Each scan_out must then be a known constant;
//      that constant is the chain's inversion (ASAP7's scan flops have only
//      QN, so a chain inverts at each flop, and at each inverter that repair
//      put on it).
//   2. Length: one 1 on every scan_in, then 0. The cycle in which a scan_out
//      leaves its constant gives the chain's length in flops; it must leave
//      it for exactly one cycle.
//   3. Pattern: a random pattern of PATTERN bits per chain, longer than the
//      longest chain by 64 bits, then FILL cycles of 0. Every bit must come
//      out at its chain's scan_out after the chain's length in cycles, with
//      the chain's inversion, and no output bit may be X or Z.
// The chain lengths must add up to the number of scan flops in the netlist,
// which the runner counts and passes as +flops=N, so that every scan flop is
// on a chain.
//
// Plusargs: +flops=N (required), +seed=S (default 1).
// Prints SCAN FLUSH PASS or SCAN FLUSH FAIL and calls $fatal on a failure.
// The lane's signals and idle inputs are in tests/common/mdaq_lane_dut.svh,
// steps 1 to 3 and the verdict in tests/common/scan_flush_steps.svh.

`timescale 1ns/1ps

module mdaq_lane_scan_tb;

  localparam int CHAINS = 8;
  localparam real HALF_NS = 5.0;

  `include "mdaq_lane_dut.svh"

  // The netlist's name in the messages.
  localparam string NETLIST = "the netlist";

  `include "bench_common.svh"

  initial begin
    clk_core = 1'b0;
    forever begin
      #(HALF_NS) clk_core = ~clk_core;
    end
  end

  // Inputs change at the falling edge; outputs are read just before the
  // rising edge.
  task automatic shift_cycle(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] seen);
    @(negedge clk_core);
    scan_in = value;
    #(HALF_NS - 0.5);
    seen = scan_out;
    @(posedge clk_core);
  endtask

  function automatic string chain_name(input int c);
    return $sformatf("chain %0d", c);
  endfunction

  `include "scan_flush_steps.svh"

  initial begin
    int total;
    int longest;

    errors = 0;
    read_plusargs();
    idle_inputs(1'b1, 1'b0);
    flush_steps(total, longest);
    flush_verdict(total, longest);
  end

endmodule
