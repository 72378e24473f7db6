// Unit bench of the top's fabric side: mdaq_ahb_regs, mdaq_cdc and
// mdaq_counters, wired as in mdaq_top, with mdaq_rst giving the resets
// (doc/interface.rst, sections 9 and 10).
//
// Runs (+test=NAME, +seed=N):
//   regs        every register read and written, every response: OKAY with
//               no wait state (fabric registers), wait states (core
//               registers), the two-cycle ERROR for a wrong size, an
//               unmapped offset (fabric and core window) and IDLE/BUSY;
//               pipelined sequences (SCRATCH write then read, fabric and
//               core accesses back to back, an access after an ERROR);
//   counters    several events a cycle on every counter, reads while events
//               run, cnt_clear with events in the same cycle, ERR_INFO set,
//               held, cleared, and cleared in the cycle of a new malformed
//               command;
//   core_reset  rst_core_n at its minimum length (32 clk_core cycles),
//               asserted at each point of a core register access, swept in
//               steps of half a clk_core cycle; accesses during the reset;
//               an access in the first cycle after the fabric sees the core
//               out of reset;
//   fab_reset   rst_fab_n at its minimum length (8 clk_fab cycles), swept
//               the same way over a core register write; an access in the
//               first cycle after the fabric reset ends;
//   both_reset  both resets together at their minimum lengths, swept.
//
// The core register block is checked against a cycle model written here
// from the timing stated in mdaq_counters.sv. Every core register read is
// compared with the model's value in the cycle of the access strobe.
//
// Crossing checks, on every cycle of every run: the fabric side loads its
// hold registers only while the core side neither holds nor has seen a
// request; the core side loads its answer only while the fabric side's
// synchronized acknowledge is low; every core access carries the address,
// direction and data of the last transfer that the bench issued; at the
// end of each reset at its minimum length, the crossing is idle on the
// other side (core reset: the fabric has dropped its request; fabric reset:
// the core side has returned to idle).
//
// Clocks: clk_core 740.6 ps, clk_fab 2500 ps, random phase; clk_core rises
// on even multiples of 100 fs and clk_fab on odd ones, so no edge of one
// coincides with the other's.
module mdaq_ahb_tb;

  timeunit 1ps;
  timeprecision 100fs;

  localparam int LANES = 8;
  // clk_core half period; +core_half_ps=X runs the crossing at another
  // clock ratio (X an odd multiple of 0.1 ps). The wait-state range of section 9
  // is checked only at the nominal 370.3 ps.
  real CORE_HALF = 370.3;
  real CORE_P = 740.6;
  bit  nominal = 1'b1;
  localparam real FAB_HALF = 1250.0;
  localparam real FAB_P = 2.0 * FAB_HALF;
  // Minimum reset lengths of doc/interface.rst, section 10. +core_min=N and
  // +fab_min=N shorten them, only to show that the length checks fail.
  int CORE_MIN = 32;
  int FAB_MIN = 8;

  localparam logic [31:0] ID_VALUE = 32'h4D44_4151;
  localparam logic [31:0] CONFIG_VALUE = 32'h2010_8008;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CONFIG = 12'h004;
  localparam logic [11:0] A_SCRATCH = 12'h008;
  localparam logic [11:0] A_FAB_STATUS = 12'h00C;
  localparam logic [11:0] A_CTRL = 12'h100;
  localparam logic [11:0] A_STATUS = 12'h104;
  localparam logic [11:0] A_ERR_INFO = 12'h108;
  localparam logic [11:0] A_ERR_CMD = 12'h10C;
  localparam logic [11:0] A_CNT0 = 12'h140;
  localparam int NCNT = 11;

  localparam logic [1:0] T_IDLE = 2'b00;
  localparam logic [1:0] T_BUSY = 2'b01;
  localparam logic [1:0] T_NONSEQ = 2'b10;
  localparam logic [1:0] T_SEQ = 2'b11;

  // ------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------

  logic clk_core;
  logic clk_fab;
  logic rst_core_n;
  logic rst_fab_n;

  logic             core_rst_n;
  logic [LANES-1:0] lane_rst_n;
  logic             mem_rst;
  logic             core_gate_force;
  logic             fab_rst_n;
  logic             core_in_reset_fab;

  logic        hsel;
  logic [31:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  logic        cdc_start;
  logic [11:0] cdc_addr;
  logic        cdc_write;
  logic [31:0] cdc_wdata;
  logic        cdc_ready;
  logic        cdc_done;
  logic        cdc_err;
  logic [31:0] cdc_rdata;

  logic        core_valid;
  logic [11:0] core_addr;
  logic        core_write;
  logic [31:0] core_wdata;
  logic [31:0] core_rdata;
  logic        core_err;

  logic             cmd_enable;
  logic             st_busy;
  logic             st_held;
  logic             st_table_full;
  logic             ev_cmd;
  logic             ev_load;
  logic             ev_store;
  logic             ev_malformed;
  logic [3:0]       ev_mal_code;
  logic [31:0]      ev_mal_cmd;
  logic             ev_hold;
  logic             ev_req;
  logic [LANES-1:0] ev_ret0;
  logic [LANES-1:0] ev_ret1;
  logic [LANES-1:0] ev_exl0;
  logic [LANES-1:0] ev_exl1;
  logic [LANES-1:0] ev_exs;
  logic [LANES-1:0] ev_drn;
  logic [LANES-1:0] ev_proto;

  mdaq_rst #(
    .LANES (LANES)
  ) u_rst (
    .clk_core          (clk_core),
    .clk_fab           (clk_fab),
    .rst_core_n        (rst_core_n),
    .rst_fab_n         (rst_fab_n),
    .scan_mode         (1'b0),
    .core_rst_n        (core_rst_n),
    .lane_rst_n        (lane_rst_n),
    .mem_rst           (mem_rst),
    .core_gate_force   (core_gate_force),
    .fab_rst_n         (fab_rst_n),
    .core_in_reset_fab (core_in_reset_fab)
  );

  mdaq_ahb_regs #(
    .LANES (LANES)
  ) u_ahb (
    .clk           (clk_fab),
    .rst_n         (fab_rst_n),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr[11:0]),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hreadyout),
    .ahb_hreadyout (hreadyout),
    .ahb_hrdata    (hrdata),
    .ahb_hresp     (hresp),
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
    .core_valid        (core_valid),
    .core_addr         (core_addr),
    .core_write        (core_write),
    .core_wdata        (core_wdata),
    .core_rdata        (core_rdata),
    .core_err          (core_err)
  );

  mdaq_counters #(
    .LANES (LANES)
  ) u_cnt (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .acc_valid     (core_valid),
    .acc_addr      (core_addr),
    .acc_write     (core_write),
    .acc_wdata     (core_wdata),
    .acc_rdata     (core_rdata),
    .acc_err       (core_err),
    .cmd_enable    (cmd_enable),
    .st_busy       (st_busy),
    .st_held       (st_held),
    .st_table_full (st_table_full),
    .ev_cmd        (ev_cmd),
    .ev_load       (ev_load),
    .ev_store      (ev_store),
    .ev_malformed  (ev_malformed),
    .ev_mal_code   (ev_mal_code),
    .ev_mal_cmd    (ev_mal_cmd),
    .ev_hold       (ev_hold),
    .ev_req        (ev_req),
    .ev_ret0       (ev_ret0),
    .ev_ret1       (ev_ret1),
    .ev_exl0       (ev_exl0),
    .ev_exl1       (ev_exl1),
    .ev_exs        (ev_exs),
    .ev_drn        (ev_drn),
    .ev_proto      (ev_proto)
  );

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  initial begin
    int ph;
    clk_core = 1'b0;
    if ($value$plusargs("core_half_ps=%f", CORE_HALF)) begin
      CORE_P = 2.0 * CORE_HALF;
      nominal = 1'b0;
      $display("clk_core period set to %0.1f ps", CORE_P);
    end
    ph = $urandom_range(0, 3000);
    #(0.2 * ph + 0.1);
    forever begin
      #(CORE_HALF) clk_core = 1'b1;
      #(CORE_HALF) clk_core = 1'b0;
    end
  end

  initial begin
    int ph;
    clk_fab = 1'b0;
    ph = $urandom_range(0, 10000);
    #(0.2 * ph + 0.1);
    forever begin
      #(FAB_HALF) clk_fab = 1'b1;
      #(FAB_HALF) clk_fab = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Results
  // ------------------------------------------------------------------

  int errors;
  int checks;
  string test;

  task automatic fail(input string what);
    errors++;
    $error("%0.1f ps: %s", $realtime, what);
  endtask

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      fail(what);
    end
  endtask

  // No rising edge of one clock may fall on a rising edge of the other.
  realtime last_core_rise;

  always @(posedge clk_core) begin
    last_core_rise = $realtime;
  end

  always @(posedge clk_fab) begin
    #0;
    if ($realtime == last_core_rise) begin
      fail("clk_core and clk_fab rise at the same instant");
    end
  end

  // ------------------------------------------------------------------
  // Core events and status inputs
  // ------------------------------------------------------------------

  // 0: no events; 1: sparse; 2: dense (several a cycle, some cycles with
  // every lane bit set).
  int ev_mode;
  // Fire a malformed command in the cycle of an ERR_INFO clear write.
  bit mal_on_clear;
  // Fire lane and scalar events in the cycle of a cnt_clear write.
  bit ev_on_clear;

  function automatic logic [LANES-1:0] lane_bits(input int mode);
    logic [LANES-1:0] v;
    v = '0;
    if (mode == 2 && $urandom_range(0, 7) == 0) begin
      v = '1;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        v[i] = (mode == 2) ? ($urandom_range(0, 1) == 1) : ($urandom_range(0, 9) == 0);
      end
    end
    return v;
  endfunction

  function automatic bit one_bit(input int mode);
    if (mode == 2) begin
      return $urandom_range(0, 1) == 1;
    end
    return $urandom_range(0, 9) == 0;
  endfunction

  always @(posedge clk_core) begin
    #1;
    if (ev_mode > 0 || (ev_on_clear && core_valid && core_write && core_addr == A_CTRL && core_wdata[1])) begin
      ev_cmd = one_bit(ev_mode == 0 ? 2 : ev_mode);
      ev_load = one_bit(ev_mode == 0 ? 2 : ev_mode);
      ev_store = one_bit(ev_mode == 0 ? 2 : ev_mode);
      ev_hold = one_bit(ev_mode == 0 ? 2 : ev_mode);
      ev_req = one_bit(ev_mode == 0 ? 2 : ev_mode);
      ev_malformed = (ev_mode == 2) ? ($urandom_range(0, 15) == 0) : ($urandom_range(0, 40) == 0);
      ev_ret0 = lane_bits(ev_mode == 0 ? 2 : ev_mode);
      ev_ret1 = lane_bits(ev_mode == 0 ? 2 : ev_mode);
      ev_exl0 = lane_bits(ev_mode == 0 ? 2 : ev_mode);
      ev_exl1 = lane_bits(ev_mode == 0 ? 2 : ev_mode);
      ev_exs = lane_bits(ev_mode == 0 ? 2 : ev_mode);
      ev_drn = lane_bits(ev_mode == 0 ? 2 : ev_mode);
      ev_proto = lane_bits(ev_mode == 0 ? 2 : ev_mode);
      if (ev_on_clear && core_valid && core_write && core_addr == A_CTRL && core_wdata[1]) begin
        ev_cmd = 1'b1;
        ev_ret0 = '1;
        ev_ret1 = '1;
        ev_proto = '1;
      end
    end else begin
      ev_cmd = 1'b0;
      ev_load = 1'b0;
      ev_store = 1'b0;
      ev_hold = 1'b0;
      ev_req = 1'b0;
      ev_malformed = 1'b0;
      ev_ret0 = '0;
      ev_ret1 = '0;
      ev_exl0 = '0;
      ev_exl1 = '0;
      ev_exs = '0;
      ev_drn = '0;
      ev_proto = '0;
    end
    if (mal_on_clear && core_valid && core_write && core_addr == A_ERR_INFO && core_wdata[31]) begin
      ev_malformed = 1'b1;
    end
    ev_mal_code = 4'($urandom_range(1, 7));
    ev_mal_cmd = $urandom();
    if ($urandom_range(0, 3) == 0) begin
      st_busy = $urandom_range(0, 1);
      st_held = $urandom_range(0, 1);
      st_table_full = $urandom_range(0, 1);
    end
  end

  // ------------------------------------------------------------------
  // Cycle model of the core register block
  // ------------------------------------------------------------------

  logic [31:0] m_cnt [NCNT];
  bit          m_sum_v [5];
  int          m_sum [5];
  bit          m_cmd_en;
  bit          m_flag;
  logic [3:0]  m_code;
  logic [31:0] m_cmd;
  logic [31:0] m_ans;
  bit          m_ans_err;
  bit          model_live;
  bit          core_armed;
  int          acc_count;
  int          clears_seen;
  int          clears_with_events;
  int          err_clear_with_mal;

  function automatic int ones(input logic [LANES-1:0] v);
    int n;
    n = 0;
    for (int i = 0; i < LANES; i++) begin
      n += v[i];
    end
    return n;
  endfunction

  function automatic bit core_mapped(input logic [11:0] a);
    if (a == A_CTRL || a == A_STATUS || a == A_ERR_INFO || a == A_ERR_CMD) begin
      return 1'b1;
    end
    return (a >= A_CNT0) && (a <= A_CNT0 + 4 * (NCNT - 1)) && (a[1:0] == 2'b00);
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] a);
    if (a == A_CTRL) begin
      return {31'd0, m_cmd_en};
    end
    if (a == A_STATUS) begin
      return {28'd0, m_flag, st_table_full, st_held, st_busy};
    end
    if (a == A_ERR_INFO) begin
      return {m_flag, 27'd0, m_code};
    end
    if (a == A_ERR_CMD) begin
      return m_cmd;
    end
    if (core_mapped(a)) begin
      return m_cnt[(a - A_CNT0) >> 2];
    end
    return 32'd0;
  endfunction

  // The last core transfer that the bench issued (address phase accepted).
  logic [11:0] iss_addr;
  bit          iss_write;
  logic [31:0] iss_wdata;
  bit          iss_valid;

  always @(negedge clk_core) begin
    bit clr;
    bit eclr;
    bit kept;
    int s [5];
    bit any [5];
    if (rst_core_n === 1'b0) begin
      core_armed = 1'b1;
    end
    if (core_rst_n === 1'b0 && core_armed) begin
      for (int i = 0; i < NCNT; i++) begin
        m_cnt[i] = '0;
      end
      for (int i = 0; i < 5; i++) begin
        m_sum_v[i] = 1'b0;
        m_sum[i] = 0;
      end
      m_cmd_en = 1'b1;
      m_flag = 1'b0;
      m_code = '0;
      m_cmd = '0;
      model_live = 1'b1;
    end else if (model_live) begin
      check(cmd_enable === m_cmd_en, $sformatf("cmd_enable %b, model %b", cmd_enable, m_cmd_en));
      clr = 1'b0;
      eclr = 1'b0;
      if (core_valid === 1'b1) begin
        acc_count++;
        check(iss_valid && core_addr === iss_addr && core_write === iss_write && (!iss_write || core_wdata === iss_wdata),
              $sformatf("core access %h w%b %h is not the issued transfer %h w%b %h", core_addr, core_write, core_wdata, iss_addr, iss_write, iss_wdata));
        m_ans_err = !core_mapped(core_addr);
        if (!core_write) begin
          m_ans = model_read(core_addr);
        end
        clr = core_write && core_addr == A_CTRL && core_wdata[1];
        eclr = core_write && core_addr == A_ERR_INFO && core_wdata[31];
        if (core_write && core_addr == A_CTRL) begin
          m_cmd_en = core_wdata[0];
        end
      end
      if (clr) begin
        clears_seen++;
        if (ev_cmd || ev_ret0 != '0) begin
          clears_with_events++;
        end
      end
      if (eclr && ev_malformed) begin
        err_clear_with_mal++;
      end
      // ERR_INFO: the clear first, then the event.
      kept = m_flag && !eclr;
      if (ev_malformed && !kept) begin
        m_code = ev_mal_code;
        m_cmd = ev_mal_cmd;
      end
      m_flag = kept || ev_malformed;
      // Lane events: added one edge after their cycle.
      s[0] = ones(ev_ret0) + ones(ev_ret1);
      s[1] = ones(ev_exl0) + ones(ev_exl1);
      s[2] = ones(ev_exs);
      s[3] = ones(ev_drn);
      s[4] = ones(ev_proto);
      if (clr) begin
        for (int i = 0; i < NCNT; i++) begin
          m_cnt[i] = '0;
        end
      end else begin
        m_cnt[0] += ev_cmd;
        m_cnt[1] += ev_load;
        m_cnt[2] += ev_store;
        m_cnt[3] += ev_malformed;
        m_cnt[4] += ev_hold;
        m_cnt[5] += ev_req;
        for (int i = 0; i < 5; i++) begin
          if (m_sum_v[i]) begin
            m_cnt[6 + i] += m_sum[i];
          end
        end
      end
      for (int i = 0; i < 5; i++) begin
        m_sum_v[i] = (s[i] != 0) && !clr;
        m_sum[i] = s[i];
      end
    end
  end

  // ------------------------------------------------------------------
  // Crossing checks
  // ------------------------------------------------------------------

  // The fabric side loads its hold registers (cdc_start) only while the
  // core side neither holds nor has seen a request.
  always @(negedge clk_fab) begin
    if (cdc_start === 1'b1) begin
      check(u_cdc.req_s === 1'b0 && u_cdc.ack_q === 1'b0 && core_valid === 1'b0,
            "fabric hold registers loaded while the core side is busy");
    end
  end

  // The core answer registers load (core_valid) only while the fabric side's
  // synchronized acknowledge is low.
  always @(negedge clk_core) begin
    if (core_valid === 1'b1 && model_live) begin
      check(u_cdc.ack_s === 1'b0, "core answer loaded while the fabric side sees the acknowledge");
    end
  end

  // Minimum reset lengths cover the crossing: measured and checked at each
  // release of a reset pulse of minimum length.
  bit      min_core_pulse;
  bit      min_fab_pulse;
  real     worst_core_clear_cycles;
  real     worst_fab_clear_cycles;
  realtime core_fall_t;
  realtime fab_fall_t;
  realtime core_req_low_t;
  realtime fab_core_idle_t;

  // Instants at which the crossing became idle on the far side.
  always @(negedge clk_fab) begin
    if (rst_core_n === 1'b0 && core_req_low_t < 0.0 && u_cdc.req_q === 1'b0) begin
      core_req_low_t = $realtime;
    end
  end

  always @(negedge clk_core) begin
    if (rst_fab_n === 1'b0 && fab_core_idle_t < 0.0 && u_cdc.ack_q === 1'b0 && u_cdc.req_s === 1'b0 && core_valid === 1'b0) begin
      fab_core_idle_t = $realtime;
    end
  end

  always @(posedge rst_core_n) begin
    if (min_core_pulse) begin
      check(core_req_low_t >= 0.0, "core reset at minimum length ended with the fabric request still high");
      if (core_req_low_t >= 0.0 && (core_req_low_t - core_fall_t) / CORE_P > worst_core_clear_cycles) begin
        worst_core_clear_cycles = (core_req_low_t - core_fall_t) / CORE_P;
      end
    end
  end

  always @(posedge rst_fab_n) begin
    if (min_fab_pulse) begin
      check(fab_core_idle_t >= 0.0, "fabric reset at minimum length ended with the core side busy");
      if (fab_core_idle_t >= 0.0 && (fab_core_idle_t - fab_fall_t) / FAB_P > worst_fab_clear_cycles) begin
        worst_fab_clear_cycles = (fab_core_idle_t - fab_fall_t) / FAB_P;
      end
    end
  end

  // ------------------------------------------------------------------
  // AHB response shape
  // ------------------------------------------------------------------

  logic prev_rdy;
  logic prev_rsp;
  logic fab_rst_seen;
  bit   ahb_live;

  always @(negedge clk_fab) begin
    if (fab_rst_seen === 1'b1) begin
      check(hreadyout === 1'b1 && hresp === 1'b0, "hreadyout 1 and hresp 0 expected in fabric reset");
    end
    if (ahb_live && prev_rdy === 1'b0 && prev_rsp === 1'b1) begin
      check(hreadyout === 1'b1 && hresp === 1'b1, "ERROR: first cycle not followed by the second");
    end
    if (ahb_live && hreadyout === 1'b1 && hresp === 1'b1) begin
      check(prev_rdy === 1'b0 && prev_rsp === 1'b1, "ERROR: second cycle without the first");
    end
    prev_rdy = hreadyout;
    prev_rsp = hresp;
  end

  // fab_rst_seen: the fabric registers were reset on the last edge.
  // ahb_live: they have been reset once since the random start.

  always @(posedge clk_fab) begin
    fab_rst_seen <= (fab_rst_n === 1'b0);
    if (fab_rst_n === 1'b0 && rst_fab_n === 1'b0) begin
      ahb_live <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // AHB master
  // ------------------------------------------------------------------

  localparam int MAXT = 32;

  logic [31:0] tx_addr [MAXT];
  bit          tx_write [MAXT];
  logic [31:0] tx_wdata [MAXT];
  logic [2:0]  tx_size [MAXT];
  logic [1:0]  tx_trans [MAXT];
  bit          tx_sel [MAXT];
  int          ntx;

  bit          r_resp [MAXT];
  logic [31:0] r_rdata [MAXT];
  int          r_waits [MAXT];
  bit          r_done [MAXT];
  bit          r_cir [MAXT];
  int          r_acc [MAXT];
  logic [31:0] r_exp [MAXT];
  bit          r_exp_err [MAXT];

  logic [31:0] r_scr [MAXT];
  bit          r_saw_cir [MAXT];

  bit          abort_bus;
  logic [31:0] m_scratch;

  // core_in_reset_fab as the slave sampled it on the last clk_fab edge.
  logic core_in_reset_fab_at_edge;

  always @(posedge clk_fab) begin
    core_in_reset_fab_at_edge = core_in_reset_fab;
  end


  // Wait states of OKAY core accesses.
  int core_waits_min;
  int core_waits_max;

  task automatic add_tx(input logic [31:0] a, input bit w, input logic [31:0] d, input logic [2:0] sz, input logic [1:0] tr, input bit sel);
    tx_addr[ntx] = a;
    tx_write[ntx] = w;
    tx_wdata[ntx] = d;
    tx_size[ntx] = sz;
    tx_trans[ntx] = tr;
    tx_sel[ntx] = sel;
    ntx++;
  endtask

  task automatic add_rd(input logic [31:0] a);
    add_tx(a, 1'b0, 32'h0, 3'd2, T_NONSEQ, 1'b1);
  endtask

  task automatic add_wr(input logic [31:0] a, input logic [31:0] d);
    add_tx(a, 1'b1, d, 3'd2, T_NONSEQ, 1'b1);
  endtask

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = T_IDLE;
    haddr = $urandom();
    hwrite = $urandom_range(0, 1);
    hsize = 3'($urandom_range(0, 7));
  endtask

  task automatic drive_ap(input int i);
    hsel = tx_sel[i];
    haddr = tx_addr[i];
    htrans = tx_trans[i];
    hwrite = tx_write[i];
    hsize = tx_size[i];
  endtask

  function automatic bit is_access(input int i);
    return tx_sel[i] && tx_trans[i][1];
  endfunction

  function automatic bit is_fab(input logic [31:0] a);
    return a[11:4] == 8'h00 && a[1:0] == 2'b00;
  endfunction

  function automatic bit is_core_win(input logic [31:0] a);
    return a[11:8] == 4'h1;
  endfunction

  // Time of the last clk_fab rising edge.
  realtime last_fab_edge;

  always @(posedge clk_fab) begin
    last_fab_edge = $realtime;
  end

  // Runs tx[0..ntx-1] back to back in the AHB pipeline and records each
  // response. Starts just after a clk_fab rising edge: at once if called
  // there, else after the next one.
  task automatic run_seq();
    int ai;
    int di;
    bit d_act;
    bit rdy;
    bit rsp;
    logic [31:0] rd;
    int acc_at [MAXT];
    for (int i = 0; i < ntx; i++) begin
      r_done[i] = 1'b0;
      r_waits[i] = 0;
      r_acc[i] = 0;
      r_saw_cir[i] = 1'b0;
    end
    ai = 0;
    di = 0;
    d_act = 1'b0;
    if ($realtime - last_fab_edge > 2.0) begin
      @(posedge clk_fab);
      #1;
    end
    drive_ap(0);
    while (!abort_bus) begin
      @(negedge clk_fab);
      rdy = hreadyout;
      rsp = hresp;
      rd = hrdata;
      if (abort_bus) begin
        break;
      end
      @(posedge clk_fab);
      #1;
      if (rdy) begin
        if (d_act) begin
          r_resp[di] = rsp;
          r_rdata[di] = rd;
          r_done[di] = 1'b1;
          r_acc[di] = acc_count - acc_at[di];
          d_act = 1'b0;
          // The model of SCRATCH follows completed writes.
          if (is_access(di) && tx_write[di] && !rsp && tx_size[di] == 3'd2 && tx_addr[di][11:0] == A_SCRATCH) begin
            m_scratch = tx_wdata[di];
          end
          r_exp[di] = m_ans;
          r_scr[di] = m_scratch;
          r_exp_err[di] = m_ans_err;
        end
        if (ai < ntx) begin
          di = ai;
          d_act = 1'b1;
          acc_at[di] = acc_count;
          r_cir[di] = core_in_reset_fab_at_edge;
          hwdata = tx_wdata[di];
          if (is_access(di) && tx_size[di] == 3'd2 && is_core_win(tx_addr[di]) && !r_cir[di]) begin
            iss_addr = tx_addr[di][11:0];
            iss_write = tx_write[di];
            iss_wdata = tx_wdata[di];
            iss_valid = 1'b1;
          end
          ai++;
          if (ai < ntx) begin
            drive_ap(ai);
          end else begin
            drive_idle();
          end
        end else if (!d_act) begin
          break;
        end
      end else if (d_act) begin
        r_waits[di]++;
        // A core access still waiting on an edge where the slave sees the
        // core in reset.
        if (!rsp && core_in_reset_fab_at_edge) begin
          r_saw_cir[di] = 1'b1;
        end
      end
    end
    if (abort_bus) begin
      drive_idle();
    end
  endtask

  // Expected result of a completed transfer when no reset is in play.
  task automatic check_tx(input int i, input string ctx);
    logic [11:0] a;
    string who;
    a = tx_addr[i][11:0];
    who = $sformatf("%s: tx %0d %s %h size %0d trans %0d sel %0d", ctx, i, tx_write[i] ? "write" : "read", tx_addr[i], tx_size[i], tx_trans[i], tx_sel[i]);
    check(r_done[i], {who, ": did not complete"});
    if (!r_done[i]) begin
      return;
    end
    if (!is_access(i)) begin
      check(!r_resp[i] && r_waits[i] == 0, {who, ": IDLE/BUSY/unselected needs a zero-wait OKAY"});
      return;
    end
    if (tx_size[i] != 3'd2 || !(is_fab(tx_addr[i]) || is_core_win(tx_addr[i]))) begin
      check(r_resp[i] && r_waits[i] == 1, $sformatf("%s: expected the two-cycle ERROR, got resp %0d waits %0d", who, r_resp[i], r_waits[i]));
      return;
    end
    if (is_fab(tx_addr[i])) begin
      check(!r_resp[i] && r_waits[i] == 0, $sformatf("%s: fabric register needs a zero-wait OKAY, got resp %0d waits %0d", who, r_resp[i], r_waits[i]));
      if (!tx_write[i]) begin
        logic [31:0] e;
        case (a)
          A_ID: e = ID_VALUE;
          A_CONFIG: e = CONFIG_VALUE;
          A_SCRATCH: e = r_scr[i];
          default: e = {31'd0, r_cir[i]};
        endcase
        check(r_rdata[i] === e, $sformatf("%s: read %h, expected %h", who, r_rdata[i], e));
      end
      return;
    end
    // Core window.
    if (r_cir[i]) begin
      check(r_resp[i] && r_waits[i] == 1, $sformatf("%s: core in reset needs the two-cycle ERROR, got resp %0d waits %0d", who, r_resp[i], r_waits[i]));
      check(r_acc[i] == 0, {who, ": core access made while the core was in reset"});
      return;
    end
    check(r_acc[i] == 1, $sformatf("%s: %0d core accesses for one transfer", who, r_acc[i]));
    if (!core_mapped(a)) begin
      check(r_resp[i] && r_waits[i] >= 1, $sformatf("%s: unmapped core offset needs ERROR, got resp %0d", who, r_resp[i]));
      check(r_exp_err[i], {who, ": model does not see the offset as unmapped"});
      return;
    end
    check(!r_resp[i], {who, ": core register needs OKAY"});
    if (nominal) begin
      check(r_waits[i] >= 4 && r_waits[i] <= 8, $sformatf("%s: %0d wait states, outside 4 to 8", who, r_waits[i]));
    end
    if (r_waits[i] < core_waits_min) begin
      core_waits_min = r_waits[i];
    end
    if (r_waits[i] > core_waits_max) begin
      core_waits_max = r_waits[i];
    end
    if (!tx_write[i]) begin
      check(r_rdata[i] === r_exp[i], $sformatf("%s: read %h, model %h", who, r_rdata[i], r_exp[i]));
    end
  endtask

  task automatic run_and_check(input string ctx);
    run_seq();
    for (int i = 0; i < ntx; i++) begin
      check_tx(i, ctx);
    end
    ntx = 0;
  endtask

  // One read or write, checked.
  task automatic rd(input logic [31:0] a, input string ctx);
    ntx = 0;
    add_rd(a);
    run_and_check(ctx);
  endtask

  task automatic wr(input logic [31:0] a, input logic [31:0] d, input string ctx);
    ntx = 0;
    add_wr(a, d);
    run_and_check(ctx);
  endtask

  // Reads a register and returns its value (checked as above).
  task automatic rd_value(input logic [31:0] a, input string ctx, output logic [31:0] v);
    ntx = 0;
    add_rd(a);
    run_seq();
    check_tx(0, ctx);
    v = r_rdata[0];
    ntx = 0;
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // rst_core_n low for len clk_core cycles, and at least for the length in
  // clk_fab cycles that section 10 gives beside it (9), from an instant away
  // from clk_core's edges. At the nominal clocks the clk_core count is the
  // longer.
  task automatic core_reset_pulse(input int len, input bit is_min);
    int d;
    d = $urandom_range(300, 3400);
    @(posedge clk_core);
    #(0.1 * (2 * d + 1));
    core_req_low_t = -1.0;
    min_core_pulse = is_min;
    rst_core_n = 1'b0;
    core_fall_t = $realtime;
    #((len * CORE_P > 9.0 * FAB_P || len < CORE_MIN) ? len * CORE_P : 9.0 * FAB_P);
    rst_core_n = 1'b1;
  endtask

  // rst_fab_n low for len clk_fab cycles, and at least for the length in
  // clk_core cycles that section 10 gives beside it (27), away from
  // clk_fab's edges. At the nominal clocks the clk_fab count is the longer.
  task automatic fab_reset_pulse(input int len, input bit is_min);
    int d;
    d = $urandom_range(300, 11500);
    @(posedge clk_fab);
    #(0.1 * (2 * d + 1));
    fab_core_idle_t = -1.0;
    min_fab_pulse = is_min;
    rst_fab_n = 1'b0;
    fab_fall_t = $realtime;
    #((len * FAB_P > 27.0 * CORE_P || len < FAB_MIN) ? len * FAB_P : 27.0 * CORE_P);
    rst_fab_n = 1'b1;
  endtask

  // Waits for the first clk_fab edge on which the fabric registers are out
  // of reset and the fabric sees the core out of reset; returns just after
  // the edge before it, so that the next address phase is taken there.
  task automatic to_first_cycle_after_resets();
    do begin
      @(posedge clk_fab);
      #1;
    end while (fab_rst_n !== 1'b1 || core_in_reset_fab !== 1'b0);
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  // Every register, every response.
  task automatic test_regs();
    logic [31:0] v;
    ev_mode = 0;
    // Fabric registers after reset.
    rd(A_ID, "regs");
    rd(A_CONFIG, "regs");
    rd(A_SCRATCH, "regs");
    rd(A_FAB_STATUS, "regs");
    // SCRATCH read and write; high address bits ignored.
    wr(A_SCRATCH, 32'hA5A5_0F0F, "regs");
    rd(A_SCRATCH, "regs");
    wr(32'hFFFF_F008, 32'h1234_5678, "regs");
    rd(32'h8000_0008, "regs");
    // Writes to read-only fabric registers: ignored, OKAY.
    wr(A_ID, 32'h0, "regs");
    wr(A_CONFIG, 32'h0, "regs");
    wr(A_FAB_STATUS, 32'hFFFF_FFFF, "regs");
    rd(A_ID, "regs");
    rd(A_CONFIG, "regs");
    rd(A_FAB_STATUS, "regs");
    // Core registers after reset.
    rd(A_CTRL, "regs");
    rd(A_STATUS, "regs");
    rd(A_ERR_INFO, "regs");
    rd(A_ERR_CMD, "regs");
    for (int i = 0; i < NCNT; i++) begin
      rd(A_CNT0 + 4 * i, "regs");
    end
    // CTRL: cmd_enable off and on; cnt_clear reads 0.
    wr(A_CTRL, 32'h0, "regs");
    rd_value(A_CTRL, "regs", v);
    check(v == 32'h0 && cmd_enable == 1'b0, "CTRL.cmd_enable did not clear");
    wr(A_CTRL, 32'hFFFF_FFFD, "regs");
    rd_value(A_CTRL, "regs", v);
    check(v == 32'h1 && cmd_enable == 1'b1, "CTRL.cmd_enable did not set");
    wr(A_CTRL, 32'h3, "regs");
    rd_value(A_CTRL, "regs", v);
    check(v == 32'h1, "CTRL reads other than cmd_enable");
    // Writes to read-only core registers: ignored, OKAY.
    wr(A_STATUS, 32'hFFFF_FFFF, "regs");
    wr(A_ERR_CMD, 32'hFFFF_FFFF, "regs");
    for (int i = 0; i < NCNT; i++) begin
      wr(A_CNT0 + 4 * i, 32'hFFFF_FFFF, "regs");
    end
    for (int i = 0; i < NCNT; i++) begin
      rd(A_CNT0 + 4 * i, "regs");
    end
    // STATUS follows its inputs.
    repeat (6) begin
      rd(A_STATUS, "regs");
    end
    // Wrong sizes: byte, halfword, doubleword and the rest, on fabric and
    // core registers, reads and writes.
    for (int s = 0; s < 8; s++) begin
      if (s != 2) begin
        ntx = 0;
        add_tx(A_SCRATCH, 1'b1, 32'hDEAD_BEEF, 3'(s), T_NONSEQ, 1'b1);
        add_tx(A_ID, 1'b0, 32'h0, 3'(s), T_SEQ, 1'b1);
        add_tx(A_CTRL, 1'b1, 32'h0, 3'(s), T_NONSEQ, 1'b1);
        add_tx(A_CNT0, 1'b0, 32'h0, 3'(s), T_NONSEQ, 1'b1);
        run_and_check("size");
      end
    end
    rd(A_SCRATCH, "size");
    rd(A_CTRL, "size");
    // Unmapped offsets: fabric side and core window.
    ntx = 0;
    add_rd(32'h010);
    add_wr(32'h0FC, 32'h1);
    add_rd(32'h200);
    add_rd(32'hFFC);
    add_rd(32'h001);
    add_wr(32'h00A, 32'h1);
    add_rd(32'h800);
    add_rd(32'h0F0);
    run_and_check("unmapped");
    ntx = 0;
    add_rd(32'h110);
    add_wr(32'h13C, 32'h1);
    add_rd(32'h16C);
    add_rd(32'h1FC);
    add_rd(32'h102);
    add_wr(32'h101, 32'h3);
    add_rd(32'h180);
    run_and_check("unmapped core");
    rd(A_SCRATCH, "unmapped");
    rd(A_CTRL, "unmapped");
    // IDLE, BUSY and unselected transfers.
    ntx = 0;
    add_tx(A_SCRATCH, 1'b1, 32'h0, 3'd2, T_IDLE, 1'b1);
    add_tx(A_SCRATCH, 1'b1, 32'h0, 3'd2, T_BUSY, 1'b1);
    add_tx(A_SCRATCH, 1'b1, 32'h0, 3'd2, T_NONSEQ, 1'b0);
    add_tx(A_CTRL, 1'b1, 32'h0, 3'd2, T_SEQ, 1'b0);
    add_tx(32'h200, 1'b0, 32'h0, 3'd0, T_IDLE, 1'b1);
    add_rd(A_SCRATCH);
    add_rd(A_CTRL);
    run_and_check("idle");
    // Pipelined sequences.
    for (int k = 0; k < 40; k++) begin
      ntx = 0;
      for (int j = 0; j < 6; j++) begin
        int c;
        c = $urandom_range(0, 9);
        case (c)
          0: add_wr(A_SCRATCH, $urandom());
          1: add_rd(A_SCRATCH);
          2: add_rd(A_ID);
          3: add_rd(A_FAB_STATUS);
          4: add_rd(A_CNT0 + 4 * $urandom_range(0, NCNT - 1));
          5: add_wr(A_CTRL, {30'd0, 1'b0, 1'($urandom_range(0, 1))});
          6: add_rd(A_CTRL);
          7: add_tx(32'h300, 1'b0, 32'h0, 3'd2, T_NONSEQ, 1'b1);
          8: add_tx(A_SCRATCH, 1'b1, 32'h0, 3'd1, T_NONSEQ, 1'b1);
          default: add_tx(A_SCRATCH, 1'b0, 32'h0, 3'd2, T_IDLE, 1'b1);
        endcase
      end
      run_and_check("pipelined");
    end
    // Back to back: SCRATCH write then read, both orders of fabric and
    // core.
    ntx = 0;
    add_wr(A_SCRATCH, 32'h0BAD_F00D);
    add_rd(A_SCRATCH);
    add_wr(A_SCRATCH, 32'h600D_CAFE);
    add_rd(A_SCRATCH);
    add_rd(A_CTRL);
    add_rd(A_SCRATCH);
    add_wr(A_CTRL, 32'h1);
    add_rd(A_CTRL);
    add_rd(A_CTRL);
    run_and_check("back to back");
    // Events running, reads of every core register.
    ev_mode = 1;
    repeat (3) begin
      rd(A_STATUS, "regs events");
      rd(A_ERR_INFO, "regs events");
      rd(A_ERR_CMD, "regs events");
      for (int i = 0; i < NCNT; i++) begin
        rd(A_CNT0 + 4 * i, "regs events");
      end
    end
    ev_mode = 0;
  endtask

  // Counters with several events a cycle, clears, ERR_INFO.
  task automatic test_counters();
    logic [31:0] v;
    logic [31:0] v2;
    ev_mode = 2;
    repeat (200) @(posedge clk_core);
    for (int k = 0; k < 12; k++) begin
      for (int i = 0; i < NCNT; i++) begin
        rd(A_CNT0 + 4 * i, "counters");
      end
      rd(A_STATUS, "counters");
      rd(A_ERR_INFO, "counters");
      rd(A_ERR_CMD, "counters");
      // Clear with events in the same cycle.
      ev_on_clear = 1'b1;
      wr(A_CTRL, 32'h3, "clear");
      ev_on_clear = 1'b0;
      for (int i = 0; i < NCNT; i++) begin
        rd(A_CNT0 + 4 * i, "after clear");
      end
      // ERR_INFO: write 0 to bit 31 changes nothing; write 1 clears.
      wr(A_ERR_INFO, 32'h7FFF_FFFF, "err_info");
      rd(A_ERR_INFO, "err_info");
      mal_on_clear = (k % 2 == 0);
      wr(A_ERR_INFO, 32'h8000_0000, "err_info clear");
      mal_on_clear = 1'b0;
      rd(A_ERR_INFO, "err_info");
      rd(A_ERR_CMD, "err_info");
      repeat ($urandom_range(10, 300)) @(posedge clk_core);
    end
    // Quiet: exact values, twice the same.
    ev_mode = 0;
    repeat (5) @(posedge clk_core);
    for (int i = 0; i < NCNT; i++) begin
      rd_value(A_CNT0 + 4 * i, "quiet", v);
      rd_value(A_CNT0 + 4 * i, "quiet", v2);
      check(v === v2, "counter moved without events");
      check(v != 32'h0, $sformatf("counter %0d still 0 after the dense run", i));
    end
    // Clear and a malformed command in one cycle.
    wr(A_ERR_INFO, 32'h8000_0000, "err_info");
    rd(A_ERR_INFO, "err_info");
    check(clears_with_events > 0, "no cnt_clear met events in its cycle");
    check(err_clear_with_mal > 0, "no ERR_INFO clear met a malformed command in its cycle");
  endtask

  int n_offered_in_reset;

  // While the fabric registers are in reset, offers writes on every edge: to
  // SCRATCH and to ERR_INFO (clearing bit 31). None may be taken: SCRATCH
  // must read 0 afterwards, and a core access to ERR_INFO would fail the
  // check against the issued transfer. Stops on the edge where the fabric
  // registers leave reset, so that the transfer offered on that edge is
  // also one the slave must ignore.
  task automatic offer_in_fab_reset();
    int n;
    n = 0;
    while (fab_rst_n !== 1'b0) begin
      @(posedge clk_fab);
    end
    forever begin
      @(posedge clk_fab);
      #0.5;
      if (fab_rst_n === 1'b1) begin
        drive_idle();
        break;
      end
      hsel = 1'b1;
      htrans = T_NONSEQ;
      hsize = 3'd2;
      hwrite = 1'b1;
      haddr = (n % 2 == 0) ? {20'd0, A_SCRATCH} : {20'd0, A_ERR_INFO};
      hwdata = 32'hFFFF_FFFF;
      n++;
    end
    n_offered_in_reset += n;
  endtask

  int n_reset_error;
  int n_reset_okay;
  int n_write_landed;
  int n_write_lost;

  // Sweep of a reset over a core register access.
  //   which: 0 core, 1 fabric, 2 both.
  task automatic test_reset_sweep(input int which);
    logic [31:0] v;
    logic [31:0] old_val;
    logic [31:0] wval;
    bit is_write;
    int steps;
    ev_mode = 1;
    steps = 56;
    for (int k = 0; k < steps; k++) begin
      // Known CTRL value before the access.
      wr(A_CTRL, {31'd0, 1'(k % 2)}, "sweep setup");
      old_val = {31'd0, 1'(k % 2)};
      is_write = (which == 1) ? 1'b1 : (k % 3 != 0);
      wval = {31'd0, ~old_val[0]};
      ntx = 0;
      if (is_write) begin
        add_wr(A_CTRL, wval);
      end else begin
        add_rd(A_CTRL);
      end
      abort_bus = 1'b0;
      fork
        begin
          run_seq();
        end
        begin
          // Reset at offset k half clk_core cycles after the address phase.
          #(k * CORE_HALF);
          fork
            begin
              if (which != 1) begin
                core_reset_pulse(CORE_MIN, 1'b1);
              end
            end
            begin
              if (which != 0) begin
                abort_bus = 1'b1;
                fab_reset_pulse(FAB_MIN, 1'b1);
              end
            end
            begin
              if (which != 0) begin
                offer_in_fab_reset();
              end
            end
          join
        end
      join
      abort_bus = 1'b0;
      // The access's outcome.
      if (which == 0) begin
        check(r_done[0], "access did not end under a core reset");
        if (r_saw_cir[0]) begin
          check(r_resp[0], "access waiting when the fabric saw the core reset did not end with ERROR");
        end
        if (r_done[0] && r_resp[0]) begin
          n_reset_error++;
        end else if (r_done[0]) begin
          n_reset_okay++;
        end
        if (r_done[0] && !r_resp[0] && !is_write) begin
          check(r_rdata[0] === old_val, $sformatf("read during core reset returned %h, expected %h", r_rdata[0], old_val));
        end
        if (r_done[0] && r_resp[0]) begin
          check(r_waits[0] >= 1, "ERROR without its first cycle");
        end
      end
      // During the core reset (still on for the fabric): core registers get
      // ERROR, fabric registers answer.
      if (which == 0 && core_in_reset_fab) begin
        ntx = 0;
        add_rd(A_CTRL);
        add_wr(A_SCRATCH, k);
        add_rd(A_SCRATCH);
        add_rd(A_FAB_STATUS);
        run_seq();
        for (int i = 0; i < ntx; i++) begin
          check_tx(i, "during core reset");
        end
        ntx = 0;
      end
      // First cycle after the resets end: a core access.
      to_first_cycle_after_resets();
      if (which != 0) begin
        m_scratch = 32'h0;
      end
      ntx = 0;
      add_rd(A_CTRL);
      add_rd(A_SCRATCH);
      run_seq();
      for (int i = 0; i < ntx; i++) begin
        check_tx(i, "first cycle after reset");
      end
      ntx = 0;
      if (which == 1) begin
        if (r_rdata[0] === wval) begin
          n_write_landed++;
        end else begin
          n_write_lost++;
        end
        // The written register holds the old or the new value.
        check(r_rdata[0] === old_val || r_rdata[0] === wval, $sformatf("CTRL %h after a fabric reset, neither %h nor %h", r_rdata[0], old_val, wval));
      end else begin
        check(r_rdata[0] === 32'h1, "CTRL not at its reset value after a core reset");
      end
      // All counters as the model has them.
      for (int i = 0; i < NCNT; i++) begin
        rd(A_CNT0 + 4 * i, "after reset");
      end
      rd(A_ERR_INFO, "after reset");
    end
    ev_mode = 0;
    if (which == 0) begin
      $display("core reset sweep: %0d accesses ended with ERROR, %0d with OKAY", n_reset_error, n_reset_okay);
      check(n_reset_error > 0 && n_reset_okay > 0, "the sweep did not reach both outcomes");
    end
    if (which == 1) begin
      $display("fabric reset sweep: %0d abandoned writes took effect, %0d did not; %0d transfers offered in reset", n_write_landed, n_write_lost, n_offered_in_reset);
      check(n_offered_in_reset > 0, "no transfer was offered in fabric reset");
      check(n_write_landed > 0 && n_write_lost > 0, "the sweep did not reach both outcomes");
    end
  endtask

  initial begin
    int seed;
    errors = 0;
    checks = 0;
    ntx = 0;
    abort_bus = 1'b0;
    ev_mode = 0;
    mal_on_clear = 1'b0;
    ev_on_clear = 1'b0;
    model_live = 1'b0;
    core_armed = 1'b0;
    n_offered_in_reset = 0;
    n_reset_error = 0;
    n_reset_okay = 0;
    n_write_landed = 0;
    n_write_lost = 0;
    acc_count = 0;
    clears_seen = 0;
    clears_with_events = 0;
    err_clear_with_mal = 0;
    iss_valid = 1'b0;
    m_scratch = 32'h0;
    m_ans = 32'h0;
    m_ans_err = 1'b0;
    core_waits_min = 1000;
    core_waits_max = 0;
    min_core_pulse = 1'b0;
    min_fab_pulse = 1'b0;
    worst_core_clear_cycles = 0.0;
    worst_fab_clear_cycles = 0.0;
    core_req_low_t = -1.0;
    fab_core_idle_t = -1.0;
    prev_rdy = 1'b1;
    prev_rsp = 1'b0;
    st_busy = 1'b0;
    st_held = 1'b0;
    st_table_full = 1'b0;
    if ($value$plusargs("core_min=%d", CORE_MIN)) begin
      $display("rst_core_n length set to %0d clk_core cycles", CORE_MIN);
    end
    if ($value$plusargs("fab_min=%d", FAB_MIN)) begin
      $display("rst_fab_n length set to %0d clk_fab cycles", FAB_MIN);
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "regs";
    end
    drive_idle();
    hwdata = 32'h0;
    // Power-up: both resets at their minimum lengths from the registers'
    // random start.
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    repeat (3) @(posedge clk_fab);
    fork
      core_reset_pulse(CORE_MIN, 1'b0);
      fab_reset_pulse(FAB_MIN, 1'b0);
    join
    to_first_cycle_after_resets();
    case (test)
      "regs": test_regs();
      "counters": test_counters();
      "core_reset": test_reset_sweep(0);
      "fab_reset": test_reset_sweep(1);
      "both_reset": test_reset_sweep(2);
      default: fail($sformatf("unknown test %s", test));
    endcase
    repeat (4) @(posedge clk_fab);
    if (core_waits_max > 0) begin
      $display("FIGURE ahb_core_wait_states_min %0d", core_waits_min);
      $display("FIGURE ahb_core_wait_states_max %0d", core_waits_max);
    end
    if (worst_core_clear_cycles > 0.0) begin
      $display("FIGURE core_reset_fabric_request_low_clk_core_cycles %0.1f (minimum length %0d)", worst_core_clear_cycles, CORE_MIN);
    end
    if (worst_fab_clear_cycles > 0.0) begin
      $display("FIGURE fab_reset_core_side_idle_clk_fab_cycles %0.1f (minimum length %0d)", worst_fab_clear_cycles, FAB_MIN);
    end
    $display("mdaq_ahb_tb %s: %0d checks, %0d errors, %0d core accesses", test, checks, errors, acc_count);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog.
  initial begin
    #(400000000.0);
    $error("watchdog: run did not end");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
