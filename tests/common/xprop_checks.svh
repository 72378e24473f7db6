// What the four-state benches tests/xprop/mdaq_lane_xprop_tb.sv and
// tests/xprop/mdaq_top_xprop_tb.sv print of an output that is unknown or
// off its reset value, the outputs that the lane and the top share by name,
// and the count of wrong samples; included in the bench's module after
// tests/common/bench_common.svh.
//
// `XPROP_UNKNOWN(SIG) is " SIG=BITS" when SIG holds an X or Z, else "".
// `XPROP_WRONG(SIG, WANT) is " SIG=BITS" when SIG !== WANT, else "".
// BITS is SIG in binary, at its own width.

`define XPROP_UNKNOWN(sig) note_if($isunknown(sig), `"sig`", $sformatf("%b", sig))
`define XPROP_WRONG(sig, want) note_if((sig) !== (want), `"sig`", $sformatf("%b", sig))

  function automatic string note_if(input logic show, input string name, input string bits);
    if (show) begin
      return {" ", name, "=", bits};
    end
    return "";
  endfunction

  // The lane's valid, ready and reset outputs to execution and memory (each
  // lane's bit at the top) that are X or Z.
  function automatic string lane_control_unknown();
    return {`XPROP_UNKNOWN(exl0_valid),
            `XPROP_UNKNOWN(exl1_valid),
            `XPROP_UNKNOWN(exs_ready),
            `XPROP_UNKNOWN(drn_valid),
            `XPROP_UNKNOWN(drn_rst)};
  endfunction

  // The same outputs where they differ from their value in reset
  // (doc/interface.rst, section 10): every valid and exs_ready 0, every
  // drn_rst 1.
  function automatic string lane_control_wrong_in_reset();
    return {`XPROP_WRONG(exl0_valid, '0),
            `XPROP_WRONG(exl1_valid, '0),
            `XPROP_WRONG(exs_ready, '0),
            `XPROP_WRONG(drn_valid, '0),
            `XPROP_WRONG(drn_rst, '1)};
  endfunction

  // One sample: WHAT lists the outputs that are wrong in it ("" when none).
  // A wrong sample counts in BAD, FIRST keeps the edge K of the first one,
  // and the first three are errors: "PREFIX K SUFFIX:WHAT".
  task automatic count_sample(input string what, input int k, input string prefix, input string suffix,
                              inout int bad, inout int first);
    if (what != "") begin
      bad++;
      if (first < 0) begin
        first = k;
      end
      if (bad <= 3) begin
        fail($sformatf("%s %0d %s:%s", prefix, k, suffix, what));
      end
    end
  endtask
