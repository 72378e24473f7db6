// Clocks, input assumptions and assertions of the proofs of
// tests/formal/stq_eew.sby (read_verilog -formal, for $global_clock and
// $past; the core stq_eew_core is read by read_slang).
//
// Clocks: clk toggles at every step of the prover; gclk is clk behind a
// clock gate whose enable (gate_en) is free, so gclk rises only with clk
// and may skip any cycle, as the lane's root gate does. The inputs change
// only with a rising clk (they come from flops on the same clock); their
// values are otherwise free. Reset (rst_n) is free; the invariants and
// the sa_d_eew comparison are checked from the first rising gclk that
// samples rst_n = 0 on (seen). In the miter the two copies start in the
// same state, from which st_eq, out_eq and sram_eq are checked at every
// step. sram_rdata, free, is the read data of the macro in every copy.
//
// Defines, one per variant:
//   MITER          original and mutant side by side (proof 2)
//   NO_PUSH_BOUND  drop the assumption on push and assert only eew_ok
//                  (must fail)
//   WRONG_INV      assert eew_all_ok instead of eew_ok (must fail)
//   EEW_ALL        in the miter, assert sa_d_eew equal also while
//                  sa_d_valid is 0 (fails: the mutant changes that output)
module stq_eew_env (
  input         clk,
  input         gate_en,
  input         rst_n,
  input         scan_mode,
  input         push,
  input [6:0]   a_first,
  input [5:0]   a_rows,
  input [5:0]   a_skip,
  input [5:0]   a_beats,
  input [3:0]   a_off,
  input [1:0]   a_eew,
  input [6:0]   a_cnt,
  input         a_null,
  input         perm,
  input         exs_valid,
  input [127:0] exs_data,
  input [15:0]  exs_mask,
  input         sa_in_ready,
  input         sa_d_ready,
  input         sa_wr_valid,
  input [6:0]   sa_wr_row,
  input [127:0] sa_wr_data,
  input [15:0]  sa_wr_bmask,
  input         drn_credit,
  input [127:0] sram_rdata
);

  wire       gclk = clk && gate_en;
  wire       push_ok;
  wire [4:0] inv_o;
  wire [4:0] inv_m;
  wire       st_eq;
  wire       out_eq;
  wire       sram_eq;
  wire       eew_v_eq;
  wire       eew_eq;

  reg init = 1'b1;
  reg seen = 1'b0;

  stq_eew_core u_core (
    .clk(clk), .gclk(gclk), .rst_n(rst_n), .init(init), .scan_mode(scan_mode),
    .push(push), .a_first(a_first), .a_rows(a_rows), .a_skip(a_skip),
    .a_beats(a_beats), .a_off(a_off), .a_eew(a_eew), .a_cnt(a_cnt),
    .a_null(a_null), .perm(perm), .exs_valid(exs_valid), .exs_data(exs_data),
    .exs_mask(exs_mask), .sa_in_ready(sa_in_ready), .sa_d_ready(sa_d_ready),
    .sa_wr_valid(sa_wr_valid), .sa_wr_row(sa_wr_row), .sa_wr_data(sa_wr_data),
    .sa_wr_bmask(sa_wr_bmask), .drn_credit(drn_credit), .sram_rdata(sram_rdata),
    .push_ok(push_ok), .inv_o(inv_o), .inv_m(inv_m), .st_eq(st_eq),
    .out_eq(out_eq), .sram_eq(sram_eq), .eew_v_eq(eew_v_eq), .eew_eq(eew_eq)
  );

  always @(posedge gclk) begin
    if (!rst_n) begin
      seen <= 1'b1;
    end
  end

  always @($global_clock) begin
    init <= 1'b0;
    if (!init) begin
      assume (clk != $past(clk));
      if (!$rose(clk)) begin
        assume ($stable({gate_en, rst_n, scan_mode, push, a_first, a_rows, a_skip,
                         a_beats, a_off, a_eew, a_cnt, a_null, perm, exs_valid,
                         exs_data, exs_mask, sa_in_ready, sa_d_ready, sa_wr_valid,
                         sa_wr_row, sa_wr_data, sa_wr_bmask, drn_credit}));
      end
    end
  end

  always @* begin
`ifndef NO_PUSH_BOUND
    m_push_ok: assume (push_ok);
`endif
    if (seen) begin
`ifndef NO_PUSH_BOUND
      a_occ_o: assert (inv_o[0]);
      a_ptr_o: assert (inv_o[1]);
      a_ap_o: assert (inv_o[2]);
`endif
`ifdef WRONG_INV
      a_eew_all_o: assert (inv_o[4]);
`else
      a_eew_o: assert (inv_o[3]);
`endif
    end
`ifdef MITER
    a_st_eq: assert (st_eq);
    a_out_eq: assert (out_eq);
    a_sram_eq: assert (sram_eq);
    if (seen) begin
      a_occ_m: assert (inv_m[0]);
      a_ptr_m: assert (inv_m[1]);
      a_ap_m: assert (inv_m[2]);
      a_eew_m: assert (inv_m[3]);
`ifdef EEW_ALL
      a_eew_eq: assert (eew_eq);
`else
      a_eew_v_eq: assert (eew_v_eq);
`endif
    end
`endif
  end

endmodule
