// A broken input for make decision-fails: the decision watch bound as in
// mdaq_decision_bind_top.sv, but watching the departures from C2 two
// cycles late. The figure must then exceed the limit and the check fail.
bind mdaq_top mdaq_decision_watch #(.DELAY(2)) u_decision_watch (
  .clk         (clk_core),
  .rst_n       (core_rst_n),
  .take        (cmd_valid & cmd_ready),
  .take_store  (cmd_data[0]),
  .leave       (c2_adv),
  .leave_nolen (c2_nolen),
  .leave_store (c2_store),
  .stall       (c2_valid & c2_stall)
);
