// ============================================================================
// mdaq_decision_bind_r12.sv: decision watch bound into release 1.2 top
// ============================================================================
bind mdaq_top mdaq_decision_watch #(
  .CAUSE0 ("enable_off"),
  .CAUSE1 ("head_held"),
  .CAUSE2 ("issue_full"),
  .CAUSE3 ("table_full"),
  .CAUSE4 ("skid_full"),
  .CAUSE5 ("c2_stall")
) u_decision_watch (
  .clk         (clk_core),
  .rst_n       (core_rst_n),
  .offer       (cmd_valid),
  .ready       (cmd_ready),
  .take_store  (cmd_data[0]),
  .leave       (c2_adv),
  .leave_nolen (c2_nolen),
  .leave_store (c2_store),
  .stall       (c2_valid & c2_stall),
  .qfill       ({2'd0, u_rc.d_valid}),
  .cause       ({c2_valid & c2_stall,
                 u_cmd.s_valid,
                 u_rc.full_q,
                 u_rc.d_valid & ~u_rc.d_held & ~dq_room,
                 u_rc.d_valid & u_rc.d_held,
                 ~cfg_cmd_enable})
);
