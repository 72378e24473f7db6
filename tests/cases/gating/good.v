// 13 flops: 12 behind a clock gate, 1 on the clock port (a synchronizer
// stage). Expected: 92.31 %, met at 92 %. One latch, not counted.
module good (clk, en, d, q);
  input clk;
  input [1:0] en;
  input d;
  output [12:0] q;
  wire gclk0;
  wire gclk0b;
  wire clkn;
  wire gclk1;
  wire gclk1n;
  wire lq;
  ICG g0 (.CK(clk), .EN(en[0]), .SE(1'b0), .GCK(gclk0));
  BUF b0 (.A(gclk0), .Y(gclk0b));
  DFF r0 (.CK(gclk0b), .D(d), .Q(q[0]));
  DFF r1 (.CK(gclk0b), .D(d), .Q(q[1]));
  DFF r2 (.CK(gclk0b), .D(d), .Q(q[2]));
  DFF r3 (.CK(gclk0b), .D(d), .Q(q[3]));
  DFF r4 (.CK(gclk0b), .D(d), .Q(q[4]));
  DFF r5 (.CK(gclk0b), .D(d), .Q(q[5]));
  INV i0 (.A(clk), .Y(clkn));
  ICG g1 (.CK(clkn), .EN(en[1]), .SE(1'b0), .GCK(gclk1));
  INV i1 (.A(gclk1), .Y(gclk1n));
  DFFN n0 (.CKN(gclk1n), .D(d), .QN(q[6]));
  DFFN n1 (.CKN(gclk1n), .D(d), .QN(q[7]));
  DFFN n2 (.CKN(gclk1n), .D(d), .QN(q[8]));
  DFFN n3 (.CKN(gclk1n), .D(d), .QN(q[9]));
  DFFN n4 (.CKN(gclk1n), .D(d), .QN(q[10]));
  DFF n5 (.CK(gclk1), .D(d), .Q(q[11]));
  DFF s0 (.CK(clk), .D(d), .Q(q[12]));
  LAT l0 (.G(clk), .D(d), .Q(lq));
endmodule
