// Steps 1 to 3 of a scan flush and its verdict, shared by the gate-level
// benches tests/scan/mdaq_lane_scan_tb.sv and tests/scan/mdaq_top_scan_tb.sv
// (each bench's header says what the steps check). Included in the bench's
// module after its localparam CHAINS, its string NETLIST (the netlist's
// name in the messages), tests/common/bench_common.svh and these, which the
// bench defines:
//   task shift_cycle(input logic [CHAINS-1:0] value,
//                    output logic [CHAINS-1:0] seen)
//     one shift cycle: VALUE on the chains' scan inputs, SEEN from their
//     scan outputs;
//   function string chain_name(input int c)
//     the chain's name in the messages.

  int flops;
  int seed;
  int fill;
  int pattern_bits;
  int length [CHAINS];
  logic inversion [CHAINS];

  // +flops=N (required) and +seed=S (default 1).
  task automatic read_plusargs();
    if (!$value$plusargs("flops=%d", flops) || flops <= 0) begin
      $display("ERROR: +flops=N is required");
      $display("SCAN FLUSH FAIL");
      $fatal(1, "no +flops");
    end
    seed = plusarg_int("seed=%d", 1);
    fill = flops + 16;
  endtask

  // Steps 1 to 3; TOTAL is the sum of the chain lengths, LONGEST the
  // longest.
  task automatic flush_steps(output int total, output int longest);
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] pattern [];
    logic [CHAINS-1:0] outputs [];
    int left [CHAINS];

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
      fail($sformatf("the chains hold %0d flops, %s has %0d scan flops", total, NETLIST, flops));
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
  endtask

  // The summary line, then SCAN FLUSH PASS and $finish, or SCAN FLUSH FAIL
  // and $fatal.
  task automatic flush_verdict(input int total, input int longest);
    $display("scan flush: %0d chains, %0d flops in all, longest %0d, pattern %0d bits, seed %0d",
             CHAINS, total, longest, pattern_bits, seed);
    bench_verdict("SCAN FLUSH", "scan flush");
  endtask
