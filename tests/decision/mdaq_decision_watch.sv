// ============================================================================
// mdaq_decision_watch.sv: command to release decision watch
// ============================================================================
module mdaq_decision_watch #(
  parameter int    DELAY = 0,
  parameter int    LIMIT = 4,
  parameter string CAUSE0 = "cause0",
  parameter string CAUSE1 = "cause1",
  parameter string CAUSE2 = "cause2",
  parameter string CAUSE3 = "cause3",
  parameter string CAUSE4 = "cause4",
  parameter string CAUSE5 = "cause5"
) (
  input logic       clk,
  input logic       rst_n,
  input logic       offer,
  input logic       ready,
  input logic       take_store,
  input logic       leave,
  input logic       leave_nolen,
  input logic       leave_store,
  input logic       stall,
  input logic [2:0] qfill,
  input logic [5:0] cause
);

  localparam int HMAX = 64;
  localparam int NC = 6;

  logic [DELAY:0] leave_p;
  logic [DELAY:0] nolen_p;
  logic [DELAY:0] store_p;

  longint unsigned cyc = 0;
  longint unsigned t_q[$];
  bit              k_q[$];
  longint unsigned s_q[$];
  longint unsigned n_stall = 0;

  longint unsigned n_load = 0;
  longint unsigned sum_load = 0;
  longint unsigned max_load = 0;
  longint unsigned sum_free = 0;
  longint unsigned max_free = 0;
  longint unsigned n_store = 0;
  longint unsigned sum_store = 0;
  longint unsigned max_store = 0;
  longint unsigned n_nolen = 0;
  longint unsigned n_flushed = 0;
  longint unsigned n_orphan = 0;
  longint unsigned n_mismatch = 0;
  longint unsigned hist [HMAX + 1];
  bit              seen_rst = 1'b0;

  // Port use, waits over the limit, back-pressure causes, resets.
  longint unsigned n_offered = 0;
  longint unsigned n_taken = 0;
  longint unsigned n_refused = 0;
  longint unsigned n_late = 0;
  longint unsigned c_cycles [NC];
  longint unsigned c_refused [NC];
  logic [5:0]      cause_prev = '0;
  longint unsigned high_run = 0;
  longint unsigned n_resets = 0;
  longint unsigned n_resets_q = 0;
  longint unsigned q_at_reset_max = 0;
  string           cname [NC];

  initial begin
    for (int i = 0; i <= HMAX; i++) begin
      hist[i] = 0;
    end
    for (int i = 0; i < NC; i++) begin
      c_cycles[i] = 0;
      c_refused[i] = 0;
    end
    cname[0] = CAUSE0;
    cname[1] = CAUSE1;
    cname[2] = CAUSE2;
    cname[3] = CAUSE3;
    cname[4] = CAUSE4;
    cname[5] = CAUSE5;
  end

  assign leave_p[0] = leave;
  assign nolen_p[0] = leave_nolen;
  assign store_p[0] = leave_store;

  for (genvar i = 1; i <= DELAY; i++) begin : g_delay
    always @(posedge clk) begin
      leave_p[i] <= leave_p[i - 1] & rst_n;
      nolen_p[i] <= nolen_p[i - 1];
      store_p[i] <= store_p[i - 1];
    end
  end

  always @(posedge clk) begin
    longint unsigned t;
    longint unsigned c;
    longint unsigned f;
    longint unsigned s;
    longint unsigned n_before;
    bit              k;
    bit              take;
    if (rst_n !== 1'b1) begin
      // A core reset counts after 16 cycles out of reset: the reset
      // pipeline's random start state can pulse before the first reset.
      if (seen_rst && high_run >= 16) begin
        n_resets++;
        if (qfill != 0) begin
          n_resets_q++;
        end
        if (64'(qfill) > q_at_reset_max) begin
          q_at_reset_max = 64'(qfill);
        end
      end
      n_flushed += t_q.size();
      t_q.delete();
      k_q.delete();
      s_q.delete();
      seen_rst = 1'b1;
      high_run = 0;
      cause_prev = '0;
    end else if (seen_rst) begin
      high_run++;
      cyc++;
      take = (offer === 1'b1) && (ready === 1'b1);
      if (offer === 1'b1) begin
        n_offered++;
        if (!take) begin
          n_refused++;
          for (int i = 0; i < NC; i++) begin
            if (cause_prev[i] === 1'b1) begin
              c_refused[i]++;
            end
          end
        end
      end
      for (int i = 0; i < NC; i++) begin
        if (cause[i] === 1'b1) begin
          c_cycles[i]++;
        end
      end
      cause_prev = cause;
      n_before = n_stall;
      if (stall === 1'b1) begin
        n_stall++;
      end
      if (leave_p[DELAY] === 1'b1) begin
        if (t_q.size() == 0) begin
          n_orphan++;
          $display("DECISION_ORPHAN at %0t (cycle %0d after reset): C2 advanced with no command taken",
                   $time, cyc);
        end else begin
          t = t_q.pop_front();
          k = k_q.pop_front();
          s = s_q.pop_front();
          if (nolen_p[DELAY] === 1'b1) begin
            n_nolen++;
          end else begin
            c = cyc - t + 1;
            f = c - (n_stall - s);
            if (k != store_p[DELAY]) begin
              n_mismatch++;
            end
            if (k) begin
              n_store++;
              sum_store += c;
              if (c > max_store) begin
                max_store = c;
              end
            end else begin
              n_load++;
              sum_load += c;
              if (c > max_load) begin
                max_load = c;
              end
              hist[(c > HMAX) ? HMAX : c]++;
              sum_free += f;
              if (f > max_free) begin
                max_free = f;
              end
            end
          end
        end
      end
      // The oldest command still in the pipeline, if any, would be decided
      // at the next edge at the earliest: count a cycle over the limit when
      // that would be later than LIMIT cycles after its take.
      if (t_q.size() != 0 && (cyc - t_q[0] + 2) > 64'(LIMIT)) begin
        n_late++;
        if (n_late == 1) begin
          $display("DECISION_LATE at %0t: a command taken %0d cycles ago is still undecided",
                   $time, cyc - t_q[0] + 1);
        end
      end
      if (take) begin
        n_taken++;
        t_q.push_back(cyc);
        k_q.push_back(take_store);
        s_q.push_back(n_before);
      end
    end
  end

  final begin
    $display("DECISION loads %0d load_cycles_sum %0d load_cycles_max %0d load_unstalled_sum %0d load_unstalled_max %0d stores %0d store_cycles_sum %0d store_cycles_max %0d nolen %0d pending %0d flushed %0d orphan %0d mismatch %0d",
             n_load, sum_load, max_load, sum_free, max_free, n_store, sum_store, max_store, n_nolen,
             t_q.size(), n_flushed, n_orphan, n_mismatch);
    $display("DECISION_PORT cycles %0d offered %0d taken %0d refused %0d late_cycles %0d resets %0d resets_with_queue %0d queue_at_reset_max %0d",
             cyc, n_offered, n_taken, n_refused, n_late, n_resets, n_resets_q, q_at_reset_max);
    for (int i = 0; i < NC; i++) begin
      $display("DECISION_CAUSE %s cycles %0d refused %0d", cname[i], c_cycles[i], c_refused[i]);
    end
    for (int i = 0; i <= HMAX; i++) begin
      if (hist[i] != 0) begin
        $display("DECISION_HIST load %0d%s %0d", i, (i == HMAX) ? "+" : "", hist[i]);
      end
    end
  end

endmodule
