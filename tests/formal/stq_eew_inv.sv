// Invariants of one mdaq_stq copy for the proofs of tests/formal/stq_eew.sby.
// Pointers are 5 bits and count modulo 32; the FIFO has 16 entries.
//
// occ_ok: the descriptors held, wp - dp plus the drain side's next and head
//   registers (n_v, h_v), are at most 16.
// ptr_ok: the next register holds entry dp - 1 and the head the entry
//   before the next one, so the oldest held entry is dp - n_v - h_v.
// ap_ok: ap lies between the oldest held entry and wp (the head completes
//   only after the write side has popped it).
// eew_ok: while sa_d_valid is 1, sa_d_eew equals f_eew[ap[3:0]].
// eew_all_ok: the same without the sa_d_valid condition. It is false after
//   a reset (sa_d_eew has no reset) and serves as a must-fail check.
module stq_eew_inv (
  input  logic [4:0] wp,
  input  logic [4:0] ap,
  input  logic [4:0] dp,
  input  logic       n_v,
  input  logic [4:0] n_ptr,
  input  logic       h_v,
  input  logic [4:0] h_ptr,
  input  logic [1:0] eew,
  input  logic [1:0] eew_at_ap,
  output logic       occ_ok,
  output logic       ptr_ok,
  output logic       ap_ok,
  output logic       eew_ok,
  output logic       eew_all_ok
);

  logic [5:0] occ;
  logic [5:0] ahead;

  assign occ = 6'(5'(wp - dp)) + 6'(n_v) + 6'(h_v);
  assign ahead = 6'(5'(wp - ap));
  assign occ_ok = (occ <= 6'd16);
  assign ptr_ok = (!n_v || (n_ptr == 5'(dp - 5'd1))) && (!h_v || (h_ptr == 5'(dp - 5'd1 - 5'(n_v))));
  assign ap_ok = (ahead <= occ);
  assign eew_ok = (ap == wp) || (eew == eew_at_ap);
  assign eew_all_ok = (eew == eew_at_ap);

endmodule
