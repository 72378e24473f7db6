// Unit bench of mdaq_cmd_in.
//
// The bench offers commands on cmd_ (valid held until the transfer), plays
// stage C2 (c2_adv at random while c2_valid is 1) and toggles cfg_cmd_enable
// in one phase. A decoder written here from doc/interface.rst, sections 2,
// 3.1 and 3.2, predicts for every command taken: the class and code (the
// first rule of the table that applies), lo, hi and the four copies of each,
// the run length R = ceil((off + min(vl, N_EL)*EB) / 16), the queue and the
// decoded sew. Checks:
//   - commands reach C2 in the order taken, none lost or repeated;
//   - every field at C2 equals the prediction (range and R for every
//     command that is not no-length);
//   - a malformed command leaving C2 raises evt_malformed with its code and
//     bits [31:0]; a legal one does not;
//   - evt_cmd pulses once for each command taken, one cycle later;
//   - cmd_ready is 0 in reset (from the cycle after the first reset edge)
//     and in the cycle after cfg_cmd_enable was 0;
//   - with C2 never stalled, a command is in C2 two cycles after it is taken.
// Directed commands cover each code, the order of the rules, vl = 256 and
// 257, N_EL boundaries and a range ending on 0xFFFF_FFFF_FFFF.
//
// +fault=1 compares c2_hi copy 3 with one added; the run must then fail.
module mdaq_cmd_in_tb;

  localparam int AW = 48;
  localparam int RW = mdaq_pkg::RUN_W;
  localparam int N_EL = mdaq_pkg::N_EL;
  localparam int NMAX = 8000;

  logic          clk;
  logic          rst_n;
  logic          cfg_cmd_enable;
  logic          cmd_valid;
  logic          cmd_ready;
  logic [127:0]  cmd_data;
  logic          c2_adv;
  logic          c2_valid;
  logic          c2_legal;
  logic          c2_null;
  logic          c2_nolen;
  logic          c2_store;
  logic [1:0]    c2_queue;
  logic [1:0]    c2_eew;
  logic [1:0]    c2_sew;
  logic          c2_sext;
  logic [8:0]    c2_vl;
  logic [RW-1:0] c2_rows;
  logic [4*AW-1:0] c2_lo;
  logic [4*AW-1:0] c2_hi;
  logic          evt_cmd;
  logic          evt_malformed;
  logic [3:0]    mal_code;
  logic [31:0]   mal_cmd;
  logic          busy;

  mdaq_cmd_in u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .evt_cmd        (evt_cmd),
    .evt_malformed  (evt_malformed),
    .mal_code       (mal_code),
    .mal_cmd        (mal_cmd),
    .busy           (busy)
  );

  // ---------------------------------------------------------------- model

  // Decodes a command: code (0 legal), lo, hi, rows, queue, decoded sew.
  task automatic decode(input logic [127:0] d, output int code, output logic [AW-1:0] lo,
                        output logic [AW-1:0] hi, output int rows, output logic [1:0] queue,
                        output logic [1:0] sew_dec);
    int kind;
    int stream;
    int eew;
    int sew;
    int sext;
    int vl;
    int eb;
    int cnt0;
    logic [AW:0] endx;
    kind = d[0];
    stream = d[1];
    eew = d[3:2];
    sew = d[5:4];
    sext = d[6];
    vl = d[15:7];
    lo = d[63:16];
    eb = 1 << eew;
    endx = {1'b0, lo} + 49'(vl * eb) - 49'd1;
    hi = endx[AW-1:0];
    if (vl == 0) begin
      code = 1;
    end else if (vl > 256) begin
      code = 2;
    end else if (d[127:64] != 0) begin
      code = 3;
    end else if ((kind == 1) && ((stream != 0) || (sew != 0) || (sext != 0))) begin
      code = 4;
    end else if ((kind == 0) && (sew < eew)) begin
      code = 5;
    end else if ((lo % eb) != 0) begin
      code = 6;
    end else if (endx[AW] == 1'b1) begin
      code = 7;
    end else begin
      code = 0;
    end
    cnt0 = (vl < N_EL) ? vl : N_EL;
    rows = ((lo % 16) + cnt0 * eb + 15) / 16;
    queue = (kind == 1) ? 2'd2 : 2'(stream);
    sew_dec = (code == 5) ? 2'(eew) : 2'(sew);
  endtask

  logic [127:0] taken_q [$];
  int           taken_cycle [$];
  logic [127:0] c_data [NMAX];
  int           n_cmd;
  int           next_cmd;
  int           errors;
  int           cycle;
  int           fault;
  int           no_stall;
  int           toggle_enable;
  int           n_taken;
  int           n_evt_cmd;
  int           n_decided;
  bit           take_prev;
  bit           enable_prev;
  int           cov_code [8];
  int           cov_latency2;
  int           ns_start;

  task automatic fail(input string msg);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, msg);
    end
  endtask

  function automatic logic [127:0] make_cmd(input int kind, input int stream, input int eew,
                                            input int sew, input int sext, input int vl,
                                            input logic [AW-1:0] base);
    logic [127:0] d;
    d = '0;
    d[0] = 1'(kind);
    d[1] = 1'(stream);
    d[3:2] = 2'(eew);
    d[5:4] = 2'(sew);
    d[6] = 1'(sext);
    d[15:7] = 9'(vl);
    d[63:16] = base;
    return d;
  endfunction

  task automatic add(input logic [127:0] d);
    c_data[n_cmd] = d;
    n_cmd++;
  endtask

  task automatic build_directed();
    logic [127:0] d;
    // Each code, and the order of the rules.
    add(make_cmd(0, 0, 3, 3, 0, 0, 48'h1000));
    add(make_cmd(0, 0, 3, 3, 0, 257, 48'h1000));
    add(make_cmd(0, 0, 3, 3, 0, 511, 48'h1000));
    d = make_cmd(0, 0, 3, 3, 0, 0, 48'h1000);
    d[127] = 1'b1;
    add(d);
    d = make_cmd(0, 1, 2, 3, 1, 16, 48'h1000);
    d[64] = 1'b1;
    add(d);
    add(make_cmd(1, 1, 2, 0, 0, 16, 48'h1000));
    add(make_cmd(1, 0, 2, 1, 0, 16, 48'h1000));
    add(make_cmd(1, 0, 2, 0, 1, 16, 48'h1001));
    add(make_cmd(0, 0, 3, 2, 0, 16, 48'h1001));
    add(make_cmd(0, 1, 1, 1, 1, 16, 48'h1001));
    add(make_cmd(0, 0, 2, 2, 0, 16, 48'h1002));
    add(make_cmd(1, 0, 3, 0, 0, 256, 48'hFFFF_FFFF_F800));
    add(make_cmd(1, 0, 3, 0, 0, 256, 48'hFFFF_FFFF_F808));
    add(make_cmd(0, 0, 0, 0, 0, 1, 48'hFFFF_FFFF_FFFF));
    add(make_cmd(0, 0, 0, 0, 0, 2, 48'hFFFF_FFFF_FFFF));
    add(make_cmd(0, 1, 0, 3, 1, 256, 48'h0));
    // N_EL boundaries and offsets.
    add(make_cmd(0, 0, 3, 3, 0, N_EL, 48'h2000));
    add(make_cmd(0, 0, 3, 3, 0, N_EL, 48'h2008));
    add(make_cmd(0, 0, 3, 3, 0, N_EL + 1, 48'h2008));
    add(make_cmd(0, 0, 0, 0, 0, N_EL - 1, 48'h200F));
    add(make_cmd(0, 1, 1, 2, 1, 256, 48'h200E));
    add(make_cmd(1, 0, 2, 0, 0, 255, 48'h200C));
  endtask

  task automatic build_random(input int count);
    logic [127:0] d;
    logic [AW-1:0] base;
    int eew;
    int r;
    for (int i = 0; i < count; i++) begin
      eew = $urandom_range(0, 3);
      r = $urandom_range(0, 9);
      if (r == 0) begin
        base = 48'hFFFF_FFFF_FFFF - 48'($urandom_range(0, 4095));
      end else begin
        base = {16'($urandom), 32'($urandom)};
      end
      if ($urandom_range(0, 3) != 0) begin
        base = base & ~48'((1 << eew) - 1);
      end
      d = make_cmd($urandom_range(0, 1), ($urandom_range(0, 4) == 0) ? 1 : $urandom_range(0, 1),
                   eew, $urandom_range(0, 3), $urandom_range(0, 1),
                   ($urandom_range(0, 19) == 0) ? $urandom_range(0, 511) : $urandom_range(1, 256), base);
      if (d[0] == 1'b1) begin
        if ($urandom_range(0, 3) != 0) begin
          d[1] = 1'b0;
          d[5:4] = 2'd0;
          d[6] = 1'b0;
        end
      end
      if ($urandom_range(0, 29) == 0) begin
        d[64 + $urandom_range(0, 63)] = 1'b1;
      end
      add(d);
    end
  endtask

  // ---------------------------------------------------------------- checks

  always #1 clk = ~clk;

  always @(posedge clk) begin
    int code;
    logic [AW-1:0] lo;
    logic [AW-1:0] hi;
    int rows;
    logic [1:0] queue;
    logic [1:0] sew_dec;
    logic [127:0] d;
    int t_taken;
    logic [AW-1:0] hi_seen;
    cycle++;
    if (!rst_n) begin
      // The reset is synchronous: from the second edge of reset on.
      if ((cycle > 1) && (cmd_ready !== 1'b0)) begin
        fail("cmd_ready is 1 in reset");
      end
    end else begin
      // cmd_ready after an enable of 0.
      if (!enable_prev && (cmd_ready !== 1'b0)) begin
        fail("cmd_ready is 1 in the cycle after cfg_cmd_enable was 0");
      end
      if (evt_cmd !== take_prev) begin
        fail("evt_cmd does not follow the transfer of the cycle before");
      end
      if (evt_cmd === 1'b1) begin
        n_evt_cmd++;
      end
      take_prev = cmd_valid && cmd_ready;
      enable_prev = cfg_cmd_enable;

      // The command leaving C2.
      if (c2_adv) begin
        if (taken_q.size() == 0) begin
          fail("a command leaves C2 that was never taken");
        end else begin
          d = taken_q.pop_front();
          t_taken = taken_cycle.pop_front();
          n_decided++;
          decode(d, code, lo, hi, rows, queue, sew_dec);
          cov_code[code]++;
          if (no_stall && (t_taken > ns_start + 2) && (cycle - t_taken == 2)) begin
            cov_latency2++;
          end else if (no_stall && (t_taken > ns_start + 2)) begin
            fail($sformatf("command taken in cycle %0d is in C2 in cycle %0d, not 2 later", t_taken, cycle));
          end
          if ((c2_legal !== (code == 0)) || (c2_nolen !== ((code == 1) || (code == 2)))
              || (c2_null !== (code >= 3))) begin
            fail($sformatf("class of command %h: legal %b null %b nolen %b, code %0d",
                           d[63:0], c2_legal, c2_null, c2_nolen, code));
          end
          if ((c2_store !== d[0]) || (c2_queue !== queue) || (c2_eew !== d[3:2])
              || (c2_sew !== sew_dec) || (c2_sext !== d[6]) || (c2_vl !== d[15:7])) begin
            fail($sformatf("fields of command %h differ", d[63:0]));
          end
          if ((code != 1) && (code != 2)) begin
            for (int g = 0; g < 4; g++) begin
              hi_seen = c2_hi[g*AW +: AW];
              if ((fault == 1) && (g == 3)) begin
                hi_seen = hi_seen + 1;
              end
              if ((c2_lo[g*AW +: AW] !== lo) || (hi_seen !== hi)) begin
                fail($sformatf("range copy %0d of command %h: %h..%h, expected %h..%h", g, d[63:0],
                               c2_lo[g*AW +: AW], hi_seen, lo, hi));
              end
            end
            if (c2_rows !== RW'(rows)) begin
              fail($sformatf("R of command %h is %0d, expected %0d", d[63:0], c2_rows, rows));
            end
          end
          if (evt_malformed !== (code != 0)) begin
            fail("evt_malformed differs from the class");
          end
          if ((code != 0) && ((mal_code !== 4'(code)) || (mal_cmd !== d[31:0]))) begin
            fail($sformatf("malformed record: code %0d cmd %h, expected %0d %h", mal_code, mal_cmd,
                           code, d[31:0]));
          end
        end
      end else if (evt_malformed !== 1'b0) begin
        fail("evt_malformed without a command leaving C2");
      end

      // The transfer on cmd_.
      if (cmd_valid && cmd_ready) begin
        taken_q.push_back(cmd_data);
        taken_cycle.push_back(cycle);
        n_taken++;
        next_cmd++;
      end
    end

    // New inputs.
    if (rst_n) begin
      if (cmd_valid && cmd_ready) begin
        cmd_valid <= 1'b0;
      end
      if ((!cmd_valid || cmd_ready) && (next_cmd < n_cmd) && ($urandom_range(0, 3) != 0)) begin
        cmd_valid <= 1'b1;
        cmd_data <= c_data[next_cmd];
      end
      if (toggle_enable && ($urandom_range(0, 9) == 0)) begin
        cfg_cmd_enable <= ~cfg_cmd_enable;
      end
    end
  end

  // C2 advances at random, or always in the phase without stalls.
  logic stall_draw;

  always_comb begin
    c2_adv = c2_valid && (no_stall || stall_draw);
  end

  always @(posedge clk) begin
    stall_draw <= $urandom_range(0, 2) != 0;
  end

  task automatic run_until_done(input int limit);
    int t;
    t = 0;
    while (((next_cmd < n_cmd) || (taken_q.size() != 0)) && (t < limit)) begin
      @(posedge clk);
      t++;
    end
    if (t >= limit) begin
      fail("commands left undecided");
    end
  endtask

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    cfg_cmd_enable = 1'b1;
    cmd_valid = 1'b0;
    cmd_data = '0;
    errors = 0;
    cycle = 0;
    n_cmd = 0;
    next_cmd = 0;
    no_stall = 0;
    toggle_enable = 0;
    take_prev = 1'b0;
    enable_prev = 1'b1;
    if (!$value$plusargs("fault=%d", fault)) begin
      fault = 0;
    end
    build_directed();
    build_random(3000);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    // Directed and the first random part with stalls.
    while (next_cmd < 1500) begin
      @(posedge clk);
    end
    // No stalls: the latency of C0 and C1.
    no_stall = 1;
    ns_start = cycle;
    while (next_cmd < 2500) begin
      @(posedge clk);
    end
    no_stall = 0;
    // cfg_cmd_enable toggles.
    toggle_enable = 1;
    while (next_cmd < n_cmd - 1) begin
      @(posedge clk);
    end
    toggle_enable = 0;
    cfg_cmd_enable <= 1'b1;
    run_until_done(20000);
    repeat (3) @(posedge clk);

    $display("cmd_in: %0d commands taken, %0d decided, %0d evt_cmd pulses", n_taken, n_decided, n_evt_cmd);
    $display("covered: codes 0..7 %0d %0d %0d %0d %0d %0d %0d %0d, two-cycle latency %0d",
             cov_code[0], cov_code[1], cov_code[2], cov_code[3], cov_code[4], cov_code[5],
             cov_code[6], cov_code[7], cov_latency2);
    if ((n_taken != n_cmd) || (n_decided != n_cmd) || (n_evt_cmd != n_cmd)) begin
      fail("counts of commands differ");
    end
    for (int c = 0; c < 8; c++) begin
      if (cov_code[c] == 0) begin
        fail($sformatf("no command of code %0d", c));
      end
    end
    if (cov_latency2 < 100) begin
      fail("too few commands timed without stalls");
    end
    if (errors == 0) begin
      $display("TEST PASS mdaq_cmd_in_tb");
    end else begin
      $display("TEST FAIL mdaq_cmd_in_tb: %0d errors", errors);
      $error("mdaq_cmd_in_tb failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("TEST FAIL mdaq_cmd_in_tb: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
