// A cell with no ASAP7 Vt suffix that is no known macro: it cannot be
// classified.
module unknown (a, y);
  input a;
  output y;
  MYSTERY_CELL m0 (.A(a), .Y(y));
endmodule
