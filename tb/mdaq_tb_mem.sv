// Memory model for the benches: the request port (req_), the load returns
// (ret0_, ret1_) with their credits (rcrd_), and the store drain (drn_) of
// NL lanes, lanes lane_base to lane_base+NL-1. Written from doc/interface.rst,
// sections 5, 6, 8 and 10.
//
// Behaviour:
//   - takes request words with random back-pressure (req_ready_pct), or
//     with req_ready held low for w1_hold cycles after each first word, and
//     checks each word against the reference model's prediction;
//   - answers each load request after a latency drawn in [lat_min, lat_max]
//     cycles (lat_next overrides it once), one beat per cycle per lane and
//     stream at most. Among the beats that are due it sends the oldest
//     request's first, its rows in row order (rows_in_order) or in random
//     order (oldest_first), or any due beat at random; in row order as soon
//     as credited when b2b is set. Requests with shorter
//     latencies overtake older ones, so beats return out of order;
//   - reads load data from its own image when it sends the beat, or, for a
//     share of the requests (snap_pct, snap_next), when it takes the request:
//     both are allowed by section 5;
//   - counts return credits (rcrd_cnt0, rcrd_cnt1) since rcrd_rst fell and
//     places each load request among them by the allocation count of its
//     word 1 (bits 13 and 6:0, modulo 256): it sends the request's beats
//     only once (credits - (count + k)) modulo 256 lies in 1 to 128 for
//     every row k of the request (section 6), so never on a credit granted
//     for an older owner of the same row index;
//   - grants drain credits (drn_credit) at random and applies each drained
//     row with its byte mask at the address of its store's row;
//   - on rcrd_rst drops its requests, beats and credits within 16 cycles and
//     sends no beat while rcrd_rst is 1; on drn_rst forgets the lane's drain
//     credits within 16 cycles and grants none while it is 1.
// Assertions on the ports (each names its source):
//   - word 1's allocation count equals this model's own running sum of the
//     R fields of the queue's requests since rcrd_rst fell, modulo 256
//     (section 5);
//   - a load request's rows lack credits, when its last word is taken, for
//     at most LD_AHEAD = LD_ALLOC - 128 (96) rows: the rows that older loads
//     still hold in some lane (section 6); memory sends none of them before
//     their credits arrive;
//   - no credit is granted beyond the rows released (a credit for a row index
//     that has not returned in every lane), and none while rcrd_rst is 1;
//   - O6: the DAQ never withholds a credit that a free row allows: o6_lag
//     cycles after the last beat of a load has been taken at exl_ in every
//     lane, its rows are credited again;
//   - L2: no return beat for a row whose request has not been taken (a check
//     of this model's own output, made by a separate monitor);
//   - every drained row belongs to a store whose request was taken before it,
//     in row order, and uses a credit that memory granted;
//   - the ordering contract of sections 4 and 5: a load request is never
//     taken while an overlapping older store has rows not drained; a store
//     request is never taken while an overlapping older store has rows not
//     drained or an overlapping older load has beats not returned;
//   - request words are held stable until taken; rcrd_rst and drn_rst last
//     at least 16 cycles; 128 credits per stream in the first cycle after
//     rcrd_rst falls.
module mdaq_tb_mem #(
  parameter int NL = 8,
  parameter int LANE0 = 0
) (
  input  logic              clk,
  input  logic              req_valid,
  output logic              req_ready,
  input  logic [63:0]       req_data,
  input  logic              req_last,
  output logic [NL-1:0]     ret0_valid,
  output logic [7*NL-1:0]   ret0_slot,
  output logic [128*NL-1:0] ret0_data,
  output logic [NL-1:0]     ret1_valid,
  output logic [7*NL-1:0]   ret1_slot,
  output logic [128*NL-1:0] ret1_data,
  input  logic [7:0]        rcrd_cnt0,
  input  logic [7:0]        rcrd_cnt1,
  input  logic              rcrd_rst,
  input  logic [NL-1:0]     drn_valid,
  input  logic [7*NL-1:0]   drn_slot,
  input  logic [128*NL-1:0] drn_data,
  input  logic [16*NL-1:0]  drn_mask,
  output logic [NL-1:0]     drn_credit,
  input  logic [NL-1:0]     drn_rst
);

  import mdaq_ref_pkg::*;

  // Rows of a load request that may lack credits when memory takes it
  // (doc/interface.rst, section 6).
  localparam int LD_AHEAD = mdaq_pkg::LD_ALLOC - 128;

  // Index of the first lane of this model: LANE0, or what the lane bench
  // sets before its reset (the lane's cfg_lane).
  int lane_base = LANE0;

  // ---------------------------------------------------------------------
  // Settings, written by the bench top.
  // ---------------------------------------------------------------------
  bit          active = 1'b0;     // judge and drive only after reset has acted
  bit          rst_window = 1'b0; // the bench's reset is on or just ended: no stability checks
  int          lat_min = 20;
  int          lat_max = 100;
  int          lat_next = -1;     // latency of the next load request only
  bit          b2b = 1'b0;        // beats in row order, as soon as credited
  bit          oldest_first = 1'b1; // among due beats, the oldest request's first; 0: any due beat at random
  bit          rows_in_order = 1'b0; // with oldest_first: a request's rows in row order, else at random
  int          snap_pct = 0;      // share of loads read when the request is taken
  int          snap_next = -1;    // 1: the next load is read when taken, 0: when sent
  int          req_ready_pct = 100;
  int          drn_credit_pct = 100;
  int          drn_credit_max = 16;
  logic [NL-1:0] drn_hold = '0;   // lanes that get no drain credit for now
  // Cycles that req_ready stays low after memory takes a first request
  // word (0: no hold), so that word 1 of the request waits while the
  // lanes hold its store's beats and drain credits.
  int          w1_hold = 0;
  int          w1_left = 0;
  longint      w1_holds = 0;    // first words after which req_ready was held low
  bit          chk_o6 = 1'b1;
  int          o6_lag = 24;
  // Held load returns and counted drain credits (the credit and hazard
  // tests): ret_hold holds every beat of one lane and stream; gate_left
  // marks the next load requests taken, whose beats wait until gate_open
  // passes their number (gate_seq counts the marked requests); drn_give
  // grants that many drain credits to a lane, one a cycle, also while
  // drn_hold is set.
  bit          ret_hold[NL][2];
  int          gate_left = 0;
  int          gate_seq = 0;
  int          gate_open = 0;
  int          drn_give[NL];

  // Figures and counts.
  longint      ret_beats = 0;     // beats sent, both streams, all NL lanes
  longint      ret_beats_s[2] = '{0, 0};
  longint      req_words = 0;
  longint      drn_rows = 0;
  longint      inj_beats = 0;
  longint      n_ld_req = 0;
  longint      req_in_rst = 0;    // cycles with req_valid 1 while rcrd_rst is 1
  longint      n_st_req = 0;
  // Round trip of a load row, request taken to its credit back, and the
  // memory's part of it, request taken to the row's last beat sent (both
  // summed over rows, for the means that the workload prints).
  longint      rt_sum = 0;
  longint      rt_rows = 0;
  longint      rt_max = 0;
  longint      mem_sum = 0;
  longint      mem_rows = 0;
  longint      req_t[2][longint];

  // ---------------------------------------------------------------------
  // State.
  // ---------------------------------------------------------------------
  typedef struct {
    int              q;
    longint unsigned base;
    int              eew;
    int              eb;
    int              vl;
    int              off;
    int              first;
    int              cnt;          // allocation count of word 1, modulo 256
    int              rr;
    longint          alloc0;
    longint unsigned lo;
    longint unsigned hi;
    longint          due;
    bit              snap;
    int              remaining;   // beats not sent (loads) or rows not drained (stores)
    int              gidx;        // number of a marked load (gate_left), else -1
  } mreq_t;

  typedef struct {
    int              rid;
    int              slot;
    longint          aidx;
    longint unsigned addr;
    int              key;          // snapshot key, or -1 to read when sent
  } mbeat_t;

  typedef struct {
    int              slot;
    longint unsigned addr;
    int              rid;
  } mdrn_t;

  mdaq_ref_mem img;

  mreq_t       reqs[int];
  int          next_rid = 0;
  int          waitq[$];          // loads whose beats are not yet due or credited
  int          ld_pend[$];        // loads with beats not sent
  int          st_pend[$];        // stores with rows not drained
  mbeat_t      elig[2*NA][$];     // beats that may be sent, by lane*2 + stream
  bit [127:0]  snapd[int];
  int          next_snap = 0;
  mbeat_t      cur[NL][2];
  bit          cur_v[NL][2];
  bit          cur_inj[NL][2];
  bit [127:0]  inj_data[NL][2];
  int          inj_slot[NL][2];
  bit          inj_req[NL][2];

  longint      cred_tot[2] = '{0, 0};
  longint      alloc_tot[3] = '{0, 0, 0};
  int          rem_aidx[2][longint];
  longint      sent_prefix[2] = '{0, 0};
  int          out_rows[longint];  // L2 monitor: owners of a row index (taken requests) not yet returned

  bit          have_w0 = 1'b0;
  logic [63:0] w0 = '0;
  bit          req_wait = 1'b0;
  logic [63:0] req_wait_data = '0;
  logic        req_wait_last = 1'b0;

  bit          rrst_seen = 1'b0;
  longint      rrst_rise = 0;
  longint      rrst_fall = -1000;
  int          rforget = -1;
  bit          first_after_rrst = 1'b0;
  bit          credit_before_reset = 1'b0;

  int          dcred[NL];
  // Arrays of queues have a power-of-two size (NA >= NL): with another
  // size, the simulator (Verilator 5.046) empties the whole queue at a
  // pop_front or delete (seen with 1, 3 and 9 elements).
  localparam int NA = (NL <= 2) ? 2 : (NL <= 4) ? 4 : 8;
  mdrn_t       dexp[NA][$];
  bit          drst_seen[NL];
  longint      drst_rise[NL];
  int          dforget[NL];
  longint      o6_hist[2][64];
  bit          o6_flag[2] = '{1'b0, 1'b0};

  initial begin
    img = new();
    for (int i = 0; i < NL; i++) begin
      dcred[i] = 0;
      drn_give[i] = 0;
      ret_hold[i][0] = 1'b0;
      ret_hold[i][1] = 1'b0;
      drst_seen[i] = 1'b0;
      drst_rise[i] = 0;
      dforget[i] = -1;
      for (int s = 0; s < 2; s++) begin
        cur_v[i][s] = 1'b0;
        cur_inj[i][s] = 1'b0;
        inj_req[i][s] = 1'b0;
        inj_slot[i][s] = 0;
        inj_data[i][s] = '0;
      end
    end
    for (int s = 0; s < 2; s++) begin
      for (int j = 0; j < 64; j++) begin
        o6_hist[s][j] = 0;
      end
    end
    req_ready = 1'b0;
    ret0_valid = '0;
    ret0_slot = '0;
    ret0_data = '0;
    ret1_valid = '0;
    ret1_slot = '0;
    ret1_data = '0;
    drn_credit = '0;
  end

  function automatic longint unsigned row_addr(input mreq_t r, input int lane, input int k);
    return r.base - longint'(r.off) + longint'(lane) * longint'(NEL) * longint'(r.eb) + 16 * longint'(k);
  endfunction

  function automatic longint out_key(input int lane, input int s, input int slot);
    return longint'(lane * 2 + s) * 256 + longint'(slot);
  endfunction

  // A beat for a row index that no taken request owns: the proto test of
  // the bench sends a few of these on purpose (interface.rst section 6).
  task automatic inject(input int i, input int s, input int slot, input bit [127:0] data);
    inj_req[i][s] = 1'b1;
    inj_slot[i][s] = slot;
    inj_data[i][s] = data;
  endtask

  // Drop everything this core owns (rcrd_rst).
  function automatic void drop_core();
    waitq.delete();
    ld_pend.delete();
    st_pend.delete();
    reqs.delete();
    snapd.delete();
    for (int i = 0; i < NL; i++) begin
      for (int s = 0; s < 2; s++) begin
        elig[2*i+s].delete();
      end
    end
    for (int s = 0; s < 2; s++) begin
      cred_tot[s] = 0;
      rem_aidx[s].delete();
      req_t[s].delete();
      sent_prefix[s] = 0;
    end
    for (int q = 0; q < 3; q++) begin
      alloc_tot[q] = 0;
    end
    out_rows.delete();
    have_w0 = 1'b0;
  endfunction

  function automatic void advance_prefix(input int s);
    while (sent_prefix[s] < alloc_tot[s]
           && (!rem_aidx[s].exists(sent_prefix[s]) || rem_aidx[s][sent_prefix[s]] == 0)) begin
      if (rem_aidx[s].exists(sent_prefix[s])) begin
        rem_aidx[s].delete(sent_prefix[s]);
      end
      sent_prefix[s]++;
    end
  endfunction

  // Hazard checks at the take of a request's last word, against the state
  // before this edge's drains.
  function automatic void hazard_check(input mreq_t r);
    foreach (st_pend[j]) begin
      mreq_t o;
      o = reqs[st_pend[j]];
      if (o.remaining > 0 && overlap(r.lo, r.hi, o.lo, o.hi)) begin
        fail($sformatf("req: %s request [0x%012h, 0x%012h] taken while the older store [0x%012h, 0x%012h] has %0d rows not drained",
                       (r.q == 2) ? "store" : "load", r.lo, r.hi, o.lo, o.hi, o.remaining));
      end
    end
    if (r.q == 2) begin
      foreach (ld_pend[j]) begin
        mreq_t o;
        o = reqs[ld_pend[j]];
        if (o.remaining > 0 && overlap(r.lo, r.hi, o.lo, o.hi)) begin
          fail($sformatf("req: store request [0x%012h, 0x%012h] taken while the older load [0x%012h, 0x%012h] has %0d beats not returned",
                         r.lo, r.hi, o.lo, o.hi, o.remaining));
        end
      end
    end
  endfunction

  function automatic void register_req(input logic [63:0] a, input logic [63:0] b);
    mreq_t r;
    int rid;
    int q;
    int cnt;
    int rows;
    r.base = 64'(a[47:0]);
    r.eew = int'(a[49:48]);
    r.vl = int'(a[58:50]);
    q = int'(a[60:59]);
    r.q = q;
    r.eb = 1 << r.eew;
    r.off = int'(r.base % 16);
    r.first = int'(b[6:0]);
    r.cnt = int'({b[13], b[6:0]});
    r.rr = int'(b[12:7]);
    r.lo = r.base;
    r.hi = r.base + longint'(r.vl) * longint'(r.eb) - 1;
    r.snap = 1'b0;
    r.remaining = 0;
    r.gidx = -1;
    if (a[63:61] != 0 || b[63:14] != 0 || q == 3) begin
      fail($sformatf("req: reserved bits set or queue 3 in words 0x%016h 0x%016h", a, b));
      return;
    end
    if (r.vl == 0 || r.vl > 256 || (r.base % longint'(r.eb)) != 0 || r.hi > ADDR_MAX) begin
      fail($sformatf("req: request for a malformed operation: words 0x%016h 0x%016h", a, b));
      return;
    end
    if (r.rr != lane_rows(r.off, lane_cnt(r.vl, 0, NEL), r.eb)) begin
      fail($sformatf("req: R is %0d, the operation needs %0d rows", r.rr, lane_rows(r.off, lane_cnt(r.vl, 0, NEL), r.eb)));
    end
    if (longint'(r.cnt) != alloc_tot[q] % 256) begin
      fail($sformatf("req: queue %0d allocation count %0d in word 1, the running sum of R gives %0d (modulo 256)",
                     q, r.cnt, alloc_tot[q] % 256));
    end
    // The request is placed by its own count: a load at the count c whose
    // distance below the credits received, (credits - c) modulo 256, is
    // taken in -127 to 128 (section 6 bounds it to -95 to 128: at most 96
    // rows lack credits, and a row not yet returned is at most 128 below
    // the credits); a store at the running sum.
    if (q < 2) begin
      longint below;
      below = (cred_tot[q] - longint'(r.cnt)) % 256;
      if (below < 0) begin
        below += 256;
      end
      if (below > 128) begin
        below -= 256;
      end
      r.alloc0 = cred_tot[q] - below;
    end else begin
      r.alloc0 = alloc_tot[q];
    end
    hazard_check(r);
    rid = next_rid;
    next_rid++;
    if (q < 2) begin
      int lat;
      n_ld_req++;
      if (gate_left > 0) begin
        r.gidx = gate_seq;
        gate_seq++;
        gate_left--;
      end
      if (cred_tot[q] + longint'(LD_AHEAD) < alloc_tot[q] + longint'(r.rr)) begin
        fail($sformatf("req: load request on stream %0d taken for rows up to allocation %0d with %0d credits (at most %0d rows ahead)",
                       q, alloc_tot[q] + longint'(r.rr), cred_tot[q], LD_AHEAD));
      end
      lat = (lat_next >= 0) ? lat_next : rnd_range(lat_min, lat_max);
      lat_next = -1;
      if (b2b) begin
        lat = 0;
      end
      r.due = cyc + longint'(lat);
      if (snap_next >= 0) begin
        r.snap = snap_next[0];
      end else begin
        r.snap = rnd_pct(snap_pct);
      end
      snap_next = -1;
      for (int i = 0; i < NL; i++) begin
        cnt = lane_cnt(r.vl, lane_base + i, NEL);
        rows = lane_rows(r.off, cnt, r.eb);
        for (int k = 0; k < rows; k++) begin
          longint aidx;
          aidx = r.alloc0 + longint'(k);
          req_t[q][aidx] = cyc;
          if (rem_aidx[q].exists(aidx)) begin
            rem_aidx[q][aidx] = rem_aidx[q][aidx] + 1;
          end else begin
            rem_aidx[q][aidx] = 1;
          end
          // A row index can have two taken owners: an older load that has
          // not returned it yet, and a younger one issued ahead of its
          // release.
          if (out_rows.exists(out_key(i, q, (r.first + k) % QROWS))) begin
            out_rows[out_key(i, q, (r.first + k) % QROWS)]++;
          end else begin
            out_rows[out_key(i, q, (r.first + k) % QROWS)] = 1;
          end
          r.remaining++;
          if (r.snap) begin
            snapd[rid * 4096 + i * 64 + k] = img.rd_row(row_addr(r, lane_base + i, k));
          end
        end
      end
      reqs[rid] = r;
      waitq.push_back(rid);
      ld_pend.push_back(rid);
    end else begin
      n_st_req++;
      for (int i = 0; i < NL; i++) begin
        cnt = lane_cnt(r.vl, lane_base + i, NEL);
        rows = lane_rows(r.off, cnt, r.eb);
        for (int k = 0; k < rows; k++) begin
          mdrn_t d;
          d.slot = (r.first + k) % QROWS;
          d.addr = row_addr(r, lane_base + i, k);
          d.rid = rid;
          dexp[i].push_back(d);
          r.remaining++;
        end
      end
      reqs[rid] = r;
      st_pend.push_back(rid);
    end
    alloc_tot[q] += longint'(r.rr);
  endfunction

  // The count rule of section 6: row k of a request at allocation count c
  // (modulo 256) may return once (credits - (c + k)) modulo 256 lies in 1 to
  // 128, credits counted since rcrd_rst fell. 1 for a request all of whose
  // rows that this model returns pass. These are the rows used by one of its
  // lanes: a row of the run that none of them uses gets no beat here, and
  // when the model covers one lane (the lane bench) the credits follow that
  // lane's releases alone, which pass such a row without a beat.
  function automatic bit rows_credited(input mreq_t r);
    int used;
    used = 0;
    for (int i = 0; i < NL; i++) begin
      int rows;
      rows = lane_rows(r.off, lane_cnt(r.vl, lane_base + i, NEL), r.eb);
      if (rows > used) begin
        used = rows;
      end
    end
    for (int k = 0; k < used; k++) begin
      int d;
      d = int'((cred_tot[r.q] - longint'(r.cnt + k)) % 256);
      if (d < 0) begin
        d += 256;
      end
      if (d < 1 || d > 128) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Loads whose latency has passed and whose rows hold credits become
  // eligible to be sent.
  function automatic void release_due();
    int keep_q[$];
    foreach (waitq[j]) begin
      int rid;
      mreq_t r;
      rid = waitq[j];
      r = reqs[rid];
      if (r.due <= cyc && rows_credited(r) && (r.gidx < gate_open)) begin
        for (int i = 0; i < NL; i++) begin
          int rows;
          rows = lane_rows(r.off, lane_cnt(r.vl, lane_base + i, NEL), r.eb);
          for (int k = 0; k < rows; k++) begin
            mbeat_t bt;
            bt.rid = rid;
            bt.slot = (r.first + k) % QROWS;
            bt.aidx = r.alloc0 + longint'(k);
            bt.addr = row_addr(r, lane_base + i, k);
            bt.key = r.snap ? (rid * 4096 + i * 64 + k) : -1;
            elig[2*i+r.q].push_back(bt);
          end
        end
      end else begin
        keep_q.push_back(rid);
      end
    end
    waitq = keep_q;
  endfunction

  // ---------------------------------------------------------------------
  // Rising edge: what the DAQ saw and did.
  // ---------------------------------------------------------------------
  always @(posedge clk) begin
    logic [7:0] cnts[2];
    bit req_take;
    cnts[0] = rcrd_cnt0;
    cnts[1] = rcrd_cnt1;
    req_take = 1'b0;

    // Beats that the DAQ latched at this edge.
    for (int i = 0; i < NL; i++) begin
      for (int s = 0; s < 2; s++) begin
        if (cur_v[i][s]) begin
          if (cur_inj[i][s]) begin
            inj_beats++;
          end else begin
            mbeat_t bt;
            bt = cur[i][s];
            ret_beats++;
            ret_beats_s[s]++;
            if (rm != null) begin
              rm.note_land(lane_base + i, s, bt.aidx, cyc);
            end
            if (reqs.exists(bt.rid)) begin
              reqs[bt.rid].remaining = reqs[bt.rid].remaining - 1;
            end
            if (rem_aidx[s].exists(bt.aidx)) begin
              rem_aidx[s][bt.aidx] = rem_aidx[s][bt.aidx] - 1;
              if (rem_aidx[s][bt.aidx] == 0 && req_t[s].exists(bt.aidx)) begin
                mem_sum += cyc - req_t[s][bt.aidx];
                mem_rows++;
              end
            end
            advance_prefix(s);
          end
        end
      end
    end
    begin
      int keep_q[$];
      keep_q.delete();
      foreach (ld_pend[j]) begin
        if (reqs.exists(ld_pend[j]) && reqs[ld_pend[j]].remaining > 0) begin
          keep_q.push_back(ld_pend[j]);
        end
      end
      ld_pend = keep_q;
    end

    if (active) begin
      // rcrd_rst: reset level of the memory ports.
      if (rcrd_rst) begin
        if (!rrst_seen) begin
          rrst_seen = 1'b1;
          rrst_rise = cyc;
          rforget = rnd_range(0, 15);
        end
        if (cnts[0] != 0 || cnts[1] != 0) begin
          fail($sformatf("rcrd: credits %0d and %0d granted while rcrd_rst is 1", cnts[0], cnts[1]));
        end
      end else if (rrst_seen) begin
        rrst_seen = 1'b0;
        rrst_fall = cyc;
        if (cyc - rrst_rise < 16) begin
          fail($sformatf("rcrd: rcrd_rst lasted %0d cycles, memory needs 16", cyc - rrst_rise));
        end
        if (rforget >= 0) begin
          drop_core();
          rforget = -1;
        end
        if (cnts[0] != 8'd128 || cnts[1] != 8'd128) begin
          fail($sformatf("rcrd: %0d and %0d credits in the first cycle after rcrd_rst fell, expected 128 and 128",
                         cnts[0], cnts[1]));
        end
      end
      if (rrst_seen && rforget >= 0) begin
        if (rforget == 0) begin
          drop_core();
        end
        rforget--;
      end
      if (rcrd_rst) begin
        have_w0 = 1'b0;
        if (req_valid) begin
          req_in_rst++;
        end
      end
      if (!rcrd_rst) begin
        for (int s = 0; s < 2; s++) begin
          // Rows that no lane of this model uses have no beat to wait for.
          advance_prefix(s);
          for (int j = 0; j < int'(cnts[s]); j++) begin
            longint aidx;
            aidx = cred_tot[s] + longint'(j) - 128;
            if (aidx >= 0 && req_t[s].exists(aidx)) begin
              rt_sum += cyc - req_t[s][aidx];
              rt_rows++;
              if (cyc - req_t[s][aidx] > rt_max) begin
                rt_max = cyc - req_t[s][aidx];
              end
              req_t[s].delete(aidx);
            end
          end
          cred_tot[s] += longint'(cnts[s]);
          if (cred_tot[s] > 128 + sent_prefix[s]) begin
            fail($sformatf("rcrd: stream %0d has %0d credits, but only %0d rows have returned in every lane (limit %0d)",
                           s, cred_tot[s], sent_prefix[s], 128 + sent_prefix[s]));
            cred_tot[s] = 128 + sent_prefix[s];
          end
        end
      end

      // Request words.
      if (req_wait && !rst_window) begin
        if (!req_valid || req_data !== req_wait_data || req_last !== req_wait_last) begin
          fail($sformatf("req: word 0x%016h withdrawn or changed before it was taken", req_wait_data));
        end
      end
      req_wait = req_valid && !req_ready;
      req_wait_data = req_data;
      req_wait_last = req_last;
      req_take = req_valid && req_ready;
    end

    if (active && req_take) begin
      req_words++;
      if (rm != null) begin
        if (rm.req_q.size() == 0) begin
          fail($sformatf("req: word 0x%016h last %0d with no request expected", req_data, req_last));
        end else begin
          req_word_t w;
          w = rm.req_q.pop_front();
          if (w.data !== req_data || w.last !== req_last) begin
            fail($sformatf("req: word 0x%016h last %0d, expected 0x%016h last %0d", req_data, req_last, w.data, w.last));
          end
        end
      end
      if (!req_last) begin
        if (have_w0) begin
          fail("req: two first words without a last word");
        end
        have_w0 = 1'b1;
        w0 = req_data;
      end else if (!have_w0) begin
        fail("req: last word without a first word");
      end
    end

    // Drained rows, against the requests taken before this edge.
    for (int i = 0; i < NL; i++) begin
      if (!active) begin
        continue;
      end
      if (drn_rst[i]) begin
        if (!drst_seen[i]) begin
          drst_seen[i] = 1'b1;
          drst_rise[i] = cyc;
          dforget[i] = rnd_range(0, 15);
        end
        if (drn_valid[i]) begin
          fail($sformatf("drn lane %0d: row sent while drn_rst is 1", lane_base + i));
        end
        if (dforget[i] == 0) begin
          dcred[i] = 0;
          dexp[i].delete();
        end
        if (dforget[i] >= 0) begin
          dforget[i]--;
        end
        continue;
      end
      if (drst_seen[i]) begin
        drst_seen[i] = 1'b0;
        if (cyc - drst_rise[i] < 16) begin
          fail($sformatf("drn lane %0d: drn_rst lasted %0d cycles, memory needs 16", lane_base + i, cyc - drst_rise[i]));
        end
        if (dforget[i] >= 0) begin
          dcred[i] = 0;
          dexp[i].delete();
          dforget[i] = -1;
        end
      end
      if (drn_valid[i]) begin
        logic [6:0] slot;
        logic [127:0] d;
        logic [15:0] m;
        slot = drn_slot[7*i +: 7];
        d = drn_data[128*i +: 128];
        m = drn_mask[16*i +: 16];
        drn_rows++;
        if (dcred[i] <= 0) begin
          fail($sformatf("drn lane %0d: row slot %0d sent without a drain credit", lane_base + i, slot));
        end else begin
          dcred[i]--;
        end
        if (dexp[i].size() == 0) begin
          fail($sformatf("drn lane %0d: row slot %0d sent before its store's request was taken", lane_base + i, slot));
          if (rm != null) begin
            rm.drn_check(lane_base + i, int'(slot), d, m, 0);
          end
        end else begin
          mdrn_t x;
          x = dexp[i].pop_front();
          if (int'(slot) != x.slot) begin
            fail($sformatf("drn lane %0d: row slot %0d, the oldest taken store row is slot %0d", lane_base + i, slot, x.slot));
          end
          if (rm != null) begin
            rm.drn_check(lane_base + i, int'(slot), d, m, x.addr);
          end
          img.wr_row(x.addr, d, m);
          if (reqs.exists(x.rid)) begin
            reqs[x.rid].remaining = reqs[x.rid].remaining - 1;
          end
        end
      end
    end
    begin
      int keep_q[$];
      keep_q.delete();
      foreach (st_pend[j]) begin
        if (reqs.exists(st_pend[j]) && reqs[st_pend[j]].remaining > 0) begin
          keep_q.push_back(st_pend[j]);
        end
      end
      st_pend = keep_q;
    end

    if (active && req_take && req_last && have_w0) begin
      register_req(w0, req_data);
      have_w0 = 1'b0;
    end

    // Hold req_ready low after a first word (w1_hold).
    if (active && req_take && !req_last && w1_hold > 0) begin
      w1_left = w1_hold;
      w1_holds++;
    end

    // Drain credits that the DAQ latched at this edge.
    for (int i = 0; i < NL; i++) begin
      if (drn_credit[i]) begin
        dcred[i]++;
      end
    end

    if (active && !rrst_seen) begin
      release_due();
    end

    // O6: credits follow the rows consumed at exl_, within o6_lag cycles.
    if (rm != null) begin
      for (int s = 0; s < 2; s++) begin
        // Rows consumed at exl_ whose request memory has taken (in the lane
        // bench a lane without elements consumes an operation before its
        // request leaves).
        o6_hist[s][cyc % 64] = (rm.consumed_rows[s] < alloc_tot[s]) ? rm.consumed_rows[s] : alloc_tot[s];
        if (active && chk_o6 && !rrst_seen && !rcrd_rst && cyc > rrst_fall + o6_lag + 8
            && cyc > longint'(o6_lag) + 8) begin
          longint need;
          need = 128 + o6_hist[s][(cyc - longint'(o6_lag)) % 64];
          if (cred_tot[s] < need && !o6_flag[s]) begin
            o6_flag[s] = 1'b1;
            fail($sformatf("rcrd (O6): stream %0d has %0d credits %0d cycles after %0d rows were consumed (needs %0d)",
                           s, cred_tot[s], o6_lag, need - 128, need));
          end
        end
      end
    end
  end

  // L2 monitor: a return beat only for a row of a taken request, once.
  always @(posedge clk) begin
    for (int i = 0; i < NL; i++) begin
      for (int s = 0; s < 2; s++) begin
        logic v;
        logic [6:0] sl;
        v = (s == 0) ? ret0_valid[i] : ret1_valid[i];
        sl = (s == 0) ? ret0_slot[7*i +: 7] : ret1_slot[7*i +: 7];
        if (v && !cur_inj[i][s]) begin
          longint k;
          k = out_key(i, s, int'(sl));
          if (!out_rows.exists(k)) begin
            fail($sformatf("ret%0d lane %0d (L2): beat for slot %0d, which no taken request owns", s, lane_base + i, sl));
          end else if (out_rows[k] > 1) begin
            out_rows[k]--;
          end else begin
            out_rows.delete(k);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Falling edge: drive the next cycle's outputs.
  // ---------------------------------------------------------------------
  always @(negedge clk) begin
    logic [NL-1:0] v0;
    logic [NL-1:0] v1;
    v0 = '0;
    v1 = '0;
    for (int i = 0; i < NL; i++) begin
      for (int s = 0; s < 2; s++) begin
        cur_v[i][s] = 1'b0;
        cur_inj[i][s] = 1'b0;
        if (!active) begin
          continue;
        end
        if (inj_req[i][s]) begin
          inj_req[i][s] = 1'b0;
          cur_v[i][s] = 1'b1;
          cur_inj[i][s] = 1'b1;
          if (s == 0) begin
            v0[i] = 1'b1;
            ret0_slot[7*i +: 7] <= 7'(inj_slot[i][s]);
            ret0_data[128*i +: 128] <= inj_data[i][s];
          end else begin
            v1[i] = 1'b1;
            ret1_slot[7*i +: 7] <= 7'(inj_slot[i][s]);
            ret1_data[128*i +: 128] <= inj_data[i][s];
          end
        end else if (!rcrd_rst && !rrst_seen && elig[2*i+s].size() > 0 && !ret_hold[i][s]) begin
          int idx;
          mbeat_t bt;
          bit [127:0] d;
          if (b2b) begin
            idx = 0;
          end else if (oldest_first) begin
            int best;
            int nbest;
            best = elig[2*i+s][0].rid;
            nbest = 0;
            foreach (elig[2*i+s][j]) begin
              if (elig[2*i+s][j].rid < best) begin
                best = elig[2*i+s][j].rid;
                nbest = 1;
              end else if (elig[2*i+s][j].rid == best) begin
                nbest++;
              end
            end
            nbest = rows_in_order ? 0 : rnd_range(0, nbest - 1);
            idx = 0;
            foreach (elig[2*i+s][j]) begin
              if (elig[2*i+s][j].rid == best) begin
                if (nbest == 0) begin
                  idx = j;
                  break;
                end
                nbest--;
              end
            end
          end else begin
            idx = rnd_range(0, elig[2*i+s].size() - 1);
          end
          bt = elig[2*i+s][idx];
          elig[2*i+s].delete(idx);
          if (bt.key >= 0) begin
            d = snapd[bt.key];
            snapd.delete(bt.key);
          end else begin
            d = img.rd_row(bt.addr);
          end
          cur[i][s] = bt;
          cur_v[i][s] = 1'b1;
          if (s == 0) begin
            v0[i] = 1'b1;
            ret0_slot[7*i +: 7] <= 7'(bt.slot);
            ret0_data[128*i +: 128] <= d;
          end else begin
            v1[i] = 1'b1;
            ret1_slot[7*i +: 7] <= 7'(bt.slot);
            ret1_data[128*i +: 128] <= d;
          end
        end
      end
    end
    ret0_valid <= v0;
    ret1_valid <= v1;
    // No request word is taken while rcrd_rst is 1: memory is dropping
    // this core's requests.
    if (w1_left > 0) begin
      w1_left--;
      req_ready <= 1'b0;
    end else begin
      req_ready <= active && !rcrd_rst && !rrst_seen && rnd_pct(req_ready_pct);
    end
    for (int i = 0; i < NL; i++) begin
      if (active && !drn_rst[i] && !drst_seen[i] && drn_give[i] > 0) begin
        drn_give[i]--;
        drn_credit[i] <= 1'b1;
      end else begin
        drn_credit[i] <= active && !drn_rst[i] && !drst_seen[i] && !drn_hold[i]
                         && (dcred[i] < drn_credit_max) && rnd_pct(drn_credit_pct);
      end
    end
  end

  // Bytes that the bench's memory holds, for the final image check.
  function automatic int compare_image(input mdaq_ref_mem model_mem);
    return img.compare(model_mem, "memory image");
  endfunction

  // Nothing outstanding: no beat to send, no row to drain.
  function automatic bit quiet();
    int n;
    n = waitq.size() + st_pend.size() + ld_pend.size();
    for (int i = 0; i < NL; i++) begin
      n += elig[2*i].size() + elig[2*i+1].size() + dexp[i].size();
    end
    return n == 0;
  endfunction

endmodule
