// A hierarchical netlist: bank (a clock gate, two gates in series for half
// its flops, a bus port) is placed twice; wrap passes the clock through a
// port and an assign to one flop of the top. Flops: 2 x 4 + 1 = 9; behind a
// gate: 8 (4 of them behind two); expected 88.89 %, not met at 92 %.
module bank (ck, en, d, q);
  input ck;
  input [1:0] en;
  input [3:0] d;
  output [3:0] q;
  wire g;
  wire g2;
  wire gb;
  ICG u_icg (.CK(ck), .EN(en[0]), .SE(1'b0), .GCK(g));
  assign gb = g;
  ICG u_icg2 (.CK(gb), .EN(en[1]), .SE(1'b0), .GCK(g2));
  DFF \q_reg[0]  (.CK(gb), .D(d[0]), .Q(q[0]));
  DFF \q_reg[1]  (.CK(gb), .D(d[1]), .Q(q[1]));
  DFF \q_reg[2]  (.CK(g2), .D(d[2]), .Q(q[2]));
  DFF \q_reg[3]  (.CK(g2), .D(d[3]), .Q(q[3]));
endmodule

module wrap (ci, co);
  input ci;
  output co;
  assign co = ci;
endmodule

module hier (clk, en, d, q, s);
  input clk;
  input [3:0] en;
  input [7:0] d;
  output [7:0] q;
  output s;
  wire ck2;
  bank u_b0 (.ck(clk), .en(en[1:0]), .d(d[3:0]), .q(q[3:0]));
  bank u_b1 (.ck(clk), .en({en[3], en[2]}), .d(d[7:4]), .q(q[7:4]));
  wrap u_w (.ci(clk), .co(ck2));
  DFF sync0 (.CK(ck2), .D(d[0]), .Q(s));
endmodule
