// Model of the ASAP7 tap cell, which has no signal pin: the final lane
// netlist lists its instances. Written here, for the scan flush of
// tests/scan/mdaq_lane_scan_tb.sv.
module TAPCELL_ASAP7_75t_L;
endmodule
