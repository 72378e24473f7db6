// Models of the ASAP7 cells in the final lane netlist that neither
// the models that synthesis writes from the Liberty (which skip clock gates) nor
// tb/models/asap7_cells.sv (the LVT clock gate) cover. Written here, for the
// scan flush of tests/scan/mdaq_lane_scan_tb.sv.

// SLVT clock gate: the function of ICGx2_ASAP7_75t_L. A latch that is open
// while CLK is low holds ENA or SE; GCLK is CLK gated by it.
module ICGx2_ASAP7_75t_SL (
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
