-- ===========================================================================
-- range_check.m: cycle model of the command pipeline and range check
-- ===========================================================================

const
  N : 2;             -- range table entries [32]
  DQ : 5;            -- decision queue entries [5]
  TSAT : 5;          -- saturation of the registered free count [5]
  AMAX : 1;          -- addresses 0..AMAX [48 bits]
  M : 16;            -- modulus of the descriptor counts [64]
  HALF : 8;          -- pending window [32]
  DESCS : 1;         -- descriptor entries a queue [16]
  PROGRESS : 11;     -- draining cycles that the head may wait
  BROKEN : 0;        -- broken rule (doc/models.rst, section 3)

type
  ent_t : scalarset(N);   -- symmetric: any free entry may be taken
  rank_t : 0..N-1;
  addr_t : 0..AMAX;
  cnt_t : 0..M-1;
  q_t : 0..2;
  dqi_t : 0..DQ-1;
  dqc_t : 0..DQ;
  -- Rank of a command among the commands in flight (C0 register, C1
  -- register, decision register, decision queue, issue queue).
  fl_t : 0..DQ+4;
  age_t : 0..7;
  prog_t : 0..PROGRESS;
  free_t : 0..N;
  sat_t : 0..TSAT;
  -- Commands: 0 none; 1..NR legal loads (LDQ0); NR+1..2NR legal stores;
  -- 2NR+1 null load; 2NR+2 null store; 2NR+3 no-length.
  cmd_i : 0..2*((AMAX+1)*(AMAX+2)/2)+3;
  cls_t : enum { LEGAL, NULLOP, NOLEN };
  iqi_t : 0..1;

  cmd_t : record
    store : boolean;
    queue : q_t;
    cls : cls_t;
    lo : addr_t;
    hi : addr_t;
  end;

  entry_t : record
    lo : addr_t;
    hi : addr_t;
    store : boolean;
    queue : q_t;
    seq : cnt_t;
  end;

  -- A decision queue entry, and the decision register (whose held field
  -- is unused: the RTL's d_* has no hold flag).
  dq_t : record
    held : boolean;
    mask : array [ent_t] of boolean;
    null : boolean;
    queue : q_t;
    ent : ent_t;       -- ghost: the entry of a legal command
    rk : fl_t;         -- ghost: rank in program order
  end;

  iq_t : record
    null : boolean;
    queue : q_t;
    ent : ent_t;       -- ghost
    rk : fl_t;         -- ghost
  end;

  ghost_t : record
    valid : boolean;
    store : boolean;
    queue : q_t;
    lo : addr_t;
    hi : addr_t;
    rank : rank_t;
    issued : boolean;
    desc : cnt_t;
    complete : boolean;
  end;

var
  -- C0: cmd_ready flop and input register of mdaq_cmd_in.
  ready_q : boolean;
  m_valid : boolean;
  m : cmd_t;
  m_age : age_t;                         -- ghost: edges since the handshake
  m_rk : fl_t;                           -- ghost
  -- C1 result register (the command in C2).
  c1_valid : boolean;
  c1 : cmd_t;
  c1_age : age_t;                        -- ghost
  c1_rk : fl_t;                          -- ghost
  -- Table.
  e_valid : array [ent_t] of boolean;
  e : array [ent_t] of entry_t;
  pend_q : array [ent_t] of boolean;
  seq : array [q_t] of cnt_t;
  -- Decision register d_*, loaded at the end of C2.
  d_valid : boolean;
  d : dq_t;
  -- Decision queue, head at index 0 (the RTL's circular pointers are not
  -- modelled; the entries are kept in order). q_held is dq[i].held.
  dq_cnt : dqc_t;
  dq : array [dqi_t] of dq_t;
  -- cmd_ready's table term: the free count of the last cycle, saturated
  -- (table_room_q), and whether a legal command left C2 at its end.
  troom_q : sat_t;
  ins_q : boolean;
  -- Broken variant 2: the insert of the last cycle.
  pi_valid : boolean;
  pi_ent : ent_t;
  pi : entry_t;
  -- mdaq_issue: input queue, room flag, descriptor pools.
  iq_n : 0..2;                           -- entries, head at index 0
  iq : array [iqi_t] of iq_t;
  iq_room_q : boolean;
  dalloc : array [q_t] of cnt_t;
  pd : array [q_t] of cnt_t;             -- pair register
  done_q : array [q_t] of cnt_t;         -- done_q of mdaq_issue
  -- Lanes: descriptors completed in every lane.
  lane_done : array [q_t] of cnt_t;
  -- Ghost.
  g : array [ent_t] of ghost_t;
  vis_valid : boolean;                   -- a store took an entry last cycle
  vis_ent : ent_t;
  wait_cnt : prog_t;                     -- draining cycles without a release

function modsub(a : cnt_t; b : cnt_t) : cnt_t;
begin
  if a >= b then return a - b; else return a + M - b; endif;
end;

function inc(a : cnt_t) : cnt_t;
begin
  if a = M - 1 then return 0; else return a + 1; endif;
end;

function overlap(alo : addr_t; ahi : addr_t; blo : addr_t; bhi : addr_t) : boolean;
begin
  return alo <= bhi & blo <= ahi;
end;

function nvalid() : 0..N;
var k : 0..N;
begin
  k := 0;
  for f : ent_t do
    if g[f].valid then k := k + 1; endif;
  endfor;
  return k;
end;

procedure ghost_free(f : ent_t);
var r : rank_t;
begin
  r := g[f].rank;
  undefine g[f];
  g[f].valid := false;
  for h : ent_t do
    if g[h].valid & g[h].rank > r then g[h].rank := g[h].rank - 1; endif;
  endfor;
end;

-- The ranges [lo, hi] with lo <= hi, numbered 0, 1, ... in order of lo, hi.
function range_at(i : cmd_i; want_hi : boolean) : addr_t;
var k : cmd_i;
begin
  k := 0;
  for a : addr_t do
    for b : addr_t do
      if a <= b then
        if k = i then
          if want_hi then return b; else return a; endif;
        endif;
        k := k + 1;
      endif;
    endfor;
  endfor;
  error "range index";
end;

function cmd_of(c : cmd_i) : cmd_t;
var x : cmd_t;
var nr : cmd_i;
begin
  nr := (AMAX + 1) * (AMAX + 2) / 2;
  x.lo := 0;
  x.hi := 0;
  x.cls := LEGAL;
  if c <= nr then
    x.store := false; x.queue := 0;
    x.lo := range_at(c - 1, false); x.hi := range_at(c - 1, true);
  elsif c <= 2 * nr then
    x.store := true; x.queue := 2;
    x.lo := range_at(c - nr - 1, false); x.hi := range_at(c - nr - 1, true);
  elsif c = 2 * nr + 1 then
    x.store := false; x.queue := 0; x.cls := NULLOP;
  elsif c = 2 * nr + 2 then
    x.store := true; x.queue := 2; x.cls := NULLOP;
  else
    x.store := false; x.queue := 0; x.cls := NOLEN;
  endif;
  return x;
end;

function shift(a : cnt_t; k : cnt_t) : cnt_t;
begin
  return modsub(a, k);
end;

procedure normalize(q : q_t);
var k : cnt_t;
begin
  k := done_q[q];
  seq[q] := shift(seq[q], k);
  dalloc[q] := shift(dalloc[q], k);
  pd[q] := shift(pd[q], k);
  lane_done[q] := shift(lane_done[q], k);
  done_q[q] := 0;
  for f : ent_t do
    if e_valid[f] then
      if e[f].queue = q then e[f].seq := shift(e[f].seq, k); endif;
    endif;
    if g[f].valid then
      if g[f].queue = q & g[f].issued then g[f].desc := shift(g[f].desc, k); endif;
    endif;
  endfor;
  if BROKEN = 2 & pi_valid then
    if pi.queue = q then pi.seq := shift(pi.seq, k); endif;
  endif;
end;

-- The number of commands older than rank k that leave at this edge: the
-- one that issues and a no-length command consumed at C2.
function older_out(k : fl_t; a : boolean; ak : fl_t; b : boolean; bk : fl_t) : 0..2;
var n : 0..2;
begin
  n := 0;
  if a then if ak < k then n := n + 1; endif; endif;
  if b then if bk < k then n := n + 1; endif; endif;
  return n;
end;

-- Variant 7 only: the decision register moves into the queue only while
-- the queue is not full, and C2 waits while the decision register stays.
function c2_stalls() : boolean;
begin
  return BROKEN = 7 & c1_valid & c1.cls != NOLEN & d_valid & dq_cnt = DQ;
end;

-- cmd_ready. From the flop; in variant 7 it also falls in the cycle in
-- which the C0 register cannot move on.
function cmd_ready() : boolean;
begin
  if BROKEN = 7 then
    return ready_q & (!m_valid | !c1_valid | !c2_stalls());
  endif;
  return ready_q;
end;

function is_free(f : ent_t) : boolean;
begin
  return !e_valid[f] & !(BROKEN = 2 & pi_valid & pi_ent = f);
end;

-- A legal command leaves C2 in this cycle and a table entry is free.
function inserts() : boolean;
begin
  return c1_valid & c1.cls = LEGAL & !c2_stalls()
         & exists f : ent_t do is_free(f) endexists;
end;

startstate "reset"
begin
  ready_q := false;
  m_valid := false;
  undefine m;
  undefine m_age;
  undefine m_rk;
  c1_valid := false;
  undefine c1;
  undefine c1_age;
  undefine c1_rk;
  for f : ent_t do
    e_valid[f] := false;
    undefine e[f];
    undefine pend_q[f];
    undefine g[f];
    g[f].valid := false;
  endfor;
  for q : q_t do
    seq[q] := 0;
    dalloc[q] := 0;
    pd[q] := 0;
    done_q[q] := 0;
    lane_done[q] := 0;
  endfor;
  d_valid := false;
  undefine d;
  dq_cnt := 0;
  for i : dqi_t do
    undefine dq[i];
  endfor;
  -- table_room_q resets to the count of an empty table (the RTL's '1, at
  -- least 5 of 32); ins_q to 0.
  if N < TSAT then troom_q := N; else troom_q := TSAT; endif;
  ins_q := false;
  pi_valid := false;
  undefine pi_ent;
  undefine pi;
  iq_n := 0;
  for i : iqi_t do
    undefine iq[i];
  endfor;
  -- iq_room_q resets to 0 in the RTL and is 1 from the first edge.
  iq_room_q := false;
  vis_valid := false;
  undefine vis_ent;
  wait_cnt := 0;
end;

-- One clock edge. Inputs: the command on cmd_ (0: cmd_valid is 0), whether
-- mdaq_issue may fire its head (rows and the request queue, abstracted),
-- which queues' lanes complete a descriptor, and the free table entry that
-- a legal command in C2 takes (the RTL takes the lowest; the model lets it
-- take any, which includes the RTL's choice).
procedure edge(c : cmd_i; go : boolean; dn0 : boolean; dn2 : boolean; ch : ent_t);
var
  live : array [ent_t] of boolean;
  ov : array [ent_t] of boolean;
  kinds : boolean;
  any_held : boolean;
  pop : boolean;
  pidx : dqi_t;
  stall : boolean;
  c2_adv : boolean;
  c2_load : boolean;
  c2_legal : boolean;
  c2_seq : cnt_t;
  d_move : boolean;
  has_free : boolean;
  ff : ent_t;
  nfree : free_t;
  ins : array [ent_t] of boolean;
  valid_next : array [ent_t] of boolean;
  h_valid : boolean;
  fire : boolean;
  hq : q_t;
  niq_next : 0..2;
  n_pend : array [ent_t] of boolean;
  new_done : array [q_t] of cnt_t;
  dn : array [q_t] of boolean;
  r : rank_t;
  pi_now : boolean;
  take : boolean;
  c1_load : boolean;
  m_free : boolean;
  nq : dq_t;
  ndq : array [dqi_t] of dq_t;
  nk : dqc_t;
  mk : boolean;
  niq : 0..2;
  need_q : 0..DQ+5;
  need_t : 0..5;
  ready_next : boolean;
  fire_rk : fl_t;
  nolen_rk : fl_t;
  nolen_out : boolean;
  inflight : 0..DQ+5;
  ndep : 0..2;
  drain : boolean;
begin
  dn[0] := dn0;
  dn[1] := false;
  dn[2] := dn2;
  take := c != 0 & cmd_ready();

  ---------------------------------------------------------------- combinational
  for f : ent_t do
    live[f] := e_valid[f] & pend_q[f];
  endfor;

  -- C2 compare.
  c2_legal := c1_valid & c1.cls = LEGAL;
  for f : ent_t do
    ov[f] := false;
    if c2_legal & live[f] then
      if BROKEN = 1 then
        -- Variant 1: a store is compared with store entries only.
        kinds := e[f].store;
      else
        kinds := c1.store | e[f].store;
      endif;
      if kinds & overlap(c1.lo, c1.hi, e[f].lo, e[f].hi) then
        ov[f] := true;
      endif;
    endif;
  endfor;

  -- Head of the decision queue to mdaq_issue: it reads the registered
  -- hold flag q_held.
  any_held := false;
  for i : dqi_t do
    if i < dq_cnt then
      if dq[i].held then any_held := true; endif;
    endif;
  endfor;
  pop := false;
  pidx := 0;
  if BROKEN = 8 then
    -- Variant 8: the oldest entry that is not held leaves.
    for i : dqi_t do
      if !pop & i < dq_cnt & iq_room_q then
        if !dq[i].held then
          pop := true;
          pidx := i;
        endif;
      endif;
    endfor;
  elsif BROKEN = 9 then
    -- Variant 9: the head leaves only when no entry is held.
    pop := dq_cnt > 0 & !any_held & iq_room_q;
  else
    if dq_cnt > 0 then
      pop := !dq[0].held & iq_room_q;
    endif;
  endif;

  -- The decision register moves into the queue at every edge (variant 7:
  -- only while the queue is not full). a_push_room: the queue's count
  -- before this edge is below DQ, whether or not the head leaves.
  d_move := d_valid & (BROKEN != 7 | dq_cnt < DQ);
  if d_move then
    assert dq_cnt < DQ "a write into the decision queue finds it full (a_push_room)";
  endif;

  -- C2 never stalls (variant 7: it waits while the decision register
  -- stays). Every command that is not no-length loads the decision
  -- register (c2_load); a no-length command is consumed.
  stall := c2_stalls();
  c2_adv := c1_valid & !stall;
  c2_load := c2_adv & c1.cls != NOLEN;
  nolen_out := c2_adv & c1.cls = NOLEN;

  if c2_adv then
    assert c1_age = 2 "a command is not decided exactly 3 cycles after its handshake (a_decision_latency)";
  endif;

  -- The free entry that a legal command takes (input ch), and the table's
  -- free count of this cycle.
  has_free := false;
  undefine ff;
  nfree := 0;
  for f : ent_t do
    if is_free(f) then
      has_free := true;
      nfree := nfree + 1;
    endif;
  endfor;
  if has_free & c2_adv & c2_legal then ff := ch; endif;
  if c2_adv & c2_legal then
    assert has_free "a legal command in C2 finds no free table entry (a_insert_free)";
  endif;
  for f : ent_t do
    ins[f] := false;
    if c2_adv & c2_legal then ins[f] := ff = f; endif;
  endfor;

  -- The one-cycle visibility: a store that took an entry in the last cycle
  -- is in the overlap mask of an overlapping command in C2 now.
  if vis_valid & c2_load & c2_legal then
    if overlap(c1.lo, c1.hi, g[vis_ent].lo, g[vis_ent].hi) then
      assert ov[vis_ent] "a store that entered the table in the last cycle is not seen by the command checked now";
    endif;
  endif;

  for f : ent_t do
    valid_next[f] := (e_valid[f] & live[f]) | (ins[f] & BROKEN != 2)
                     | (BROKEN = 2 & pi_valid & pi_ent = f);
  endfor;

  if c1_valid then
    c2_seq := seq[c1.queue];
  else
    undefine c2_seq;
  endif;

  -- mdaq_issue head.
  h_valid := iq_n > 0;
  fire := false;
  if h_valid then
    hq := iq[0].queue;
    fire := go & modsub(dalloc[hq], pd[hq]) < DESCS;
  else
    undefine hq;
  endif;

  -- cmd_ready for the next cycle (cfg_cmd_enable is 1).
  -- room_dq: dq_used (queue count, decision register, the command that
  -- loads it at this edge) - dq_pop + m_valid + ready_q + 1 <= DQ.
  need_q := dq_cnt + 1;
  if d_valid then need_q := need_q + 1; endif;
  if c2_load then need_q := need_q + 1; endif;
  if m_valid then need_q := need_q + 1; endif;
  -- Variant 4: the command that may be taken now is left out.
  if ready_q & BROKEN != 4 then need_q := need_q + 1; endif;
  if pop then need_q := need_q - 1; endif;
  -- room_table: table_room_q >= ins_q + (c1_valid & c1_legal) + m_valid
  -- + ready_q + 1, table_room_q and ins_q of the last cycle.
  need_t := 1;
  -- Variant 10: the insertion of the last cycle (ins_q) is left out.
  if ins_q & BROKEN != 10 then need_t := need_t + 1; endif;
  if c2_legal then need_t := need_t + 1; endif;
  if m_valid then need_t := need_t + 1; endif;
  -- Variant 5: the command that may be taken now is left out.
  if ready_q & BROKEN != 5 then need_t := need_t + 1; endif;
  -- Variant 7: the queue is not counted.
  ready_next := (need_q <= DQ | BROKEN = 7) & troom_q >= need_t;

  ---------------------------------------------------------------- ghost checks
  -- Order: C2 decides, the decision queue releases and mdaq_issue issues
  -- in program order.
  niq := iq_n;
  if c2_adv then
    if d_valid then
      assert c1_rk = dq_cnt + niq + 1 "commands are decided out of program order";
    else
      assert c1_rk = dq_cnt + niq "commands are decided out of program order";
    endif;
  endif;
  if pop then
    assert dq[pidx].rk = niq "commands leave the decision queue out of program order";
  endif;
  if fire then
    assert iq[0].rk = 0 "commands issue out of program order";
  endif;

  -- Release: a legal command leaves the decision queue only when every
  -- older operation that it must wait for has completed in the lanes.
  if pop then
    if !dq[pidx].null then
      assert g[dq[pidx].ent].valid "a released command has lost its table entry";
      for f : ent_t do
        if f != dq[pidx].ent & g[f].valid & g[f].rank < g[dq[pidx].ent].rank
           & (g[f].store | g[dq[pidx].ent].store)
           & overlap(g[f].lo, g[f].hi, g[dq[pidx].ent].lo, g[dq[pidx].ent].hi) then
          assert g[f].complete "a command is released before an older overlapping operation has completed";
        endif;
      endfor;
    endif;
  endif;
  -- Freeing: an entry is freed once, and only after its operation has
  -- completed in every lane.
  for f : ent_t do
    if e_valid[f] & !valid_next[f] then
      assert g[f].valid "an entry is freed that holds no operation (freed twice)";
      assert g[f].complete "an entry is freed before its operation has completed (entry lost)";
    endif;
  endfor;

  -- Progress: while the environment drains (mdaq_issue may fire, the lanes
  -- complete every outstanding descriptor), the head leaves within
  -- PROGRESS cycles.
  drain := (go = (iq_n > 0)) & (dn0 = (lane_done[0] != dalloc[0]))
           & (dn2 = (lane_done[2] != dalloc[2]));
  if dq_cnt > 0 & !pop & drain then
    assert wait_cnt < PROGRESS "no progress: the head of the decision queue is not released within PROGRESS draining cycles";
    wait_cnt := wait_cnt + 1;
  else
    wait_cnt := 0;
  endif;

  ---------------------------------------------------------------- next state
  -- Pending test, registered.
  for f : ent_t do
    if ins[f] & BROKEN != 2 then
      n_pend[f] := true;
    elsif BROKEN = 2 & pi_valid & pi_ent = f then
      n_pend[f] := true;
    elsif valid_next[f] then
      n_pend[f] := modsub(e[f].seq, done_q[e[f].queue]) < HALF;
    else
      undefine n_pend[f];
    endif;
  endfor;

  -- Ghost: completions in the lanes, in order per queue.
  for q : q_t do
    new_done[q] := lane_done[q];
    if dn[q] & lane_done[q] != dalloc[q] then
      for f : ent_t do
        if g[f].valid & g[f].issued & g[f].queue = q & g[f].desc = lane_done[q] then
          g[f].complete := true;
        endif;
      endfor;
      new_done[q] := inc(lane_done[q]);
    endif;
  endfor;

  -- Ghost: remove freed entries.
  for f : ent_t do
    if e_valid[f] & !valid_next[f] then
      ghost_free(f);
    endif;
  endfor;

  -- Table contents and ghost records of inserted entries (variant 2: the
  -- insert of the last cycle lands now).
  if BROKEN = 2 & pi_valid then
    e[pi_ent] := pi;
  endif;
  pi_now := false;
  for f : ent_t do
    if ins[f] then
      if BROKEN = 2 then
        pi_now := true;
        pi_ent := f;
        pi.lo := c1.lo;
        pi.hi := c1.hi;
        pi.store := c1.store;
        pi.queue := c1.queue;
        pi.seq := c2_seq;
      else
        e[f].lo := c1.lo;
        e[f].hi := c1.hi;
        e[f].store := c1.store;
        e[f].queue := c1.queue;
        if BROKEN = 3 then
          -- Variant 3: the sequence number after its own.
          e[f].seq := inc(c2_seq);
        else
          e[f].seq := c2_seq;
        endif;
      endif;
      assert !g[f].valid "a command takes an entry that still holds a pending operation";
      r := nvalid();
      g[f].valid := true;
      g[f].store := c1.store;
      g[f].queue := c1.queue;
      g[f].lo := c1.lo;
      g[f].hi := c1.hi;
      g[f].rank := r;
      g[f].issued := false;
      undefine g[f].desc;
      g[f].complete := false;
    endif;
  endfor;
  for f : ent_t do
    if !valid_next[f] then undefine e[f]; endif;
  endfor;
  if BROKEN = 2 then
    pi_valid := pi_now;
    if !pi_now then undefine pi_ent; undefine pi; endif;
  endif;

  -- table_room_q and ins_q: the free count of this cycle, saturated, and
  -- the insertion at this edge.
  if nfree < TSAT then troom_q := nfree; else troom_q := TSAT; endif;
  ins_q := c2_adv & c2_legal;

  -- Visibility ghost for the next cycle.
  vis_valid := false;
  undefine vis_ent;
  if c2_adv & c2_legal & c1.store then
    vis_valid := true;
    vis_ent := ff;
  endif;

  -- Sequence counters.
  if c2_load then
    seq[c1.queue] := inc(seq[c1.queue]);
  endif;

  -- Ranks after this edge: the command that issues and a no-length command
  -- consumed at C2 leave the commands in flight.
  inflight := niq + dq_cnt;
  if d_valid then inflight := inflight + 1; endif;
  if m_valid then inflight := inflight + 1; endif;
  if c1_valid then inflight := inflight + 1; endif;
  ndep := 0;
  undefine fire_rk;
  undefine nolen_rk;
  if fire then
    fire_rk := iq[0].rk;
    ndep := ndep + 1;
  endif;
  if nolen_out then
    nolen_rk := c1_rk;
    ndep := ndep + 1;
  endif;

  -- mdaq_issue: fire, input queue and room flag (the RTL's two pointers
  -- are not modelled; the entries are kept in order).
  niq_next := iq_n;
  if fire then
    if !iq[0].null then
      g[iq[0].ent].issued := true;
      g[iq[0].ent].desc := dalloc[hq];
    endif;
    dalloc[hq] := inc(dalloc[hq]);
    iq[0] := iq[1];
    undefine iq[1];
    niq_next := niq_next - 1;
  endif;
  if pop then
    assert iq_room_q "the issue queue is pushed while full (a_iq_push)";
    iq[niq_next].null := dq[pidx].null;
    iq[niq_next].queue := dq[pidx].queue;
    iq[niq_next].rk := dq[pidx].rk;
    if dq[pidx].null then
      undefine iq[niq_next].ent;
    else
      iq[niq_next].ent := dq[pidx].ent;
    endif;
    niq_next := niq_next + 1;
  endif;
  iq_n := niq_next;
  iq_room_q := niq_next < 2;

  -- Decision queue: the entry that leaves is removed; every other entry
  -- takes mask & live and q_held = |(mask & live) (variant 6: it keeps the
  -- mask and hold flag of its write); the decision register is written
  -- with mask = d_mask & live and q_held = |(d_mask & live) (variant 11:
  -- q_held = 0; variant 12: mask = d_mask).
  nk := 0;
  for i : dqi_t do
    undefine ndq[i];
  endfor;
  for i : dqi_t do
    if i < dq_cnt & !(pop & i = pidx) then
      nq := dq[i];
      if BROKEN != 6 then
        mk := false;
        for f : ent_t do
          nq.mask[f] := nq.mask[f] & live[f];
          if nq.mask[f] then mk := true; endif;
        endfor;
        nq.held := mk;
      endif;
      ndq[nk] := nq;
      nk := nk + 1;
    endif;
  endfor;
  if d_move & nk < DQ then
    mk := false;
    for f : ent_t do
      if BROKEN = 12 then
        ndq[nk].mask[f] := d.mask[f];
      else
        ndq[nk].mask[f] := d.mask[f] & live[f];
      endif;
      if d.mask[f] & live[f] then mk := true; endif;
    endfor;
    ndq[nk].held := mk & BROKEN != 11;
    ndq[nk].null := d.null;
    ndq[nk].queue := d.queue;
    ndq[nk].rk := d.rk;
    if d.null then
      undefine ndq[nk].ent;
    else
      ndq[nk].ent := d.ent;
    endif;
    nk := nk + 1;
  endif;
  dq := ndq;
  dq_cnt := nk;

  -- Decision register: loaded with the overlap bits by the command in C2
  -- (variant 7: a command that stays keeps its mask live).
  if c2_load then
    d_valid := true;
    undefine d.held;
    for f : ent_t do
      d.mask[f] := ov[f];
    endfor;
    d.null := c1.cls = NULLOP;
    d.queue := c1.queue;
    d.rk := c1_rk;
    if c1.cls = LEGAL then
      d.ent := ff;
    else
      undefine d.ent;
    endif;
  elsif d_valid & !d_move then
    for f : ent_t do
      d.mask[f] := d.mask[f] & live[f];
    endfor;
  else
    d_valid := false;
    undefine d;
  endif;

  -- Valid bits and pending test.
  for f : ent_t do
    e_valid[f] := valid_next[f];
    if valid_next[f] then
      pend_q[f] := n_pend[f];
    else
      undefine pend_q[f];
    endif;
  endfor;

  -- Completed counts: lanes, pair register, done_q.
  for q : q_t do
    done_q[q] := pd[q];
    pd[q] := lane_done[q];
    lane_done[q] := new_done[q];
  endfor;

  -- Canonical form: every count of a queue is shifted so that done_q is 0.
  -- The logic uses only differences modulo M and equalities of these counts,
  -- so the shifted state behaves exactly as the original one.
  for q : q_t do
    normalize(q);
  endfor;

  -- C1 and C0 registers. C1 takes the C0 register every cycle (variant 7:
  -- only when C2 moves on or is empty).
  c1_load := m_valid & (!c1_valid | c2_adv);
  m_free := !m_valid | c1_load;
  if c1_load then
    c1_valid := true;
    c1 := m;
    if m_age < 7 then c1_age := m_age + 1; else c1_age := 7; endif;
    c1_rk := m_rk;
  elsif c1_valid & !c2_adv then
    if c1_age < 7 then c1_age := c1_age + 1; endif;
  else
    c1_valid := false;
    undefine c1;
    undefine c1_age;
    undefine c1_rk;
  endif;
  if m_free then
    if take then
      m_valid := true;
      m := cmd_of(c);
      m_age := 1;
      m_rk := inflight - ndep;
    else
      m_valid := false;
      undefine m;
      undefine m_age;
      undefine m_rk;
    endif;
  else
    if m_age < 7 then m_age := m_age + 1; endif;
  endif;

  -- Ranks: every command younger than one that left moves up.
  if m_valid & !m_free then
    m_rk := m_rk - older_out(m_rk, fire, fire_rk, nolen_out, nolen_rk);
  endif;
  if c1_valid then
    c1_rk := c1_rk - older_out(c1_rk, fire, fire_rk, nolen_out, nolen_rk);
  endif;
  if d_valid then
    d.rk := d.rk - older_out(d.rk, fire, fire_rk, nolen_out, nolen_rk);
  endif;
  for i : dqi_t do
    if i < dq_cnt then
      dq[i].rk := dq[i].rk - older_out(dq[i].rk, fire, fire_rk, nolen_out, nolen_rk);
    endif;
  endfor;
  for i : iqi_t do
    if i < iq_n then
      iq[i].rk := iq[i].rk - older_out(iq[i].rk, fire, fire_rk, nolen_out, nolen_rk);
    endif;
  endfor;

  -- cmd_ready flop.
  ready_q := ready_next;
end;

-- Inputs that cannot matter in a state take one value: no command while
-- cmd_ready is 0, go only with an issue queue head, a completion only
-- with a descriptor outstanding, an entry choice only when one is taken.
ruleset c : cmd_i; go : boolean; dn0 : boolean; dn2 : boolean do
rule "clk_core edge"
  (c = 0 | cmd_ready()) & (go -> iq_n > 0)
  & (dn0 -> lane_done[0] != dalloc[0]) & (dn2 -> lane_done[2] != dalloc[2])
  & !inserts()
==>
var x : ent_t;
begin
  undefine x;
  edge(c, go, dn0, dn2, x);
end;
end;

ruleset c : cmd_i; go : boolean; dn0 : boolean; dn2 : boolean; ch : ent_t do
rule "clk_core edge, a legal command takes entry ch"
  (c = 0 | cmd_ready()) & (go -> iq_n > 0)
  & (dn0 -> lane_done[0] != dalloc[0]) & (dn2 -> lane_done[2] != dalloc[2])
  & inserts() & is_free(ch)
==>
begin
  edge(c, go, dn0, dn2, ch);
end;
end;

-- The RTL's own assertions on the decision queue.
invariant "a mask bit of the decision register is set only for a valid entry (a_d_mask_valid)"
  d_valid -> forall f : ent_t do d.mask[f] -> e_valid[f] endforall;

invariant "a mask bit is set only for a valid entry (a_mask_valid)"
  forall i : dqi_t do
    i < dq_cnt -> forall f : ent_t do dq[i].mask[f] -> e_valid[f] endforall
  endforall;

invariant "a held command has a mask (a_held_mask)"
  forall i : dqi_t do
    (i < dq_cnt & dq[i].held) -> exists f : ent_t do dq[i].mask[f] endexists
  endforall;

-- Every pending operation keeps its entry, with its own range and kind.
invariant "an operation keeps its table entry until it is freed"
  forall f : ent_t do
    g[f].valid -> (e_valid[f] | (BROKEN = 2 & pi_valid & pi_ent = f))
  endforall;

invariant "an entry holds the range, kind and descriptor number of its operation"
  forall f : ent_t do
    (g[f].valid & e_valid[f]) ->
      (e[f].lo = g[f].lo & e[f].hi = g[f].hi & e[f].store = g[f].store
       & e[f].queue = g[f].queue & (g[f].issued -> e[f].seq = g[f].desc))
  endforall;

-- A held command waits only on operations older than itself.
invariant "a held command waits only on older operations"
  forall i : dqi_t do
    (i < dq_cnt & dq[i].held) -> (!dq[i].null & forall f : ent_t do
      dq[i].mask[f] -> (g[f].valid & g[f].rank < g[dq[i].ent].rank)
    endforall)
  endforall;

invariant "a decision waits only on older operations"
  d_valid -> forall f : ent_t do
    d.mask[f] -> (!d.null & g[f].valid & g[f].rank < g[d.ent].rank)
  endforall;
