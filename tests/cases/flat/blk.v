// A block of the flat-timing tests: one register, an inverter and an output
// buffer (ASAP7 LVT cells). Two copies sit in chip.v.
module blk (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  DFFHQNx1_ASAP7_75t_L r0 (.CLK(clk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_L i0 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L b0 (.A(n2), .Y(q));
endmodule
