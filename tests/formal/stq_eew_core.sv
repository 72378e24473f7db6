// Core of the proofs of tests/formal/stq_eew.sby, read by read_slang for
// its hierarchical references. u_o is rtl/mdaq_stq.sv as it is. With MITER
// defined, u_m is the mutant copy that tests/formal/make_stq_mutant.py
// writes (module mdaq_stq_eew_mut), on the same inputs.
//
// Outputs, all 1 when the named relation holds in the current step:
//   push_ok   no push while 16 descriptors are held (the condition of
//             mdaq_stq's own assertion, an assumption of the proofs)
//   inv_o/_m  the flags of stq_eew_inv for u_o and u_m:
//             {eew_all_ok, eew_ok, ap_ok, ptr_ok, occ_ok}
//   st_eq     every register of u_o equals its twin in u_m, sa_d_eew
//             excepted
//   out_eq    every output of u_o equals its twin, sa_d_eew excepted
//   sram_eq   the two copies drive the macro's read pins alike
//   eew_v_eq  sa_d_eew equal while sa_d_valid is 1
//   eew_eq    sa_d_eew equal
// sram_rdata is the read data of the macro in every copy (stq_sram_free.sv).
// Assumption made here: with init = 1, the two copies start in the same
// state.
`define STQ_IN \
  .clk(clk), .gclk(gclk), .rst_n(rst_n), .scan_mode(scan_mode), .push(push), \
  .a_first(a_first), .a_rows(a_rows), .a_skip(a_skip), .a_beats(a_beats), \
  .a_off(a_off), .a_eew(a_eew), .a_cnt(a_cnt), .a_null(a_null), .perm(perm), \
  .exs_valid(exs_valid), .exs_data(exs_data), .exs_mask(exs_mask), \
  .sa_in_ready(sa_in_ready), .sa_d_ready(sa_d_ready), .sa_wr_valid(sa_wr_valid), \
  .sa_wr_row(sa_wr_row), .sa_wr_data(sa_wr_data), .sa_wr_bmask(sa_wr_bmask), \
  .drn_credit(drn_credit)

`define STQ_INV(u) \
  .wp(u.wp), .ap(u.ap), .dp(u.dp), .n_v(u.n_v), .n_ptr(u.n_ptr), .h_v(u.h_v), \
  .h_ptr(u.h_ptr), .eew(u.sa_d_eew), .eew_at_ap(u.f_eew[u.ap[3:0]])

// Outputs of mdaq_stq but sa_d_eew.
`define STQ_OUTS(u) \
  {u.exs_ready, u.sa_in_valid, u.sa_in_data, u.sa_in_mask, u.sa_d_valid, \
   u.sa_d_first, u.sa_d_rows, u.sa_d_off, u.sa_d_cnt, u.sa_d_null, \
   u.drn_valid, u.drn_slot, u.drn_data, u.drn_mask, u.drn_rst, u.rel_amt, \
   u.rel_fin, u.ev_exs, u.ev_drn, u.busy}

// Registers of mdaq_stq but sa_d_eew and the arrays.
`define STQ_REGS(u) \
  {u.push_q, u.beats_q, u.a_v, u.b_v, u.owed, u.exs_ready, u.a_data, u.a_mask, \
   u.b_data, u.b_mask, u.wp, u.ap, u.dp, u.sa_d_first, u.sa_d_rows, u.sa_d_off, \
   u.sa_d_cnt, u.sa_d_null, u.n_v, u.n_first, u.n_rows, u.n_skip, u.n_null, \
   u.n_ptr, u.h_v, u.h_null, u.h_data, u.h_skip, u.h_skip_p1, u.h_row, \
   u.h_row_p1, u.h_ptr, u.h_perm, u.perms, u.h_comp, u.credit_q, u.drn_rst, \
   u.credits, u.complete, u.v4, u.slot4, u.v5, u.slot5, u.rd_data, u.rd_mask, \
   u.drn_valid, u.drn_slot, u.drn_data, u.drn_mask}

module stq_eew_core (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst_n,
  input  logic         init,
  input  logic         scan_mode,
  input  logic         push,
  input  logic [6:0]   a_first,
  input  logic [5:0]   a_rows,
  input  logic [5:0]   a_skip,
  input  logic [5:0]   a_beats,
  input  logic [3:0]   a_off,
  input  logic [1:0]   a_eew,
  input  logic [6:0]   a_cnt,
  input  logic         a_null,
  input  logic         perm,
  input  logic         exs_valid,
  input  logic [127:0] exs_data,
  input  logic [15:0]  exs_mask,
  input  logic         sa_in_ready,
  input  logic         sa_d_ready,
  input  logic         sa_wr_valid,
  input  logic [6:0]   sa_wr_row,
  input  logic [127:0] sa_wr_data,
  input  logic [15:0]  sa_wr_bmask,
  input  logic         drn_credit,
  input  logic [127:0] sram_rdata,
  output logic         push_ok,
  output logic [4:0]   inv_o,
  output logic [4:0]   inv_m,
  output logic         st_eq,
  output logic         out_eq,
  output logic         sram_eq,
  output logic         eew_v_eq,
  output logic         eew_eq
);

  mdaq_stq u_o (`STQ_IN);

  stq_eew_inv u_inv_o (
    `STQ_INV(u_o),
    .occ_ok     (inv_o[0]),
    .ptr_ok     (inv_o[1]),
    .ap_ok      (inv_o[2]),
    .eew_ok     (inv_o[3]),
    .eew_all_ok (inv_o[4])
  );

  // The condition of mdaq_stq's assertion on push, word for word.
  assign push_ok = !push || ((5'(u_o.wp - u_o.dp) + 5'(u_o.n_v) + 5'(u_o.h_v)) < 5'd16);

`ifdef MITER
  mdaq_stq_eew_mut u_m (`STQ_IN);

  stq_eew_inv u_inv_m (
    `STQ_INV(u_m),
    .occ_ok     (inv_m[0]),
    .ptr_ok     (inv_m[1]),
    .ap_ok      (inv_m[2]),
    .eew_ok     (inv_m[3]),
    .eew_all_ok (inv_m[4])
  );

  logic arr_eq;

  always_comb begin
    arr_eq = 1'b1;
    for (int i = 0; i < 16; i++) begin
      arr_eq = arr_eq && (u_o.f_first[i] == u_m.f_first[i]) && (u_o.f_rows[i] == u_m.f_rows[i])
               && (u_o.f_skip[i] == u_m.f_skip[i]) && (u_o.f_off[i] == u_m.f_off[i])
               && (u_o.f_eew[i] == u_m.f_eew[i]) && (u_o.f_cnt[i] == u_m.f_cnt[i])
               && (u_o.f_null[i] == u_m.f_null[i]);
    end
    for (int i = 0; i < 128; i++) begin
      arr_eq = arr_eq && (u_o.bmask[i] == u_m.bmask[i]);
    end
  end

  assign st_eq = arr_eq && (`STQ_REGS(u_o) == `STQ_REGS(u_m));
  assign out_eq = (`STQ_OUTS(u_o) == `STQ_OUTS(u_m));
  assign sram_eq = ({u_o.send, u_o.h_row, u_o.scan_mode} == {u_m.send, u_m.h_row, u_m.scan_mode});
  assign eew_v_eq = !u_o.sa_d_valid || (u_o.sa_d_eew == u_m.sa_d_eew);
  assign eew_eq = (u_o.sa_d_eew == u_m.sa_d_eew);

  always_comb begin
    if (init) begin
      assume (st_eq && eew_eq);
    end
  end
`else
  assign inv_m = '1;
  assign st_eq = 1'b1;
  assign out_eq = 1'b1;
  assign sram_eq = 1'b1;
  assign eew_v_eq = 1'b1;
  assign eew_eq = 1'b1;
`endif

endmodule
