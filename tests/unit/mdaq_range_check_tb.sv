// Unit bench of mdaq_range_check.
//
// The bench plays the C1 result register of mdaq_cmd_in (it presents decoded
// commands on c2_* and moves on when c2_adv is 1) and mdaq_issue (a
// two-entry queue behind dq_push, at most 16 outstanding descriptors per
// queue, and the completed counts done_*). A reference model of the range
// table predicts, every cycle, c2_adv, held, table_full and dq_push, and the
// decision of every command from doc/interface.rst, section 4:
//   - a legal load overlaps an older legal store that has not completed;
//   - a legal store overlaps an older legal load or store that has not
//     completed;
//   - ranges are inclusive: [lo, hi] and [hi+1, x] do not overlap;
//   - a store decided in cycle t is seen by the command decided in t+1;
//   - a held command is released two cycles after the cycle in which done_*
//     first shows the last operation that it overlapped as completed (the
//     pending test is registered), and not before;
//   - null and no-length commands are never held and never take an entry;
//     no-length commands are not passed on;
//   - commands leave in order with their fields unchanged, but a null
//     command's run length, which becomes 0;
//   - the table is full when 32 legal operations are pending, and then no
//     command advances.
// Completion counts wrap modulo 64 many times over the run.
//
// Sections: directed cases (visibility, touching ranges, the top of the
// address space, load/load, store/load, a full table), then random traffic.
// Each case that the bench counts as covered must have happened at least
// once, or the run fails.
//
// +fault=G adds 1 to lo of the range copy of group G (G = 0 to 3). The run
// must then fail; tests/unit/run_top_units.sh checks that it does.
module mdaq_range_check_tb;

  localparam int AW = 48;
  localparam int NMAX = 20000;
  localparam int RW = mdaq_pkg::RUN_W;

  logic clk;
  logic rst_n;

  // DUT ports.
  logic                c2_valid;
  logic                c2_legal;
  logic                c2_null;
  logic                c2_nolen;
  logic                c2_store;
  logic [1:0]          c2_queue;
  logic [1:0]          c2_eew;
  logic [1:0]          c2_sew;
  logic                c2_sext;
  logic [8:0]          c2_vl;
  logic [RW-1:0]       c2_rows;
  logic [4*AW-1:0]     c2_lo;
  logic [4*AW-1:0]     c2_hi;
  logic                c2_adv;
  logic                c2_stall;
  logic [5:0]          done_ldq0;
  logic [5:0]          done_ldq1;
  logic [5:0]          done_sdq;
  logic                dq_room;
  logic                dq_push;
  logic                dq_store;
  logic                dq_null;
  logic [1:0]          dq_queue;
  logic [1:0]          dq_eew;
  logic [1:0]          dq_sew;
  logic                dq_sext;
  logic [8:0]          dq_vl;
  logic [RW-1:0]       dq_rows;
  logic [AW-1:0]       dq_base;
  logic                held;
  logic                table_full;
  logic                busy;

  mdaq_range_check u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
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
    .held       (held),
    .table_full (table_full),
    .busy       (busy)
  );

  // ---------------------------------------------------------------- commands

  // Class: 0 legal, 1 null, 2 no-length.
  int          n_cmd;
  int          c_class [NMAX];
  bit          c_store [NMAX];
  bit [1:0]    c_queue [NMAX];
  bit [1:0]    c_eew [NMAX];
  bit [1:0]    c_sew [NMAX];
  bit          c_sext [NMAX];
  bit [8:0]    c_vl [NMAX];
  bit [RW-1:0] c_rows [NMAX];
  bit [AW-1:0] c_lo [NMAX];
  bit [AW-1:0] c_hi [NMAX];
  // Gap in cycles before the command is presented.
  int          c_gap [NMAX];
  // Filled in by the model.
  int          c_idx [NMAX];
  int          c_dec_cycle [NMAX];

  int          fault_group;
  int          errors;
  int          cycle;

  task automatic fail(input string msg);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, msg);
    end
  endtask

  // Adds a command. kind: 0 load, 1 store.
  task automatic add_cmd(input int cls, input bit store, input bit [1:0] queue,
                         input bit [AW-1:0] lo, input bit [AW-1:0] len, input int gap);
    int i;
    i = n_cmd;
    n_cmd++;
    c_class[i] = cls;
    c_store[i] = store;
    c_queue[i] = store ? mdaq_pkg::Q_SDQ : queue;
    c_eew[i] = 2'($urandom_range(0, 3));
    c_sew[i] = 2'($urandom_range(0, 3));
    c_sext[i] = 1'($urandom_range(0, 1));
    c_vl[i] = 9'($urandom_range(1, 256));
    c_rows[i] = RW'($urandom_range(1, 17));
    c_lo[i] = lo;
    c_hi[i] = lo + len - 1;
    c_gap[i] = gap;
  endtask

  // ---------------------------------------------------------------- model

  // Per queue: descriptors decided, issued and completed (absolute counts).
  int          m_seq [3];
  int          m_issued [3];
  int          m_done [3];
  int          m_dprev [3];
  // Legal operations that hold a table entry (ids), oldest first.
  int          m_entries [$];
  // Decision register.
  bit          m_dec_occ;
  int          m_dec_id;
  bit          m_dec_held;
  int          m_dec_ov [$];
  // The issue queue behind dq_push.
  int          m_iq [$];
  bit          m_full;
  // The command presented, and the gap before the next.
  int          cur;
  int          gap_left;
  // Completion control: 0 stopped, else the percentage per cycle.
  int          done_rate;
  int          room_rate;

  // Coverage counts.
  int          cov_held;
  int          cov_visible;
  int          cov_touch_clear;
  int          cov_touch_hit;
  int          cov_top;
  int          cov_full;
  int          cov_ll;
  int          cov_store_after_load;
  int          cov_null;
  int          cov_nolen;
  int          cov_wrap;
  int          cov_release;
  int          cov_deep;
  int          deep_n [8] = '{1, 8, 9, 16, 17, 24, 25, 31};

  // The DUT registers the pending test: in the cycle that ends at an edge it
  // uses the completed counts of the cycle before.
  function automatic bit pending(input int id);
    return c_idx[id] >= m_dprev[c_queue[id]];
  endfunction

  function automatic bit overlaps(input int a, input int b);
    bit kinds;
    kinds = c_store[a] | c_store[b];
    return kinds && (c_lo[a] <= c_hi[b]) && (c_lo[b] <= c_hi[a]);
  endfunction

  // Drives c2_* from the command presented (non-blocking, so that the DUT
  // sees the new values only after the edge).
  task automatic present();
    bit [AW-1:0] lo_g;
    bit [AW-1:0] hi_g;
    if ((cur < n_cmd) && (gap_left == 0)) begin
      c2_valid <= 1'b1;
      c2_legal <= c_class[cur] == 0;
      c2_null <= c_class[cur] == 1;
      c2_nolen <= c_class[cur] == 2;
      c2_store <= c_store[cur];
      c2_queue <= c_queue[cur];
      c2_eew <= c_eew[cur];
      c2_sew <= c_sew[cur];
      c2_sext <= c_sext[cur];
      c2_vl <= c_vl[cur];
      c2_rows <= c_rows[cur];
      for (int g = 0; g < 4; g++) begin
        lo_g = c_lo[cur];
        hi_g = c_hi[cur];
        if (g == fault_group) begin
          lo_g = lo_g + 1;
        end
        c2_lo[g*AW +: AW] <= lo_g;
        c2_hi[g*AW +: AW] <= hi_g;
      end
    end else begin
      c2_valid <= 1'b0;
      c2_legal <= 1'bx;
      c2_null <= 1'bx;
      c2_nolen <= 1'bx;
      c2_store <= 1'bx;
      c2_queue <= 2'bxx;
      c2_lo <= 'x;
      c2_hi <= 'x;
    end
  endtask

  // One clock edge of the model. Called at each rising edge, before the
  // bench drives new inputs, with the inputs and outputs of the cycle that
  // ends at this edge.
  task automatic step();
    bit exp_adv;
    bit exp_push;
    int id;
    int cnt;
    bit any;
    bit was_held;

    // Outputs of this cycle against the model.
    exp_push = m_dec_occ && !m_dec_held && dq_room;
    exp_adv = c2_valid && !m_full && (!m_dec_occ || exp_push);
    if (table_full !== m_full) begin
      fail($sformatf("table_full %b, model %b", table_full, m_full));
    end
    if (held !== (m_dec_occ && m_dec_held)) begin
      fail($sformatf("held %b, model %b (id %0d)", held, m_dec_occ && m_dec_held, m_dec_id));
    end
    if (dq_push !== exp_push) begin
      fail($sformatf("dq_push %b, model %b", dq_push, exp_push));
    end
    if (c2_adv !== exp_adv) begin
      fail($sformatf("c2_adv %b, model %b", c2_adv, exp_adv));
    end
    if (c2_stall !== (m_full || (m_dec_occ && !exp_push))) begin
      fail("c2_stall differs from the model");
    end
    if (m_full) begin
      cov_full++;
    end

    // The decision register's command leaves.
    if (exp_push) begin
      id = m_dec_id;
      if ((dq_store !== c_store[id]) || (dq_null !== (c_class[id] == 1))
          || (dq_queue !== c_queue[id]) || (dq_eew !== c_eew[id])
          || (dq_sew !== c_sew[id]) || (dq_sext !== c_sext[id])
          || (dq_vl !== c_vl[id]) || (dq_rows !== ((c_class[id] == 1) ? '0 : c_rows[id]))
          || (dq_base !== c_lo[id])) begin
        fail($sformatf("fields of command %0d differ at dq_push", id));
      end
      m_iq.push_back(id);
      m_dec_occ = 1'b0;
    end else if (m_dec_occ && m_dec_held) begin
      // Held: released at this edge if every overlapped operation has
      // completed by the counts of this cycle.
      any = 1'b0;
      foreach (m_dec_ov[k]) begin
        if (pending(m_dec_ov[k])) begin
          any = 1'b1;
        end
      end
      if (!any) begin
        m_dec_held = 1'b0;
        cov_release++;
      end
    end

    // The command in C2 is decided at this edge.
    if (exp_adv) begin
      id = cur;
      c_dec_cycle[id] = cycle;
      if (c_class[id] == 2) begin
        cov_nolen++;
      end else begin
        c_idx[id] = m_seq[c_queue[id]];
        m_seq[c_queue[id]]++;
        if (c_class[id] == 1) begin
          cov_null++;
        end
        m_dec_ov.delete();
        if (c_class[id] == 0) begin
          foreach (m_entries[k]) begin
            if (pending(m_entries[k]) && overlaps(id, m_entries[k])) begin
              m_dec_ov.push_back(m_entries[k]);
              if (c_dec_cycle[m_entries[k]] == cycle - 1) begin
                cov_visible++;
              end
              if (!c_store[m_entries[k]]) begin
                cov_store_after_load++;
              end
              if (c_hi[id] == 48'hFFFF_FFFF_FFFF) begin
                cov_top++;
              end
              if ((c_lo[id] == c_hi[m_entries[k]]) || (c_hi[id] == c_lo[m_entries[k]])) begin
                cov_touch_hit++;
              end
            end else if (pending(m_entries[k])) begin
              if ((c_lo[id] == c_hi[m_entries[k]] + 1) || (c_hi[id] + 1 == c_lo[m_entries[k]])) begin
                cov_touch_clear++;
              end
              if (!c_store[id] && !c_store[m_entries[k]] && (c_lo[id] <= c_hi[m_entries[k]])
                  && (c_lo[m_entries[k]] <= c_hi[id])) begin
                cov_ll++;
              end
            end
          end
          m_entries.push_back(id);
        end
        m_dec_occ = 1'b1;
        m_dec_id = id;
        m_dec_held = m_dec_ov.size() != 0;
        if (m_dec_held) begin
          cov_held++;
        end
      end
      cur++;
      gap_left = (cur < n_cmd) ? c_gap[cur] : 0;
    end else if ((cur < n_cmd) && (gap_left > 0)) begin
      gap_left--;
    end

    // Entries of completed operations are freed; the table is full in the
    // next cycle if 32 remain.
    cnt = 0;
    for (int k = m_entries.size() - 1; k >= 0; k--) begin
      if (!pending(m_entries[k])) begin
        m_entries.delete(k);
      end else begin
        cnt++;
      end
    end
    if (cnt > 32) begin
      fail($sformatf("model holds %0d pending legal operations", cnt));
    end
    m_full = cnt == 32;

    // The issue side: the head of the queue issues when its queue has fewer
    // than 16 descriptors outstanding.
    if (m_iq.size() != 0) begin
      id = m_iq[0];
      if ((m_issued[c_queue[id]] - m_done[c_queue[id]] < 16) && ($urandom_range(0, 99) < 80)) begin
        if (c_idx[id] != m_issued[c_queue[id]]) begin
          fail($sformatf("command %0d issues out of order", id));
        end
        m_issued[c_queue[id]]++;
        void'(m_iq.pop_front());
      end
    end

    // Completions: each queue may complete up to three descriptors at once.
    for (int q = 0; q < 3; q++) begin
      m_dprev[q] = m_done[q];
      if ((done_rate > 0) && ($urandom_range(0, 99) < done_rate)) begin
        m_done[q] = m_done[q] + $urandom_range(1, 3);
        if (m_done[q] > m_issued[q]) begin
          m_done[q] = m_issued[q];
        end
      end
    end
  endtask

  // ---------------------------------------------------------------- stimulus

  task automatic build_directed();
    bit [AW-1:0] top;
    top = 48'hFFFF_FFFF_FFFF;
    // One-cycle visibility: a store, then at once an overlapping load.
    add_cmd(0, 1, 0, 48'h1000, 64, 4);
    add_cmd(0, 0, 0, 48'h1030, 16, 0);
    // A store, then at once an overlapping store.
    add_cmd(0, 1, 0, 48'h2000, 32, 10);
    add_cmd(0, 1, 0, 48'h201F, 1, 0);
    // Touching ranges: no overlap, then one byte of overlap.
    add_cmd(0, 1, 0, 48'h3000, 16, 10);
    add_cmd(0, 0, 1, 48'h3010, 16, 0);
    add_cmd(0, 0, 1, 48'h2FF0, 16, 0);
    add_cmd(0, 0, 0, 48'h300F, 1, 0);
    add_cmd(0, 0, 1, 48'h2FF1, 16, 0);
    // The top of the address space.
    add_cmd(0, 1, 0, top - 15, 16, 10);
    add_cmd(0, 0, 0, top, 1, 0);
    add_cmd(0, 0, 1, top - 31, 16, 0);
    // Ranges that differ only in the top address bits.
    add_cmd(0, 1, 0, 48'h8000_0000_1000, 64, 10);
    add_cmd(0, 0, 0, 48'h0000_0000_1000, 64, 0);
    add_cmd(0, 0, 1, 48'h8000_0000_1020, 8, 0);
    // Loads do not hold loads; a store after an overlapping load is held.
    add_cmd(0, 0, 0, 48'h5000, 256, 10);
    add_cmd(0, 0, 1, 48'h5080, 256, 0);
    add_cmd(0, 1, 0, 48'h50F0, 16, 0);
    // Null and no-length commands are never held.
    add_cmd(0, 1, 0, 48'h6000, 64, 10);
    add_cmd(1, 0, 0, 48'h6000, 64, 0);
    add_cmd(2, 0, 1, 48'h6000, 64, 0);
    add_cmd(1, 1, 0, 48'h6000, 64, 0);
    add_cmd(0, 0, 0, 48'h6010, 8, 0);
  endtask

  // Loads in disjoint ranges, enough to fill the table while completions
  // are stopped.
  task automatic build_fill(input int count);
    for (int i = 0; i < count; i++) begin
      add_cmd(0, 0, 2'(i % 2), 48'h10_0000 + 48'(i) * 48'h100, 64, 0);
    end
  endtask

  // A deep table: with the table empty and completions stopped, n loads take
  // entries 0 to n-1 in order; then a store touches the last load by one
  // byte, at its high end (v = 0) or its low end (v = 1), in the entry of
  // every group of eight.
  task automatic build_deep(input int n, input int v);
    bit [AW-1:0] lo;
    for (int i = 0; i < n; i++) begin
      add_cmd(0, 0, 2'(i % 2), 48'h40_0000 + 48'(n) * 48'h1_0000 + 48'(i) * 48'h100, 64, 0);
    end
    lo = 48'h40_0000 + 48'(n) * 48'h1_0000 + 48'(n - 1) * 48'h100;
    if (v == 0) begin
      add_cmd(0, 1, 0, lo + 63, 1, 0);
    end else begin
      add_cmd(0, 1, 0, lo - 15, 16, 0);
    end
  endtask

  // Random traffic in a small window, with some commands near the top of the
  // address space.
  task automatic build_random(input int count);
    bit [AW-1:0] lo;
    bit [AW-1:0] len;
    int cls;
    int r;
    for (int i = 0; i < count; i++) begin
      r = $urandom_range(0, 99);
      cls = (r < 80) ? 0 : ((r < 92) ? 1 : 2);
      len = 48'($urandom_range(1, 512));
      if ($urandom_range(0, 19) == 0) begin
        lo = 48'hFFFF_FFFF_FFFF - 48'($urandom_range(0, 1024));
        if (lo + len - 1 < lo) begin
          len = 48'hFFFF_FFFF_FFFF - lo + 1;
        end
      end else begin
        lo = 48'($urandom_range(0, 8191));
      end
      add_cmd(cls, 1'($urandom_range(0, 2) == 0), 2'($urandom_range(0, 1)), lo, len,
              ($urandom_range(0, 3) == 0) ? $urandom_range(1, 4) : 0);
    end
  endtask

  // ---------------------------------------------------------------- run

  always #1 clk = ~clk;

  always @(posedge clk) begin
    if (rst_n) begin
      step();
      cycle++;
      // New inputs for the next cycle.
      present();
      done_ldq0 <= 6'(m_done[0]);
      done_ldq1 <= 6'(m_done[1]);
      done_sdq <= 6'(m_done[2]);
      dq_room <= m_iq.size() < 2;
    end
  end

  task automatic wait_drained(input int limit);
    int t;
    t = 0;
    while (((cur < n_cmd) || m_dec_occ || (m_iq.size() != 0) || (m_entries.size() != 0)) && (t < limit)) begin
      @(posedge clk);
      t++;
    end
    if (t >= limit) begin
      fail("no progress: commands left undecided");
    end
  endtask

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    errors = 0;
    cycle = 0;
    n_cmd = 0;
    cur = 0;
    gap_left = 0;
    m_dec_occ = 1'b0;
    m_dec_held = 1'b0;
    m_full = 1'b0;
    for (int q = 0; q < 3; q++) begin
      m_seq[q] = 0;
      m_issued[q] = 0;
      m_done[q] = 0;
      m_dprev[q] = 0;
    end
    if (!$value$plusargs("fault=%d", fault_group)) begin
      fault_group = -1;
    end
    done_ldq0 = '0;
    done_ldq1 = '0;
    done_sdq = '0;
    dq_room = 1'b1;
    c2_valid = 1'b0;

    // Directed cases, completions slow so that entries stay pending.
    build_directed();
    done_rate = 3;
    gap_left = c_gap[0];
    present();
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    wait_drained(20000);

    // A full table: completions stopped until it has been full a while.
    done_rate = 0;
    build_fill(40);
    gap_left = 0;
    while ((cov_full < 50) && (cycle < 100000)) begin
      @(posedge clk);
    end
    done_rate = 30;
    wait_drained(20000);

    // Touching ranges against entries of every group.
    foreach (deep_n[i]) begin
      for (int v = 0; v < 2; v++) begin
        done_rate = 0;
        build_deep(deep_n[i], v);
        while (cur < n_cmd) begin
          @(posedge clk);
        end
        repeat (3) @(posedge clk);
        if (held === 1'b1) begin
          cov_deep++;
        end
        done_rate = 30;
        wait_drained(20000);
      end
    end

    // Random traffic in phases of completion speed.
    for (int p = 0; p < 6; p++) begin
      done_rate = (p % 3 == 0) ? 5 : ((p % 3 == 1) ? 40 : 90);
      build_random(1500);
      wait_drained(200000);
    end

    cov_wrap = (m_done[0] / 64) + (m_done[1] / 64) + (m_done[2] / 64);
    $display("range_check: %0d commands, %0d cycles", n_cmd, cycle);
    $display("covered: held %0d, one-cycle visibility %0d, released %0d, touching-clear %0d, touching-hit %0d",
             cov_held, cov_visible, cov_release, cov_touch_clear, cov_touch_hit);
    $display("covered: top-of-space %0d, load/load %0d, store-after-load %0d, full cycles %0d",
             cov_top, cov_ll, cov_store_after_load, cov_full);
    $display("covered: null %0d, no-length %0d, done wraps %0d, deep-table holds %0d of 16",
             cov_null, cov_nolen, cov_wrap, cov_deep);
    if ((cov_held == 0) || (cov_visible == 0) || (cov_release == 0) || (cov_touch_clear == 0)
        || (cov_touch_hit == 0) || (cov_top == 0) || (cov_ll == 0) || (cov_store_after_load == 0)
        || (cov_full == 0) || (cov_null == 0) || (cov_nolen == 0) || (cov_wrap < 3)
        || (cov_deep != 16)) begin
      fail("a case counted as covered did not happen");
    end
    if (errors == 0) begin
      $display("TEST PASS mdaq_range_check_tb");
    end else begin
      $display("TEST FAIL mdaq_range_check_tb: %0d errors", errors);
      $error("mdaq_range_check_tb failed");
    end
    $finish;
  end

  // Watchdog.
  initial begin
    #4000000;
    $display("TEST FAIL mdaq_range_check_tb: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
