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

`timescale 1ns/1ps

module mdaq_lane_scan_tb;

  localparam int CHAINS = 8;
  localparam real HALF_NS = 5.0;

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

  int flops;
  int seed;
  int errors;
  int fill;
  int pattern_bits;
  int length [CHAINS];
  logic inversion [CHAINS];

  initial begin
    clk_core = 1'b0;
    forever begin
      #(HALF_NS) clk_core = ~clk_core;
    end
  end

  // Inputs change at the falling edge; outputs are read just before the
  // rising edge.
  task automatic shift_cycle(input logic [7:0] value, output logic [7:0] seen);
    @(negedge clk_core);
    scan_in = value;
    #(HALF_NS - 0.5);
    seen = scan_out;
    @(posedge clk_core);
  endtask

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %s", text);
    end
  endtask

  initial begin
    logic [7:0] seen;
    logic [7:0] pattern [];
    logic [7:0] outputs [];
    int left [CHAINS];
    int total;
    int longest;

    errors = 0;
    if (!$value$plusargs("flops=%d", flops) || flops <= 0) begin
      $display("ERROR: +flops=N is required");
      $display("SCAN FLUSH FAIL");
      $fatal(1, "no +flops");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    fill = flops + 16;

    rst_core_n = 1'b1;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;
    cfg_lane = '0;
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
    exl0_ready = 1'b0;
    exl1_ready = 1'b0;
    exs_valid = 1'b0;
    exs_data = '0;
    exs_mask = '0;

    // 1. Clear every chain with zeros.
    for (int t = 0; t < fill; t++) begin
      shift_cycle(8'h00, seen);
    end
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(seen[c])) begin
        fail($sformatf("chain %0d: scan_out is %b after %0d cycles of 0", c, seen[c], fill));
      end
      inversion[c] = seen[c];
      length[c] = -1;
    end

    // 2. One 1, then zeros: the cycle in which each output leaves its
    //    constant is the chain's length.
    for (int t = 0; t < fill; t++) begin
      shift_cycle(t == 0 ? 8'hff : 8'h00, seen);
      for (int c = 0; c < CHAINS; c++) begin
        if ($isunknown(seen[c])) begin
          fail($sformatf("chain %0d: scan_out is %b in cycle %0d of the length step", c, seen[c], t));
        end else if (seen[c] != inversion[c]) begin
          if (length[c] < 0) begin
            length[c] = t;
          end else begin
            fail($sformatf("chain %0d: scan_out left %b again in cycle %0d (first in %0d)",
                           c, inversion[c], t, length[c]));
          end
        end
      end
    end
    total = 0;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 1) begin
        fail($sformatf("chain %0d: the 1 never reached scan_out in %0d cycles", c, fill));
      end else begin
        $display("chain %0d: %0d flops, %s", c, length[c],
                 inversion[c] ? "inverting" : "not inverting");
        total += length[c];
        longest = (length[c] > longest) ? length[c] : longest;
      end
    end
    if (total != flops) begin
      fail($sformatf("the chains hold %0d flops, the netlist has %0d scan flops", total, flops));
    end

    // 3. A random pattern longer than the longest chain, then zeros to
    //    bring it all out.
    pattern_bits = longest + 64;
    pattern = new[pattern_bits + longest + 1];
    outputs = new[pattern_bits + longest + 1];
    void'($urandom(seed));
    for (int t = 0; t < pattern.size(); t++) begin
      pattern[t] = (t < pattern_bits) ? 8'($urandom) : 8'h00;
    end
    for (int t = 0; t < pattern.size(); t++) begin
      shift_cycle(pattern[t], seen);
      outputs[t] = seen;
    end
    for (int c = 0; c < CHAINS; c++) begin
      left[c] = 0;
      if (length[c] < 1) begin
        continue;
      end
      for (int t = 0; t < pattern_bits; t++) begin
        logic want;
        logic got;
        want = pattern[t][c] ^ inversion[c];
        got = outputs[t + length[c]][c];
        if ($isunknown(got) || got !== want) begin
          left[c]++;
          if (left[c] <= 3) begin
            fail($sformatf("chain %0d: pattern bit %0d came out as %b, not %b", c, t, got, want));
          end
        end
      end
      $display("chain %0d: %0d of %0d pattern bits came out intact", c,
               pattern_bits - left[c], pattern_bits);
      if (left[c] > 3) begin
        fail($sformatf("chain %0d: %0d pattern bits wrong in all", c, left[c]));
      end
    end

    $display("scan flush: %0d chains, %0d flops in all, longest %0d, pattern %0d bits, seed %0d",
             CHAINS, total, longest, pattern_bits, seed);
    if (errors == 0) begin
      $display("SCAN FLUSH PASS");
      $finish;
    end
    $display("SCAN FLUSH FAIL (%0d errors)", errors);
    $fatal(1, "scan flush failed");
  end

endmodule
