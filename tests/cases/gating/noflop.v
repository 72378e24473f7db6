// No flip-flop at all: there is no share to measure.
module noflop (a, y);
  input a;
  output y;
  INV i0 (.A(a), .Y(y));
endmodule
