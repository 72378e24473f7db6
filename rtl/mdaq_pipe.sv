// Register stages along the top strip: alc_ from mdaq_issue out to the
// lanes, and each lane's rel_ and evt_ outputs back to the west third.
//
// The strip carries one stage for about every 250 um of wire, counted from
// the units that the stages serve: mdaq_issue (alc_ and rel_), and
// mdaq_counters (evt_) beside it, in the west third of the strip, about
// 200 um from the west edge (doc/plan.rst, section 3.1; flow/top/config.tcl
// places them between 26% and 38% of the die width). Lane L's centre lies
// about L*80 + 40 um from the west edge (lane pitch about 80 um: a 74 um
// partition and a 6 um channel), so |L*80 + 40 - 200| um from them. Lane L
// gets STAGES(L) = 1 + |L*80 + 40 - 200| / 250 stages: 1 for lanes 0 to 5
// (at most 240 um) and 2 for lanes 6 and 7 (320 and 400 um). mdaq_req_out's
// request delay counts the largest of them.
//
// alc_: the stages form one trunk that all lanes share, and one last stage
// for each lane, placed over it. Trunk stage k (1 <= k < largest STAGES)
// feeds the trunk stage k+1 and the last stage of every lane with
// STAGES(L) = k + 1. The descriptor fields load only with a valid
// descriptor; valid and perm load while either is set at the stage's input
// or output.
//
// rel_ and evt_: for each lane, stage 1 sits over the lane, and the later
// stages along the strip towards mdaq_issue. Stage 1 is clocked through a
// clock gate (mdaq_icg) that opens when the lane's counts differ from it or
// an event pulse is present, and is forced open by gate_force; a later
// stage loads in the cycle after the stage before it loaded. The counts
// after stage 1 go to mdaq_rcrd; after the last stage, to mdaq_issue, whose
// pair registers take them. evt_ stages load while a pulse is at their
// input or output, and deliver to mdaq_counters.
//
// Every value reaches its destination a fixed number of cycles later; the
// lanes' protocol depends on no such number except the request delay
// (doc/interface.rst, sections 5 and 12).
module mdaq_pipe (
  input  logic                                          clk,
  input  logic                                          rst_n,
  // Opens the stage-1 clock gates: in reset and in scan mode.
  input  logic                                          gate_force,
  // alc_ from mdaq_issue.
  input  logic                                          alc_valid_i,
  input  logic [1:0]                                    alc_queue_i,
  input  logic [mdaq_pkg::ROW_W-1:0]                    alc_first_i,
  input  logic [mdaq_pkg::RUN_W-1:0]                    alc_rows_i,
  input  logic [3:0]                                    alc_off_i,
  input  logic [1:0]                                    alc_eew_i,
  input  logic [1:0]                                    alc_sew_i,
  input  logic                                          alc_sext_i,
  input  logic [8:0]                                    alc_vl_i,
  input  logic                                          alc_null_i,
  input  logic                                          alc_perm_i,
  // alc_ to the lanes.
  output logic [mdaq_pkg::LANES-1:0]                    alc_valid_o,
  output logic [2*mdaq_pkg::LANES-1:0]                  alc_queue_o,
  output logic [mdaq_pkg::ROW_W*mdaq_pkg::LANES-1:0]    alc_first_o,
  output logic [mdaq_pkg::RUN_W*mdaq_pkg::LANES-1:0]    alc_rows_o,
  output logic [4*mdaq_pkg::LANES-1:0]                  alc_off_o,
  output logic [2*mdaq_pkg::LANES-1:0]                  alc_eew_o,
  output logic [2*mdaq_pkg::LANES-1:0]                  alc_sew_o,
  output logic [mdaq_pkg::LANES-1:0]                    alc_sext_o,
  output logic [9*mdaq_pkg::LANES-1:0]                  alc_vl_o,
  output logic [mdaq_pkg::LANES-1:0]                    alc_null_o,
  output logic [mdaq_pkg::LANES-1:0]                    alc_perm_o,
  // rel_ from the lanes.
  input  logic [mdaq_pkg::RCNT_W*mdaq_pkg::LANES-1:0]   rel_rows_ldq0_i,
  input  logic [mdaq_pkg::RCNT_W*mdaq_pkg::LANES-1:0]   rel_rows_ldq1_i,
  input  logic [mdaq_pkg::RCNT_W*mdaq_pkg::LANES-1:0]   rel_rows_sdq_i,
  input  logic [mdaq_pkg::DCNT_W*mdaq_pkg::LANES-1:0]   rel_desc_ldq0_i,
  input  logic [mdaq_pkg::DCNT_W*mdaq_pkg::LANES-1:0]   rel_desc_ldq1_i,
  input  logic [mdaq_pkg::DCNT_W*mdaq_pkg::LANES-1:0]   rel_desc_sdq_i,
  // evt_ from the lanes.
  input  logic [mdaq_pkg::LANES-1:0]                    evt_ret0_i,
  input  logic [mdaq_pkg::LANES-1:0]                    evt_ret1_i,
  input  logic [mdaq_pkg::LANES-1:0]                    evt_exl0_i,
  input  logic [mdaq_pkg::LANES-1:0]                    evt_exl1_i,
  input  logic [mdaq_pkg::LANES-1:0]                    evt_exs_i,
  input  logic [mdaq_pkg::LANES-1:0]                    evt_drn_i,
  input  logic [mdaq_pkg::LANES-1:0]                    evt_proto_i,
  // Load-queue release counts after stage 1, to mdaq_rcrd.
  output logic [mdaq_pkg::RCNT_W*mdaq_pkg::LANES-1:0]   rel_rows_ldq0_s1,
  output logic [mdaq_pkg::RCNT_W*mdaq_pkg::LANES-1:0]   rel_rows_ldq1_s1,
  // rel_ after the last stage, to mdaq_issue.
  output logic [mdaq_pkg::RCNT_W*mdaq_pkg::LANES-1:0]   rel_rows_ldq0_o,
  output logic [mdaq_pkg::RCNT_W*mdaq_pkg::LANES-1:0]   rel_rows_ldq1_o,
  output logic [mdaq_pkg::RCNT_W*mdaq_pkg::LANES-1:0]   rel_rows_sdq_o,
  output logic [mdaq_pkg::DCNT_W*mdaq_pkg::LANES-1:0]   rel_desc_ldq0_o,
  output logic [mdaq_pkg::DCNT_W*mdaq_pkg::LANES-1:0]   rel_desc_ldq1_o,
  output logic [mdaq_pkg::DCNT_W*mdaq_pkg::LANES-1:0]   rel_desc_sdq_o,
  // evt_ after the last stage, to mdaq_counters.
  output logic [mdaq_pkg::LANES-1:0]                    evt_ret0_o,
  output logic [mdaq_pkg::LANES-1:0]                    evt_ret1_o,
  output logic [mdaq_pkg::LANES-1:0]                    evt_exl0_o,
  output logic [mdaq_pkg::LANES-1:0]                    evt_exl1_o,
  output logic [mdaq_pkg::LANES-1:0]                    evt_exs_o,
  output logic [mdaq_pkg::LANES-1:0]                    evt_drn_o,
  output logic [mdaq_pkg::LANES-1:0]                    evt_proto_o
);

  localparam int LANES = mdaq_pkg::LANES;
  localparam int CW = mdaq_pkg::RCNT_W;
  localparam int DW = mdaq_pkg::DCNT_W;
  // Strip geometry in um: lane pitch, the first lane's centre, the place of
  // mdaq_issue and mdaq_counters, and the wire length that one stage covers.
  localparam int PITCH_UM = 80;
  localparam int FIRST_UM = 40;
  localparam int ISSUE_UM = 200;
  localparam int SPAN_UM = 250;
  // Descriptor fields: queue, first, rows, off, eew, sew, sext, vl, null.
  localparam int FW = 2 + mdaq_pkg::ROW_W + mdaq_pkg::RUN_W + 4 + 2 + 2 + 1 + 9 + 1;
  // Release counts of one lane: three row counts and three descriptor counts.
  localparam int RELW = 3 * CW + 3 * DW;
  localparam int EW = 7;

  function automatic int stages(input int lane);
    int x;
    x = lane * PITCH_UM + FIRST_UM - ISSUE_UM;
    return 1 + ((x < 0) ? -x : x) / SPAN_UM;
  endfunction

  localparam int MAXS = stages(LANES - 1);

  // ---------------------------------------------------------- alc_ trunk

  // Trunk stage 0 is the alc_ register of mdaq_issue; stages 1 to MAXS-1
  // are here.
  logic [1:0]    t_ctl [MAXS];
  logic [FW-1:0] t_fld [MAXS];

  assign t_ctl[0] = {alc_perm_i, alc_valid_i};
  assign t_fld[0] = {alc_queue_i, alc_first_i, alc_rows_i, alc_off_i, alc_eew_i,
                     alc_sew_i, alc_sext_i, alc_vl_i, alc_null_i};

  for (genvar k = 1; k < MAXS; k++) begin : g_trunk
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        t_ctl[k] <= 2'b00;
      end else if ((|t_ctl[k-1]) | (|t_ctl[k])) begin
        t_ctl[k] <= t_ctl[k-1];
      end
    end
    always_ff @(posedge clk) begin
      if (t_ctl[k-1][0]) begin
        t_fld[k] <= t_fld[k-1];
      end
    end
  end

  // Last stage of each lane, fed from the trunk stage before it.
  for (genvar l = 0; l < LANES; l++) begin : g_alc
    localparam int S = stages(l);
    logic [1:0]    l_ctl;
    logic [FW-1:0] l_fld;
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        l_ctl <= 2'b00;
      end else if ((|t_ctl[S-1]) | (|l_ctl)) begin
        l_ctl <= t_ctl[S-1];
      end
    end
    always_ff @(posedge clk) begin
      if (t_ctl[S-1][0]) begin
        l_fld <= t_fld[S-1];
      end
    end
    assign alc_valid_o[l] = l_ctl[0];
    assign alc_perm_o[l] = l_ctl[1];
    assign {alc_queue_o[2*l +: 2], alc_first_o[mdaq_pkg::ROW_W*l +: mdaq_pkg::ROW_W],
            alc_rows_o[mdaq_pkg::RUN_W*l +: mdaq_pkg::RUN_W], alc_off_o[4*l +: 4],
            alc_eew_o[2*l +: 2], alc_sew_o[2*l +: 2], alc_sext_o[l], alc_vl_o[9*l +: 9],
            alc_null_o[l]} = l_fld;
  end

  // ---------------------------------------------------------- rel_ and evt_

  for (genvar l = 0; l < LANES; l++) begin : g_rel
    localparam int S = stages(l);
    logic [RELW-1:0] r_in;
    // Packed arrays: stage 1 and the later stages load on different clocks
    // (s1_clk and clk), and an unpacked array written on two clocks reads
    // as a two-clock memory to a synthesis front end (signoff's rtl check,
    // 2026-12-24: $mem_v2 left unmapped for lanes 6 and 7).
    logic [S-1:0][RELW-1:0] r_st;
    // r_en[0]: stage 1 loads in this cycle; r_en[k], k >= 1: a flop, set
    // when stage k loaded in the cycle before, so stage k+1 loads now.
    logic            r_en [S];
    logic [EW-1:0]   e_in;
    logic [S-1:0][EW-1:0] e_st;
    logic            s1_en;
    logic            s1_clk;

    assign r_in = {rel_rows_ldq0_i[CW*l +: CW], rel_rows_ldq1_i[CW*l +: CW],
                   rel_rows_sdq_i[CW*l +: CW], rel_desc_ldq0_i[DW*l +: DW],
                   rel_desc_ldq1_i[DW*l +: DW], rel_desc_sdq_i[DW*l +: DW]};
    assign e_in = {evt_ret0_i[l], evt_ret1_i[l], evt_exl0_i[l], evt_exl1_i[l],
                   evt_exs_i[l], evt_drn_i[l], evt_proto_i[l]};

    // Stage 1 sits behind a clock gate of its own, open in a cycle in which
    // the lane's counts differ from the stage or an event pulse is at its
    // input or output. (As a register enable this would be removed by
    // synthesis, since loading an equal value changes nothing.) Stage k
    // loads in the cycle after stage k-1 has loaded.
    assign r_en[0] = r_in != r_st[0];
    assign s1_en = r_en[0] | (|e_in) | (|e_st[0]);

    mdaq_icg u_gate_s1 (
      .clk     (clk),
      .en      (s1_en),
      .test_en (gate_force),
      .gclk    (s1_clk)
    );

    always_ff @(posedge s1_clk) begin
      if (!rst_n) begin
        r_st[0] <= '0;
        e_st[0] <= '0;
      end else begin
        r_st[0] <= r_in;
        e_st[0] <= e_in;
      end
    end

    for (genvar k = 1; k < S; k++) begin : g_st
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          r_en[k] <= 1'b0;
        end else begin
          r_en[k] <= r_en[k-1];
        end
      end
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          r_st[k] <= '0;
        end else if (r_en[k]) begin
          r_st[k] <= r_st[k-1];
        end
      end
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          e_st[k] <= '0;
        end else if ((|e_st[k-1]) | (|e_st[k])) begin
          e_st[k] <= e_st[k-1];
        end
      end
    end

    assign rel_rows_ldq0_s1[CW*l +: CW] = r_st[0][RELW-1 -: CW];
    assign rel_rows_ldq1_s1[CW*l +: CW] = r_st[0][RELW-1-CW -: CW];
    assign {rel_rows_ldq0_o[CW*l +: CW], rel_rows_ldq1_o[CW*l +: CW],
            rel_rows_sdq_o[CW*l +: CW], rel_desc_ldq0_o[DW*l +: DW],
            rel_desc_ldq1_o[DW*l +: DW], rel_desc_sdq_o[DW*l +: DW]} = r_st[S-1];
    assign {evt_ret0_o[l], evt_ret1_o[l], evt_exl0_o[l], evt_exl1_o[l],
            evt_exs_o[l], evt_drn_o[l], evt_proto_o[l]} = e_st[S-1];
  end

endmodule
