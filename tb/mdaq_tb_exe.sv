// Execution model for the benches: the load element ports (exl0_, exl1_) and
// the store data port (exs_) of NL lanes, lanes lane_base to lane_base+NL-1. Written
// from doc/interface.rst, section 7.
//
// Behaviour:
//   - exlS_ready is 1 always (exl_ready_pct = 100), at random with the given
//     share, or 0 while stall_exl[S] is set;
//   - every beat taken on exlS_ is compared with the reference model's next
//     beat for that lane and stream (data and last);
//   - exs_ offers the reference model's store beats of each lane in order,
//     with random gaps (exs_valid_pct), none for a lane in stall_exs, and
//     holds each beat stable until the lane takes it; exs_gap and exs_allow
//     pace the beats for directed tests.
// Assertions on the ports:
//   - exlS_valid, once raised, stays with stable data and last until taken;
//   - requirement 3 latency (lat_chk, set only where execution is always
//     ready): a beat is taken at most 8 edges after the last of its rows,
//     and of the rows of every earlier beat, has landed.
module mdaq_tb_exe #(
  parameter int NL = 8,
  parameter int LANE0 = 0
) (
  input  logic              clk,
  input  logic [NL-1:0]     exl0_valid,
  output logic [NL-1:0]     exl0_ready,
  input  logic [128*NL-1:0] exl0_data,
  input  logic [NL-1:0]     exl0_last,
  input  logic [NL-1:0]     exl1_valid,
  output logic [NL-1:0]     exl1_ready,
  input  logic [128*NL-1:0] exl1_data,
  input  logic [NL-1:0]     exl1_last,
  output logic [NL-1:0]     exs_valid,
  input  logic [NL-1:0]     exs_ready,
  output logic [128*NL-1:0] exs_data,
  output logic [16*NL-1:0]  exs_mask
);

  import mdaq_ref_pkg::*;

  // Index of the first lane of this model: LANE0, or what the lane bench
  // sets before its reset (the lane's cfg_lane).
  int lane_base = LANE0;

  // Settings, written by the bench top.
  bit            active = 1'b0;
  bit            rst_window = 1'b0;
  int            exl_ready_pct[2] = '{100, 100};
  bit            stall_exl[2] = '{1'b0, 1'b0};
  int            exs_valid_pct = 100;
  logic [NL-1:0] stall_exs = '0;
  bit            lat_chk = 1'b0;
  bit            offered[NL];
  // Store beat pacing (directed tests): at least exs_gap cycles from a beat
  // taken to the next one offered, and at most exs_allow[i] more beats on
  // lane i (-1: no limit).
  int            exs_gap = 0;
  int            exs_allow[NL];
  int            gap_left[NL];

  // Counts and figures.
  longint        exl_beats[2] = '{0, 0};
  longint        exs_beats = 0;
  longint        exl_first[NL][2];
  longint        exl_last_t[NL][2];

  // Stability of exl_ outputs.
  bit            wait_v[NL][2];
  logic [127:0]  wait_d[NL][2];
  logic          wait_l[NL][2];

  initial begin
    for (int i = 0; i < NL; i++) begin
      for (int s = 0; s < 2; s++) begin
        wait_v[i][s] = 1'b0;
        wait_d[i][s] = '0;
        wait_l[i][s] = 1'b0;
        offered[i] = 1'b0;
        exs_allow[i] = -1;
        gap_left[i] = 0;
        exl_first[i][s] = -1;
        exl_last_t[i][s] = -1;
      end
    end
    exl0_ready = '0;
    exl1_ready = '0;
    exs_valid = '0;
    exs_data = '0;
    exs_mask = '0;
  end

  // The bench's reset: beats offered for operations that the reset lost
  // are withdrawn at the next falling edge.
  function automatic void flush();
    for (int i = 0; i < NL; i++) begin
      offered[i] = 1'b0;
    end
  endfunction

  function automatic void clear_times();
    for (int i = 0; i < NL; i++) begin
      for (int s = 0; s < 2; s++) begin
        exl_first[i][s] = -1;
        exl_last_t[i][s] = -1;
      end
    end
  endfunction

  always @(posedge clk) begin
    for (int i = 0; i < NL; i++) begin
      for (int s = 0; s < 2; s++) begin
        logic v;
        logic r;
        logic [127:0] d;
        logic l;
        v = (s == 0) ? exl0_valid[i] : exl1_valid[i];
        r = (s == 0) ? exl0_ready[i] : exl1_ready[i];
        d = (s == 0) ? exl0_data[128*i +: 128] : exl1_data[128*i +: 128];
        l = (s == 0) ? exl0_last[i] : exl1_last[i];
        if (!active) begin
          continue;
        end
        if (wait_v[i][s] && !rst_window) begin
          if (!v || d !== wait_d[i][s] || l !== wait_l[i][s]) begin
            fail($sformatf("exl%0d lane %0d: beat withdrawn or changed before it was taken", s, lane_base + i));
          end
        end
        wait_v[i][s] = v && !r;
        wait_d[i][s] = d;
        wait_l[i][s] = l;
        if (v && r) begin
          exl_beats[s]++;
          if (exl_first[i][s] < 0) begin
            exl_first[i][s] = cyc;
          end
          exl_last_t[i][s] = cyc;
          if (rm != null) begin
            rm.exl_taken(lane_base + i, s, d, l);
          end
        end
        if (lat_chk && rm != null) begin
          rm.lat_check(lane_base + i, s, cyc);
        end
      end
      if (active && exs_valid[i] && exs_ready[i] && offered[i]) begin
        exs_beats++;
        offered[i] = 1'b0;
        gap_left[i] = exs_gap;
        if (exs_allow[i] > 0) begin
          exs_allow[i]--;
        end
        if (rm != null) begin
          void'(rm.exs_taken(lane_base + i));
        end
      end
    end
  end

  always @(negedge clk) begin
    logic [NL-1:0] r0;
    logic [NL-1:0] r1;
    logic [NL-1:0] sv;
    r0 = '0;
    r1 = '0;
    sv = '0;
    for (int i = 0; i < NL; i++) begin
      if (active) begin
        r0[i] = !stall_exl[0] && rnd_pct(exl_ready_pct[0]);
        r1[i] = !stall_exl[1] && rnd_pct(exl_ready_pct[1]);
      end
      // A beat offered stays until taken; the next one is offered at random,
      // except on a lane that the bench holds.
      if (!active || rm == null || rm.exs_q[lane_base + i].size() == 0) begin
        offered[i] = 1'b0;
      end else if (!offered[i]) begin
        offered[i] = !stall_exs[i] && gap_left[i] == 0 && exs_allow[i] != 0 && rnd_pct(exs_valid_pct);
      end
      if (gap_left[i] > 0) begin
        gap_left[i]--;
      end
      sv[i] = offered[i];
      if (sv[i]) begin
        exs_data[128*i +: 128] <= rm.exs_q[lane_base + i][0].data;
        exs_mask[16*i +: 16] <= rm.exs_q[lane_base + i][0].mask;
      end else if (noise) begin
        exs_data[128*i +: 128] <= rnd128();
        exs_mask[16*i +: 16] <= 16'(rnd());
      end
    end
    exl0_ready <= r0;
    exl1_ready <= r1;
    exs_valid <= sv;
  end

endmodule
