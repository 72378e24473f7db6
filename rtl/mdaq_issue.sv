// In-order issue: credit pools, lockstep row allocation, descriptors on alc_
// and request words to mdaq_req_out.
//
// Released commands arrive from the decision register of mdaq_range_check
// into a two-entry queue; dq_room comes from a flop. The head issues when its
// queue has R rows and one descriptor entry free in every lane, and, unless
// it is null, when mdaq_req_out has room for its request. At most one
// operation issues per cycle. The descriptor and the request are loaded into
// registers at the edge that ends the cycle of issue; mdaq_req_out takes the
// request from them in the next cycle.
//
// Per queue (LDQ0, LDQ1, SDQ): the row allocation pointer (modulo 256; the
// first row of a run is its low 7 bits, and the request carries all 8 bits,
// the run's allocation count since reset, so that memory can place it among
// the return credits), the descriptor allocation count
// (modulo 64), and the lanes' counts of released rows and completed
// descriptors, which arrive through the register stages of mdaq_pipe. One
// register for each pair of lanes holds the counts of the lane of the pair
// that is further behind (the larger alloc - rel). A lane's counts only
// grow, so a pair register is never above the true count of either lane,
// and the free-space checks read it with the pointers of their own cycle,
// which include every operation issued before:
//   R <= LIM - (alloc - pair) for every pair (modulo 256), and
//   dalloc - dpair < 16 for every pair (modulo 64).
// For the store queue LIM is 128, so a store never gets a row that some lane
// still holds. For a load queue LIM is LD_ALLOC (224): a load may be issued
// while up to 96 rows of its run are still held by older loads in some
// lane. Its descriptor still reaches every lane before its request leaves,
// and memory returns none of its rows before it holds their credits, which
// the DAQ grants only once every lane has released them (doc/interface.rst,
// section 6); the request's latency at memory then overlaps the wait for
// the older loads. The head can issue in the cycle after a pair register
// takes a release.
//
// done_* is the count of descriptors completed in every lane, the minimum
// over lanes: the pair count with the largest dalloc - dpair, registered.
// All lanes' counts lie within 16 below dalloc, so the modulo-64
// differences order them exactly.
//
// A store's descriptor carries no permission to drain; alc_perm pulses once
// for each store when mdaq_req_out has had its last request word taken.
module mdaq_issue (
  input  logic                                 clk,
  input  logic                                 rst_n,
  // Released commands from mdaq_range_check.
  input  logic                                 dq_push,
  input  logic                                 dq_store,
  input  logic                                 dq_null,
  input  logic [1:0]                           dq_queue,
  input  logic [1:0]                           dq_eew,
  input  logic [1:0]                           dq_sew,
  input  logic                                 dq_sext,
  input  logic [8:0]                           dq_vl,
  input  logic [mdaq_pkg::RUN_W-1:0]           dq_rows,
  input  logic [mdaq_pkg::AW-1:0]              dq_base,
  output logic                                 dq_room,
  // Lanes' released rows and completed descriptors (through mdaq_pipe).
  input  logic [mdaq_pkg::RCNT_W*mdaq_pkg::LANES-1:0] rel_rows_ldq0,
  input  logic [mdaq_pkg::RCNT_W*mdaq_pkg::LANES-1:0] rel_rows_ldq1,
  input  logic [mdaq_pkg::RCNT_W*mdaq_pkg::LANES-1:0] rel_rows_sdq,
  input  logic [mdaq_pkg::DCNT_W*mdaq_pkg::LANES-1:0] rel_desc_ldq0,
  input  logic [mdaq_pkg::DCNT_W*mdaq_pkg::LANES-1:0] rel_desc_ldq1,
  input  logic [mdaq_pkg::DCNT_W*mdaq_pkg::LANES-1:0] rel_desc_sdq,
  // Descriptors completed in every lane, per queue (to mdaq_range_check).
  output logic [mdaq_pkg::DCNT_W-1:0]          done_ldq0,
  output logic [mdaq_pkg::DCNT_W-1:0]          done_ldq1,
  output logic [mdaq_pkg::DCNT_W-1:0]          done_sdq,
  // Request to mdaq_req_out.
  input  logic                                 rq_room,
  output logic                                 rq_push,
  output logic                                 rq_store,
  output logic [1:0]                           rq_queue,
  output logic [mdaq_pkg::AW-1:0]              rq_base,
  output logic [1:0]                           rq_eew,
  output logic [8:0]                           rq_vl,
  output logic [mdaq_pkg::RCNT_W-1:0]          rq_count,
  output logic [mdaq_pkg::RUN_W-1:0]           rq_rows,
  // A store's last request word was taken (from mdaq_req_out).
  input  logic                                 st_perm,
  // Descriptor broadcast into mdaq_pipe.
  output logic                                 alc_valid,
  output logic [1:0]                           alc_queue,
  output logic [mdaq_pkg::ROW_W-1:0]           alc_first,
  output logic [mdaq_pkg::RUN_W-1:0]           alc_rows,
  output logic [3:0]                           alc_off,
  output logic [1:0]                           alc_eew,
  output logic [1:0]                           alc_sew,
  output logic                                 alc_sext,
  output logic [8:0]                           alc_vl,
  output logic                                 alc_null,
  output logic                                 alc_perm,
  // Events and status.
  output logic                                 evt_load,
  output logic                                 evt_store,
  output logic                                 busy
);

  localparam int LANES = mdaq_pkg::LANES;
  localparam int AW = mdaq_pkg::AW;
  localparam int RW = mdaq_pkg::RUN_W;
  localparam int CW = mdaq_pkg::RCNT_W;
  localparam int DW = mdaq_pkg::DCNT_W;
  localparam int QN = 3;
  // Pairs of lanes: LANES is 4, 6 or 8.
  localparam int PAIRS = LANES / 2;

  // Of two {outstanding, released} pairs, the one with more outstanding;
  // the first wins a tie.
  function automatic logic [2*CW-1:0] behind_rows(input logic [2*CW-1:0] a, input logic [2*CW-1:0] b);
    return (a[2*CW-1:CW] >= b[2*CW-1:CW]) ? a : b;
  endfunction

  function automatic logic [2*DW-1:0] behind_desc(input logic [2*DW-1:0] a, input logic [2*DW-1:0] b);
    return (a[2*DW-1:DW] >= b[2*DW-1:DW]) ? a : b;
  endfunction

  // ---------------------------------------------------------- input queue

  logic [1:0]    iq_v;
  logic [1:0]    iq_v_next;
  logic          iq_wp;
  logic          iq_rp;
  logic          iq_room_q;
  logic          iq_store [2];
  logic          iq_null [2];
  logic [1:0]    iq_queue [2];
  logic [1:0]    iq_eew [2];
  logic [1:0]    iq_sew [2];
  logic          iq_sext [2];
  logic [8:0]    iq_vl [2];
  logic [RW-1:0] iq_rows [2];
  logic [AW-1:0] iq_base [2];

  logic          h_valid;
  logic          h_store;
  logic          h_null;
  logic [1:0]    h_queue;
  logic [RW-1:0] h_rows;
  logic [AW-1:0] h_base;
  logic          fire;

  // ---------------------------------------------------------- credit state

  logic [CW-1:0] alloc [QN];
  // A copy of alloc that drives only the lanes' subtractors, so that the
  // pointer's fan-out is split. Synthesis must keep it.
  logic [CW-1:0] alloc_cmp [QN];
  logic [DW-1:0] dalloc [QN];
  logic [DW-1:0] done_q [QN];

  logic [CW-1:0] rel_r [QN][LANES];
  logic [DW-1:0] rel_d [QN][LANES];
  logic [DW-1:0] done_c [QN];
  logic [QN-1:0] rows_ok;
  logic [QN-1:0] desc_ok;
  logic          credit_ok;

  // ---------------------------------------------------------- output registers

  logic          alc_valid_q;
  logic [1:0]    alc_queue_q;
  logic [mdaq_pkg::ROW_W-1:0] alc_first_q;
  logic [RW-1:0] alc_rows_q;
  logic [3:0]    alc_off_q;
  logic [1:0]    alc_eew_q;
  logic [1:0]    alc_sew_q;
  logic          alc_sext_q;
  logic [8:0]    alc_vl_q;
  logic          alc_null_q;
  logic          alc_perm_q;
  logic          evt_load_q;
  logic          evt_store_q;
  logic          outstanding;
  logic [mdaq_pkg::ROW_W-1:0] h_first;
  logic          h_count_hi;
  logic          rq_push_q;
  logic          rq_count_hi_q;
  logic          rq_store_q;
  logic [AW-1:0] rq_base_q;

  // ---------------------------------------------------------- input queue

  assign h_valid = iq_v[iq_rp];
  assign h_store = iq_store[iq_rp];
  assign h_null = iq_null[iq_rp];
  assign h_queue = iq_queue[iq_rp];
  assign h_rows = iq_rows[iq_rp];
  assign h_base = iq_base[iq_rp];

  always_comb begin
    iq_v_next = iq_v;
    if (fire) begin
      iq_v_next[iq_rp] = 1'b0;
    end
    if (dq_push) begin
      iq_v_next[iq_wp] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iq_v <= 2'b00;
      iq_wp <= 1'b0;
      iq_rp <= 1'b0;
      iq_room_q <= 1'b0;
    end else begin
      iq_v <= iq_v_next;
      iq_room_q <= ~(iq_v_next[0] & iq_v_next[1]);
      if (dq_push) begin
        iq_wp <= ~iq_wp;
      end
      if (fire) begin
        iq_rp <= ~iq_rp;
      end
    end
  end

  // Entry fields carry no reset: the valid bits qualify them.
  for (genvar i = 0; i < 2; i++) begin : g_iq
    always_ff @(posedge clk) begin
      if (dq_push & (iq_wp == 1'(i))) begin
        iq_store[i] <= dq_store;
        iq_null[i] <= dq_null;
        iq_queue[i] <= dq_queue;
        iq_eew[i] <= dq_eew;
        iq_sew[i] <= dq_sew;
        iq_sext[i] <= dq_sext;
        iq_vl[i] <= dq_vl;
        iq_rows[i] <= dq_rows;
        iq_base[i] <= dq_base;
      end
    end
  end

  assign dq_room = iq_room_q;

  // ---------------------------------------------------------- credit pools

  for (genvar l = 0; l < LANES; l++) begin : g_unpack
    assign rel_r[0][l] = rel_rows_ldq0[l*CW +: CW];
    assign rel_r[1][l] = rel_rows_ldq1[l*CW +: CW];
    assign rel_r[2][l] = rel_rows_sdq[l*CW +: CW];
    assign rel_d[0][l] = rel_desc_ldq0[l*DW +: DW];
    assign rel_d[1][l] = rel_desc_ldq1[l*DW +: DW];
    assign rel_d[2][l] = rel_desc_sdq[l*DW +: DW];
  end

  // Level 1, one register for each pair of lanes: the counts of the lane
  // that is further behind (the larger alloc - rel), chosen with the
  // pointer copy of the cycle. The free-space checks read these registers
  // with the pointers of their own cycle, so the outstanding count that they
  // see is alloc - pair: never below the true count in either lane, and at
  // most LIM (rows: 224 for a load queue, 128 for the store queue) and 16
  // (descriptors), so the modulo differences do not wrap.
  for (genvar q = 0; q < QN; q++) begin : g_used
    // Rows that may be allocated ahead of the lanes' releases.
    localparam int LIM = (q == 2) ? mdaq_pkg::ROWS : mdaq_pkg::LD_ALLOC;
    logic [CW-1:0]      pr_q [PAIRS];
    logic [DW-1:0]      pd_q [PAIRS];
    logic [PAIRS-1:0]   rows_fit;
    logic [PAIRS-1:0]   desc_fit;
    logic [2*DW-1:0]    dv [4];
    logic [2*DW-1:0]    d1 [2];
    logic [2*DW-1:0]    dmax;

    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
      logic [CW-1:0] ra;
      logic [CW-1:0] rb;
      logic [DW-1:0] da;
      logic [DW-1:0] db;
      logic [2*CW-1:0] rw;
      logic [2*DW-1:0] dw;
      logic [CW-1:0] r_free;
      logic [DW-1:0] d_gap;
      assign ra = rel_r[q][2*p];
      assign rb = rel_r[q][2*p+1];
      assign da = rel_d[q][2*p];
      assign db = rel_d[q][2*p+1];
      assign rw = behind_rows({alloc_cmp[q] - ra, ra}, {alloc_cmp[q] - rb, rb});
      assign dw = behind_desc({dalloc[q] - da, da}, {dalloc[q] - db, db});
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pr_q[p] <= '0;
          pd_q[p] <= '0;
        end else begin
          pr_q[p] <= rw[CW-1:0];
          pd_q[p] <= dw[DW-1:0];
        end
      end

      // Free-space checks against this pair: r_free is the count of rows
      // that may still be allocated, LIM - (alloc - pair), 0 to LIM; the
      // head's run fits when R is
      // at most that. d_gap is the count of outstanding descriptors, 0 to
      // 16. Neither depends on the head, so the head's R meets them only in
      // the last compare.
      assign r_free = pr_q[p] - alloc[q] + CW'(LIM);
      assign d_gap = dalloc[q] - pd_q[p];
      assign rows_fit[p] = CW'(h_rows) <= r_free;
      assign desc_fit[p] = d_gap < DW'(mdaq_pkg::DESCS);

      // Outstanding counts stay within the pools.
      a_rows_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        CW'(alloc[q] - pr_q[p]) <= CW'(LIM));
      a_desc_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        DW'(dalloc[q] - pd_q[p]) <= DW'(mdaq_pkg::DESCS));
    end

    assign rows_ok[q] = &rows_fit;
    assign desc_ok[q] = &desc_fit;

    // Level 2, for done_q only: the pair count with the most descriptors
    // outstanding. A slot without a pair of lanes counts nothing
    // outstanding.
    for (genvar p = 0; p < 4; p++) begin : g_slot
      if (p < PAIRS) begin : g_used
        assign dv[p] = {dalloc[q] - pd_q[p], pd_q[p]};
      end else begin : g_none
        assign dv[p] = '0;
      end
    end
    assign d1[0] = behind_desc(dv[0], dv[1]);
    assign d1[1] = behind_desc(dv[2], dv[3]);
    assign dmax = behind_desc(d1[0], d1[1]);
    assign done_c[q] = dmax[DW-1:0];
  end

  always_comb begin
    case (h_queue)
      mdaq_pkg::Q_LDQ0: credit_ok = rows_ok[0] & desc_ok[0];
      mdaq_pkg::Q_LDQ1: credit_ok = rows_ok[1] & desc_ok[1];
      default: credit_ok = rows_ok[2] & desc_ok[2];
    endcase
  end

  assign fire = h_valid & credit_ok & (h_null | rq_room);

  for (genvar q = 0; q < QN; q++) begin : g_pool
    logic hit;
    assign hit = fire & (h_queue == 2'(q));
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        alloc[q] <= '0;
        alloc_cmp[q] <= '0;
        dalloc[q] <= '0;
        done_q[q] <= '0;
      end else begin
        done_q[q] <= done_c[q];
        if (hit) begin
          alloc[q] <= alloc[q] + CW'(h_rows);
          alloc_cmp[q] <= alloc[q] + CW'(h_rows);
          dalloc[q] <= dalloc[q] + 1'b1;
        end
      end
    end
  end

  assign done_ldq0 = done_q[0];
  assign done_ldq1 = done_q[1];
  assign done_sdq = done_q[2];

  // ---------------------------------------------------------- request

  // First row of the head's run, and the top bit of its allocation count
  // (the count modulo 256 is {h_count_hi, h_first}).
  always_comb begin
    case (h_queue)
      mdaq_pkg::Q_LDQ0: h_first = alloc[0][mdaq_pkg::ROW_W-1:0];
      mdaq_pkg::Q_LDQ1: h_first = alloc[1][mdaq_pkg::ROW_W-1:0];
      default: h_first = alloc[2][mdaq_pkg::ROW_W-1:0];
    endcase
  end

  always_comb begin
    case (h_queue)
      mdaq_pkg::Q_LDQ0: h_count_hi = alloc[0][CW-1];
      mdaq_pkg::Q_LDQ1: h_count_hi = alloc[1][CW-1];
      default: h_count_hi = alloc[2][CW-1];
    endcase
  end

  // The request leaves from registers, loaded at the same edge as the
  // descriptor: rq_push is 1 in the cycle after the issue of a legal
  // operation, and its fields are those of the alc_ register and the base
  // register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_push_q <= 1'b0;
    end else begin
      rq_push_q <= fire & ~h_null;
    end
  end

  always_ff @(posedge clk) begin
    if (fire & ~h_null) begin
      rq_store_q <= h_store;
      rq_base_q <= h_base;
      rq_count_hi_q <= h_count_hi;
    end
  end

  assign rq_push = rq_push_q;
  assign rq_store = rq_store_q;
  assign rq_queue = alc_queue_q;
  assign rq_base = rq_base_q;
  assign rq_eew = alc_eew_q;
  assign rq_vl = alc_vl_q;
  assign rq_count = {rq_count_hi_q, alc_first_q};
  assign rq_rows = alc_rows_q;

  // ---------------------------------------------------------- descriptor

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alc_valid_q <= 1'b0;
      alc_perm_q <= 1'b0;
      evt_load_q <= 1'b0;
      evt_store_q <= 1'b0;
    end else begin
      alc_valid_q <= fire;
      alc_perm_q <= st_perm;
      evt_load_q <= fire & ~h_null & ~h_store;
      evt_store_q <= fire & ~h_null & h_store;
    end
  end

  // Descriptor fields carry no reset: alc_valid qualifies them.
  always_ff @(posedge clk) begin
    if (fire) begin
      alc_queue_q <= h_queue;
      alc_first_q <= h_first;
      alc_rows_q <= h_rows;
      alc_off_q <= h_base[3:0];
      alc_eew_q <= iq_eew[iq_rp];
      alc_sew_q <= iq_sew[iq_rp];
      alc_sext_q <= iq_sext[iq_rp];
      alc_vl_q <= iq_vl[iq_rp];
      alc_null_q <= h_null;
    end
  end

  assign alc_valid = alc_valid_q;
  assign alc_queue = alc_queue_q;
  assign alc_first = alc_first_q;
  assign alc_rows = alc_rows_q;
  assign alc_off = alc_off_q;
  assign alc_eew = alc_eew_q;
  assign alc_sew = alc_sew_q;
  assign alc_sext = alc_sext_q;
  assign alc_vl = alc_vl_q;
  assign alc_null = alc_null_q;
  assign alc_perm = alc_perm_q;

  assign evt_load = evt_load_q;
  assign evt_store = evt_store_q;

  // An operation is in flight while some lane has not completed every
  // descriptor that was allocated, as the registered counts show.
  assign outstanding = (dalloc[0] != done_q[0]) | (dalloc[1] != done_q[1])
                       | (dalloc[2] != done_q[2]);
  assign busy = (|iq_v) | alc_valid_q | alc_perm_q | evt_load_q | evt_store_q | rq_push_q
                | outstanding;

  // The input queue is never pushed while full.
  a_iq_push: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    dq_push |-> iq_room_q);
  // The copy of the pointer equals it.
  a_alloc_copy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (alloc_cmp[0] == alloc[0]) && (alloc_cmp[1] == alloc[1]) && (alloc_cmp[2] == alloc[2]));

endmodule
