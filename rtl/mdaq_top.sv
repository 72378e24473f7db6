// Madagascar-DAQ top: the command and issue path, the register stages along
// the strip, the credits, the register block and LANES hardened lanes.
// Ports as doc/interface.rst, sections 3 and 5 to 11.
//
// Command path (doc/interface.rst, section 4): mdaq_cmd_in (C0 input
// register and skid buffer, C1 decode), mdaq_range_check (C2 compare with
// the 32-entry range table, decision register and hold slot), mdaq_issue
// (credit pools, in-order issue, alc_ descriptors) and mdaq_req_out (request
// delay and the req_ port). mdaq_pipe carries alc_ to the lanes and rel_
// and evt_ back; mdaq_rcrd grants the load-return credits.
//
// Clocks. mdaq_range_check, mdaq_issue and mdaq_req_out run on a gated copy
// of clk_core. Its gate is enabled from a register next to it, which is 1
// while any unit of the command path holds work: a command in C0 or C1, a
// table entry or decision, a queued operation, an outstanding descriptor, a
// request word or an event pulse. A command needs two edges from the
// handshake to C2, and the enable register opens the gate one edge after
// the command is in C0, so C2 always finds the clock running. The gate is
// forced open in reset (core_gate_force of mdaq_rst) and by scan_mode.
// mdaq_cmd_in (cmd_valid arrives unannounced) and mdaq_rcrd stay on
// clk_core; mdaq_cmd_in's registers carry enables for register-bank gates.
// mdaq_pipe gates stage 1 of each lane's rel_ and evt_ path with a gate of
// its own, opened by a change at its input; it is forced open like the
// root gate.
//
// Load returns. ret0_ and ret1_ of each lane are registered in the strip,
// next to the north ports, before they go to the lane (g_ret): the memory
// crossbar leaves 35% of the period to the DAQ (65% outside), and a port
// wired straight to the partition had to share that 35% with the
// partition's own input path, under the 5% derates of two clock paths with
// no common part (the top's reference register and the partition's flops).
// In the sign-off timing of the routed top of 2026-12-24 (11:56) that
// window was closed: 2,094 return inputs missed setup at SS by up to
// 20.1 ps while their hold at FF was met by only -1.1 to 0 ps. The stage
// costs one cycle from the return port to the execution port (7 cycles,
// limit 8). The valid flop is reset with the lane; the slot and data flops
// load only with a valid beat, through clock gates opened by it, and need
// no reset.
//
// Scan. Bits [8*L +: 8] of scan_in and scan_out are lane L's chains and go
// straight to its ports. The top's own chains, bits [LANES*8 +: 5], are
// stitched by the flow after the floorplan; in this RTL their outputs are
// tied to 0 and their inputs and scan_en are read only by the lanes.
module mdaq_top #(
  parameter int LANES = mdaq_pkg::LANES
) (
  // Clocks and resets (section 10).
  input  logic                  clk_core,
  input  logic                  clk_fab,
  input  logic                  rst_core_n,
  input  logic                  rst_fab_n,
  // Command port (section 3).
  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic [127:0]          cmd_data,
  // Request port (section 5).
  output logic                  req_valid,
  input  logic                  req_ready,
  output logic [63:0]           req_data,
  output logic                  req_last,
  // Load returns (section 6).
  input  logic [LANES-1:0]      ret0_valid,
  input  logic [7*LANES-1:0]    ret0_slot,
  input  logic [128*LANES-1:0]  ret0_data,
  input  logic [LANES-1:0]      ret1_valid,
  input  logic [7*LANES-1:0]    ret1_slot,
  input  logic [128*LANES-1:0]  ret1_data,
  // Load-return credits (section 6).
  output logic [7:0]            rcrd_cnt0,
  output logic [7:0]            rcrd_cnt1,
  output logic                  rcrd_rst,
  // Execution ports (section 7).
  output logic [LANES-1:0]      exl0_valid,
  input  logic [LANES-1:0]      exl0_ready,
  output logic [128*LANES-1:0]  exl0_data,
  output logic [LANES-1:0]      exl0_last,
  output logic [LANES-1:0]      exl1_valid,
  input  logic [LANES-1:0]      exl1_ready,
  output logic [128*LANES-1:0]  exl1_data,
  output logic [LANES-1:0]      exl1_last,
  input  logic [LANES-1:0]      exs_valid,
  output logic [LANES-1:0]      exs_ready,
  input  logic [128*LANES-1:0]  exs_data,
  input  logic [16*LANES-1:0]   exs_mask,
  // Store drain (section 8).
  output logic [LANES-1:0]      drn_valid,
  output logic [7*LANES-1:0]    drn_slot,
  output logic [128*LANES-1:0]  drn_data,
  output logic [16*LANES-1:0]   drn_mask,
  input  logic [LANES-1:0]      drn_credit,
  output logic [LANES-1:0]      drn_rst,
  // AHB-Lite (section 9).
  input  logic                  ahb_hsel,
  input  logic [31:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [2:0]            ahb_hburst,
  input  logic [3:0]            ahb_hprot,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hresp,
  // Test (section 11).
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [LANES*8+4:0]    scan_in,
  output logic [LANES*8+4:0]    scan_out
);

  // The hardened lane takes its element count from mdaq_pkg, so the top
  // must be built with the package's lane count.
  if (LANES != mdaq_pkg::LANES) begin : g_lanes_check
    $fatal(1, "mdaq_top: LANES must equal mdaq_pkg::LANES");
  end

  localparam int AW = mdaq_pkg::AW;
  localparam int RW = mdaq_pkg::RUN_W;
  localparam int CW = mdaq_pkg::RCNT_W;
  localparam int DW = mdaq_pkg::DCNT_W;
  localparam int FW = mdaq_pkg::ROW_W;

  // ------------------------------------------------------------------ resets

  logic             core_rst_n;
  logic [LANES-1:0] lane_rst_n;
  logic             mem_rst;
  logic             core_gate_force;
  logic             fab_rst_n;
  logic             core_in_reset_fab;

  mdaq_rst #(
    .LANES (LANES)
  ) u_rst (
    .clk_core          (clk_core),
    .clk_fab           (clk_fab),
    .rst_core_n        (rst_core_n),
    .rst_fab_n         (rst_fab_n),
    .scan_mode         (scan_mode),
    .core_rst_n        (core_rst_n),
    .lane_rst_n        (lane_rst_n),
    .mem_rst           (mem_rst),
    .core_gate_force   (core_gate_force),
    .fab_rst_n         (fab_rst_n),
    .core_in_reset_fab (core_in_reset_fab)
  );

  // ------------------------------------------------------------------ registers

  logic        cdc_start;
  logic [11:0] cdc_addr;
  logic        cdc_write;
  logic [31:0] cdc_wdata;
  logic        cdc_ready;
  logic        cdc_done;
  logic        cdc_err;
  logic [31:0] cdc_rdata;
  logic        acc_valid;
  logic [11:0] acc_addr;
  logic        acc_write;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic        acc_err;
  logic        cfg_cmd_enable;

  mdaq_ahb_regs #(
    .LANES (LANES)
  ) u_ahb (
    .clk           (clk_fab),
    .rst_n         (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr[11:0]),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .core_in_reset (core_in_reset_fab),
    .cdc_start     (cdc_start),
    .cdc_addr      (cdc_addr),
    .cdc_write     (cdc_write),
    .cdc_wdata     (cdc_wdata),
    .cdc_ready     (cdc_ready),
    .cdc_done      (cdc_done),
    .cdc_err       (cdc_err),
    .cdc_rdata     (cdc_rdata)
  );

  mdaq_cdc u_cdc (
    .clk_fab           (clk_fab),
    .fab_rst_n         (fab_rst_n),
    .core_in_reset_fab (core_in_reset_fab),
    .fab_start         (cdc_start),
    .fab_addr          (cdc_addr),
    .fab_write         (cdc_write),
    .fab_wdata         (cdc_wdata),
    .fab_ready         (cdc_ready),
    .fab_done          (cdc_done),
    .fab_err           (cdc_err),
    .fab_rdata         (cdc_rdata),
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .core_valid        (acc_valid),
    .core_addr         (acc_addr),
    .core_write        (acc_write),
    .core_wdata        (acc_wdata),
    .core_rdata        (acc_rdata),
    .core_err          (acc_err)
  );

  // ------------------------------------------------------------------ command path

  logic              gclk_iss;
  logic              iss_en_q;
  logic              busy_all;

  logic              c2_adv;
  logic              c2_stall;
  logic              c2_valid;
  logic              c2_legal;
  logic              c2_null;
  logic              c2_nolen;
  logic              c2_store;
  logic [1:0]        c2_queue;
  logic [1:0]        c2_eew;
  logic [1:0]        c2_sew;
  logic              c2_sext;
  logic [8:0]        c2_vl;
  logic [RW-1:0]     c2_rows;
  logic [4*AW-1:0]   c2_lo;
  logic [4*AW-1:0]   c2_hi;
  logic              ev_cmd;
  logic              ev_malformed;
  logic [3:0]        ev_mal_code;
  logic [31:0]       ev_mal_cmd;
  logic              busy_cmd;

  logic [DW-1:0]     done_ldq0;
  logic [DW-1:0]     done_ldq1;
  logic [DW-1:0]     done_sdq;
  logic              dq_room;
  logic              dq_push;
  logic              dq_store;
  logic              dq_null;
  logic [1:0]        dq_queue;
  logic [1:0]        dq_eew;
  logic [1:0]        dq_sew;
  logic              dq_sext;
  logic [8:0]        dq_vl;
  logic [RW-1:0]     dq_rows;
  logic [AW-1:0]     dq_base;
  logic              st_held;
  logic              st_table_full;
  logic              busy_rc;

  logic              rq_room;
  logic              rq_push;
  logic              rq_store;
  logic [1:0]        rq_queue;
  logic [AW-1:0]     rq_base;
  logic [1:0]        rq_eew;
  logic [8:0]        rq_vl;
  logic [CW-1:0]     rq_count;
  logic [RW-1:0]     rq_rows;
  logic              st_perm;
  logic              ev_req;
  logic              busy_rq;

  logic              alc_valid;
  logic [1:0]        alc_queue;
  logic [FW-1:0]     alc_first;
  logic [RW-1:0]     alc_rows;
  logic [3:0]        alc_off;
  logic [1:0]        alc_eew;
  logic [1:0]        alc_sew;
  logic              alc_sext;
  logic [8:0]        alc_vl;
  logic              alc_null;
  logic              alc_perm;
  logic              ev_load;
  logic              ev_store;
  logic              busy_iss;

  mdaq_cmd_in u_cmd (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .cfg_cmd_enable (cfg_cmd_enable),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .c2_adv         (c2_adv),
    .c2_valid       (c2_valid),
    .c2_legal       (c2_legal),
    .c2_null        (c2_null),
    .c2_nolen       (c2_nolen),
    .c2_store       (c2_store),
    .c2_queue       (c2_queue),
    .c2_eew         (c2_eew),
    .c2_sew         (c2_sew),
    .c2_sext        (c2_sext),
    .c2_vl          (c2_vl),
    .c2_rows        (c2_rows),
    .c2_lo          (c2_lo),
    .c2_hi          (c2_hi),
    .evt_cmd        (ev_cmd),
    .evt_malformed  (ev_malformed),
    .mal_code       (ev_mal_code),
    .mal_cmd        (ev_mal_cmd),
    .busy           (busy_cmd)
  );

  // Root clock gate of the command path, enabled from the register next to
  // it.
  assign busy_all = busy_cmd | busy_rc | busy_iss | busy_rq;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      iss_en_q <= 1'b1;
    end else begin
      iss_en_q <= busy_all;
    end
  end

  mdaq_icg u_gate_iss (
    .clk     (clk_core),
    .en      (iss_en_q),
    .test_en (scan_mode | core_gate_force),
    .gclk    (gclk_iss)
  );

  mdaq_range_check u_rc (
    .clk        (gclk_iss),
    .rst_n      (core_rst_n),
    .c2_valid   (c2_valid),
    .c2_legal   (c2_legal),
    .c2_null    (c2_null),
    .c2_nolen   (c2_nolen),
    .c2_store   (c2_store),
    .c2_queue   (c2_queue),
    .c2_eew     (c2_eew),
    .c2_sew     (c2_sew),
    .c2_sext    (c2_sext),
    .c2_vl      (c2_vl),
    .c2_rows    (c2_rows),
    .c2_lo      (c2_lo),
    .c2_hi      (c2_hi),
    .c2_adv     (c2_adv),
    .c2_stall   (c2_stall),
    .done_ldq0  (done_ldq0),
    .done_ldq1  (done_ldq1),
    .done_sdq   (done_sdq),
    .dq_room    (dq_room),
    .dq_push    (dq_push),
    .dq_store   (dq_store),
    .dq_null    (dq_null),
    .dq_queue   (dq_queue),
    .dq_eew     (dq_eew),
    .dq_sew     (dq_sew),
    .dq_sext    (dq_sext),
    .dq_vl      (dq_vl),
    .dq_rows    (dq_rows),
    .dq_base    (dq_base),
    .held       (st_held),
    .table_full (st_table_full),
    .busy       (busy_rc)
  );

  // ------------------------------------------------------------------ strip

  logic [LANES-1:0]      p_alc_valid;
  logic [2*LANES-1:0]    p_alc_queue;
  logic [FW*LANES-1:0]   p_alc_first;
  logic [RW*LANES-1:0]   p_alc_rows;
  logic [4*LANES-1:0]    p_alc_off;
  logic [2*LANES-1:0]    p_alc_eew;
  logic [2*LANES-1:0]    p_alc_sew;
  logic [LANES-1:0]      p_alc_sext;
  logic [9*LANES-1:0]    p_alc_vl;
  logic [LANES-1:0]      p_alc_null;
  logic [LANES-1:0]      p_alc_perm;

  logic [CW*LANES-1:0]   l_rel_rows_ldq0;
  logic [CW*LANES-1:0]   l_rel_rows_ldq1;
  logic [CW*LANES-1:0]   l_rel_rows_sdq;
  logic [DW*LANES-1:0]   l_rel_desc_ldq0;
  logic [DW*LANES-1:0]   l_rel_desc_ldq1;
  logic [DW*LANES-1:0]   l_rel_desc_sdq;
  logic [LANES-1:0]      l_evt_ret0;
  logic [LANES-1:0]      l_evt_ret1;
  logic [LANES-1:0]      l_evt_exl0;
  logic [LANES-1:0]      l_evt_exl1;
  logic [LANES-1:0]      l_evt_exs;
  logic [LANES-1:0]      l_evt_drn;
  logic [LANES-1:0]      l_evt_proto;

  logic [CW*LANES-1:0]   s1_rows_ldq0;
  logic [CW*LANES-1:0]   s1_rows_ldq1;
  logic [CW*LANES-1:0]   p_rel_rows_ldq0;
  logic [CW*LANES-1:0]   p_rel_rows_ldq1;
  logic [CW*LANES-1:0]   p_rel_rows_sdq;
  logic [DW*LANES-1:0]   p_rel_desc_ldq0;
  logic [DW*LANES-1:0]   p_rel_desc_ldq1;
  logic [DW*LANES-1:0]   p_rel_desc_sdq;
  logic [LANES-1:0]      p_evt_ret0;
  logic [LANES-1:0]      p_evt_ret1;
  logic [LANES-1:0]      p_evt_exl0;
  logic [LANES-1:0]      p_evt_exl1;
  logic [LANES-1:0]      p_evt_exs;
  logic [LANES-1:0]      p_evt_drn;
  logic [LANES-1:0]      p_evt_proto;

  mdaq_issue u_iss (
    .clk           (gclk_iss),
    .rst_n         (core_rst_n),
    .dq_push       (dq_push),
    .dq_store      (dq_store),
    .dq_null       (dq_null),
    .dq_queue      (dq_queue),
    .dq_eew        (dq_eew),
    .dq_sew        (dq_sew),
    .dq_sext       (dq_sext),
    .dq_vl         (dq_vl),
    .dq_rows       (dq_rows),
    .dq_base       (dq_base),
    .dq_room       (dq_room),
    .rel_rows_ldq0 (p_rel_rows_ldq0),
    .rel_rows_ldq1 (p_rel_rows_ldq1),
    .rel_rows_sdq  (p_rel_rows_sdq),
    .rel_desc_ldq0 (p_rel_desc_ldq0),
    .rel_desc_ldq1 (p_rel_desc_ldq1),
    .rel_desc_sdq  (p_rel_desc_sdq),
    .done_ldq0     (done_ldq0),
    .done_ldq1     (done_ldq1),
    .done_sdq      (done_sdq),
    .rq_room       (rq_room),
    .rq_push       (rq_push),
    .rq_store      (rq_store),
    .rq_queue      (rq_queue),
    .rq_base       (rq_base),
    .rq_eew        (rq_eew),
    .rq_vl         (rq_vl),
    .rq_count      (rq_count),
    .rq_rows       (rq_rows),
    .st_perm       (st_perm),
    .alc_valid     (alc_valid),
    .alc_queue     (alc_queue),
    .alc_first     (alc_first),
    .alc_rows      (alc_rows),
    .alc_off       (alc_off),
    .alc_eew       (alc_eew),
    .alc_sew       (alc_sew),
    .alc_sext      (alc_sext),
    .alc_vl        (alc_vl),
    .alc_null      (alc_null),
    .alc_perm      (alc_perm),
    .evt_load      (ev_load),
    .evt_store     (ev_store),
    .busy          (busy_iss)
  );

  mdaq_req_out u_rq (
    .clk       (gclk_iss),
    .rst_n     (core_rst_n),
    .rq_push   (rq_push),
    .rq_store  (rq_store),
    .rq_queue  (rq_queue),
    .rq_base   (rq_base),
    .rq_eew    (rq_eew),
    .rq_vl     (rq_vl),
    .rq_count  (rq_count),
    .rq_rows   (rq_rows),
    .rq_room   (rq_room),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_data  (req_data),
    .req_last  (req_last),
    .st_perm   (st_perm),
    .evt_req   (ev_req),
    .busy      (busy_rq)
  );

  mdaq_pipe u_pipe (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .gate_force       (scan_mode | core_gate_force),
    .alc_valid_i      (alc_valid),
    .alc_queue_i      (alc_queue),
    .alc_first_i      (alc_first),
    .alc_rows_i       (alc_rows),
    .alc_off_i        (alc_off),
    .alc_eew_i        (alc_eew),
    .alc_sew_i        (alc_sew),
    .alc_sext_i       (alc_sext),
    .alc_vl_i         (alc_vl),
    .alc_null_i       (alc_null),
    .alc_perm_i       (alc_perm),
    .alc_valid_o      (p_alc_valid),
    .alc_queue_o      (p_alc_queue),
    .alc_first_o      (p_alc_first),
    .alc_rows_o       (p_alc_rows),
    .alc_off_o        (p_alc_off),
    .alc_eew_o        (p_alc_eew),
    .alc_sew_o        (p_alc_sew),
    .alc_sext_o       (p_alc_sext),
    .alc_vl_o         (p_alc_vl),
    .alc_null_o       (p_alc_null),
    .alc_perm_o       (p_alc_perm),
    .rel_rows_ldq0_i  (l_rel_rows_ldq0),
    .rel_rows_ldq1_i  (l_rel_rows_ldq1),
    .rel_rows_sdq_i   (l_rel_rows_sdq),
    .rel_desc_ldq0_i  (l_rel_desc_ldq0),
    .rel_desc_ldq1_i  (l_rel_desc_ldq1),
    .rel_desc_sdq_i   (l_rel_desc_sdq),
    .evt_ret0_i       (l_evt_ret0),
    .evt_ret1_i       (l_evt_ret1),
    .evt_exl0_i       (l_evt_exl0),
    .evt_exl1_i       (l_evt_exl1),
    .evt_exs_i        (l_evt_exs),
    .evt_drn_i        (l_evt_drn),
    .evt_proto_i      (l_evt_proto),
    .rel_rows_ldq0_s1 (s1_rows_ldq0),
    .rel_rows_ldq1_s1 (s1_rows_ldq1),
    .rel_rows_ldq0_o  (p_rel_rows_ldq0),
    .rel_rows_ldq1_o  (p_rel_rows_ldq1),
    .rel_rows_sdq_o   (p_rel_rows_sdq),
    .rel_desc_ldq0_o  (p_rel_desc_ldq0),
    .rel_desc_ldq1_o  (p_rel_desc_ldq1),
    .rel_desc_sdq_o   (p_rel_desc_sdq),
    .evt_ret0_o       (p_evt_ret0),
    .evt_ret1_o       (p_evt_ret1),
    .evt_exl0_o       (p_evt_exl0),
    .evt_exl1_o       (p_evt_exl1),
    .evt_exs_o        (p_evt_exs),
    .evt_drn_o        (p_evt_drn),
    .evt_proto_o      (p_evt_proto)
  );

  mdaq_rcrd u_rcrd (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .mem_rst       (mem_rst),
    .gate_force    (core_gate_force),
    .rel_rows_ldq0 (s1_rows_ldq0),
    .rel_rows_ldq1 (s1_rows_ldq1),
    .rcrd_cnt0     (rcrd_cnt0),
    .rcrd_cnt1     (rcrd_cnt1),
    .rcrd_rst      (rcrd_rst)
  );

  // ------------------------------------------------------------------ counters

  mdaq_counters #(
    .LANES (LANES)
  ) u_cnt (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .acc_valid     (acc_valid),
    .acc_addr      (acc_addr),
    .acc_write     (acc_write),
    .acc_wdata     (acc_wdata),
    .acc_rdata     (acc_rdata),
    .acc_err       (acc_err),
    .cmd_enable    (cfg_cmd_enable),
    .st_busy       (busy_all),
    .st_held       (st_held),
    .st_table_full (st_table_full),
    .ev_cmd        (ev_cmd),
    .ev_load       (ev_load),
    .ev_store      (ev_store),
    .ev_malformed  (ev_malformed),
    .ev_mal_code   (ev_mal_code),
    .ev_mal_cmd    (ev_mal_cmd),
    .ev_hold       (st_held),
    .ev_req        (ev_req),
    .ev_ret0       (p_evt_ret0),
    .ev_ret1       (p_evt_ret1),
    .ev_exl0       (p_evt_exl0),
    .ev_exl1       (p_evt_exl1),
    .ev_exs        (p_evt_exs),
    .ev_drn        (p_evt_drn),
    .ev_proto      (p_evt_proto)
  );

  // ------------------------------------------------------- load returns

  wire [LANES-1:0]       q_ret0_valid;
  wire [7*LANES-1:0]     q_ret0_slot;
  wire [128*LANES-1:0]   q_ret0_data;
  wire [LANES-1:0]       q_ret1_valid;
  wire [7*LANES-1:0]     q_ret1_slot;
  wire [128*LANES-1:0]   q_ret1_data;

  // Each lane's slot and data flops of a stream are clocked through nine
  // gates of their own (the 7 slot bits, then 16 data bits a gate), opened
  // by the port's valid. A gate drives a leaf cluster of at most 16 flops,
  // so its clock arrives close to the flops' own: the enable comes from the
  // port with 35% of the period left, and a gate at the root of a larger
  // subtree (the first layout of this stage, 2026-12-24 16:45) saw its
  // clock up to 100 ps earlier than the flops and missed setup on the
  // enable by up to 102 ps at SS after the clock tree.
  for (genvar l = 0; l < LANES; l++) begin : g_ret
    logic         valid0_q;
    logic [6:0]   slot0_q;
    wire  [127:0] data0_q;
    logic         valid1_q;
    logic [6:0]   slot1_q;
    wire  [127:0] data1_q;
    logic [8:0]   gclk0;
    logic [8:0]   gclk1;

    always_ff @(posedge clk_core) begin
      if (!lane_rst_n[l]) begin
        valid0_q <= 1'b0;
        valid1_q <= 1'b0;
      end else begin
        valid0_q <= ret0_valid[l];
        valid1_q <= ret1_valid[l];
      end
    end

    for (genvar g = 0; g < 9; g++) begin : g_gate
      mdaq_icg u_gate0 (
        .clk     (clk_core),
        .en      (ret0_valid[l]),
        .test_en (scan_mode),
        .gclk    (gclk0[g])
      );

      mdaq_icg u_gate1 (
        .clk     (clk_core),
        .en      (ret1_valid[l]),
        .test_en (scan_mode),
        .gclk    (gclk1[g])
      );
    end

    always_ff @(posedge gclk0[0]) begin
      slot0_q <= ret0_slot[7*l +: 7];
    end

    always_ff @(posedge gclk1[0]) begin
      slot1_q <= ret1_slot[7*l +: 7];
    end

    for (genvar g = 0; g < 8; g++) begin : g_data
      logic [15:0] d0_q;
      logic [15:0] d1_q;

      always_ff @(posedge gclk0[g+1]) begin
        d0_q <= ret0_data[128*l + 16*g +: 16];
      end

      always_ff @(posedge gclk1[g+1]) begin
        d1_q <= ret1_data[128*l + 16*g +: 16];
      end

      assign data0_q[16*g +: 16] = d0_q;
      assign data1_q[16*g +: 16] = d1_q;
    end

    assign q_ret0_valid[l] = valid0_q;
    assign q_ret0_slot[7*l +: 7] = slot0_q;
    assign q_ret0_data[128*l +: 128] = data0_q;
    assign q_ret1_valid[l] = valid1_q;
    assign q_ret1_slot[7*l +: 7] = slot1_q;
    assign q_ret1_data[128*l +: 128] = data1_q;
  end

  // ------------------------------------------------------------------ lanes

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    mdaq_lane u_lane (
      .clk_core      (clk_core),
      .rst_core_n    (lane_rst_n[l]),
      .scan_en       (scan_en),
      .scan_mode     (scan_mode),
      .scan_in       (scan_in[8*l +: 8]),
      .scan_out      (scan_out[8*l +: 8]),
      .cfg_lane      (3'(l)),
      .alc_valid     (p_alc_valid[l]),
      .alc_queue     (p_alc_queue[2*l +: 2]),
      .alc_first     (p_alc_first[FW*l +: FW]),
      .alc_rows      (p_alc_rows[RW*l +: RW]),
      .alc_off       (p_alc_off[4*l +: 4]),
      .alc_eew       (p_alc_eew[2*l +: 2]),
      .alc_sew       (p_alc_sew[2*l +: 2]),
      .alc_sext      (p_alc_sext[l]),
      .alc_vl        (p_alc_vl[9*l +: 9]),
      .alc_null      (p_alc_null[l]),
      .alc_perm      (p_alc_perm[l]),
      .rel_rows_ldq0 (l_rel_rows_ldq0[CW*l +: CW]),
      .rel_rows_ldq1 (l_rel_rows_ldq1[CW*l +: CW]),
      .rel_rows_sdq  (l_rel_rows_sdq[CW*l +: CW]),
      .rel_desc_ldq0 (l_rel_desc_ldq0[DW*l +: DW]),
      .rel_desc_ldq1 (l_rel_desc_ldq1[DW*l +: DW]),
      .rel_desc_sdq  (l_rel_desc_sdq[DW*l +: DW]),
      .evt_ret0      (l_evt_ret0[l]),
      .evt_ret1      (l_evt_ret1[l]),
      .evt_exl0      (l_evt_exl0[l]),
      .evt_exl1      (l_evt_exl1[l]),
      .evt_exs       (l_evt_exs[l]),
      .evt_drn       (l_evt_drn[l]),
      .evt_proto     (l_evt_proto[l]),
      .ret0_valid    (q_ret0_valid[l]),
      .ret0_slot     (q_ret0_slot[7*l +: 7]),
      .ret0_data     (q_ret0_data[128*l +: 128]),
      .ret1_valid    (q_ret1_valid[l]),
      .ret1_slot     (q_ret1_slot[7*l +: 7]),
      .ret1_data     (q_ret1_data[128*l +: 128]),
      .drn_valid     (drn_valid[l]),
      .drn_slot      (drn_slot[7*l +: 7]),
      .drn_data      (drn_data[128*l +: 128]),
      .drn_mask      (drn_mask[16*l +: 16]),
      .drn_credit    (drn_credit[l]),
      .drn_rst       (drn_rst[l]),
      .exl0_valid    (exl0_valid[l]),
      .exl0_ready    (exl0_ready[l]),
      .exl0_data     (exl0_data[128*l +: 128]),
      .exl0_last     (exl0_last[l]),
      .exl1_valid    (exl1_valid[l]),
      .exl1_ready    (exl1_ready[l]),
      .exl1_data     (exl1_data[128*l +: 128]),
      .exl1_last     (exl1_last[l]),
      .exs_valid     (exs_valid[l]),
      .exs_ready     (exs_ready[l]),
      .exs_data      (exs_data[128*l +: 128]),
      .exs_mask      (exs_mask[16*l +: 16])
    );
  end

  // The top's own scan chains (four on clk_core, one on clk_fab) are
  // stitched by the flow; until then their outputs are 0.
  assign scan_out[LANES*8 +: 5] = 5'd0;

  // A command taken in cycle t with no stall of C2 in cycles t, t+1 and t+2
  // has its decision registered at the end of cycle t+2: 3 cycles, within
  // the limit of 4 (doc/interface.rst, section 4). A stall comes only from a
  // held command, a full table or a decision register that cannot move on.
  // The handshake is read through ev_cmd, its register in mdaq_cmd_in (high
  // in cycle t+1), so that the property reads registers only.
  a_decision_latency: assert property (@(posedge clk_core) disable iff (core_rst_n !== 1'b1)
    ($past(ev_cmd, 1) && !$past(c2_stall, 2) && !$past(c2_stall, 1) && !c2_stall)
    |-> c2_adv);

endmodule
