// The lane's ports as bench signals, the lane under test and its idle
// inputs; included by the gate-level lane benches
// tests/scan/mdaq_lane_scan_tb.sv and tests/xprop/mdaq_lane_xprop_tb.sv.
// The instance connects each port to the signal of its name (.*), so a
// port of the netlist that has no signal here stops the compilation.

  logic         clk_core;
  logic         rst_core_n;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic [2:0]   cfg_lane;
  logic         alc_valid;
  logic [1:0]   alc_queue;
  logic [6:0]   alc_first;
  logic [5:0]   alc_rows;
  logic [3:0]   alc_off;
  logic [1:0]   alc_eew;
  logic [1:0]   alc_sew;
  logic         alc_sext;
  logic [8:0]   alc_vl;
  logic         alc_null;
  logic         alc_perm;
  logic [7:0]   rel_rows_ldq0;
  logic [7:0]   rel_rows_ldq1;
  logic [7:0]   rel_rows_sdq;
  logic [5:0]   rel_desc_ldq0;
  logic [5:0]   rel_desc_ldq1;
  logic [5:0]   rel_desc_sdq;
  logic         evt_ret0;
  logic         evt_ret1;
  logic         evt_exl0;
  logic         evt_exl1;
  logic         evt_exs;
  logic         evt_drn;
`ifdef MDAQ_LANE_R3
  // Release 3.0's partition: evt_proto counts drops (0 to 2), rel_busy.
  logic [1:0]   evt_proto;
  logic         rel_busy;
`else
  logic         evt_proto;
`endif
  logic         ret0_valid;
  logic [6:0]   ret0_slot;
  logic [127:0] ret0_data;
  logic         ret1_valid;
  logic [6:0]   ret1_slot;
  logic [127:0] ret1_data;
  logic         drn_valid;
  logic [6:0]   drn_slot;
  logic [127:0] drn_data;
  logic [15:0]  drn_mask;
  logic         drn_credit;
  logic         drn_rst;
  logic         exl0_valid;
  logic         exl0_ready;
  logic [127:0] exl0_data;
  logic         exl0_last;
  logic         exl1_valid;
  logic         exl1_ready;
  logic [127:0] exl1_data;
  logic         exl1_last;
  logic         exs_valid;
  logic         exs_ready;
  logic [127:0] exs_data;
  logic [15:0]  exs_mask;

  mdaq_lane dut (.*);

  // Every input idle: rst_core_n 1, no descriptor, no return beat, no
  // credit, no store beat, scan_in 0, lane number 0; scan_en and scan_mode
  // both SCAN; exl0_ready and exl1_ready both READY.
  task automatic idle_inputs(input logic scan, input logic ready);
    rst_core_n = 1'b1;
    scan_en = scan;
    scan_mode = scan;
    scan_in = '0;
    cfg_lane = '0;
    alc_valid = 1'b0;
    alc_queue = '0;
    alc_first = '0;
    alc_rows = '0;
    alc_off = '0;
    alc_eew = '0;
    alc_sew = '0;
    alc_sext = 1'b0;
    alc_vl = '0;
    alc_null = 1'b0;
    alc_perm = 1'b0;
    ret0_valid = 1'b0;
    ret0_slot = '0;
    ret0_data = '0;
    ret1_valid = 1'b0;
    ret1_slot = '0;
    ret1_data = '0;
    drn_credit = 1'b0;
    exl0_ready = ready;
    exl1_ready = ready;
    exs_valid = 1'b0;
    exs_data = '0;
    exs_mask = '0;
  endtask
