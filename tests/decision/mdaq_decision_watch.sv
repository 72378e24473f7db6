// Counts the cycles from command to release decision in mdaq_top, for
// tests/decision/run_decision.sh. Bound into mdaq_top
// (mdaq_decision_bind_top.sv), it reads the design's signals and drives
// nothing.
//
// A command is taken at the rising edge of clk_core at which cmd_valid and
// cmd_ready are both 1 (mdaq_cmd_in, C0). Its decision is registered at the
// edge at which it leaves C2 with c2_nolen = 0: mdaq_range_check then loads
// its decision register (d_valid, d_held with the overlap mask; the enable
// c2_load = c2_adv & ~c2_nolen). A no-length command leaves C2 with no
// decision. Commands leave C2 in the order they were taken, so the watch
// keeps a queue of the edges at which they were taken and pairs each
// departure from C2 with the oldest; the kind at the departure (c2_store)
// must equal the kind taken (bit 0 of cmd_data), or the pairing is counted
// as wrong.
//
// The figure is in cycles, counted as doc/interface.rst (section 4) counts
// them: the cycle that ends with the taking edge is the first, the cycle
// that ends with the edge that registers the decision is the last, so the
// count is the number of edges between them plus one (3 with no stall).
//
// The simulator starts the design from random values: nothing is counted
// before the first reset has been seen. A reset empties the queue (the
// commands in it are counted as flushed).
//
// DELAY (default 0) delays the departures from C2 by that many cycles, as a
// broken watch for the check that must fail (make decision-fails).
//
// At the end of the run (final), one line:
//   DECISION loads N load_cycles_sum S load_cycles_max M stores N
//   store_cycles_sum S store_cycles_max M nolen N pending N flushed N
//   orphan N mismatch N
// and one line 'DECISION_HIST load C N' for each count C of cycles seen.
module mdaq_decision_watch #(
  parameter int DELAY = 0
) (
  input logic clk,
  input logic rst_n,
  input logic take,
  input logic take_store,
  input logic leave,
  input logic leave_nolen,
  input logic leave_store,
  input logic stall
);

  localparam int HMAX = 64;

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

  initial begin
    for (int i = 0; i <= HMAX; i++) begin
      hist[i] = 0;
    end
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
    if (rst_n !== 1'b1) begin
      n_flushed += t_q.size();
      t_q.delete();
      k_q.delete();
      s_q.delete();
      seen_rst = 1'b1;
    end else if (seen_rst) begin
      cyc++;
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
      if (take === 1'b1) begin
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
    for (int i = 0; i <= HMAX; i++) begin
      if (hist[i] != 0) begin
        $display("DECISION_HIST load %0d%s %0d", i, (i == HMAX) ? "+" : "", hist[i]);
      end
    end
  end

endmodule
