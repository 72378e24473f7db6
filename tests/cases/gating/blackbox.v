// A flop clocked from a cell that the Liberty files do not describe: the
// share cannot be measured.
module blackbox (clk, d, q);
  input clk;
  input d;
  output q;
  wire pclk;
  PLL u_pll (.REF(clk), .OUT(pclk));
  DFF r0 (.CK(pclk), .D(d), .Q(q));
endmodule
