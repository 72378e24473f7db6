// The top's ports as bench signals, the top under test and its idle
// inputs; included by the gate-level top benches
// tests/scan/mdaq_top_scan_tb.sv and tests/xprop/mdaq_top_xprop_tb.sv.
// The instance connects each port to the signal of its name (.*), so a
// port of the netlist that has no signal here stops the compilation.

  logic             ahb_hready;
  logic             ahb_hreadyout;
  logic             ahb_hresp;
  logic             ahb_hsel;
  logic             ahb_hwrite;
  logic             clk_core;
  logic             clk_fab;
  logic             cmd_ready;
  logic             cmd_valid;
  logic             rcrd_rst;
  logic             req_last;
  logic             req_ready;
  logic             req_valid;
  logic             rst_core_n;
  logic             rst_fab_n;
  logic             scan_en;
  logic             scan_mode;
  logic [31:0]      ahb_haddr;
  logic [2:0]       ahb_hburst;
  logic [3:0]       ahb_hprot;
  logic [31:0]      ahb_hrdata;
  logic [2:0]       ahb_hsize;
  logic [1:0]       ahb_htrans;
  logic [31:0]      ahb_hwdata;
  logic [127:0]     cmd_data;
  logic [7:0]       drn_credit;
  logic [1023:0]    drn_data;
  logic [127:0]     drn_mask;
  logic [7:0]       drn_rst;
  logic [55:0]      drn_slot;
  logic [7:0]       drn_valid;
  logic [1023:0]    exl0_data;
  logic [7:0]       exl0_last;
  logic [7:0]       exl0_ready;
  logic [7:0]       exl0_valid;
  logic [1023:0]    exl1_data;
  logic [7:0]       exl1_last;
  logic [7:0]       exl1_ready;
  logic [7:0]       exl1_valid;
  logic [1023:0]    exs_data;
  logic [127:0]     exs_mask;
  logic [7:0]       exs_ready;
  logic [7:0]       exs_valid;
  logic [7:0]       rcrd_cnt0;
  logic [7:0]       rcrd_cnt1;
  logic [63:0]      req_data;
  logic [1023:0]    ret0_data;
  logic [55:0]      ret0_slot;
  logic [7:0]       ret0_valid;
  logic [1023:0]    ret1_data;
  logic [55:0]      ret1_slot;
  logic [7:0]       ret1_valid;
  logic [68:0]      scan_in;
  logic [68:0]      scan_out;

  mdaq_top dut (.*);

  // Every input idle: both resets 1, no command, no return beat, no
  // credit, no store beat, no AHB transfer (hsel 0, htrans IDLE, size 0),
  // scan_in 0; scan_en and scan_mode both SCAN; hready, req_ready and every
  // lane's exl0_ready and exl1_ready READY.
  task automatic idle_inputs(input logic scan, input logic ready);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    scan_en = scan;
    scan_mode = scan;
    scan_in = '0;
    ahb_hready = ready;
    ahb_hsel = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hsize = '0;
    ahb_htrans = 2'b00;
    ahb_hwdata = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    req_ready = ready;
    drn_credit = '0;
    exl0_ready = {$bits(exl0_ready){ready}};
    exl1_ready = {$bits(exl1_ready){ready}};
    exs_data = '0;
    exs_mask = '0;
    exs_valid = '0;
    ret0_data = '0;
    ret0_slot = '0;
    ret0_valid = '0;
    ret1_data = '0;
    ret1_slot = '0;
    ret1_valid = '0;
  endtask
