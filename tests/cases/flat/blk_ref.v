// A block of the flat-timing test of the port reference: its three
// registers are clocked through two buffers, so that they see the clock
// later than the registers of chip.v, and outnumber them in two copies.
// Flat, the mean clock arrival over both levels' registers lies nearer to
// these registers than to the top's; the top's port budgets must still
// count from one of the top's own registers. Same ports as blk.v.
module blk (clk, d, q);
  input clk;
  input d;
  output q;
  wire c1;
  wire c2;
  wire n0;
  wire n1;
  wire n2;
  wire q0;
  BUFx2_ASAP7_75t_L cb1 (.A(clk), .Y(c1));
  BUFx2_ASAP7_75t_L cb2 (.A(c1), .Y(c2));
  DFFHQNx1_ASAP7_75t_L r0 (.CLK(c2), .D(d), .QN(n0));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(c2), .D(n0), .QN(n1));
  DFFHQNx1_ASAP7_75t_L r2 (.CLK(c2), .D(n1), .QN(n2));
  INVx1_ASAP7_75t_L i0 (.A(n2), .Y(q0));
  BUFx2_ASAP7_75t_L b0 (.A(q0), .Y(q));
endmodule
