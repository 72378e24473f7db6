// A two-level netlist with ASAP7 cell names. pair (1 LVT, 1 SLVT) is placed
// twice; the top adds 5 LVT, 1 SLVT, 1 RVT, a macro, a tap and a filler.
// Cells: 2 x 2 + 7 = 11: LVT 7, SLVT 3, RVT 1. SLVT share 27.27 %, met.
module pair (a, y);
  input a;
  output y;
  wire n;
  INVx1_ASAP7_75t_L i0 (.A(a), .Y(n));
  BUFx2_ASAP7_75t_SL b0 (.A(n), .Y(y));
endmodule

module mixed (a, y0, y1, y2);
  input a;
  output y0;
  output y1;
  output y2;
  wire [4:0] n;
  pair u_p0 (.a(a), .y(y0));
  pair u_p1 (.a(a), .y(y1));
  INVx1_ASAP7_75t_L c0 (.A(a), .Y(n[0]));
  INVx1_ASAP7_75t_L c1 (.A(n[0]), .Y(n[1]));
  INVx1_ASAP7_75t_L c2 (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_L c3 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_L c4 (.A(n[3]), .Y(n[4]));
  BUFx2_ASAP7_75t_SL c5 (.A(n[4]), .Y(y2));
  INVx1_ASAP7_75t_R c6 (.A(a), .Y());
  fakeregfile_128x64 u_mem (.wclk(a));
  TAPCELL_ASAP7_75t_L tap0 ();
  FILLER_ASAP7_75t_L fill0 ();
endmodule
