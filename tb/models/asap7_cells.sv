// Behavioural models of the ASAP7 cells that the RTL instantiates, for the
// project's own simulations (signoff brings the kit's). Written here.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic iq;

  always_latch begin
    if (!CLK) begin
      iq = ENA | SE;
    end
  end

  assign GCLK = CLK & iq;

endmodule
