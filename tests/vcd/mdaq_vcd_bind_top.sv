// Binds the VCD dump (tests/vcd/mdaq_vcd_dump.sv) into the top bench; the
// dump starts once both resets are released.
bind mdaq_tb mdaq_vcd_dump u_vcd_dump (
  .clk_core (clk_core),
  .rst_n    (rst_core_n && rst_fab_n)
);
