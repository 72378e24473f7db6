-- Pipeline model of mdaq_range_check (rtl/mdaq_range_check.sv), one rule
-- firing per clk_core edge.
--
-- Held: the table (valid, lo, hi, kind, queue, descriptor sequence number and
-- the registered pending test pend_q of every entry), the registered
-- table-full flag, the three sequence counters, the decision register (hold
-- slot) with its hold flag and mask, and the stall and bypass terms of
-- doc/plan.rst, section 3.3: a legal command takes the lowest free entry at
-- the end of its C2 whatever the decision; C2 stalls on the registered full
-- flag and on an occupied decision register that does not move on; the
-- decision register moves on when it is not held and the issue queue has
-- room (a flop). The environment is the C1 result register of mdaq_cmd_in
-- (loaded with any command when it is empty or advances), the two-entry
-- input queue of mdaq_issue with its registered room flag and its
-- descriptor pools, and the lanes, which complete descriptors in order,
-- at most one a queue and cycle. The lanes' completed counts reach the
-- range check through two registers (the pair register of mdaq_issue and
-- done_q), as in the RTL.
--
-- Sizes (the RTL's in brackets): N table entries [32], addresses 0..AMAX
-- [48 bits], descriptor counts modulo M [64] with the pending window M/2,
-- DESCS descriptor entries a queue [16]. The pending window keeps the RTL's
-- margin: an entry is at most DESCS + 3 descriptors ahead of done_q
-- (19 of 32 in the RTL, 4 of 8 here).
--
-- Ghost state (not in the RTL): one record per table entry for the legal
-- operation that owns it, with its program-order rank, its descriptor number
-- (given at issue) and whether the lanes have completed it.
--
-- BROKEN selects a deliberately broken rule (models/run_models.sh sets it):
--   0  the RTL as written;
--   1  a store is compared with store entries only (kinds = legal & e_store);
--   2  the table entry is written one cycle after C2 (a registered insert);
--   3  an entry takes the sequence number after its own (off by one).

const
  N : 2;
  AMAX : 1;
  NR : 3;            -- ranges [lo, hi] in 0..AMAX
  M : 16;
  HALF : 8;
  DESCS : 1;
  BROKEN : 0;

type
  ent_t : 0..N-1;
  rank_t : 0..N-1;
  addr_t : 0..AMAX;
  cnt_t : 0..M-1;
  q_t : 0..2;
  -- Commands: 0 none; 1..NR legal loads (LDQ0); NR+1..2NR legal stores;
  -- 2NR+1 null load; 2NR+2 null store; 2NR+3 no-length.
  cmd_i : 0..2*NR+3;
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

  iq_t : record
    null : boolean;
    queue : q_t;
    ent : ent_t;       -- ghost: the entry of a legal command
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
  -- C1 result register of mdaq_cmd_in (the command in C2).
  c1_valid : boolean;
  c1 : cmd_t;
  -- Table.
  e_valid : array [ent_t] of boolean;
  e : array [ent_t] of entry_t;
  pend_q : array [ent_t] of boolean;
  full_q : boolean;
  seq : array [q_t] of cnt_t;
  -- Decision register (hold slot).
  d_valid : boolean;
  d_held : boolean;
  d_mask : array [ent_t] of boolean;
  d_null : boolean;
  d_queue : q_t;
  d_ent : ent_t;                         -- ghost
  -- Broken variant 2: the insert of the last cycle.
  pi_valid : boolean;
  pi_ent : ent_t;
  pi : entry_t;
  -- mdaq_issue: input queue, room flag, descriptor pools.
  iq_v : array [iqi_t] of boolean;
  iq : array [iqi_t] of iq_t;
  iq_wp : iqi_t;
  iq_rp : iqi_t;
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

function range_lo(i : 0..NR-1) : addr_t;
var k : 0..NR;
begin
  k := 0;
  for a : addr_t do
    for b : addr_t do
      if a <= b then
        if k = i then return a; endif;
        k := k + 1;
      endif;
    endfor;
  endfor;
  error "range index";
end;

function range_hi(i : 0..NR-1) : addr_t;
var k : 0..NR;
begin
  k := 0;
  for a : addr_t do
    for b : addr_t do
      if a <= b then
        if k = i then return b; endif;
        k := k + 1;
      endif;
    endfor;
  endfor;
  error "range index";
end;

function cmd_of(c : cmd_i) : cmd_t;
var x : cmd_t;
begin
  x.lo := 0;
  x.hi := 0;
  x.cls := LEGAL;
  if c <= NR then
    x.store := false; x.queue := 0;
    x.lo := range_lo(c - 1); x.hi := range_hi(c - 1);
  elsif c <= 2 * NR then
    x.store := true; x.queue := 2;
    x.lo := range_lo(c - NR - 1); x.hi := range_hi(c - NR - 1);
  elsif c = 2 * NR + 1 then
    x.store := false; x.queue := 0; x.cls := NULLOP;
  elsif c = 2 * NR + 2 then
    x.store := true; x.queue := 2; x.cls := NULLOP;
  else
    x.store := false; x.queue := 0; x.cls := NOLEN;
  endif;
  return x;
end;

-- The C1 register takes a command in this cycle: it is empty, or C2
-- advances (the stall terms of mdaq_range_check, from registers).
function c1_free() : boolean;
var mv : boolean;
begin
  mv := d_valid & !d_held & iq_room_q;
  return !c1_valid | !(full_q | (d_valid & !mv));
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

startstate "reset"
begin
  c1_valid := false;
  undefine c1;
  for f : ent_t do
    e_valid[f] := false;
    undefine e[f];
    undefine pend_q[f];
    d_mask[f] := false;
    undefine g[f];
    g[f].valid := false;
  endfor;
  full_q := false;
  for q : q_t do
    seq[q] := 0;
    dalloc[q] := 0;
    pd[q] := 0;
    done_q[q] := 0;
    lane_done[q] := 0;
  endfor;
  d_valid := false;
  d_held := false;
  undefine d_null;
  undefine d_queue;
  undefine d_ent;
  pi_valid := false;
  undefine pi_ent;
  undefine pi;
  for i : iqi_t do
    iq_v[i] := false;
    undefine iq[i];
  endfor;
  iq_wp := 0;
  iq_rp := 0;
  -- iq_room_q resets to 0 in the RTL and is 1 from the first edge.
  iq_room_q := false;
  vis_valid := false;
  undefine vis_ent;
end;

-- One clock edge. Inputs: a new command for the C1 register (taken only if
-- it is free or advances), whether mdaq_issue may fire its head (rows and
-- the request queue, abstracted), and which queues' lanes complete a
-- descriptor.
ruleset c : cmd_i; go : boolean; dn0 : boolean; dn2 : boolean do
rule "clk_core edge"
  -- Inputs that cannot matter in this state take one value.
  (c = 0 | c1_free())
  & (go -> iq_v[iq_rp])
  & (dn0 -> lane_done[0] != dalloc[0])
  & (dn2 -> lane_done[2] != dalloc[2])
==>
var
  live : array [ent_t] of boolean;
  ov : array [ent_t] of boolean;
  ov_any : boolean;
  kinds : boolean;
  d_move : boolean;
  c2_stall : boolean;
  c2_adv : boolean;
  c2_load : boolean;
  c2_legal : boolean;
  c2_seq : cnt_t;
  has_free : boolean;
  ff : ent_t;
  ins : array [ent_t] of boolean;
  valid_next : array [ent_t] of boolean;
  mask_live : array [ent_t] of boolean;
  any_live : boolean;
  all_valid : boolean;
  h_valid : boolean;
  fire : boolean;
  hq : q_t;
  iq_v_next : array [iqi_t] of boolean;
  ncmd : cmd_t;
  n_pend : array [ent_t] of boolean;
  new_done : array [q_t] of cnt_t;
  dn : array [q_t] of boolean;
  r : rank_t;
  pi_now : boolean;
begin
  dn[0] := dn0;
  dn[1] := false;
  dn[2] := dn2;

  ---------------------------------------------------------------- combinational
  for f : ent_t do
    live[f] := e_valid[f] & pend_q[f];
  endfor;

  c2_legal := c1_valid & c1.cls = LEGAL;
  ov_any := false;
  for f : ent_t do
    ov[f] := false;
    if c2_legal & live[f] then
      if BROKEN = 1 then
        kinds := e[f].store;
      else
        kinds := c1.store | e[f].store;
      endif;
      if kinds & overlap(c1.lo, c1.hi, e[f].lo, e[f].hi) then
        ov[f] := true;
        ov_any := true;
      endif;
    endif;
  endfor;

  d_move := d_valid & !d_held & iq_room_q;
  c2_stall := full_q | (d_valid & !d_move);
  c2_adv := c1_valid & !c2_stall;
  c2_load := c2_adv & c1.cls != NOLEN;

  has_free := false;
  undefine ff;
  for f : ent_t do
    if !has_free & !e_valid[f] & !(BROKEN = 2 & pi_valid & pi_ent = f) then
      has_free := true;
      ff := f;
    endif;
  endfor;
  if c2_adv & c2_legal then
    assert has_free "a legal command advances into a full table (a_insert_free)";
  endif;
  for f : ent_t do
    ins[f] := c2_adv & c2_legal & ff = f;
  endfor;

  -- The explicit one-cycle visibility check: a store that took an entry in
  -- the last cycle is in the overlap mask of an overlapping command now.
  if vis_valid & c2_load & c2_legal then
    if overlap(c1.lo, c1.hi, g[vis_ent].lo, g[vis_ent].hi) then
      assert ov[vis_ent] "a store that entered the table in the last cycle is not seen by the command checked now";
    endif;
  endif;

  for f : ent_t do
    valid_next[f] := (e_valid[f] & live[f]) | (ins[f] & BROKEN != 2)
                     | (BROKEN = 2 & pi_valid & pi_ent = f);
  endfor;
  any_live := false;
  for f : ent_t do
    mask_live[f] := d_mask[f] & live[f];
    if mask_live[f] then any_live := true; endif;
  endfor;
  all_valid := true;
  for f : ent_t do
    if !valid_next[f] then all_valid := false; endif;
  endfor;

  if c1_valid then
    c2_seq := seq[c1.queue];
  else
    undefine c2_seq;
  endif;

  -- mdaq_issue head.
  h_valid := iq_v[iq_rp];
  fire := false;
  if h_valid then
    hq := iq[iq_rp].queue;
    fire := go & modsub(dalloc[hq], pd[hq]) < DESCS;
  else
    undefine hq;
  endif;

  ---------------------------------------------------------------- ghost checks
  -- Release: a legal command leaves the decision register only when every
  -- older operation that it must wait for has completed in the lanes.
  if d_move & !d_null then
    assert g[d_ent].valid "a released command has lost its table entry";
    for f : ent_t do
      if f != d_ent & g[f].valid & g[f].rank < g[d_ent].rank
         & (g[f].store | g[d_ent].store)
         & overlap(g[f].lo, g[f].hi, g[d_ent].lo, g[d_ent].hi) then
        assert g[f].complete "a command is released before an older overlapping operation has completed";
      endif;
    endfor;
  endif;
  -- Freeing: an entry is freed once, and only after its operation has
  -- completed in every lane.
  for f : ent_t do
    if e_valid[f] & !valid_next[f] then
      assert g[f].valid "an entry is freed that holds no operation (freed twice)";
      assert g[f].complete "an entry is freed before its operation has completed (entry lost)";
    endif;
  endfor;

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

  -- mdaq_issue: fire, input queue and room flag.
  for i : iqi_t do
    iq_v_next[i] := iq_v[i];
  endfor;
  if fire then
    iq_v_next[iq_rp] := false;
    if !iq[iq_rp].null then
      g[iq[iq_rp].ent].issued := true;
      g[iq[iq_rp].ent].desc := dalloc[hq];
    endif;
    dalloc[hq] := inc(dalloc[hq]);
  endif;
  if d_move then
    assert iq_room_q "the issue queue is pushed while full (a_iq_push)";
    iq_v_next[iq_wp] := true;
    iq[iq_wp].null := d_null;
    iq[iq_wp].queue := d_queue;
    if d_null then
      undefine iq[iq_wp].ent;
    else
      iq[iq_wp].ent := d_ent;
    endif;
  endif;
  if fire then
    undefine iq[iq_rp];
    iq_rp := 1 - iq_rp;
  endif;
  if d_move then
    iq_wp := 1 - iq_wp;
  endif;
  for i : iqi_t do
    iq_v[i] := iq_v_next[i];
  endfor;
  iq_room_q := !(iq_v_next[0] & iq_v_next[1]);

  -- Decision register.
  if c2_load then
    d_valid := true;
    d_held := ov_any;
    for f : ent_t do
      d_mask[f] := ov[f];
    endfor;
    d_null := c1.cls = NULLOP;
    d_queue := c1.queue;
    if c1.cls = LEGAL then
      d_ent := ff;
    else
      undefine d_ent;
    endif;
  elsif d_move then
    d_valid := false;
    d_held := false;
    undefine d_null;
    undefine d_queue;
    undefine d_ent;
  elsif d_held then
    d_held := any_live;
    for f : ent_t do
      d_mask[f] := mask_live[f];
    endfor;
  endif;

  -- Valid bits, pending test and full flag.
  for f : ent_t do
    e_valid[f] := valid_next[f];
    if valid_next[f] then
      pend_q[f] := n_pend[f];
    else
      undefine pend_q[f];
    endif;
  endfor;
  full_q := all_valid;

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

  -- C1 register of mdaq_cmd_in: keeps its command while C2 stalls, takes a
  -- new one (or none) when it is free or advances.
  if !c1_valid | c2_adv then
    if c != 0 then
      ncmd := cmd_of(c);
      c1_valid := true;
      c1 := ncmd;
    else
      c1_valid := false;
      undefine c1;
    endif;
  endif;
end;
end;

-- The RTL's own assertions on the hold slot.
invariant "a mask bit is set only for a valid entry (a_mask_valid)"
  forall f : ent_t do d_mask[f] -> e_valid[f] endforall;

invariant "a held command has a mask (a_held_mask)"
  d_held -> (d_valid & exists f : ent_t do d_mask[f] endexists);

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

-- No command waits forever: a held command waits only on operations that
-- are older than itself, which have left the decision register and so are
-- issued or in the issue queue, and complete in the lanes. (A liveness
-- property over the whole graph was too slow at this size.)
invariant "a held command waits only on older operations"
  d_held -> (!d_null & forall f : ent_t do
               d_mask[f] -> (g[f].valid & g[f].rank < g[d_ent].rank)
             endforall);
