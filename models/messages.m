-- Message model of Madagascar-DAQ at its ports and between the top and the
-- lanes (doc/interface.rst, sections 4 to 8, 10 and 12; doc/plan.rst,
-- sections 3.3 to 3.6, 5 and 6.3). Each rule is one message or one local
-- step; rules interleave in any order, so every latency is arbitrary.
--
-- Sizes (the design's in brackets; defaults, with the other size that
-- make model runs in parentheses): LANES = 2 [8]; one load queue (LDQ0)
-- and the store queue [LDQ0, LDQ1, SDQ]; ROWS = 1 (2) rows a queue [128];
-- a load queue allocates up to LDA = 2 (3) rows ahead of the slowest
-- lane's releases [LD_ALLOC = 224], one row beyond the physical rows, so
-- the loads at allocation counts c and c + ROWS own row index c mod ROWS
-- at once; allocation counts, the count of request word 1 and memory's
-- credit count are kept modulo CM = 2 (4) [256]; at most OPS = 2 (3)
-- operations in flight, which also bounds the range table (one entry an
-- operation) [32 entries]; every operation is legal and has one row in
-- each lane (R = 1) [up to 17]; memory has 3 rows, an operation at base b
-- uses row b in lane 0 and row b+1 in lane 1, so operations at base 0 and
-- 1 meet on row 1 from different lanes; store values 1 and 2, memory
-- starts at 0.
--
-- Messages: command (taken in program order), descriptor and drain
-- permission (alc_, one FIFO a lane), request (req_, taken by memory in
-- issue order), return beat with its slot (ret0_, any order, only for
-- rows credited by count), return credit (rcrd_), store beat (exs_),
-- store row (drn_) and drain credit (drn_credit), release report (rel_,
-- one FIFO a lane), load element (exl0_). Return credits follow the
-- count rule of doc/interface.rst, section 6: memory counts the credits
-- received since rcrd_rst fell, and returns the row of a request whose
-- word 1 carries count c once (credits received - c) mod CM lies in
-- 1..ROWS. Memory keeps a request that lacks its credit. A credit reaches
-- memory in the step in which the top takes the release that grants it. The core reset is
-- modelled in its two phases: the memory-port reset level (rcrd_rst,
-- from the third clk_core edge) while the lanes still run, then the
-- cleared core domain; memory drops its state while the level is 1, and
-- the reset ends only when memory holds nothing of this core (the minimum
-- length covers memory's 16 cycles).
--
-- Switches (models/run_models.sh sets them):
--   BROKEN = 1  a request leaves before every lane has taken its descriptor;
--   BROKEN = 2  a store is not held by an older overlapping load;
--   BROKEN = 3  (with CDC = 1) rst_fab_n may end before the crossing's
--               round trip has settled (a reset shorter than its minimum);
--   BROKEN = 4  memory holds return credits per row index (the rule before
--               the count rule): it sends a beat for a row index that holds
--               a credit, whichever owner of the index it belongs to; the
--               check of the credit by count is off in this variant;
--   BROKEN = 5  as 4, with the ownership check off and a beat for a landed
--               row dropped (counted in CNT_PROTO, as mdaq_ret_land does),
--               to show what the lane then does with the beat;
--   BROKEN = 6  memory's count rule is one short: it returns a row once the
--               credits received reach count + k (not exceed it);
--   BROKEN = 7  word 1 carries the allocation count after the run (count +
--               R) instead of before it;
--   BROKEN = 8  a lane reports a store row's release (rel_) at the drain
--               read, before the row is sent on drn_ (release 1.1's
--               order, without its fixed latencies), in place of the order
--               as built: the report in the step that sends the row;
--   LOADONLY = 1  every command is a load and memory starts with the value
--               a at address a (so loads of different bases see different
--               values); for the size with three loads in flight;
--   RESETS = 0  no core reset: with the reset rule always enabled, a state
--               with no enabled rule (deadlock) could not exist, so the
--               deadlock check runs without resets;
--   CDC = 1     the crossing of mdaq_cdc with both resets, the data path
--               idle (no command is taken); CDC = 0 the data path, the
--               crossing idle;
--   STRICT = 1  memory, while rcrd_rst is 1, treats a request word or a
--               drn_ row like any other (the documents do not say; see
--               doc/models.rst); STRICT = 0 takes the decision of
--               doc/interface.rst, "Decisions taken for the protocol
--               models": memory discards them.

const
  LANES : 2;
  ROWS : 1;
  LDA : 2;
  CM : 2;
  OPS : 2;
  NA : 3;
  NV : 3;
  BROKEN : 0;
  STRICT : 0;
  CDC : 0;
  RESETS : 1;
  LOADONLY : 0;

type
  lane_t : 0..LANES-1;
  row_t : 0..ROWS-1;
  op_t : 0..OPS-1;
  addr_t : 0..NA-1;
  base_t : 0..1;
  val_t : 0..NV-1;
  snap_t : 0..NV;            -- NV: poisoned (written after the request)
  rank_t : 0..OPS-1;
  cnt_t : 0..CM-1;
  phase_t : enum { RUN, LEVEL, CLEARED };
  fifo_i : 0..OPS;
  id_t : 0..1;               -- AHB access identity (ghost, in the hold registers)

  op_rec : record
    used : boolean;
    store : boolean;
    base : base_t;
    rank : rank_t;             -- program order among ops in flight
    issued : boolean;
    row : row_t;
    cnt : cnt_t;               -- load: allocation count modulo CM (word 1)
    cred : boolean;            -- ghost: memory has received its credit
    took : array [lane_t] of boolean;
    req : boolean;             -- request taken by memory
    exp : array [lane_t] of val_t;   -- ghost: value a load must see
    val : val_t;               -- store value
    rel : array [lane_t] of boolean; -- top has its release from the lane
    exe : array [lane_t] of boolean; -- execution has finished it in the lane
  end;

  alc_msg : record
    perm : boolean;
    op : op_t;
  end;

  -- A load request kept by memory (indexed by the operation as a ghost;
  -- memory itself places it by its count).
  mreq_rec : record
    v : boolean;
    cnt : cnt_t;
    due : array [lane_t] of boolean;
    addr : array [lane_t] of addr_t;
    snap : array [lane_t] of snap_t;
  end;

  drn_exp : record
    row : row_t;
    addr : addr_t;
  end;

var
  phase : phase_t;
  op : array [op_t] of op_rec;
  nstore : 0..1;                -- ghost: next store value - 1
  ref : array [addr_t] of val_t; -- ghost: memory in program order
  -- top
  nxt : array [boolean] of row_t;            -- allocation pointer (false LDQ, true SDQ)
  acnt : cnt_t;                              -- LDQ allocation count modulo CM
  freer : array [boolean] of array [lane_t] of 0..LDA;
  -- top to lanes and back
  alc : array [lane_t] of array [fifo_i] of alc_msg;
  alc_n : array [lane_t] of 0..OPS+1;
  rel : array [lane_t] of array [op_t] of op_t;
  rel_n : array [lane_t] of 0..OPS;
  -- lanes
  ldq : array [lane_t] of array [op_t] of op_t;
  ldq_n : array [lane_t] of 0..OPS;
  landed : array [lane_t] of array [row_t] of boolean;
  ldata : array [lane_t] of array [row_t] of snap_t;
  exl_v : array [lane_t] of boolean;
  exl_op : array [lane_t] of op_t;
  exl_d : array [lane_t] of snap_t;
  sdq : array [lane_t] of array [op_t] of op_t;
  sdq_n : array [lane_t] of 0..OPS;
  comp : array [lane_t] of array [row_t] of boolean;
  sdata : array [lane_t] of array [row_t] of val_t;
  perms : array [lane_t] of 0..OPS;
  lcred : array [lane_t] of 0..1;
  srep : array [lane_t] of boolean;          -- BROKEN = 8: head's release reported
  srow : array [lane_t] of row_t;            -- BROKEN = 8: the row it reported
  -- memory
  mem : array [addr_t] of val_t;
  mcnt : cnt_t;                              -- return credits received, modulo CM
  msum : cnt_t;                              -- sum of R of the load requests, modulo CM
  ridx : array [row_t] of boolean;           -- BROKEN = 4: credit held for a row index
  mq : array [op_t] of mreq_rec;
  cahead : 0..ROWS;                          -- ghost: credits received beyond the allocations
  mdrn : array [lane_t] of array [op_t] of drn_exp;
  mdrn_n : array [lane_t] of 0..OPS;
  mcred : array [lane_t] of 0..1;            -- drain credits granted, not used
  -- mdaq_cdc, fabric side (clk_fab)
  f_rst : boolean;                           -- fabric domain in reset
  req_q : boolean;
  ack_s : boolean;                           -- synchronized acknowledge (no reset)
  cir_f : boolean;                           -- core_in_reset as clk_fab sees it
  f_hold : id_t;                             -- hold registers (no reset)
  acc_v : boolean;                           -- ghost: the AHB access waiting
  acc_id : id_t;
  f_next : id_t;
  exec : array [id_t] of 0..2;               -- ghost: times the core performed it
  -- mdaq_cdc, core side (clk_core)
  req_s : boolean;                           -- synchronized request
  core_valid : boolean;
  ack_q : boolean;
  c_id : id_t;                               -- the access taken by the core
  c_ans : id_t;                              -- the access its answer belongs to

function addr_of(b : base_t; l : lane_t) : addr_t;
begin
  return b + l;
end;

function nused() : 0..OPS;
var k : 0..OPS;
begin
  k := 0;
  for o : op_t do if op[o].used then k := k + 1; endif; endfor;
  return k;
end;

-- Oldest operation not yet issued, if it exists.
function oldest_unissued(o : op_t) : boolean;
begin
  if !op[o].used | op[o].issued then return false; endif;
  for p : op_t do
    if p != o & op[p].used & !op[p].issued & op[p].rank < op[o].rank then return false; endif;
  endfor;
  return true;
end;

-- The range check: o waits for an older overlapping operation of the
-- kinds that hold it until that operation has completed in every lane.
function hazard(o : op_t) : boolean;
begin
  for p : op_t do
    if p != o & op[p].used & op[p].rank < op[o].rank
       & (op[p].store | (op[o].store & BROKEN != 2))
       & (op[p].base + 1 >= op[o].base & op[o].base + 1 >= op[p].base)
       & !(op[p].rel[0] & op[p].rel[1]) then
      return true;
    endif;
  endfor;
  return false;
end;

-- Oldest operation not yet finished by execution in lane l.
function exe_head(l : lane_t; o : op_t) : boolean;
begin
  if !op[o].used | op[o].exe[l] then return false; endif;
  for p : op_t do
    if p != o & op[p].used & !op[p].exe[l] & op[p].rank < op[o].rank then return false; endif;
  endfor;
  return true;
end;

procedure free_op(o : op_t);
var r : rank_t;
begin
  r := op[o].rank;
  undefine op[o];
  op[o].used := false;
  for p : op_t do
    if op[p].used & op[p].rank > r then op[p].rank := op[p].rank - 1; endif;
  endfor;
end;

-- Loads issued and not yet released by lane l.
function nunrel(l : lane_t) : 0..OPS;
var k : 0..OPS;
begin
  k := 0;
  for o : op_t do
    if op[o].used then
      if op[o].issued & !op[o].store & !op[o].rel[l] then k := k + 1; endif;
    endif;
  endfor;
  return k;
end;

-- The oldest issued load that memory has no credit for (ghost).
function oldest_uncredited(o : op_t) : boolean;
begin
  if !op[o].used | !op[o].issued | op[o].store | op[o].cred then return false; endif;
  for p : op_t do
    if p != o & op[p].used & op[p].issued & !op[p].store & !op[p].cred
       & op[p].rank < op[o].rank then return false; endif;
  endfor;
  return true;
end;

-- Memory's count rule (doc/interface.rst, section 6), R = 1: the row may
-- return once (credits received - count) mod CM lies in 1..ROWS.
function count_ok(c : cnt_t) : boolean;
var d : 0..CM-1;
begin
  d := (mcnt + CM - c) % CM;
  if BROKEN = 6 then return d <= ROWS; endif;
  return d >= 1 & d <= ROWS;
end;

-- FIFO removal of the first entry.
procedure pop_ldq(l : lane_t);
begin
  for i : op_t do
    if i + 1 < ldq_n[l] then ldq[l][i] := ldq[l][i + 1]; else undefine ldq[l][i]; endif;
  endfor;
  ldq_n[l] := ldq_n[l] - 1;
end;

procedure pop_sdq(l : lane_t);
begin
  for i : op_t do
    if i + 1 < sdq_n[l] then sdq[l][i] := sdq[l][i + 1]; else undefine sdq[l][i]; endif;
  endfor;
  sdq_n[l] := sdq_n[l] - 1;
end;

procedure pop_rel(l : lane_t);
begin
  for i : op_t do
    if i + 1 < rel_n[l] then rel[l][i] := rel[l][i + 1]; else undefine rel[l][i]; endif;
  endfor;
  rel_n[l] := rel_n[l] - 1;
end;

procedure pop_mdrn(l : lane_t);
begin
  for i : op_t do
    if i + 1 < mdrn_n[l] then mdrn[l][i] := mdrn[l][i + 1]; else undefine mdrn[l][i]; endif;
  endfor;
  mdrn_n[l] := mdrn_n[l] - 1;
end;

procedure clear_core();
begin
  for o : op_t do undefine op[o]; op[o].used := false; endfor;
  for q : boolean do
    nxt[q] := 0;
  endfor;
  acnt := 0;
  for l : lane_t do freer[false][l] := LDA; freer[true][l] := ROWS; endfor;
  for l : lane_t do
    undefine alc[l]; alc_n[l] := 0;
    undefine rel[l]; rel_n[l] := 0;
    undefine ldq[l]; ldq_n[l] := 0;
    undefine sdq[l]; sdq_n[l] := 0;
    for r : row_t do
      landed[l][r] := false; undefine ldata[l][r];
      comp[l][r] := false; undefine sdata[l][r];
    endfor;
    exl_v[l] := false; undefine exl_op[l]; undefine exl_d[l];
    perms[l] := 0;
    lcred[l] := 0;
    srep[l] := false;
    undefine srow[l];
  endfor;
end;

-- On rcrd_rst: outstanding requests (loads and stores), return beats and
-- return credits (doc/interface.rst, section 6).
procedure mem_drop();
begin
  mcnt := 0;
  msum := 0;
  for r : row_t do ridx[r] := false; endfor;
  for o : op_t do undefine mq[o]; mq[o].v := false; endfor;
  for l : lane_t do
    undefine mdrn[l]; mdrn_n[l] := 0;
  endfor;
end;

-- On drn_rst: the drain credits granted to the lane (section 8).
procedure mem_forget_drain();
begin
  for l : lane_t do mcred[l] := 0; endfor;
end;

procedure cdc_reset_core();
begin
  req_s := false;
  core_valid := false;
  ack_q := false;
  undefine c_id;
  -- c_ans stands for acc_rdata and acc_err of mdaq_counters, which have no
  -- reset: the fabric may capture them across a core reset.
end;

startstate "after reset"
begin
  phase := RUN;
  clear_core();
  mem_drop();
  mem_forget_drain();
  mcnt := ROWS;                                -- 128 credits after reset
  for r : row_t do ridx[r] := true; endfor;
  cahead := ROWS;
  cdc_reset_core();
  undefine c_ans;
  f_rst := false;
  req_q := false;
  ack_s := false;
  cir_f := false;
  undefine f_hold;
  acc_v := false;
  undefine acc_id;
  f_next := 0;
  for i : id_t do exec[i] := 0; endfor;
  for a : addr_t do
    if LOADONLY = 1 then mem[a] := a; ref[a] := a; else mem[a] := 0; ref[a] := 0; endif;
  endfor;
  nstore := 0;
end;

------------------------------------------------------------------ command
ruleset st : boolean; b : base_t do
rule "cmd_ taken"
  CDC = 0 & phase = RUN & nused() < OPS & !(LOADONLY = 1 & st)
==>
var o : op_t; found : boolean;
begin
  found := false;
  for p : op_t do
    if !found & !op[p].used then o := p; found := true; endif;
  endfor;
  op[o].used := true;
  op[o].store := st;
  op[o].base := b;
  op[o].rank := nused() - 1;
  op[o].issued := false;
  undefine op[o].row;
  undefine op[o].cnt;
  op[o].cred := false;
  for l : lane_t do
    op[o].took[l] := false; op[o].rel[l] := false; op[o].exe[l] := false;
  endfor;
  op[o].req := false;
  if st then
    op[o].val := nstore + 1;
    undefine op[o].exp;
    for l : lane_t do ref[addr_of(b, l)] := nstore + 1; endfor;
    nstore := 1 - nstore;
  else
    undefine op[o].val;
    for l : lane_t do op[o].exp[l] := ref[addr_of(b, l)]; endfor;
  endif;
end;
end;

------------------------------------------------------------------ issue
ruleset o : op_t do
rule "issue: release, lockstep row allocation, descriptor on alc_"
  phase = RUN & oldest_unissued(o) & !hazard(o)
  & freer[op[o].store][0] > 0 & freer[op[o].store][1] > 0
  & alc_n[0] <= OPS & alc_n[1] <= OPS
==>
var q : boolean;
begin
  q := op[o].store;
  op[o].issued := true;
  if q then
    op[o].row := nxt[q];
    nxt[q] := (nxt[q] + 1) % ROWS;
    op[o].cred := true;
  else
    -- first = allocation count mod 128, word 1 carries it mod 256
    op[o].row := acnt % ROWS;
    op[o].cnt := acnt;
    if BROKEN = 7 then op[o].cnt := (acnt + 1) % CM; endif;
    acnt := (acnt + 1) % CM;
    -- ghost: the credit for this allocation count has arrived already
    if cahead > 0 then op[o].cred := true; cahead := cahead - 1; endif;
  endif;
  for l : lane_t do
    freer[q][l] := freer[q][l] - 1;
    alc[l][alc_n[l]].perm := false;
    alc[l][alc_n[l]].op := o;
    alc_n[l] := alc_n[l] + 1;
  endfor;
end;
end;

-- Memory takes the request of the oldest issued operation without one.
ruleset o : op_t do
rule "req_ taken by memory"
  phase != CLEARED & op[o].used & op[o].issued & !op[o].req
  & (BROKEN = 1 | (op[o].took[0] & op[o].took[1]))
  & !(exists p : op_t do p != o & op[p].used & op[p].issued & !op[p].req
        & op[p].rank < op[o].rank endexists)
==>
var r : row_t;
begin
  op[o].req := true;
  r := op[o].row;
  if phase = LEVEL & STRICT = 0 then
    -- decision: memory discards a request word offered while rcrd_rst is 1
  elsif op[o].store then
    for l : lane_t do
      assert mdrn_n[l] < OPS "memory: more store requests than store rows";
      mdrn[l][mdrn_n[l]].row := r;
      mdrn[l][mdrn_n[l]].addr := addr_of(op[o].base, l);
      mdrn_n[l] := mdrn_n[l] + 1;
    endfor;
  else
    -- memory's own running sum of R since rcrd_rst fell
    if phase = RUN then
      assert op[o].cnt = msum "memory: the count of request word 1 differs from the running sum of R";
    endif;
    msum := (msum + 1) % CM;
    assert !mq[o].v "memory: a load request kept twice";
    mq[o].v := true;
    mq[o].cnt := op[o].cnt;
    for l : lane_t do
      mq[o].due[l] := true;
      mq[o].addr[l] := addr_of(op[o].base, l);
      mq[o].snap[l] := mem[addr_of(op[o].base, l)];
    endfor;
  endif;
  -- st_perm: one drain permission to every lane through alc_.
  if op[o].store & phase = RUN then
    for l : lane_t do
      assert alc_n[l] <= OPS "alc_ FIFO overflow";
      alc[l][alc_n[l]].perm := true;
      undefine alc[l][alc_n[l]].op;
      alc_n[l] := alc_n[l] + 1;
    endfor;
  endif;
end;
end;

------------------------------------------------------------------ lanes
ruleset l : lane_t do
rule "lane takes alc_"
  phase != CLEARED & alc_n[l] > 0
==>
var m : alc_msg;
begin
  m := alc[l][0];
  for i : 0..OPS-1 do
    if i + 1 < alc_n[l] then alc[l][i] := alc[l][i + 1]; else undefine alc[l][i]; endif;
  endfor;
  undefine alc[l][OPS];
  alc_n[l] := alc_n[l] - 1;
  if m.perm then
    perms[l] := perms[l] + 1;
  else
    op[m.op].took[l] := true;
    if op[m.op].store then
      sdq[l][sdq_n[l]] := m.op; sdq_n[l] := sdq_n[l] + 1;
    else
      ldq[l][ldq_n[l]] := m.op; ldq_n[l] := ldq_n[l] + 1;
    endif;
  endif;
end;

-- Memory sends a return beat of a load request it keeps, in any order, once
-- the count rule lets it (BROKEN = 4: once the row index holds a credit).
-- The lane takes the beat by its slot (the row index).
ruleset o : op_t do
rule "ret0_ beat"
  phase = RUN & mq[o].v & mq[o].due[l]
  & ((BROKEN = 4 | BROKEN = 5) -> ridx[mq[o].cnt % ROWS])
  & ((BROKEN < 4 | BROKEN > 5) -> count_ok(mq[o].cnt))
==>
var ok : boolean; r : row_t; first : boolean; owner : op_t;
begin
  r := mq[o].cnt % ROWS;
  ok := false;
  first := true;
  for i : op_t do
    if i < ldq_n[l] then
      if op[ldq[l][i]].row = r then
        ok := true;
        if first then owner := ldq[l][i]; first := false; endif;
      endif;
    endif;
  endfor;
  assert ok "lane: a return beat for a row that the lane has not allocated";
  if BROKEN < 4 | BROKEN > 5 then
    assert op[o].cred "memory: a row sent before its credit by count";
  endif;
  if BROKEN != 5 then
    assert owner = o "ownership: a beat is taken by an owner of the row index other than its own";
  endif;
  if BROKEN != 5 then
    assert !landed[l][r] "lane: a return beat for a row that has landed and not been read";
  endif;
  -- (BROKEN = 5: a beat for a landed row is dropped and counted in
  -- CNT_PROTO, as mdaq_ret_land does)
  if !landed[l][r] then
    landed[l][r] := true;
    ldata[l][r] := mq[o].snap[l];
  endif;
  mq[o].due[l] := false;
  if forall k : lane_t do !mq[o].due[k] endforall then
    undefine mq[o];
    mq[o].v := false;
    -- BROKEN = 4: the row index's credit is used once every lane has its beat
    ridx[r] := false;
  endif;
end;
end;

rule "LDQ head reads its row into the aligner; rel_"
  phase != CLEARED & ldq_n[l] > 0 & !exl_v[l] & rel_n[l] < OPS
  & landed[l][op[ldq[l][0]].row]
==>
var o : op_t; r : row_t;
begin
  o := ldq[l][0];
  r := op[o].row;
  exl_v[l] := true; exl_op[l] := o; exl_d[l] := ldata[l][r];
  landed[l][r] := false; undefine ldata[l][r];
  pop_ldq(l);
  rel[l][rel_n[l]] := o; rel_n[l] := rel_n[l] + 1;
end;

rule "exl0_ element taken by execution"
  phase = RUN & exl_v[l]
==>
var o : op_t;
begin
  o := exl_op[l];
  assert exe_head(l, o) "execution: a load element out of program order";
  assert exl_d[l] = op[o].exp[l] "data: a load sees a value other than program order gives";
  op[o].exe[l] := true;
  exl_v[l] := false; undefine exl_op[l]; undefine exl_d[l];
  if op[o].rel[0] & op[o].rel[1] & op[o].exe[0] & op[o].exe[1] then free_op(o); endif;
end;

ruleset o : op_t do
rule "exs_ store beat taken by the lane"
  phase = RUN & exe_head(l, o) & op[o].store
  & exists i : op_t do i < sdq_n[l] & sdq[l][i] = o endexists
==>
var r : row_t;
begin
  r := op[o].row;
  assert !comp[l][r] "lane: a store beat for a row already written";
  comp[l][r] := true;
  sdata[l][r] := op[o].val;
  op[o].exe[l] := true;
  if op[o].rel[0] & op[o].rel[1] & op[o].exe[0] & op[o].exe[1] then free_op(o); endif;
end;
end;

-- The lane reports a store row's release on rel_ in the step that sends
-- the row on drn_ (doc/interface.rst, section 12): in the RTL after ECO 1,
-- rel_rows_sdq and rel_desc_sdq move at the edge that puts the row on
-- drn_, so memory has the row before the top can see its release.
-- BROKEN = 8 reports it at the drain read, in a step of its own before
-- the row is sent.
rule "SDQ head reports its release at the drain read (BROKEN = 8)"
  BROKEN = 8 & phase != CLEARED & sdq_n[l] > 0 & perms[l] > 0 & lcred[l] > 0 & rel_n[l] < OPS
  & comp[l][op[sdq[l][0]].row] & !srep[l]
==>
begin
  srep[l] := true;
  srow[l] := op[sdq[l][0]].row;
  rel[l][rel_n[l]] := sdq[l][0]; rel_n[l] := rel_n[l] + 1;
end;

rule "drn_ row sent"
  phase != CLEARED & sdq_n[l] > 0 & perms[l] > 0 & lcred[l] > 0
  & (BROKEN = 8 -> srep[l])
  & (BROKEN != 8 -> (rel_n[l] < OPS & comp[l][op[sdq[l][0]].row]))
==>
var o : op_t; r : row_t;
begin
  o := sdq[l][0];
  -- (BROKEN = 8: the operation may have been freed once every lane
  -- reported it, so the row comes from the report)
  if BROKEN = 8 then r := srow[l]; else r := op[o].row; endif;
  -- memory receives the row
  if phase = LEVEL & STRICT = 0 then
    -- decision: memory discards a row that arrives while rcrd_rst is 1
  else
    assert mcred[l] > 0 "memory: a drn_ row without a drain credit";
    assert mdrn_n[l] > 0 "memory: a drn_ row with no store request taken";
    assert mdrn[l][0].row = r "memory: a drn_ row out of order";
    mcred[l] := mcred[l] - 1;
    mem[mdrn[l][0].addr] := sdata[l][r];
    for k : lane_t do
      for j : op_t do
        if mq[j].v then
          if mq[j].due[k] & mq[j].addr[k] = mdrn[l][0].addr then mq[j].snap[k] := NV; endif;
        endif;
      endfor;
    endfor;
    pop_mdrn(l);
  endif;
  lcred[l] := lcred[l] - 1;
  perms[l] := perms[l] - 1;
  comp[l][r] := false; undefine sdata[l][r];
  pop_sdq(l);
  if BROKEN = 8 then
    srep[l] := false;
    undefine srow[l];
  else
    rel[l][rel_n[l]] := o; rel_n[l] := rel_n[l] + 1;
  endif;
end;

rule "drn_credit granted by memory"
  phase = RUN & mcred[l] = 0
==>
begin
  mcred[l] := 1;
  lcred[l] := 1;
end;

rule "rel_ taken by the top (row released, descriptor completed)"
  phase != CLEARED & rel_n[l] > 0
==>
var o : op_t; q : boolean;
begin
  o := rel[l][0];
  pop_rel(l);
  assert op[o].used & op[o].issued & !op[o].rel[l] "top: a release for no operation of the lane";
  op[o].rel[l] := true;
  q := op[o].store;
  freer[q][l] := freer[q][l] + 1;
  -- rcrd_: once every lane has released the load's row, the credit for
  -- allocation count (its count + ROWS) is granted; memory adds it to its
  -- count. Loads are released in allocation order in every lane, so the
  -- credit is for the oldest issued load without one, or for a load not
  -- yet allocated (ghost).
  if !q & op[o].rel[1 - l] & phase = RUN then
    mcnt := (mcnt + 1) % CM;
    ridx[op[o].row] := true;
    if exists p : op_t do oldest_uncredited(p) endexists then
      for p : op_t do
        if oldest_uncredited(p) then op[p].cred := true; endif;
      endfor;
    else
      assert cahead < ROWS "rcrd_: more than 128 credits ahead of the allocations";
      cahead := cahead + 1;
    endif;
  endif;
  if op[o].rel[0] & op[o].rel[1] & op[o].exe[0] & op[o].exe[1] then free_op(o); endif;
end;
end;

------------------------------------------------------------------ core reset
rule "rst_core_n falls: rcrd_rst and memory-port reset level rise"
  RESETS = 1 & phase = RUN
==>
begin
  phase := LEVEL;
end;

rule "memory drops this core's requests, beats and return credits (rcrd_rst)"
  phase != RUN
==>
begin
  mem_drop();
end;

rule "memory forgets the drain credits it granted (drn_rst)"
  phase = CLEARED
==>
begin
  mem_forget_drain();
end;

rule "core domain cleared (lanes and top in reset, drn_rst 1)"
  phase = LEVEL
==>
begin
  phase := CLEARED;
  clear_core();
  cdc_reset_core();
end;

rule "reset ends: 128 return credits a stream, drain credits from 0"
  phase = CLEARED
  & (forall l : lane_t do mdrn_n[l] = 0 & mcred[l] = 0 endforall)
  & (forall o : op_t do !mq[o].v endforall)
  & mcnt = 0 & msum = 0
  -- the length also covers the crossing: the fabric side has seen the core
  -- reset and dropped its request (doc/plan.rst, section 6.3)
  & (CDC = 0 | (cir_f & !req_q))
==>
begin
  phase := RUN;
  mcnt := ROWS;
  for r : row_t do ridx[r] := true; endfor;
  cahead := ROWS;
  -- Operations in flight are lost; program order restarts from memory.
  for a : addr_t do ref[a] := mem[a]; endfor;
end;

------------------------------------------------------------------ crossing
-- mdaq_cdc and the start condition of mdaq_ahb_regs (cdc_start needs the
-- crossing ready and the core not in reset as clk_fab sees it). The two
-- synchronizers copy their source at any time.

rule "fabric: a core-register access starts (req_q rises)"
  CDC = 1 & !f_rst & !req_q & !ack_s & !cir_f
==>
begin
  req_q := true;
  f_hold := f_next;
  acc_v := true;
  acc_id := f_next;
  exec[f_next] := 0;
  f_next := 1 - f_next;
end;

rule "fabric: the access ends (acknowledge seen, or core in reset)"
  CDC = 1 & !f_rst & req_q & (ack_s | cir_f)
==>
begin
  if !cir_f then
    -- OKAY with the core's answer
    assert acc_v "AHB: an answer with no access waiting";
    assert c_ans = acc_id "AHB: the answer belongs to another access";
    assert exec[acc_id] = 1 "AHB: an answered access was performed other than once";
  endif;
  req_q := false;
  acc_v := false;
  undefine acc_id;
end;

rule "rst_fab_n: fabric domain enters reset (access abandoned)"
  CDC = 1 & RESETS = 1 & !f_rst
==>
begin
  f_rst := true;
  req_q := false;
  acc_v := false;
  undefine acc_id;
end;

-- The minimum length of rst_fab_n covers the round trip of doc/plan.rst,
-- section 6.3: the core side sees the request fall, finishes an access it
-- has begun, drops its acknowledge, and the fabric's synchronizer shows the
-- acknowledge low before the fabric leaves reset.
rule "rst_fab_n: fabric domain leaves reset"
  CDC = 1 & f_rst
  & (BROKEN = 3 | (!req_s & !core_valid & !ack_q & !ack_s))
==>
begin
  f_rst := false;
end;

rule "synchronizer: ack_q into clk_fab"
  CDC = 1 & ack_s != ack_q
==>
begin
  ack_s := ack_q;
end;

rule "synchronizer: core reset level into clk_fab"
  CDC = 1 & cir_f != (phase != RUN)
==>
begin
  cir_f := (phase != RUN);
end;

rule "synchronizer: req_q into clk_core"
  CDC = 1 & phase != CLEARED & req_s != req_q
==>
begin
  req_s := req_q;
end;

rule "core: the request is taken (c_take)"
  CDC = 1 & phase != CLEARED & req_s & !core_valid & !ack_q
==>
begin
  -- The hold registers are not synchronized: they must not be able to
  -- change while the core side captures them.
  assert !(!f_rst & !req_q & !ack_s & !cir_f) "crossing: the core captures the hold registers while the fabric may load them";
  core_valid := true;
  c_id := f_hold;
end;

rule "core: the register answers, ack_q rises"
  CDC = 1 & phase != CLEARED & core_valid
==>
begin
  core_valid := false;
  ack_q := true;
  c_ans := c_id;
  if exec[c_id] < 2 then exec[c_id] := exec[c_id] + 1; endif;
end;

rule "core: ack_q falls once the request is low"
  CDC = 1 & phase != CLEARED & ack_q & !req_s & !core_valid
==>
begin
  ack_q := false;
end;

------------------------------------------------------------------ properties
invariant "memory holds the program-order image when nothing is in flight"
  (phase = RUN & forall o : op_t do !op[o].used endforall) ->
    forall a : addr_t do mem[a] = ref[a] endforall;

invariant "row ownership: a landed or written row belongs to an operation of its lane"
  phase = RUN -> forall l : lane_t do forall r : row_t do
    (landed[l][r] -> exists i : op_t do i < ldq_n[l] & op[ldq[l][i]].row = r endexists)
    & (comp[l][r] -> exists i : op_t do i < sdq_n[l] & op[sdq[l][i]].row = r endexists)
  endforall endforall;

invariant "no two stores own one row"
  forall o : op_t do forall p : op_t do
    (o != p & op[o].used & op[p].used & op[o].issued & op[p].issued
     & op[o].store & op[p].store & !(op[o].rel[0] & op[o].rel[1])
     & !(op[p].rel[0] & op[p].rel[1])) -> op[o].row != op[p].row
  endforall endforall;

-- LD_ALLOC: the loads issued and not released by some lane hold at most
-- LDA allocation counts (each load one row).
invariant "a load queue allocates at most LD_ALLOC rows ahead of a lane's releases"
  forall l : lane_t do
    nunrel(l) <= LDA & nunrel(l) = LDA - freer[false][l]
  endforall;
