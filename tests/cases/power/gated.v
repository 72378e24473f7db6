// A flop behind a clock gate, an inverter and an output buffer: the
// design of the power_run.tcl tests (ASAP7 LVT cells).
module gated (clk, en, d, q);
  input clk;
  input en;
  input d;
  output q;
  wire gclk;
  wire n1;
  wire q0;
  ICGx1_ASAP7_75t_L g0 (.CLK(clk), .ENA(en), .SE(1'b0), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_L f0 (.CLK(gclk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_L i0 (.A(n1), .Y(q0));
  BUFx2_ASAP7_75t_L b0 (.A(q0), .Y(q));
endmodule
