// Clock gate wrapper: the ASAP7 integrated clock gate (latch before an AND).
// en opens the gate from the next rising edge; test_en (scan_mode, or a
// domain's reset forcing the gate open) opens it unconditionally.
module mdaq_icg (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
