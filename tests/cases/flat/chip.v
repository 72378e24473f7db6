// The top of the flat-timing tests: a register feeds both copies of blk,
// and each copy feeds a register of the top, so paths cross the boundary
// both ways. The copies' names are escaped, as in a flattened final netlist.
module chip (clk, din, dout0, dout1);
  input clk;
  input din;
  output dout0;
  output dout1;
  wire an;
  wire a;
  wire b0q;
  wire b1q;
  wire cn0;
  wire cn1;
  DFFHQNx1_ASAP7_75t_L r_in (.CLK(clk), .D(din), .QN(an));
  INVx1_ASAP7_75t_L i_in (.A(an), .Y(a));
  blk \g[0].u_b  (.clk(clk), .d(a), .q(b0q));
  blk \g[1].u_b  (.clk(clk), .d(a), .q(b1q));
  DFFHQNx1_ASAP7_75t_L r_o0 (.CLK(clk), .D(b0q), .QN(cn0));
  DFFHQNx1_ASAP7_75t_L r_o1 (.CLK(clk), .D(b1q), .QN(cn1));
  INVx1_ASAP7_75t_L i_o0 (.A(cn0), .Y(dout0));
  INVx1_ASAP7_75t_L i_o1 (.A(cn1), .Y(dout1));
endmodule
