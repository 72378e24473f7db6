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

`timescale 1ns/1ps

module mdaq_top_scan_tb;

  localparam int CHAINS = 5;
  localparam int CORE_CHAINS = 4;
  localparam real HALF_NS = 5.0;

  logic            ahb_hready;
  logic            ahb_hreadyout;
  logic            ahb_hresp;
  logic            ahb_hsel;
  logic            ahb_hwrite;
  logic            clk_core;
  logic            clk_fab;
  logic            cmd_ready;
  logic            cmd_valid;
  logic            rcrd_rst;
  logic            req_last;
  logic            req_ready;
  logic            req_valid;
  logic            rst_core_n;
  logic            rst_fab_n;
  logic            scan_en;
  logic            scan_mode;
  logic [31:0]     ahb_haddr;
  logic [2:0]      ahb_hburst;
  logic [3:0]      ahb_hprot;
  logic [31:0]     ahb_hrdata;
  logic [2:0]      ahb_hsize;
  logic [1:0]      ahb_htrans;
  logic [31:0]     ahb_hwdata;
  logic [127:0]    cmd_data;
  logic [7:0]      drn_credit;
  logic [1023:0]   drn_data;
  logic [127:0]    drn_mask;
  logic [7:0]      drn_rst;
  logic [55:0]     drn_slot;
  logic [7:0]      drn_valid;
  logic [1023:0]   exl0_data;
  logic [7:0]      exl0_last;
  logic [7:0]      exl0_ready;
  logic [7:0]      exl0_valid;
  logic [1023:0]   exl1_data;
  logic [7:0]      exl1_last;
  logic [7:0]      exl1_ready;
  logic [7:0]      exl1_valid;
  logic [1023:0]   exs_data;
  logic [127:0]    exs_mask;
  logic [7:0]      exs_ready;
  logic [7:0]      exs_valid;
  logic [7:0]      rcrd_cnt0;
  logic [7:0]      rcrd_cnt1;
  logic [63:0]     req_data;
  logic [1023:0]   ret0_data;
  logic [55:0]     ret0_slot;
  logic [7:0]      ret0_valid;
  logic [1023:0]   ret1_data;
  logic [55:0]     ret1_slot;
  logic [7:0]      ret1_valid;
  logic [68:0]     scan_in;
  logic [68:0]     scan_out;

  mdaq_top dut (.*);

  // The top's chains: scan port bits [FIRST +: CHAINS].
  localparam int FIRST = $bits(scan_in) - CHAINS;

  int flops;
  int seed;
  int errors;
  int fill;
  int pattern_bits;
  int length [CHAINS];
  logic inversion [CHAINS];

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

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %s", text);
    end
  endtask

  function automatic string chain_name(input int c);
    return $sformatf("chain %0d (scan bit %0d, %s)", c, FIRST + c,
                     c < CORE_CHAINS ? "clk_core" : "clk_fab");
  endfunction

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
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] pattern [];
    logic [CHAINS-1:0] outputs [];
    int left [CHAINS];
    int total;
    int longest;

    errors = 0;
    core_on = 1'b1;
    fab_on = 1'b1;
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
    rst_fab_n = 1'b1;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;
    ahb_hready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hsize = '0;
    ahb_htrans = '0;
    ahb_hwdata = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    req_ready = 1'b0;
    drn_credit = '0;
    exl0_ready = '0;
    exl1_ready = '0;
    exs_data = '0;
    exs_mask = '0;
    exs_valid = '0;
    ret0_data = '0;
    ret0_slot = '0;
    ret0_valid = '0;
    ret1_data = '0;
    ret1_slot = '0;
    ret1_valid = '0;

    // 1. Clear every chain with zeros.
    for (int t = 0; t < fill; t++) begin
      shift_cycle('0, seen);
    end
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(seen[c])) begin
        fail($sformatf("%s: scan_out is %b after %0d cycles of 0", chain_name(c), seen[c], fill));
      end
      inversion[c] = seen[c];
      length[c] = -1;
    end

    // 2. One 1, then zeros: the cycle in which each output leaves its
    //    constant is the chain's length.
    for (int t = 0; t < fill; t++) begin
      shift_cycle(t == 0 ? '1 : '0, seen);
      for (int c = 0; c < CHAINS; c++) begin
        if ($isunknown(seen[c])) begin
          fail($sformatf("%s: scan_out is %b in cycle %0d of the length step", chain_name(c), seen[c], t));
        end else if (seen[c] != inversion[c]) begin
          if (length[c] < 0) begin
            length[c] = t;
          end else begin
            fail($sformatf("%s: scan_out left %b again in cycle %0d (first in %0d)",
                           chain_name(c), inversion[c], t, length[c]));
          end
        end
      end
    end
    total = 0;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 1) begin
        fail($sformatf("%s: the 1 never reached scan_out in %0d cycles", chain_name(c), fill));
      end else begin
        $display("%s: %0d flops, %s", chain_name(c), length[c],
                 inversion[c] ? "inverting" : "not inverting");
        total += length[c];
        longest = (length[c] > longest) ? length[c] : longest;
      end
    end
    if (total != flops) begin
      fail($sformatf("the chains hold %0d flops, the top's netlist has %0d scan flops", total, flops));
    end

    // 3. A random pattern longer than the longest chain, then zeros to
    //    bring it all out.
    pattern_bits = longest + 64;
    pattern = new[pattern_bits + longest + 1];
    outputs = new[pattern_bits + longest + 1];
    void'($urandom(seed));
    for (int t = 0; t < pattern.size(); t++) begin
      pattern[t] = (t < pattern_bits) ? CHAINS'($urandom) : '0;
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
            fail($sformatf("%s: pattern bit %0d came out as %b, not %b", chain_name(c), t, got, want));
          end
        end
      end
      $display("%s: %0d of %0d pattern bits came out intact", chain_name(c),
               pattern_bits - left[c], pattern_bits);
      if (left[c] > 3) begin
        fail($sformatf("%s: %0d pattern bits wrong in all", chain_name(c), left[c]));
      end
    end

    // 4. Each chain on its own clock. The chains hold zeros after step 3.
    if (errors == 0) begin
      clock_step(1'b1);
      clock_step(1'b0);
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
