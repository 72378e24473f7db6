// ============================================================================
// mdaq_range_check_props.sv: sequence window and mask owners of the range check
// ============================================================================
`ifndef PROPS_SEQ_MAX
`define PROPS_SEQ_MAX 23
`endif
module mdaq_range_check_props #(
  parameter int N = 32,
  parameter int DQ = 5,
  parameter int DW = 6,
  parameter int PW = 3,
  parameter int SEQ_MAX = `PROPS_SEQ_MAX
) (
  input logic          clk,
  input logic          rst_n,
  input logic [DW-1:0] seq_ldq0,
  input logic [DW-1:0] seq_ldq1,
  input logic [DW-1:0] seq_sdq,
  input logic [DW-1:0] done_ldq0,
  input logic [DW-1:0] done_ldq1,
  input logic [DW-1:0] done_sdq,
  input logic [N-1:0]  ins,
  input logic [N-1:0]  live,
  input logic          c2_load,
  input logic          d_valid,
  input logic [N-1:0]  d_mask,
  input logic [DQ-1:0] q_write,
  input logic [DQ-1:0] q_valid,
  input logic [N-1:0]  q_mask [DQ]
);
  // Q6: descriptors of one queue ahead of its completed count.
  a_seq_window_ldq0: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    DW'(seq_ldq0 - done_ldq0) <= DW'(SEQ_MAX));
  a_seq_window_ldq1: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    DW'(seq_ldq1 - done_ldq1) <= DW'(SEQ_MAX));
  a_seq_window_sdq: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    DW'(seq_sdq - done_sdq) <= DW'(SEQ_MAX));

  // Q5: edge count at each table entry's insertion and at each decision.
  longint now;
  longint ins_at [N];
  longint d_at;
  longint q_at [DQ];
  always_ff @(posedge clk) begin
    now <= now + 1;
    for (int e = 0; e < N; e++) begin
      if (ins[e]) begin
        ins_at[e] <= now;
      end
    end
    if (c2_load) begin
      d_at <= now;
    end
    for (int i = 0; i < DQ; i++) begin
      if (q_write[i]) begin
        q_at[i] <= d_at;
      end
    end
  end
  initial begin
    now = 0;
  end

  // Q5: a mask bit names an owner inserted before the command's decision,
  // and a bit stays while its owner is live.
  for (genvar e = 0; e < N; e++) begin : g_owner
    a_d_owner_older: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      d_valid && d_mask[e] |-> ins_at[e] < d_at);
    for (genvar i = 0; i < DQ; i++) begin : g_slot
      a_q_owner_older: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        q_valid[i] && q_mask[i][e] |-> ins_at[e] < q_at[i]);
      a_q_bit_kept: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        q_valid[i] && !q_write[i] && q_mask[i][e] && live[e] |=> q_mask[i][e]);
      a_q_bit_written: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        q_write[i] && d_mask[e] && live[e] |=> q_mask[i][e]);
    end
  end
endmodule

bind mdaq_range_check mdaq_range_check_props #(
  .N  (N),
  .DQ (DQ),
  .DW (DW),
  .PW (PW)
) u_props (
  .clk       (clk),
  .rst_n     (rst_n),
  .seq_ldq0  (seq_ldq0),
  .seq_ldq1  (seq_ldq1),
  .seq_sdq   (seq_sdq),
  .done_ldq0 (done_ldq0),
  .done_ldq1 (done_ldq1),
  .done_sdq  (done_sdq),
  .ins       (ins),
  .live      (live),
  .c2_load   (c2_load),
  .d_valid   (d_valid),
  .d_mask    (d_mask),
  .q_write   (q_write),
  .q_valid   (q_valid),
  .q_mask    (q_mask)
);
