// Core of the proofs of tests/formal/st_align_eew.sby, read by read_slang
// for its hierarchical references: two copies of the store aligner,
// u_a and u_b (rtl/mdaq_st_align.sv as it is, or with MUT_NLEFT the copy
// that tests/formal/run_st_align_eew.sh writes, module
// mdaq_st_align_eew_mut), on the same inputs but d_eew, which each copy
// takes from its own input (d_eew_a, d_eew_b).
//
// Outputs, 1 when the named relation holds in the current step:
//   st_eq   every register of u_a equals its twin in u_b
//   out_eq  every output of u_a equals its twin in u_b
// Assumption made here: with init = 1, the two copies start in the same
// state.
`ifdef MUT_NLEFT
`define ST_ALIGN mdaq_st_align_eew_mut
`else
`define ST_ALIGN mdaq_st_align
`endif

`define SA_IN(eew) \
  .clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_data(in_data), \
  .in_mask(in_mask), .d_valid(d_valid), .d_first(d_first), .d_rows(d_rows), \
  .d_off(d_off), .d_eew(eew), .d_cnt(d_cnt), .d_null(d_null)

`define SA_REGS(u) \
  {u.k, u.k1, u.tail, u.wr_valid, u.nleft, u.carry, u.cmask, u.wr_row, \
   u.wr_data, u.wr_bmask}

`define SA_OUTS(u) \
  {u.in_ready, u.d_ready, u.wr_valid, u.wr_row, u.wr_data, u.wr_bmask}

module st_align_eew_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_mask,
  input  logic         d_valid,
  input  logic [6:0]   d_first,
  input  logic [5:0]   d_rows,
  input  logic [3:0]   d_off,
  input  logic [1:0]   d_eew_a,
  input  logic [1:0]   d_eew_b,
  input  logic [6:0]   d_cnt,
  input  logic         d_null,
  output logic         st_eq,
  output logic         out_eq
);

  logic         in_ready_a;
  logic         d_ready_a;
  logic         wr_valid_a;
  logic [6:0]   wr_row_a;
  logic [127:0] wr_data_a;
  logic [15:0]  wr_bmask_a;
  logic         in_ready_b;
  logic         d_ready_b;
  logic         wr_valid_b;
  logic [6:0]   wr_row_b;
  logic [127:0] wr_data_b;
  logic [15:0]  wr_bmask_b;

  `ST_ALIGN u_a (
    `SA_IN(d_eew_a),
    .in_ready(in_ready_a), .d_ready(d_ready_a), .wr_valid(wr_valid_a),
    .wr_row(wr_row_a), .wr_data(wr_data_a), .wr_bmask(wr_bmask_a)
  );

  `ST_ALIGN u_b (
    `SA_IN(d_eew_b),
    .in_ready(in_ready_b), .d_ready(d_ready_b), .wr_valid(wr_valid_b),
    .wr_row(wr_row_b), .wr_data(wr_data_b), .wr_bmask(wr_bmask_b)
  );

  assign st_eq = (`SA_REGS(u_a) == `SA_REGS(u_b));
  assign out_eq = ({in_ready_a, d_ready_a, wr_valid_a, wr_row_a, wr_data_a, wr_bmask_a}
                   == {in_ready_b, d_ready_b, wr_valid_b, wr_row_b, wr_data_b, wr_bmask_b});

  always_comb begin
    if (init) begin
      assume (st_eq);
    end
  end

endmodule
