// Lane control (doc/interface.rst, sections 2 and 12).
//
// - Registers rst_core_n once: the result is the lane's synchronous reset.
// - Registers the alc_ port at the north edge, then computes the lane's
//   share of the operation (cnt_L, rows_L, the unused rows of the run and
//   the beats at the execution port) and pushes the descriptor into the
//   queue that alc_queue names. A descriptor at the alc_ port in cycle r is
//   in its queue from cycle r+2.
// - Owns the three root clock gates (LDQ0, LDQ1 and SDQ paths). Each gate
//   is enabled straight from a register next to it. The register is 1 in
//   reset, so every flop behind the gate sees the synchronous reset, and
//   otherwise 1 while its path is busy or a descriptor for it is at the
//   alc_ port or in the intake register. scan_mode opens the gates through
//   their test pin.
// - Counts released rows and completed descriptors (rel_) and registers the
//   event pulses (evt_). Every rel_ and evt_ output is a flop.
module mdaq_lane_ctl (
  input  logic                       clk,
  input  logic                       rst_core_n,
  output logic                       rst_n,
  input  logic                       scan_mode,
  input  logic [2:0]                 cfg_lane,
  input  logic                       alc_valid,
  input  logic [1:0]                 alc_queue,
  input  logic [6:0]                 alc_first,
  input  logic [5:0]                 alc_rows,
  input  logic [3:0]                 alc_off,
  input  logic [1:0]                 alc_eew,
  input  logic [1:0]                 alc_sew,
  input  logic                       alc_sext,
  input  logic [8:0]                 alc_vl,
  input  logic                       alc_null,
  input  logic                       alc_perm,
  output logic                       push_ldq0,
  output logic                       push_ldq1,
  output logic                       push_sdq,
  output logic [6:0]                 d_first,
  output logic [mdaq_pkg::RUN_W-1:0] d_run,
  output logic [mdaq_pkg::RUN_W-1:0] d_rows,
  output logic [mdaq_pkg::RUN_W-1:0] d_skip,
  output logic [mdaq_pkg::RUN_W-1:0] d_beats,
  output logic [3:0]                 d_off,
  output logic [1:0]                 d_eew,
  output logic [1:0]                 d_sew,
  output logic                       d_sext,
  output logic [mdaq_pkg::CNT_W-1:0] d_cnt,
  output logic                       d_null,
  output logic                       perm,
  input  logic                       busy_ldq0,
  input  logic                       busy_ldq1,
  input  logic                       busy_sdq,
  output logic                       gclk_ldq0,
  output logic                       gclk_ldq1,
  output logic                       gclk_sdq,
  input  logic                       rel_row_ldq0,
  input  logic                       rel_fin_ldq0,
  input  logic                       rel_row_ldq1,
  input  logic                       rel_fin_ldq1,
  input  logic [mdaq_pkg::RUN_W-1:0] rel_amt_sdq,
  input  logic                       rel_fin_sdq,
  output logic [7:0]                 rel_rows_ldq0,
  output logic [7:0]                 rel_rows_ldq1,
  output logic [7:0]                 rel_rows_sdq,
  output logic [5:0]                 rel_desc_ldq0,
  output logic [5:0]                 rel_desc_ldq1,
  output logic [5:0]                 rel_desc_sdq,
  input  logic                       ev_ret0,
  input  logic                       ev_ret1,
  input  logic                       ev_drop0,
  input  logic                       ev_drop1,
  input  logic                       ev_exl0,
  input  logic                       ev_exl1,
  input  logic                       ev_exs,
  input  logic                       ev_drn,
  output logic                       evt_ret0,
  output logic                       evt_ret1,
  output logic                       evt_exl0,
  output logic                       evt_exl1,
  output logic                       evt_exs,
  output logic                       evt_drn,
  output logic                       evt_proto
);

  localparam int RUN_W = mdaq_pkg::RUN_W;
  localparam int CNT_W = mdaq_pkg::CNT_W;
  localparam int N_EL = mdaq_pkg::N_EL;

  // Lane reset: rst_core_n comes from the top's reset pipeline, synchronous
  // to clk_core. This flop has no reset of its own.
  always_ff @(posedge clk) begin
    rst_n <= rst_core_n;
  end

  // Intake register at the north edge.
  logic       alc_v_q;
  logic [1:0] alc_queue_q;
  logic [6:0] alc_first_q;
  logic [5:0] alc_rows_q;
  logic [3:0] alc_off_q;
  logic [1:0] alc_eew_q;
  logic [1:0] alc_sew_q;
  logic       alc_sext_q;
  logic [8:0] alc_vl_q;
  logic       alc_null_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alc_v_q <= 1'b0;
      perm <= 1'b0;
    end else begin
      alc_v_q <= alc_valid;
      perm <= alc_perm;
    end
  end

  always_ff @(posedge clk) begin
    if (alc_valid) begin
      alc_queue_q <= alc_queue;
      alc_first_q <= alc_first;
      alc_rows_q <= alc_rows;
      alc_off_q <= alc_off;
      alc_eew_q <= alc_eew;
      alc_sew_q <= alc_sew;
      alc_sext_q <= alc_sext;
      alc_vl_q <= alc_vl;
      alc_null_q <= alc_null;
    end
  end

  // The lane's share (doc/interface.rst, section 2):
  //   cnt_L  = min(max(vl - L*N_EL, 0), N_EL)
  //   rows_L = cnt_L ? ceil((off + cnt_L*EB) / 16) : 0
  //   skip   = R - rows_L, the unused rows of the run (0 for a null one)
  //   beats  = ceil(cnt_L * B / 16), with B the element bytes at the
  //            execution port: 2**sew for a load, 2**eew for a store.
  logic [9:0]       lane_base;
  logic [9:0]       vl_ext;
  logic [9:0]       vl_rest;
  logic             no_el;
  logic             full_el;
  logic [CNT_W-1:0] cnt;
  logic [1:0]       port_w;
  logic [10:0]      mem_bytes;
  logic [10:0]      port_bytes;
  logic [10:0]      row_end;
  logic [10:0]      beat_end;
  logic [RUN_W-1:0] rows;

  assign lane_base = 10'(cfg_lane * N_EL);
  assign vl_ext = {1'b0, alc_vl_q};
  assign vl_rest = vl_ext - lane_base;
  assign no_el = (vl_ext <= lane_base);
  assign full_el = (vl_rest >= 10'(N_EL));
  assign cnt = no_el ? '0 : (full_el ? CNT_W'(N_EL) : vl_rest[CNT_W-1:0]);
  assign port_w = (alc_queue_q == mdaq_pkg::Q_SDQ) ? alc_eew_q : alc_sew_q;
  assign mem_bytes = 11'(cnt) << alc_eew_q;
  assign port_bytes = 11'(cnt) << port_w;
  assign row_end = mem_bytes + 11'(alc_off_q) + 11'd15;
  assign beat_end = port_bytes + 11'd15;
  assign rows = no_el ? '0 : row_end[RUN_W+3:4];

  assign push_ldq0 = alc_v_q && (alc_queue_q == mdaq_pkg::Q_LDQ0);
  assign push_ldq1 = alc_v_q && (alc_queue_q == mdaq_pkg::Q_LDQ1);
  assign push_sdq = alc_v_q && (alc_queue_q == mdaq_pkg::Q_SDQ);
  assign d_first = alc_first_q;
  assign d_run = alc_rows_q;
  assign d_rows = rows;
  assign d_skip = alc_null_q ? '0 : (alc_rows_q - rows);
  assign d_beats = beat_end[RUN_W+3:4];
  assign d_off = alc_off_q;
  assign d_eew = alc_eew_q;
  assign d_sew = alc_sew_q;
  assign d_sext = alc_sext_q;
  assign d_cnt = cnt;
  assign d_null = alc_null_q;

  // Root clock gates. The enable of cycle c+1 is known in cycle c: a
  // descriptor at the port or in the intake register, a permission for the
  // store path, or a busy path.
  logic wake_ldq0;
  logic wake_ldq1;
  logic wake_sdq;
  logic en_ldq0_q;
  logic en_ldq1_q;
  logic en_sdq_q;

  assign wake_ldq0 = (alc_valid && (alc_queue == mdaq_pkg::Q_LDQ0)) || push_ldq0;
  assign wake_ldq1 = (alc_valid && (alc_queue == mdaq_pkg::Q_LDQ1)) || push_ldq1;
  assign wake_sdq = (alc_valid && (alc_queue == mdaq_pkg::Q_SDQ)) || push_sdq || alc_perm || perm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      en_ldq0_q <= 1'b1;
      en_ldq1_q <= 1'b1;
      en_sdq_q <= 1'b1;
    end else begin
      en_ldq0_q <= wake_ldq0 || busy_ldq0;
      en_ldq1_q <= wake_ldq1 || busy_ldq1;
      en_sdq_q <= wake_sdq || busy_sdq;
    end
  end

  mdaq_icg u_gate_ldq0 (
    .clk     (clk),
    .en      (en_ldq0_q),
    .test_en (scan_mode),
    .gclk    (gclk_ldq0)
  );

  mdaq_icg u_gate_ldq1 (
    .clk     (clk),
    .en      (en_ldq1_q),
    .test_en (scan_mode),
    .gclk    (gclk_ldq1)
  );

  mdaq_icg u_gate_sdq (
    .clk     (clk),
    .en      (en_sdq_q),
    .test_en (scan_mode),
    .gclk    (gclk_sdq)
  );

  // Release reporting. A load queue's row pulse (rel_row) comes in the
  // cycle of the head step that reads the row out of the macro, and is
  // added to the count at the edge of that read, so the row is in
  // rel_rows_ldqS from the cycle after its read: the release point of
  // doc/interface.rst, section 12, with no cycle lost on the credit loop.
  // The completion pulse (rel_fin) comes with the last step of a load. The
  // store queue's amount (the row sent on drn_ in the cycle plus the unused
  // rows of a run that the lane passes) is registered first and added in
  // the next cycle: it is a multi-bit sum from the drain logic, and the
  // store path sustains its rate without that cycle.
  logic [RUN_W-1:0] amt_sdq_q;
  logic             fin_sdq_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      amt_sdq_q <= '0;
      fin_sdq_q <= 1'b0;
    end else begin
      amt_sdq_q <= rel_amt_sdq;
      fin_sdq_q <= rel_fin_sdq;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_rows_ldq0 <= '0;
    end else if (rel_row_ldq0) begin
      rel_rows_ldq0 <= rel_rows_ldq0 + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_desc_ldq0 <= '0;
    end else if (rel_fin_ldq0) begin
      rel_desc_ldq0 <= rel_desc_ldq0 + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_rows_ldq1 <= '0;
    end else if (rel_row_ldq1) begin
      rel_rows_ldq1 <= rel_rows_ldq1 + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_desc_ldq1 <= '0;
    end else if (rel_fin_ldq1) begin
      rel_desc_ldq1 <= rel_desc_ldq1 + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_rows_sdq <= '0;
    end else if (amt_sdq_q != '0) begin
      rel_rows_sdq <= rel_rows_sdq + 8'(amt_sdq_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_desc_sdq <= '0;
    end else if (fin_sdq_q) begin
      rel_desc_sdq <= rel_desc_sdq + 6'd1;
    end
  end

  // Event pulses. Both streams can drop a beat in one cycle, and evt_proto
  // is one bit: the drops are registered, and drops not yet reported wait
  // in a counter that saturates at 3, so the count stays exact while drops
  // average at most one a cycle. evt_proto is one cycle later than the
  // other events.
  logic       drop0_q;
  logic       drop1_q;
  logic [1:0] proto_pend;
  logic [2:0] proto_sum;
  logic       proto_now;
  logic [2:0] proto_left;

  assign proto_sum = 3'(proto_pend) + 3'(drop0_q) + 3'(drop1_q);
  assign proto_now = (proto_sum != 3'd0);
  assign proto_left = proto_sum - 3'(proto_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_ret0 <= 1'b0;
      evt_ret1 <= 1'b0;
      evt_exl0 <= 1'b0;
      evt_exl1 <= 1'b0;
      evt_exs <= 1'b0;
      evt_drn <= 1'b0;
      evt_proto <= 1'b0;
      drop0_q <= 1'b0;
      drop1_q <= 1'b0;
      proto_pend <= 2'd0;
    end else begin
      drop0_q <= ev_drop0;
      drop1_q <= ev_drop1;
      evt_ret0 <= ev_ret0;
      evt_ret1 <= ev_ret1;
      evt_exl0 <= ev_exl0;
      evt_exl1 <= ev_exl1;
      evt_exs <= ev_exs;
      evt_drn <= ev_drn;
      evt_proto <= proto_now;
      proto_pend <= (proto_left > 3'd3) ? 2'd3 : proto_left[1:0];
    end
  end

endmodule
