// Lane partition of Madagascar-DAQ (doc/interface.rst, section 12): the
// lane's slice of the lane buses plus alc_, rel_, evt_, cfg_ and test
// ports. Hardened once and placed LANES times; it has no parameter, and
// takes N_EL from mdaq_pkg.
//
// Paths (cycle numbers count from the cycle of the port transfer, 1):
//   load:  ret_ land register (1), macro write and landed flop (2), head
//          check and macro read (3), read data into the read-data FIFO (4),
//          aligner window (5), exl_ output register (6);
//   store: exs_ input register (1), store aligner (2), macro write and
//          complete flop (3), drain read (4), read register (5), drn_
//          output register (6).
//
// Clocks: clk_core runs the intake, the release and event registers, the
// return valid flops, the drain credit count and the three root clock
// gates (mdaq_lane_ctl). Everything else of a stream path is behind its
// root gate: LDQ0 (ret0_ landing, mdaq_ldq, mdaq_align), LDQ1 (the same)
// and SDQ (mdaq_stq, mdaq_st_align).
//
// Scan: the flow replaces the flops by scan flops and stitches eight chains
// after the floorplan; until then scan_out is tied to 0 and scan_en and
// scan_in are not read. scan_mode opens the root gates and holds the
// macros' enables low.
module mdaq_lane (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [2:0]   cfg_lane,
  input  logic         alc_valid,
  input  logic [1:0]   alc_queue,
  input  logic [6:0]   alc_first,
  input  logic [5:0]   alc_rows,
  input  logic [3:0]   alc_off,
  input  logic [1:0]   alc_eew,
  input  logic [1:0]   alc_sew,
  input  logic         alc_sext,
  input  logic [8:0]   alc_vl,
  input  logic         alc_null,
  input  logic         alc_perm,
  output logic [7:0]   rel_rows_ldq0,
  output logic [7:0]   rel_rows_ldq1,
  output logic [7:0]   rel_rows_sdq,
  output logic [5:0]   rel_desc_ldq0,
  output logic [5:0]   rel_desc_ldq1,
  output logic [5:0]   rel_desc_sdq,
  output logic         evt_ret0,
  output logic         evt_ret1,
  output logic         evt_exl0,
  output logic         evt_exl1,
  output logic         evt_exs,
  output logic         evt_drn,
  output logic         evt_proto,
  input  logic         ret0_valid,
  input  logic [6:0]   ret0_slot,
  input  logic [127:0] ret0_data,
  input  logic         ret1_valid,
  input  logic [6:0]   ret1_slot,
  input  logic [127:0] ret1_data,
  output logic         drn_valid,
  output logic [6:0]   drn_slot,
  output logic [127:0] drn_data,
  output logic [15:0]  drn_mask,
  input  logic         drn_credit,
  output logic         drn_rst,
  output logic         exl0_valid,
  input  logic         exl0_ready,
  output logic [127:0] exl0_data,
  output logic         exl0_last,
  output logic         exl1_valid,
  input  logic         exl1_ready,
  output logic [127:0] exl1_data,
  output logic         exl1_last,
  input  logic         exs_valid,
  output logic         exs_ready,
  input  logic [127:0] exs_data,
  input  logic [15:0]  exs_mask
);

  localparam int RUN_W = mdaq_pkg::RUN_W;
  localparam int CNT_W = mdaq_pkg::CNT_W;

  // The chains are stitched into the netlist after the floorplan.
  assign scan_out = 8'd0;

  logic             rst_n;
  logic             push_ldq0;
  logic             push_ldq1;
  logic             push_sdq;
  logic [6:0]       d_first;
  logic [RUN_W-1:0] d_run;
  logic [RUN_W-1:0] d_rows;
  logic [RUN_W-1:0] d_skip;
  logic [RUN_W-1:0] d_beats;
  logic [3:0]       d_off;
  logic [1:0]       d_eew;
  logic [1:0]       d_sew;
  logic             d_sext;
  logic [CNT_W-1:0] d_cnt;
  logic             d_null;
  logic             perm;
  logic             busy_ldq0;
  logic             busy_ldq1;
  logic             busy_sdq;
  logic             gclk_ldq0;
  logic             gclk_ldq1;
  logic             gclk_sdq;
  logic             rel_row_ldq0;
  logic             rel_fin_ldq0;
  logic             rel_row_ldq1;
  logic             rel_fin_ldq1;
  logic [RUN_W-1:0] rel_amt_sdq;
  logic             rel_fin_sdq;
  logic             ev_ret0;
  logic             ev_ret1;
  logic             ev_drop0;
  logic             ev_drop1;
  logic             ev_exs;
  logic             ev_drn;

  mdaq_lane_ctl u_ctl (
    .clk           (clk_core),
    .rst_core_n    (rst_core_n),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .cfg_lane      (cfg_lane),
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
    .push_ldq0     (push_ldq0),
    .push_ldq1     (push_ldq1),
    .push_sdq      (push_sdq),
    .d_first       (d_first),
    .d_run         (d_run),
    .d_rows        (d_rows),
    .d_skip        (d_skip),
    .d_beats       (d_beats),
    .d_off         (d_off),
    .d_eew         (d_eew),
    .d_sew         (d_sew),
    .d_sext        (d_sext),
    .d_cnt         (d_cnt),
    .d_null        (d_null),
    .perm          (perm),
    .busy_ldq0     (busy_ldq0),
    .busy_ldq1     (busy_ldq1),
    .busy_sdq      (busy_sdq),
    .gclk_ldq0     (gclk_ldq0),
    .gclk_ldq1     (gclk_ldq1),
    .gclk_sdq      (gclk_sdq),
    .rel_row_ldq0  (rel_row_ldq0),
    .rel_fin_ldq0  (rel_fin_ldq0),
    .rel_row_ldq1  (rel_row_ldq1),
    .rel_fin_ldq1  (rel_fin_ldq1),
    .rel_amt_sdq   (rel_amt_sdq),
    .rel_fin_sdq   (rel_fin_sdq),
    .rel_rows_ldq0 (rel_rows_ldq0),
    .rel_rows_ldq1 (rel_rows_ldq1),
    .rel_rows_sdq  (rel_rows_sdq),
    .rel_desc_ldq0 (rel_desc_ldq0),
    .rel_desc_ldq1 (rel_desc_ldq1),
    .rel_desc_sdq  (rel_desc_sdq),
    .ev_ret0       (ev_ret0),
    .ev_ret1       (ev_ret1),
    .ev_drop0      (ev_drop0),
    .ev_drop1      (ev_drop1),
    .ev_exl0       (exl0_valid && exl0_ready),
    .ev_exl1       (exl1_valid && exl1_ready),
    .ev_exs        (ev_exs),
    .ev_drn        (ev_drn),
    .evt_ret0      (evt_ret0),
    .evt_ret1      (evt_ret1),
    .evt_exl0      (evt_exl0),
    .evt_exl1      (evt_exl1),
    .evt_exs       (evt_exs),
    .evt_drn       (evt_drn),
    .evt_proto     (evt_proto)
  );

  // ---------------------------------------------------------------------
  // Load stream 0.
  logic         l0_land_v;
  logic         l0_wr_en;
  logic [6:0]   l0_wr_slot;
  logic [127:0] l0_wr_data;
  logic [127:0] l0_land_set;
  logic [127:0] l0_landed;
  logic [6:0]   l0_rd_row;
  logic [7:0]   l0_outstanding;
  logic         l0_al_valid;
  logic         l0_al_ready;
  logic [127:0] l0_al_data;
  logic         l0_al_first;
  logic         l0_al_last;
  logic [3:0]   l0_al_off;
  logic [1:0]   l0_al_eew;
  logic [1:0]   l0_al_sew;
  logic         l0_al_sext;
  logic [6:0]   l0_al_cnt;

  mdaq_ret_land u_land0 (
    .clk         (clk_core),
    .gclk        (gclk_ldq0),
    .rst_n       (rst_n),
    .ret_valid   (ret0_valid),
    .ret_slot    (ret0_slot),
    .ret_data    (ret0_data),
    .rd_row      (l0_rd_row),
    .outstanding (l0_outstanding),
    .landed      (l0_landed),
    .land_v      (l0_land_v),
    .wr_en       (l0_wr_en),
    .wr_slot     (l0_wr_slot),
    .wr_data     (l0_wr_data),
    .land_set    (l0_land_set),
    .ev_land     (ev_ret0),
    .ev_drop     (ev_drop0)
  );

  mdaq_ldq u_ldq0 (
    .gclk        (gclk_ldq0),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .push        (push_ldq0),
    .a_first     (d_first),
    .a_run       (d_run),
    .a_rows      (d_rows),
    .a_skip      (d_skip),
    .a_beats     (d_beats),
    .a_off       (d_off),
    .a_eew       (d_eew),
    .a_sew       (d_sew),
    .a_sext      (d_sext),
    .a_cnt       (d_cnt),
    .a_null      (d_null),
    .land_v      (l0_land_v),
    .wr_en       (l0_wr_en),
    .wr_slot     (l0_wr_slot),
    .wr_data     (l0_wr_data),
    .land_set    (l0_land_set),
    .landed      (l0_landed),
    .rd_row      (l0_rd_row),
    .outstanding (l0_outstanding),
    .al_valid    (l0_al_valid),
    .al_ready    (l0_al_ready),
    .al_data     (l0_al_data),
    .al_first    (l0_al_first),
    .al_last     (l0_al_last),
    .al_off      (l0_al_off),
    .al_eew      (l0_al_eew),
    .al_sew      (l0_al_sew),
    .al_sext     (l0_al_sext),
    .al_cnt      (l0_al_cnt),
    .exl_valid   (exl0_valid),
    .exl_ready   (exl0_ready),
    .rel_row     (rel_row_ldq0),
    .rel_fin     (rel_fin_ldq0),
    .busy        (busy_ldq0)
  );

  mdaq_align u_align0 (
    .clk       (gclk_ldq0),
    .rst_n     (rst_n),
    .in_valid  (l0_al_valid),
    .in_ready  (l0_al_ready),
    .in_data   (l0_al_data),
    .in_first  (l0_al_first),
    .in_last   (l0_al_last),
    .in_off    (l0_al_off),
    .in_eew    (l0_al_eew),
    .in_sew    (l0_al_sew),
    .in_sext   (l0_al_sext),
    .in_cnt    (l0_al_cnt),
    .exl_valid (exl0_valid),
    .exl_ready (exl0_ready),
    .exl_data  (exl0_data),
    .exl_last  (exl0_last)
  );

  // ---------------------------------------------------------------------
  // Load stream 1.
  logic         l1_land_v;
  logic         l1_wr_en;
  logic [6:0]   l1_wr_slot;
  logic [127:0] l1_wr_data;
  logic [127:0] l1_land_set;
  logic [127:0] l1_landed;
  logic [6:0]   l1_rd_row;
  logic [7:0]   l1_outstanding;
  logic         l1_al_valid;
  logic         l1_al_ready;
  logic [127:0] l1_al_data;
  logic         l1_al_first;
  logic         l1_al_last;
  logic [3:0]   l1_al_off;
  logic [1:0]   l1_al_eew;
  logic [1:0]   l1_al_sew;
  logic         l1_al_sext;
  logic [6:0]   l1_al_cnt;

  mdaq_ret_land u_land1 (
    .clk         (clk_core),
    .gclk        (gclk_ldq1),
    .rst_n       (rst_n),
    .ret_valid   (ret1_valid),
    .ret_slot    (ret1_slot),
    .ret_data    (ret1_data),
    .rd_row      (l1_rd_row),
    .outstanding (l1_outstanding),
    .landed      (l1_landed),
    .land_v      (l1_land_v),
    .wr_en       (l1_wr_en),
    .wr_slot     (l1_wr_slot),
    .wr_data     (l1_wr_data),
    .land_set    (l1_land_set),
    .ev_land     (ev_ret1),
    .ev_drop     (ev_drop1)
  );

  mdaq_ldq u_ldq1 (
    .gclk        (gclk_ldq1),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .push        (push_ldq1),
    .a_first     (d_first),
    .a_run       (d_run),
    .a_rows      (d_rows),
    .a_skip      (d_skip),
    .a_beats     (d_beats),
    .a_off       (d_off),
    .a_eew       (d_eew),
    .a_sew       (d_sew),
    .a_sext      (d_sext),
    .a_cnt       (d_cnt),
    .a_null      (d_null),
    .land_v      (l1_land_v),
    .wr_en       (l1_wr_en),
    .wr_slot     (l1_wr_slot),
    .wr_data     (l1_wr_data),
    .land_set    (l1_land_set),
    .landed      (l1_landed),
    .rd_row      (l1_rd_row),
    .outstanding (l1_outstanding),
    .al_valid    (l1_al_valid),
    .al_ready    (l1_al_ready),
    .al_data     (l1_al_data),
    .al_first    (l1_al_first),
    .al_last     (l1_al_last),
    .al_off      (l1_al_off),
    .al_eew      (l1_al_eew),
    .al_sew      (l1_al_sew),
    .al_sext     (l1_al_sext),
    .al_cnt      (l1_al_cnt),
    .exl_valid   (exl1_valid),
    .exl_ready   (exl1_ready),
    .rel_row     (rel_row_ldq1),
    .rel_fin     (rel_fin_ldq1),
    .busy        (busy_ldq1)
  );

  mdaq_align u_align1 (
    .clk       (gclk_ldq1),
    .rst_n     (rst_n),
    .in_valid  (l1_al_valid),
    .in_ready  (l1_al_ready),
    .in_data   (l1_al_data),
    .in_first  (l1_al_first),
    .in_last   (l1_al_last),
    .in_off    (l1_al_off),
    .in_eew    (l1_al_eew),
    .in_sew    (l1_al_sew),
    .in_sext   (l1_al_sext),
    .in_cnt    (l1_al_cnt),
    .exl_valid (exl1_valid),
    .exl_ready (exl1_ready),
    .exl_data  (exl1_data),
    .exl_last  (exl1_last)
  );

  // ---------------------------------------------------------------------
  // Store path.
  logic         sa_in_valid;
  logic         sa_in_ready;
  logic [127:0] sa_in_data;
  logic [15:0]  sa_in_mask;
  logic         sa_d_valid;
  logic         sa_d_ready;
  logic [6:0]   sa_d_first;
  logic [5:0]   sa_d_rows;
  logic [3:0]   sa_d_off;
  logic [1:0]   sa_d_eew;
  logic [6:0]   sa_d_cnt;
  logic         sa_d_null;
  logic         sa_wr_valid;
  logic [6:0]   sa_wr_row;
  logic [127:0] sa_wr_data;
  logic [15:0]  sa_wr_bmask;

  mdaq_stq u_stq (
    .clk         (clk_core),
    .gclk        (gclk_sdq),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .push        (push_sdq),
    .a_first     (d_first),
    .a_rows      (d_rows),
    .a_skip      (d_skip),
    .a_beats     (d_beats),
    .a_off       (d_off),
    .a_eew       (d_eew),
    .a_cnt       (d_cnt),
    .a_null      (d_null),
    .perm        (perm),
    .exs_valid   (exs_valid),
    .exs_ready   (exs_ready),
    .exs_data    (exs_data),
    .exs_mask    (exs_mask),
    .sa_in_valid (sa_in_valid),
    .sa_in_ready (sa_in_ready),
    .sa_in_data  (sa_in_data),
    .sa_in_mask  (sa_in_mask),
    .sa_d_valid  (sa_d_valid),
    .sa_d_ready  (sa_d_ready),
    .sa_d_first  (sa_d_first),
    .sa_d_rows   (sa_d_rows),
    .sa_d_off    (sa_d_off),
    .sa_d_eew    (sa_d_eew),
    .sa_d_cnt    (sa_d_cnt),
    .sa_d_null   (sa_d_null),
    .sa_wr_valid (sa_wr_valid),
    .sa_wr_row   (sa_wr_row),
    .sa_wr_data  (sa_wr_data),
    .sa_wr_bmask (sa_wr_bmask),
    .drn_valid   (drn_valid),
    .drn_slot    (drn_slot),
    .drn_data    (drn_data),
    .drn_mask    (drn_mask),
    .drn_credit  (drn_credit),
    .drn_rst     (drn_rst),
    .rel_amt     (rel_amt_sdq),
    .rel_fin     (rel_fin_sdq),
    .ev_exs      (ev_exs),
    .ev_drn      (ev_drn),
    .busy        (busy_sdq)
  );

  mdaq_st_align u_st_align (
    .clk      (gclk_sdq),
    .rst_n    (rst_n),
    .in_valid (sa_in_valid),
    .in_ready (sa_in_ready),
    .in_data  (sa_in_data),
    .in_mask  (sa_in_mask),
    .d_valid  (sa_d_valid),
    .d_ready  (sa_d_ready),
    .d_first  (sa_d_first),
    .d_rows   (sa_d_rows),
    .d_off    (sa_d_off),
    .d_eew    (sa_d_eew),
    .d_cnt    (sa_d_cnt),
    .d_null   (sa_d_null),
    .wr_valid (sa_wr_valid),
    .wr_row   (sa_wr_row),
    .wr_data  (sa_wr_data),
    .wr_bmask (sa_wr_bmask)
  );

endmodule
