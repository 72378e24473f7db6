// blk.v with a buffer whose output is on no net (the case of a cell left
// with no load): an output pin on no net has nothing to annotate and does
// not stop the measurement. Same ports as blk.v.
module blk (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  DFFHQNx1_ASAP7_75t_L r0 (.CLK(clk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_L i0 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L b0 (.A(n2), .Y(q));
  BUFx2_ASAP7_75t_L b1 (.A(n2));
endmodule
