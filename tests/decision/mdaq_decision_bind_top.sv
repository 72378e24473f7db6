// Binds the decision watch (tests/decision/mdaq_decision_watch.sv) into
// mdaq_top: taken at the cmd_ handshake, decided when C2 advances with a
// command that is not no-length (the enable of mdaq_range_check's decision
// register).
bind mdaq_top mdaq_decision_watch u_decision_watch (
  .clk         (clk_core),
  .rst_n       (core_rst_n),
  .take        (cmd_valid & cmd_ready),
  .take_store  (cmd_data[0]),
  .leave       (c2_adv),
  .leave_nolen (c2_nolen),
  .leave_store (c2_store),
  .stall       (c2_valid & c2_stall)
);
