// 9 flops: 5 behind a clock gate, 3 on the clock port, 1 clocked through an
// AND gate (not a clock gate). Expected: 55.56 %, not met.
module bad (clk, en, d, q);
  input clk;
  input en;
  input d;
  output [8:0] q;
  wire gclk;
  wire andclk;
  ICG g0 (.CK(clk), .EN(en), .SE(1'b0), .GCK(gclk));
  DFF r0 (.CK(gclk), .D(d), .Q(q[0]));
  DFF r1 (.CK(gclk), .D(d), .Q(q[1]));
  DFF r2 (.CK(gclk), .D(d), .Q(q[2]));
  DFF r3 (.CK(gclk), .D(d), .Q(q[3]));
  DFF r4 (.CK(gclk), .D(d), .Q(q[4]));
  DFF u0 (.CK(clk), .D(d), .Q(q[5]));
  DFF u1 (.CK(clk), .D(d), .Q(q[6]));
  DFF u2 (.CK(clk), .D(d), .Q(q[7]));
  AND2 a0 (.A(clk), .B(en), .Y(andclk));
  DFF u3 (.CK(andclk), .D(d), .Q(q[8]));
endmodule
