// blk_open.v with the open buffer's output on a net, nd, that has no load
// and no parasitics in blk_open.spef: nothing to annotate, listed and not
// counted. Same ports as blk.v.
module blk (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  wire nd;
  DFFHQNx1_ASAP7_75t_L r0 (.CLK(clk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_L i0 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L b0 (.A(n2), .Y(q));
  BUFx2_ASAP7_75t_L b1 (.A(n2), .Y(nd));
endmodule
