// Inputs, assumptions and assertions of the proofs of
// tests/formal/st_align_eew.sby (read_verilog -formal; the core
// st_align_eew_core is read by read_slang).
//
// The claim: the store aligner (rtl/mdaq_st_align.sv) never reads d_eew
// while d_valid is 0. Two copies run on the same inputs; their d_eew inputs
// are equal while d_valid is 1 and free and independent while it is 0.
// Every register and every output of the two copies must be equal at every
// step, from a common start state. All inputs, reset included, are free at
// every step: no protocol is assumed of the store queue. Each step of the
// prover is one rising edge of the aligner's clock (gclk_sdq in the lane; a
// gated edge that does not come is left out for both copies alike).
//
// Defines, one per variant:
//   EEW_FREE   d_eew free in both copies also while d_valid is 1: the
//              aligner reads it then, so the proof must fail
//   MUT_NLEFT  (in the core) the copy whose beat counter nleft also loads
//              while d_valid is 0, from a value that depends on d_eew: the
//              proof must fail
module st_align_eew_env (
  input         clk,
  input         rst_n,
  input         in_valid,
  input [127:0] in_data,
  input [15:0]  in_mask,
  input         d_valid,
  input [6:0]   d_first,
  input [5:0]   d_rows,
  input [3:0]   d_off,
  input [1:0]   d_eew_a,
  input [1:0]   d_eew_b,
  input [6:0]   d_cnt,
  input         d_null
);

  wire st_eq;
  wire out_eq;

  reg init = 1'b1;

  st_align_eew_core u_core (
    .clk(clk), .rst_n(rst_n), .init(init), .in_valid(in_valid),
    .in_data(in_data), .in_mask(in_mask), .d_valid(d_valid),
    .d_first(d_first), .d_rows(d_rows), .d_off(d_off), .d_eew_a(d_eew_a),
    .d_eew_b(d_eew_b), .d_cnt(d_cnt), .d_null(d_null), .st_eq(st_eq),
    .out_eq(out_eq)
  );

  always @(posedge clk) begin
    init <= 1'b0;
  end

  always @* begin
`ifndef EEW_FREE
    m_eew_valid: assume (!d_valid || (d_eew_a == d_eew_b));
`endif
    a_st_eq: assert (st_eq);
    a_out_eq: assert (out_eq);
  end

endmodule
