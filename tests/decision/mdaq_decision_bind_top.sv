// ============================================================================
// mdaq_decision_bind_top.sv: decision watch bound into release 1.3 top
// ============================================================================
`ifndef DECISION_DELAY
`define DECISION_DELAY 0
`endif
bind mdaq_top mdaq_decision_watch #(
  .DELAY  (`DECISION_DELAY),
  .CAUSE0 ("enable_off"),
  .CAUSE1 ("head_held"),
  .CAUSE2 ("issue_full"),
  .CAUSE3 ("table_full"),
  .CAUSE4 ("queue_room"),
  .CAUSE5 ("table_room")
) u_decision_watch (
  .clk         (clk_core),
  .rst_n       (core_rst_n),
  .offer       (cmd_valid),
  .ready       (cmd_ready),
  .take_store  (cmd_data[0]),
  .leave       (c2_valid),
  .leave_nolen (c2_nolen),
  .leave_store (c2_store),
  .stall       (1'b0),
  .qfill       (u_rc.q_cnt + {2'd0, u_rc.d_valid}),
  .cause       ({~u_cmd.room_table,
                 ~u_cmd.room_dq,
                 u_rc.table_full,
                 u_rc.q_valid[u_rc.q_rp] & ~u_rc.head_held & ~dq_room,
                 u_rc.q_valid[u_rc.q_rp] & u_rc.head_held,
                 ~cfg_cmd_enable})
);
