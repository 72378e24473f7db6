// Not a gate-level netlist: the reader refuses it.
module behavioural (clk, d, q);
  input clk;
  input d;
  output reg q;
  always @(posedge clk) q <= d;
endmodule
