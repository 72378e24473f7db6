// 7 LVT and 3 SLVT cells: SLVT share 30.00 %, over 28 %.
module slvt_heavy (a, y);
  input a;
  output y;
  wire [8:0] n;
  INVx1_ASAP7_75t_L c0 (.A(a), .Y(n[0]));
  INVx1_ASAP7_75t_L c1 (.A(n[0]), .Y(n[1]));
  INVx1_ASAP7_75t_L c2 (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_L c3 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_L c4 (.A(n[3]), .Y(n[4]));
  INVx1_ASAP7_75t_L c5 (.A(n[4]), .Y(n[5]));
  INVx1_ASAP7_75t_L c6 (.A(n[5]), .Y(n[6]));
  INVx1_ASAP7_75t_SL c7 (.A(n[6]), .Y(n[7]));
  INVx1_ASAP7_75t_SL c8 (.A(n[7]), .Y(n[8]));
  INVx1_ASAP7_75t_SL c9 (.A(n[8]), .Y(y));
endmodule
