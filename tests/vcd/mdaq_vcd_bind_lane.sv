// Binds the VCD dump (tests/vcd/mdaq_vcd_dump.sv) into the lane bench.
bind mdaq_lane_tb mdaq_vcd_dump u_vcd_dump (
  .clk_core (clk_core),
  .rst_n    (rst_core_n)
);
