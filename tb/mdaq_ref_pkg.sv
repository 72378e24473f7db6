// Reference model of Madagascar-DAQ, for the benches mdaq_tb and
// mdaq_lane_tb. Written from doc/interface.rst, sections 2, 3, 5, 6, 7, 8
// and 9.
//
// The model takes the commands in program order (the order in which the
// command port takes them) and applies them to a model memory, so a load sees
// every older store and no younger one. From each command it predicts:
//   - the request words on req_ (section 5);
//   - every beat on exl0_ and exl1_ of every lane, null loads included
//     (section 7);
//   - every row on drn_ of every lane, with its slot and byte mask
//     (section 8), and the final memory image;
//   - the counters, STATUS, ERR_INFO and ERR_CMD registers (section 9) at
//     the points where the benches read them.
// It also holds the stimulus that a command implies: the store beats that
// execution sends on exs_ (random data and random element masks).
//
// The package also holds the bench's error count, its cycle count and a
// seeded pseudo-random generator, so that every run is repeatable from its
// plusargs alone.
package mdaq_ref_pkg;

  // ---------------------------------------------------------------------
  // Build figures. LANES is the design's; every other figure is computed
  // here from interface.rst, not taken from the RTL.
  // ---------------------------------------------------------------------
  localparam int LANES = mdaq_pkg::LANES;
  localparam int QROWS = 128;
  localparam int QDESCS = 16;
  localparam int TABLE_ENTRIES = 32;
  localparam longint unsigned ADDR_MAX = 64'h0000_FFFF_FFFF_FFFF;

  // Elements per lane: 256 / lanes rounded up to a multiple of 16.
  function automatic int ref_n_el(input int lanes);
    int n;
    n = (256 + lanes - 1) / lanes;
    n = ((n + 15) / 16) * 16;
    return n;
  endfunction

  localparam int NEL = ref_n_el(LANES);

  // Elements of lane `lane` for an operation of `vl` elements.
  function automatic int lane_cnt(input int vl, input int lane, input int nel);
    int c;
    c = vl - lane * nel;
    if (c < 0) begin
      c = 0;
    end
    if (c > nel) begin
      c = nel;
    end
    return c;
  endfunction

  // Rows that a lane uses: ceil((off + cnt*EB) / 16), 0 without elements.
  function automatic int lane_rows(input int off, input int cnt, input int eb);
    if (cnt == 0) begin
      return 0;
    end
    return (off + cnt * eb + 15) / 16;
  endfunction

  // ---------------------------------------------------------------------
  // Bench bookkeeping: errors, cycle count, random numbers.
  // ---------------------------------------------------------------------
  int unsigned n_errors = 0;
  // clk_core rising edges since time 0; the bench top counts it at each
  // falling edge, so every process that runs at a rising edge reads one
  // stable value: the number of that edge.
  longint cyc = 0;
  // clk_fab rising edges since time 0, counted the same way.
  longint fcyc = 0;

  // 1: inputs that carry no transfer get random values (random runs); 0: they
  // hold their last value, so that the idle and partial-load runs measure the
  // design's own activity.
  bit noise = 1'b0;

  function automatic void fail(input string msg);
    n_errors++;
    if (n_errors <= 40) begin
      $display("BENCH FAIL: cycle %0d: %s", cyc, msg);
    end
  endfunction

  function automatic void note(input string msg);
    $display("NOTE: cycle %0d: %s", cyc, msg);
  endfunction

  // xorshift64 generator, seeded from the plusargs.
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void rng_seed(input longint unsigned s);
    rng_state = s * 64'h2545_F491_4F6C_DD1D + 64'h0123_4567_89AB_CDEF;
    if (rng_state == 0) begin
      rng_state = 1;
    end
  endfunction

  function automatic int unsigned rnd();
    longint unsigned x;
    x = rng_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    rng_state = x;
    return x[63:32] ^ x[31:0];
  endfunction

  // Uniform in [lo, hi].
  function automatic int rnd_range(input int lo, input int hi);
    int unsigned span;
    span = hi - lo + 1;
    return lo + int'(rnd() % span);
  endfunction

  // 1 with a probability of pct percent.
  function automatic bit rnd_pct(input int pct);
    return (rnd() % 100) < pct;
  endfunction

  function automatic bit [127:0] rnd128();
    bit [127:0] v;
    v = {rnd(), rnd(), rnd(), rnd()};
    return v;
  endfunction

  // Contents of memory bytes that no store has written: a fixed function of
  // the address, so that the model and the bench's memory agree without a
  // common table.
  function automatic byte unsigned init_byte(input longint unsigned a);
    longint unsigned x;
    x = (a + 64'h0000_0000_5BD1_E995) * 64'h9E37_79B9_7F4A_7C15;
    return x[63:56] ^ x[31:24];
  endfunction

  // ---------------------------------------------------------------------
  // Command format (interface.rst section 3.1).
  // ---------------------------------------------------------------------
  typedef struct packed {
    logic [63:0] resv;
    logic [47:0] base;
    logic [8:0]  vl;
    logic        sext;
    logic [1:0]  sew;
    logic [1:0]  eew;
    logic        stream;
    logic        kind;
  } cmd_t;

  function automatic bit [127:0] mk_load(input int stream, input int eew, input int sew,
                                         input bit sext, input int vl,
                                         input longint unsigned base);
    cmd_t c;
    c = '0;
    c.kind = 1'b0;
    c.stream = stream[0];
    c.eew = eew[1:0];
    c.sew = sew[1:0];
    c.sext = sext;
    c.vl = vl[8:0];
    c.base = base[47:0];
    return c;
  endfunction

  function automatic bit [127:0] mk_store(input int eew, input int vl,
                                          input longint unsigned base);
    cmd_t c;
    c = '0;
    c.kind = 1'b1;
    c.eew = eew[1:0];
    c.vl = vl[8:0];
    c.base = base[47:0];
    return c;
  endfunction

  // A decoded command.
  typedef struct {
    int code;            // 0 legal, else the error code of section 3.2
    bit nolen;           // codes 1 and 2: no effect at all
    bit nul;             // codes 3 to 7: a descriptor without rows
    bit is_store;
    int stream;
    int queue;           // 0 LDQ0, 1 LDQ1, 2 SDQ
    int eew;
    int sew;             // as the lanes apply it (code 5: eew)
    int eb;
    int sb;
    bit sext;
    int vl;
    longint unsigned base;
    longint unsigned lo;
    longint unsigned hi; // inclusive; may pass bit 47 for code 7
    int off;
    int rr;              // R, rows of the run (0 for a null operation)
  } op_t;

  // Classification in the order of section 3.2.
  function automatic op_t decode(input bit [127:0] cw);
    cmd_t f;
    op_t o;
    longint unsigned hi;
    f = cw;
    o.is_store = f.kind;
    o.stream = int'(f.stream);
    o.eew = int'(f.eew);
    o.sew = int'(f.sew);
    o.sext = f.sext;
    o.vl = int'(f.vl);
    o.base = 64'(f.base);
    o.eb = 1 << o.eew;
    o.off = int'(o.base % 16);
    hi = o.base + longint'(o.vl) * longint'(o.eb) - 1;
    o.lo = o.base;
    o.hi = hi;
    if (o.vl == 0) begin
      o.code = 1;
    end else if (o.vl > 256) begin
      o.code = 2;
    end else if (f.resv != 0) begin
      o.code = 3;
    end else if (o.is_store && (f.stream != 0 || f.sew != 0 || f.sext != 0)) begin
      o.code = 4;
    end else if (!o.is_store && f.sew < f.eew) begin
      o.code = 5;
    end else if ((o.base % longint'(o.eb)) != 0) begin
      o.code = 6;
    end else if (hi > ADDR_MAX) begin
      o.code = 7;
    end else begin
      o.code = 0;
    end
    o.nolen = (o.code == 1) || (o.code == 2);
    o.nul = (o.code >= 3);
    if (!o.is_store && o.code == 5) begin
      o.sew = o.eew;
    end
    o.sb = 1 << o.sew;
    o.queue = o.is_store ? 2 : o.stream;
    if (o.code == 0) begin
      o.rr = lane_rows(o.off, lane_cnt(o.vl, 0, NEL), o.eb);
    end else begin
      o.rr = 0;
    end
    return o;
  endfunction

  function automatic bit overlap(input longint unsigned alo, input longint unsigned ahi,
                                 input longint unsigned blo, input longint unsigned bhi);
    return (alo <= bhi) && (blo <= ahi);
  endfunction

  // Element distribution check for 4, 6 and 8 lanes (interface.rst section
  // 1 and 2): N_EL, every element in exactly one lane without a gap, every
  // segment a whole number of rows apart, and R the largest row count.
  // Returns the number of faults found.
  function automatic int check_distribution();
    int faults;
    int lanes_set[3];
    int expect_nel[3];
    faults = 0;
    lanes_set = '{4, 6, 8};
    expect_nel = '{64, 48, 32};
    for (int s = 0; s < 3; s++) begin
      int lanes;
      int nel;
      lanes = lanes_set[s];
      nel = ref_n_el(lanes);
      if (nel != expect_nel[s]) begin
        faults++;
        $display("BENCH FAIL: N_EL for %0d lanes is %0d, expected %0d", lanes, nel, expect_nel[s]);
      end
      if (nel * lanes < 256) begin
        faults++;
        $display("BENCH FAIL: %0d lanes of %0d elements do not hold 256", lanes, nel);
      end
      for (int vl = 1; vl <= 256; vl++) begin
        int next;
        next = 0;
        for (int l = 0; l < lanes; l++) begin
          int c;
          c = lane_cnt(vl, l, nel);
          if (c > 0) begin
            // Lane l holds [l*nel, l*nel + c): it must start where the
            // previous lane ended.
            if (l * nel != next) begin
              faults++;
            end
            next = l * nel + c;
          end
        end
        if (next != vl) begin
          faults++;
          $display("BENCH FAIL: %0d lanes, vl %0d: elements end at %0d", lanes, vl, next);
        end
        for (int eew = 0; eew < 4; eew++) begin
          int eb;
          eb = 1 << eew;
          if (((nel * eb) % 16) != 0) begin
            faults++;
          end
          for (int off = 0; off < 16; off += eb) begin
            int r0;
            r0 = lane_rows(off, lane_cnt(vl, 0, nel), eb);
            for (int l = 1; l < lanes; l++) begin
              if (lane_rows(off, lane_cnt(vl, l, nel), eb) > r0) begin
                faults++;
              end
            end
          end
        end
      end
    end
    // 256 elements of 64 bits, base offset 8, at 8 lanes: 17 rows per lane.
    if (lane_rows(8, lane_cnt(256, 0, 32), 8) != 17) begin
      faults++;
    end
    // Six lanes: lane 5 holds elements 240 to 255.
    if (lane_cnt(256, 5, 48) != 16 || lane_cnt(240, 5, 48) != 0 || lane_cnt(241, 5, 48) != 1) begin
      faults++;
    end
    return faults;
  endfunction

  // ---------------------------------------------------------------------
  // Memory image: bytes by address, with init_byte where nothing wrote.
  // ---------------------------------------------------------------------
  class mdaq_ref_mem;
    byte unsigned m[longint unsigned];

    function byte unsigned rd(input longint unsigned a);
      if (m.exists(a)) begin
        return m[a];
      end
      return init_byte(a);
    endfunction

    function void wr(input longint unsigned a, input byte unsigned v);
      m[a] = v;
    endfunction

    function bit [127:0] rd_row(input longint unsigned a);
      bit [127:0] v;
      for (int j = 0; j < 16; j++) begin
        v[8*j +: 8] = rd(a + longint'(j));
      end
      return v;
    endfunction

    function void wr_row(input longint unsigned a, input bit [127:0] d, input bit [15:0] mask);
      for (int j = 0; j < 16; j++) begin
        if (mask[j]) begin
          wr(a + longint'(j), d[8*j +: 8]);
        end
      end
    endfunction

    function void copy_from(input mdaq_ref_mem o);
      m = o.m;
    endfunction

    // Number of bytes that differ from `o`, over every byte either wrote.
    function int compare(input mdaq_ref_mem o, input string what);
      int bad;
      bad = 0;
      foreach (m[a]) begin
        if (m[a] != o.rd(a)) begin
          bad++;
          if (bad <= 8) begin
            $display("BENCH FAIL: %s: byte 0x%012h is 0x%02h, model 0x%02h", what, a, o.rd(a), m[a]);
          end
        end
      end
      foreach (o.m[a]) begin
        if (!m.exists(a) && o.m[a] != init_byte(a)) begin
          bad++;
          if (bad <= 8) begin
            $display("BENCH FAIL: %s: byte 0x%012h is 0x%02h, model 0x%02h", what, a, o.m[a], init_byte(a));
          end
        end
      end
      return bad;
    endfunction
  endclass

  // ---------------------------------------------------------------------
  // Predicted items.
  // ---------------------------------------------------------------------
  typedef struct {
    bit [127:0] data;
    bit         last;
    int         op;
    longint     need_lo;   // allocation index of the first row the beat needs; -1 for a null load
    longint     need_hi;   // and of the last
  } exl_exp_t;

  typedef struct {
    bit [127:0] data;
    bit [15:0]  mask;
    int         op;
  } exs_beat_t;

  typedef struct {
    int              slot;
    longint unsigned addr;
    bit [127:0]      data;
    bit [15:0]       mask;
    int              op;
    int              eew;
    bit              mis;       // the store's base is not a multiple of 16
  } drn_exp_t;

  typedef struct {
    bit [63:0] data;
    bit        last;
  } req_word_t;

  // Register offsets (interface.rst section 9).
  localparam bit [11:0] R_ID = 12'h000;
  localparam bit [11:0] R_CONFIG = 12'h004;
  localparam bit [11:0] R_SCRATCH = 12'h008;
  localparam bit [11:0] R_FAB_STATUS = 12'h00C;
  localparam bit [11:0] R_CTRL = 12'h100;
  localparam bit [11:0] R_STATUS = 12'h104;
  localparam bit [11:0] R_ERR_INFO = 12'h108;
  localparam bit [11:0] R_ERR_CMD = 12'h10C;
  localparam bit [11:0] R_CNT_CMD = 12'h140;
  localparam bit [11:0] R_CNT_LOAD = 12'h144;
  localparam bit [11:0] R_CNT_STORE = 12'h148;
  localparam bit [11:0] R_CNT_MALFORMED = 12'h14C;
  localparam bit [11:0] R_CNT_HOLD = 12'h150;
  localparam bit [11:0] R_CNT_REQ = 12'h154;
  localparam bit [11:0] R_CNT_RET = 12'h158;
  localparam bit [11:0] R_CNT_EXL = 12'h15C;
  localparam bit [11:0] R_CNT_EXS = 12'h160;
  localparam bit [11:0] R_CNT_DRN = 12'h164;
  localparam bit [11:0] R_CNT_PROTO = 12'h168;

  localparam bit [31:0] ID_VALUE = 32'h4D44_4151;

  // ---------------------------------------------------------------------
  // The model.
  // ---------------------------------------------------------------------
  // Per-lane arrays of queues have 8 elements whatever LANES is: Verilator
  // 5.046 empties a whole queue at a pop_front or delete when an unpacked
  // array of queues has a size that is not a power of two.
  localparam int LA = 8;

  class mdaq_ref;
    int lane_lo;                 // lanes whose items are kept (the lane bench keeps one)
    int lane_hi;
    mdaq_ref_mem mem;
    longint alloc[3];            // rows allocated per queue since the core reset

    exl_exp_t exl_q[LA][2][$];
    exs_beat_t exs_q[LA][$];
    drn_exp_t drn_q[LA][$];
    req_word_t req_q[$];

    // Predicted counters since reset or cnt_clear (section 9).
    longint unsigned n_cmd;
    longint unsigned n_load;
    longint unsigned n_store;
    longint unsigned n_malformed;
    longint unsigned n_req;
    longint unsigned n_ret;
    longint unsigned n_exl;
    longint unsigned n_exs;
    longint unsigned n_drn;
    longint unsigned n_proto;

    // ERR_INFO and ERR_CMD.
    bit err_flag;
    int err_code;
    bit [31:0] err_cmd;
    bit cmd_enable;
    bit [31:0] scratch;

    // Share of store elements that execution masks off, in percent.
    int mask_pct;

    // Return-credit bookkeeping of section 6: per stream, the legal loads in
    // issue order with the beats still to be taken at exl_ (kept lanes) and
    // their R. consumed_rows counts the rows of the loads, in order, whose
    // every beat has been taken.
    int ld_op_id[2][$];       // two elements: a power of two
    int ld_op_rows[2][$];
    int ld_rem[int];
    longint consumed_rows[2];

    // Return-to-execution latency (section 7): landing edge of each row by
    // lane, stream and allocation index, and per lane and stream the
    // allocation index up to which landings are folded into lat_pref.
    longint land[longint];
    longint lat_cov[LANES][2];
    longint lat_pref[LANES][2];
    bit lat_flag[LANES][2];
    longint lat_rel[LANES][2];   // edge of the last beat taken
    int lat_max_seen;

    // One-cycle visibility: the last legal store taken, by edge.
    longint last_st_cyc;
    longint unsigned last_st_lo;
    longint unsigned last_st_hi;
    bit last_st_valid;
    int vis_pairs;

    int next_op;

    // O1 evidence: drained rows checked, by eew and by aligned (0) or
    // misaligned (1) base; rows with an empty byte mask.
    int rows_checked[4][2];
    int rows_empty_mask;

    function new(input int lo, input int hi);
      lane_lo = lo;
      lane_hi = hi;
      mem = new();
      mask_pct = 10;
      cmd_enable = 1'b1;
      scratch = 32'h0;
      reset_core();
    endfunction

    // The core domain's reset: every operation in flight is lost, counters,
    // ERR_INFO and allocation start again. The memory image stays; the bench
    // copies the real memory's image after the reset (rows already drained
    // stay written).
    function void reset_core();
      for (int q = 0; q < 3; q++) begin
        alloc[q] = 0;
      end
      for (int l = 0; l < LANES; l++) begin
        for (int s = 0; s < 2; s++) begin
          exl_q[l][s].delete();
          lat_cov[l][s] = -1;
          lat_pref[l][s] = 0;
          lat_flag[l][s] = 1'b0;
          lat_rel[l][s] = -10;
        end
        exs_q[l].delete();
        drn_q[l].delete();
      end
      req_q.delete();
      clear_counters();
      err_flag = 1'b0;
      err_code = 0;
      err_cmd = 32'h0;
      cmd_enable = 1'b1;
      for (int s = 0; s < 2; s++) begin
        ld_op_id[s].delete();
        ld_op_rows[s].delete();
        consumed_rows[s] = 0;
      end
      ld_rem.delete();
      land.delete();
      last_st_valid = 1'b0;
      last_st_cyc = -10;
      last_st_lo = 0;
      last_st_hi = 0;
    endfunction

    function void clear_counters();
      n_cmd = 0;
      n_load = 0;
      n_store = 0;
      n_malformed = 0;
      n_req = 0;
      n_ret = 0;
      n_exl = 0;
      n_exs = 0;
      n_drn = 0;
      n_proto = 0;
    endfunction

    function bit keep(input int lane);
      return (lane >= lane_lo) && (lane <= lane_hi);
    endfunction

    // Items still expected at the ports (kept lanes).
    function int pending();
      int n;
      n = req_q.size();
      for (int l = 0; l < LANES; l++) begin
        n += exl_q[l][0].size() + exl_q[l][1].size() + exs_q[l].size() + drn_q[l].size();
      end
      return n;
    endfunction

    // A command taken on cmd_ (or, in the lane bench, issued to the lane).
    function void take_cmd(input bit [127:0] cw);
      op_t o;
      int id;
      o = decode(cw);
      id = next_op;
      next_op++;
      n_cmd++;
      if (o.code != 0) begin
        n_malformed++;
        if (!err_flag) begin
          err_flag = 1'b1;
          err_code = o.code;
          err_cmd = cw[31:0];
        end
      end
      if (o.nolen) begin
        return;
      end
      if (o.code == 0) begin
        int first;
        req_word_t w;
        first = int'(alloc[o.queue] % QROWS);
        w.data = '0;
        w.data[47:0] = o.base[47:0];
        w.data[49:48] = o.eew[1:0];
        w.data[58:50] = o.vl[8:0];
        w.data[60:59] = o.queue[1:0];
        w.last = 1'b0;
        req_q.push_back(w);
        w.data = '0;
        w.data[6:0] = first[6:0];
        w.data[12:7] = o.rr[5:0];
        w.data[13] = alloc[o.queue][7];
        w.last = 1'b1;
        req_q.push_back(w);
        n_req += 2;
      end
      if (o.is_store) begin
        do_store(o, id);
      end else begin
        do_load(o, id);
      end
      if (o.code == 0) begin
        alloc[o.queue] += o.rr;
      end
    endfunction

    // Element e of a lane segment, EB bytes little-endian, extended to 64 bits.
    function bit [63:0] elem_val(input op_t o, input longint unsigned a);
      bit [63:0] v;
      v = '0;
      for (int j = 0; j < o.eb; j++) begin
        v[8*j +: 8] = mem.rd(a + longint'(j));
      end
      if (o.sext && o.eb < 8 && v[8*o.eb - 1]) begin
        for (int j = 8 * o.eb; j < 64; j++) begin
          v[j] = 1'b1;
        end
      end
      return v;
    endfunction

    function void do_load(input op_t o, input int id);
      int k_beat;
      int total_beats;
      longint alloc0;
      k_beat = 16 / o.sb;
      alloc0 = alloc[o.queue];
      total_beats = 0;
      if (o.code == 0) begin
        n_load++;
        if (o.is_store == 0) begin
          // the one-cycle visibility: a load taken in the edge after an overlapping store
          if (last_st_valid && last_st_cyc == cyc - 1 && overlap(o.lo, o.hi, last_st_lo, last_st_hi)) begin
            vis_pairs++;
          end
        end
      end
      for (int l = 0; l < LANES; l++) begin
        int cnt;
        int nb;
        longint unsigned seg;
        cnt = lane_cnt(o.vl, l, NEL);
        if (o.code == 0) begin
          n_ret += longint'(lane_rows(o.off, cnt, o.eb));
        end
        if (cnt == 0) begin
          continue;
        end
        nb = (cnt + k_beat - 1) / k_beat;
        n_exl += longint'(nb);
        if (!keep(l)) begin
          continue;
        end
        total_beats += nb;
        seg = o.base + longint'(l) * longint'(NEL) * longint'(o.eb);
        for (int b = 0; b < nb; b++) begin
          exl_exp_t e;
          int e_lo;
          int e_end;
          e.data = '0;
          e_lo = b * k_beat;
          e_end = e_lo + k_beat;
          if (e_end > cnt) begin
            e_end = cnt;
          end
          if (o.code == 0) begin
            for (int i = 0; i < k_beat; i++) begin
              int ei;
              bit [63:0] v;
              ei = e_lo + i;
              if (ei < cnt) begin
                v = elem_val(o, seg + longint'(ei) * longint'(o.eb));
                for (int j = 0; j < o.sb; j++) begin
                  e.data[8 * (i * o.sb + j) +: 8] = v[8*j +: 8];
                end
              end
            end
            e.need_lo = alloc0 + longint'((o.off + e_lo * o.eb) / 16);
            e.need_hi = alloc0 + longint'((o.off + e_end * o.eb - 1) / 16);
          end else begin
            e.need_lo = -1;
            e.need_hi = -1;
          end
          e.last = (b == nb - 1);
          e.op = id;
          exl_q[l][o.stream].push_back(e);
        end
      end
      ld_op_id[o.stream].push_back(id);
      ld_op_rows[o.stream].push_back(o.rr);
      ld_rem[id] = total_beats;
      advance_consumed(o.stream);
    endfunction

    function void do_store(input op_t o, input int id);
      int kp;
      int first;
      kp = 16 / o.eb;
      first = int'(alloc[2] % QROWS);
      if (o.code == 0) begin
        n_store++;
        last_st_valid = 1'b1;
        last_st_cyc = cyc;
        last_st_lo = o.lo;
        last_st_hi = o.hi;
      end
      for (int l = 0; l < LANES; l++) begin
        int cnt;
        int nb;
        int rows;
        longint unsigned seg;
        bit [63:0] ed[];
        bit em[];
        cnt = lane_cnt(o.vl, l, NEL);
        if (cnt == 0) begin
          continue;
        end
        nb = (cnt * o.eb + 15) / 16;
        n_exs += longint'(nb);
        rows = lane_rows(o.off, cnt, o.eb);
        if (o.code == 0) begin
          n_drn += longint'(rows);
        end
        if (!keep(l)) begin
          continue;
        end
        seg = o.base + longint'(l) * longint'(NEL) * longint'(o.eb);
        ed = new[cnt];
        em = new[cnt];
        for (int e = 0; e < cnt; e++) begin
          ed[e] = {rnd(), rnd()};
          em[e] = !rnd_pct(mask_pct);
        end
        // Beats on exs_: slot i of beat b holds element b*K' + i.
        for (int b = 0; b < nb; b++) begin
          exs_beat_t x;
          x.data = rnd128();
          x.mask = 16'(rnd());
          for (int i = 0; i < kp; i++) begin
            int ei;
            ei = b * kp + i;
            if (ei < cnt) begin
              for (int j = 0; j < o.eb; j++) begin
                x.data[8 * (i * o.eb + j) +: 8] = ed[ei][8*j +: 8];
              end
              x.mask[i] = em[ei];
            end
          end
          x.op = id;
          exs_q[l].push_back(x);
        end
        if (o.code != 0) begin
          continue;
        end
        // Rows on drn_: row k holds the 16 bytes at (seg - off) + 16k.
        for (int k = 0; k < rows; k++) begin
          drn_exp_t d;
          longint unsigned ra;
          ra = seg - longint'(o.off) + 16 * longint'(k);
          d.slot = (first + k) % QROWS;
          d.addr = ra;
          d.data = '0;
          d.mask = '0;
          d.op = id;
          d.eew = o.eew;
          d.mis = (o.off != 0);
          for (int j = 0; j < 16; j++) begin
            longint unsigned a;
            longint p;
            a = ra + longint'(j);
            p = longint'(a - seg);
            if (a >= seg && p < longint'(cnt * o.eb)) begin
              int ei;
              int bi;
              ei = int'(p / o.eb);
              bi = int'(p % o.eb);
              if (em[ei]) begin
                d.mask[j] = 1'b1;
                d.data[8*j +: 8] = ed[ei][8*bi +: 8];
              end
            end
          end
          drn_q[l].push_back(d);
        end
        // Program order: the store's bytes are in the model memory from now on.
        for (int e = 0; e < cnt; e++) begin
          if (em[e]) begin
            for (int j = 0; j < o.eb; j++) begin
              mem.wr(seg + longint'(e) * longint'(o.eb) + longint'(j), ed[e][8*j +: 8]);
            end
          end
        end
      end
    endfunction

    function void advance_consumed(input int s);
      while (ld_op_id[s].size() > 0 && ld_rem[ld_op_id[s][0]] == 0) begin
        consumed_rows[s] += longint'(ld_op_rows[s][0]);
        ld_rem.delete(ld_op_id[s][0]);
        void'(ld_op_id[s].pop_front());
        void'(ld_op_rows[s].pop_front());
      end
    endfunction

    // A beat taken on exlS_ of lane `lane`.
    function void exl_taken(input int lane, input int s, input bit [127:0] data, input bit last);
      exl_exp_t e;
      if (exl_q[lane][s].size() == 0) begin
        fail($sformatf("exl%0d lane %0d: beat 0x%032h with no beat expected", s, lane, data));
        return;
      end
      e = exl_q[lane][s].pop_front();
      if (data !== e.data || last !== e.last) begin
        fail($sformatf("exl%0d lane %0d op %0d: beat 0x%032h last %0d, expected 0x%032h last %0d",
                       s, lane, e.op, data, last, e.data, e.last));
      end
      lat_flag[lane][s] = 1'b0;
      // Pure latency: the beat's rows completed after the previous beat left.
      if (e.need_hi >= 0 && lat_cov[lane][s] >= e.need_hi && lat_rel[lane][s] < lat_pref[lane][s]
          && cyc - lat_pref[lane][s] > lat_max_seen) begin
        lat_max_seen = int'(cyc - lat_pref[lane][s]);
      end
      lat_rel[lane][s] = cyc;
      if (ld_rem.exists(e.op)) begin
        ld_rem[e.op] = ld_rem[e.op] - 1;
        advance_consumed(s);
      end
    endfunction

    function longint land_key(input int lane, input int s, input longint aidx);
      return (longint'(lane * 2 + s) << 48) | aidx;
    endfunction

    // A return beat latched by the DAQ at rising edge t.
    function void note_land(input int lane, input int s, input longint aidx, input longint t);
      land[land_key(lane, s, aidx)] = t;
    endfunction

    // Latency assertion of section 7, run at each rising edge after the
    // edge's handshakes. Once the rows of the oldest outstanding beat (and
    // of every beat before it) have landed, with the last landing at edge t,
    // the beat must be taken by edge t + 8, or by the edge after the previous
    // beat was taken if that is later (beats leave one per cycle, in order).
    // Execution is ready throughout in the runs that enable this check.
    function void lat_check(input int lane, input int s, input longint now);
      exl_exp_t e;
      longint a;
      longint due;
      if (exl_q[lane][s].size() == 0) begin
        return;
      end
      e = exl_q[lane][s][0];
      if (e.need_lo < 0) begin
        return;
      end
      a = lat_cov[lane][s] + 1;
      if (a < e.need_lo) begin
        a = e.need_lo;
      end
      while (a <= e.need_hi) begin
        longint k;
        k = land_key(lane, s, a);
        if (!land.exists(k)) begin
          return;
        end
        if (land[k] > lat_pref[lane][s]) begin
          lat_pref[lane][s] = land[k];
        end
        land.delete(k);
        lat_cov[lane][s] = a;
        a++;
      end
      due = lat_pref[lane][s] + 8;
      if (lat_rel[lane][s] + 1 > due) begin
        due = lat_rel[lane][s] + 1;
      end
      if (now >= due && !lat_flag[lane][s]) begin
        lat_flag[lane][s] = 1'b1;
        fail($sformatf("exl%0d lane %0d op %0d: beat not taken by edge %0d (rows landed by edge %0d, previous beat taken at edge %0d)",
                       s, lane, e.op, due, lat_pref[lane][s], lat_rel[lane][s]));
      end
    endfunction

    // A beat taken on exs_ of lane `lane`; returns 0 when none was expected.
    function bit exs_taken(input int lane);
      if (exs_q[lane].size() == 0) begin
        fail($sformatf("exs lane %0d: beat taken with no store beat due", lane));
        return 1'b0;
      end
      void'(exs_q[lane].pop_front());
      return 1'b1;
    endfunction

    // A row on drn_ of lane `lane`: slot, data of the written bytes, mask.
    function void drn_check(input int lane, input int slot, input bit [127:0] data,
                            input bit [15:0] mask, input longint unsigned mem_addr);
      drn_exp_t d;
      if (drn_q[lane].size() == 0) begin
        fail($sformatf("drn lane %0d: row slot %0d with no row expected", lane, slot));
        return;
      end
      d = drn_q[lane].pop_front();
      rows_checked[d.eew][d.mis]++;
      if (d.mask == 16'h0) begin
        rows_empty_mask++;
      end
      if (slot != d.slot || mask !== d.mask || mem_addr != d.addr) begin
        fail($sformatf("drn lane %0d op %0d: slot %0d mask %04h at 0x%012h, expected slot %0d mask %04h at 0x%012h",
                       lane, d.op, slot, mask, mem_addr, d.slot, d.mask, d.addr));
        return;
      end
      for (int j = 0; j < 16; j++) begin
        if (mask[j] && data[8*j +: 8] !== d.data[8*j +: 8]) begin
          fail($sformatf("drn lane %0d op %0d slot %0d: byte %0d is 0x%02h, expected 0x%02h",
                         lane, d.op, slot, j, data[8*j +: 8], d.data[8*j +: 8]));
          break;
        end
      end
    endfunction

    // Expected value of a register read at a quiet point (no operation in
    // flight). `mask` gives the bits that the specification fixes: CNT_HOLD
    // is not predicted (mask 0), and ERR_INFO[3:0] and ERR_CMD are fixed
    // only while ERR_INFO.malformed is 1.
    function bit [31:0] reg_value(input bit [11:0] off, output bit [31:0] mask);
      mask = 32'hFFFF_FFFF;
      case (off)
        R_ID: return ID_VALUE;
        R_CONFIG: return {8'(TABLE_ENTRIES), 8'(QDESCS), 8'(QROWS), 4'h0, 4'(LANES)};
        R_SCRATCH: return scratch;
        R_FAB_STATUS: return 32'h0;
        R_CTRL: return {31'h0, cmd_enable};
        R_STATUS: return {28'h0, err_flag, 3'b000};
        R_ERR_INFO: begin
          if (!err_flag) begin
            mask = 32'h8000_0000;
          end
          return {err_flag, 27'h0, 4'(err_code)};
        end
        R_ERR_CMD: begin
          if (!err_flag) begin
            mask = 32'h0;
          end
          return err_cmd;
        end
        R_CNT_CMD: return n_cmd[31:0];
        R_CNT_LOAD: return n_load[31:0];
        R_CNT_STORE: return n_store[31:0];
        R_CNT_MALFORMED: return n_malformed[31:0];
        R_CNT_HOLD: begin
          mask = 32'h0;
          return 32'h0;
        end
        R_CNT_REQ: return n_req[31:0];
        R_CNT_RET: return n_ret[31:0];
        R_CNT_EXL: return n_exl[31:0];
        R_CNT_EXS: return n_exs[31:0];
        R_CNT_DRN: return n_drn[31:0];
        R_CNT_PROTO: return n_proto[31:0];
        default: begin
          mask = 32'h0;
          return 32'h0;
        end
      endcase
    endfunction
  endclass

  // The one model of a run, made by the bench top.
  mdaq_ref rm;

endpackage
