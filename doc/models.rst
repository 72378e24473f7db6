=====================================
Madagascar-DAQ: protocol models
=====================================

Two Murphi models are checked with rumur, an explicit-state model checker
(Debian package ``rumur``). They are not part of ``make test`` or CI.

* ``models/range_check.m``: the cycle model of the command pipeline of
  release 1.3 (C0 to C2, the range table, the decision register and the
  decision queue), one rule
  firing per ``clk_core`` edge. Its constants (section 1) set the sizes;
  ``BROKEN`` selects a broken rule (section 3).
* ``models/messages.m``: the message model of the ports and of the
  ``alc_``/``rel_`` traffic between the top and the lanes, with the core
  reset, and the clock crossing of ``mdaq_cdc`` with both resets.
* ``models/run_models.sh``: turns one configuration into C (rumur, 4
  threads, or ``MODEL_THREADS``; 1 thread for a broken-rule variant),
  compiles it with ``gcc -O2 -mcx16``, runs it with a time limit (300 s, or
  ``MODEL_TIMEOUT``; ``mk/model.mk`` gives ``range_check_table4`` 2,400 s)
  and prints one line with the state count, run time and verdict. It fails on a missing tool, a
  translation or compile error, a time-out, a summary it cannot read, or any
  outcome other than the expected one.
* ``mk/model.mk``: the make targets.

Commands (``$SCRATCH``: any folder outside the checkout)::

   make model BUILD=$SCRATCH/mdaq-models            # both models, must pass
   make model-check-bad BUILD=$SCRATCH/mdaq-models  # broken rules, must fail
   make model-reset-gap BUILD=$SCRATCH/mdaq-models  # without decision 1, must fail

The verifiers, logs and counterexample traces are written to
``$(BUILD)/model``. Idle fields are left undefined (Murphi ``undefine``),
so that stale values do not multiply the states.

1. Pipeline model of the command pipeline and range check
==========================================================

The model describes the command pipeline of release 1.3 (ECO 2,
``eco/eco2/rtl.patch``) in its final form: C0, C1 and C2 never wait, the
decision register ``d_*`` is loaded at the end of C2 and moves into a
5-entry decision queue at the next edge, and ``cmd_ready`` counts the
queue and the table with registered terms. A load command gets its
release decision at most 4 cycles after its ``cmd_`` handshake under every
back-pressure. The model was rewritten on 2026-12-25 from
``rtl/mdaq_cmd_in.sv`` and ``rtl/mdaq_range_check.sv`` with ECO 1 and
ECO 2 applied to a scratch copy of ``rtl/`` (both files read in full),
and from ``doc/plan.rst``, section 3.3. One rule firing is one
``clk_core`` edge.

What it holds
-------------

* C0: the ``cmd_ready`` flop ``ready_q`` and the input register (no skid
  buffer). A command is taken when the environment offers one and
  ``ready_q`` is 1. ``cfg_cmd_enable`` is held at 1.
* C1: the C1 result register, loaded from the input register at every
  edge (C1 never stalls).
* C2: the compare of the C1 result register with the live table entries
  (a load with store entries, a store with load and store entries); C2
  never stalls. A legal command takes a free table entry at the end of its
  C2 whatever the decision; every command that is not no-length loads the
  decision register (``d_valid``, ``d_mask`` = the overlap bits); a
  no-length command is consumed at C2.
* The table: valid, ``lo``, ``hi``, kind, queue, descriptor sequence
  number and the registered pending test ``pend_q`` of every entry; an
  entry retires one cycle after the completed count passes it. The three
  sequence counters.
* The decision register: at every edge its command moves into the queue
  (``d_valid <= c2_load``).
* The decision queue of ``DQ`` entries, in order, each with its mask, its
  registered hold flag ``q_held`` and the command's class and queue. An
  entry is written from the decision register with ``mask = d_mask &
  live`` and ``q_held = |(d_mask & live)``; every other entry takes ``mask
  & live`` and ``q_held = |(mask & live)`` at every edge. The head leaves
  to ``mdaq_issue`` when ``q_held`` is 0 and ``mdaq_issue``'s room flag (a
  flop) is 1; younger entries wait behind it.
* The ``cmd_ready`` accounting, computed at the edge that ends cycle t-1
  for cycle t (``cfg_cmd_enable`` is 1)::

     ready_q <= (dq_used - dq_pop + m_valid + ready_q + 1 <= DQ)
              & (table_room_q >= ins_q + (c1_valid & c1_legal)
                                 + m_valid + ready_q + 1)

  ``dq_used`` = queue count + ``d_valid`` + (the command in C2 is not
  no-length); ``dq_pop`` = the head leaves at this edge.
  ``table_room_q`` is a register loaded at every edge with the number of
  free table entries of that cycle, saturated at ``TSAT``, and ``ins_q`` a
  register loaded at the same edge with (a legal command is in C2); in
  cycle t-1 both describe cycle t-2. At reset ``table_room_q`` holds the
  count of the empty table (the RTL's ``'1``, 5 or more) and ``ins_q`` 0.
* The environment: the two-entry input queue of ``mdaq_issue`` with its
  registered room flag and descriptor pools; the input ``go`` stands for
  rows and request room (``mdaq_issue`` fires its head when ``go`` is 1
  and the head's descriptor pool has an entry); the lanes complete
  descriptors in order, at most one a queue and cycle; the completed counts
  reach the range check through the pair register and ``done_q`` of
  ``mdaq_issue``.
* Ghost state (not in the RTL): for every table entry the legal operation
  that owns it, with its rank in program order among the table's
  operations, its descriptor number (given at issue) and whether the lanes
  have completed it; for every command in flight its rank in program order
  among the commands in flight and, in C0 and C1, the number of edges since
  its handshake; the store that took an entry at the last edge; and a
  progress counter (below).

Commands: legal loads (LDQ0) and stores over every range, null loads and
stores (a descriptor, no table entry) and no-length commands.

Sizes
-----

================  =======================  =======================  ==================
constant          ``range_check``          ``range_check_table4``   RTL
================  =======================  =======================  ==================
``N``             2 table entries          4 table entries          32
``DQ``            5                        5                        5
``TSAT``          5                        5                        5
``AMAX``          1: ranges [0,0],         0: range [0,0]           48-bit addresses
                  [0,1], [1,1]
``M``, ``HALF``   16, 8                    16, 8                    64, 32
``DESCS``         1                        1                        16
``PROGRESS``      11                       11                       (none)
================  =======================  =======================  ==================

Why these sizes:

* ``DQ`` = 5 and ``TSAT`` = 5, as in the RTL. The queue term counts the
  queue and the decision register after the edge, C1, the command taken
  now and the command admitted for the next cycle; a command with no
  overlap spends one cycle in the decision register and one in the queue,
  so 2 + 1 + 1 + 1 = 5 and the RTL's queue is the smallest with which one
  command a cycle passes while nothing is held. With a smaller queue the
  term would hold the model below one command a cycle, and the full-rate
  case, in which the queue count is exact, would not be reached.
* The table term compares the registered free count, saturated at 5,
  with up to 5 commands (``ins_q``, C2, C1, taken now, admitted). With
  ``N`` <= 4 the free count never reaches the saturation, so the model
  checks the term with the exact count at its table size; the saturation
  itself is not exercised. It is safe by construction (min(count, 5) is
  never above the count) and loses no admission, since the term never asks
  for more than 5; this is reasoning, not a result of the model. Reaching
  it would need ``N`` >= 6, which was not tried (``N`` = 4 with one
  address already takes the longest run below).
* ``range_check`` keeps all three ranges of two addresses (disjoint and
  partial overlaps) with ``N`` = 2. At this size a held command never has
  a younger command behind it in the queue: while it is held it and the
  operation it waits on fill the table, and the table term admits nothing.
  A held head with younger entries behind it is reached only at ``N`` >= 3
  (variant 8 in section 3 runs at ``N`` = 3).
* ``range_check_table4`` runs at ``N`` = 4 with one address (every pair
  of legal ranges overlaps; a load is held by every older store, a store by
  every older operation): the free count takes every value from 0 to 4,
  and a held head can have younger entries behind it.
* The pending window: in the RTL an entry is at most 1 + 5 + 2
  descriptors of its queue waiting between C2 and the lanes plus 16 in the
  lanes ahead of ``done_q``, 24 in a window of 32 (modulo 64). In the
  model a count of places gives at most 8 (2 issued and not yet in
  ``done_q``, 2 in the issue queue, 4 older in the decision register and
  queue) in a window of 8 (modulo 16). The model does not measure the
  largest distance reached; an entry at distance 8 would read as not
  pending and be freed before its operation completes, which is checked,
  so the passing runs show that no reachable state gets there.

What it checks
--------------

* Latency (``a_decision_latency``): every command leaves C2 exactly at the
  third edge after its handshake (edges t, t+1, t+2), so its decision is
  in the decision register at most 4 cycles after ``cmd_`` takes it.
* Room (``a_push_room``): when the decision register moves into the
  queue, the queue's count before the edge is below ``DQ``, whether or not
  the head leaves at the same edge (the RTL's assertion:
  ``d_valid |-> q_cnt < 5``).
* Free entry (``a_insert_free``): a legal command in C2 always finds a free
  table entry (a valid bit at 0 in the C2 cycle).
* Order: C2 decides, the decision queue releases and ``mdaq_issue``
  issues in program order (each time, the command's rank equals the number
  of older commands still downstream, the decision register included).
* Hazard: a command leaves the decision queue only when every older
  overlapping store (for a load) or older overlapping load or store (for a
  store) has completed in every lane; a store that took an entry in one
  cycle is in the overlap mask of an overlapping command in C2 in the next
  cycle (the store taken in cycle t is seen by the command taken in t+1,
  since both leave C2 exactly 3 edges after their handshakes).
* Table: an entry is freed once and only after its operation has
  completed; no command takes an entry that still holds a pending
  operation; every pending operation keeps its entry with its own range,
  kind, queue and descriptor number.
* The RTL's assertions ``a_d_mask_valid`` (a bit of ``d_mask`` only for
  a valid entry) and ``a_mask_valid`` (a queue mask bit only for a valid
  entry) of ``mdaq_range_check`` and ``a_iq_push`` (the issue queue is not
  pushed while full) of ``mdaq_issue``. The model's own: an entry whose
  hold flag is set has a mask bit (named ``a_held_mask`` in the model; the
  RTL has no assertion of that name, and in it ``q_held`` is always the OR
  of ``q_mask``); a decision, in the decision register or in a held queue
  entry, names only operations older than its own.
* Progress (a bounded counter, not rumur's ``liveness``): the counter
  counts consecutive cycles in which the queue is not empty, its head does
  not leave, and the environment drains (``go`` is 1 whenever the issue
  queue has a head, and each queue with a descriptor outstanding in the
  lanes completes one). Any other cycle clears it. The check fails when the
  head has waited ``PROGRESS`` such cycles and does not leave in the next
  one. ``PROGRESS`` = 11 is the least value that passes at the sizes of
  ``make model``: with 10, ``range_check_bound`` fails (at ``AMAX`` = 0,
  section 3). rumur's ``liveness`` property asks that from every reachable
  state some path reaches a state where it holds; it cannot require the
  environment to drain.

What it leaves out
------------------

* The circular pointers of the decision queue and of ``mdaq_issue``'s
  input queue: both are modelled as ordered lists with the head first. The
  RTL's head selection by ``q_rp``, its ``q_valid`` bits and the
  assertion ``a_count`` are not checked here.
* The lowest-free-entry choice and the thermometer adder tree of the free
  count: a legal command takes any free entry (the RTL's choice is one of
  them), and the free count is a number. The entries are a Murphi
  ``scalarset``, and rumur's symmetry reduction merges states that differ
  only in the numbering of the entries.
* The saturation of ``table_room_q`` at 5 (not reached at ``N`` <= 4, see
  Sizes).
* Throughput: no check asks that one command a cycle passes while nothing
  is held. The model checks that the accounting admits no command too many
  (variants 4, 5 and 10 show each term failing when one of its counts is
  left out), not that it admits enough. With ``N`` = 2 the table term
  (which counts C1 and the command taken now whatever their class) keeps
  ``cmd_ready`` below one command a cycle even for null commands, as the
  traces of section 3 show.
* LDQ1 (the queue selects only which count an entry compares with); the
  four copies of the range and the byte-wise compare (taken as ``<=``);
  ``cfg_cmd_enable`` (held at 1); reset in mid-traffic; ``STATUS.held``,
  ``CNT_HOLD``, ``busy``, ``evt_cmd`` and the malformed-command report; the
  fields that the decision register and queue carry to ``mdaq_issue``
  (eew, sew, vl, rows, base); the register stages of ``mdaq_pipe`` before
  the pair register; rows and the request port (``go``).
* The environment's timing: lanes complete at most one descriptor per
  queue and cycle, with one descriptor entry per queue. The cycle counts of
  the traces in section 3 are exact for C0, C1, C2, the decision register,
  the decision queue and ``cmd_ready`` at the model's table size; those of
  issue and completion are the model's.
* Progress while the environment drains only now and then (the counter is
  cleared by every cycle that does not drain).
* Counts of one queue are shifted after each edge so that ``done_q`` is 0.
  The logic uses only differences modulo 16 and equalities of these
  counts, so the shifted state behaves as the original; wrap-around is
  still reached.

Results
-------

``make model BUILD=build`` on the working tree with this model,
2026-12-25 (20:25 to 20:46 UTC), rumur 2025.02.02, 4 threads, on a machine
shared with layout runs; the whole target, the message model included,
took 20 min 52 s and passed (the message model's state counts are those of
section 2):

========================  =====================  ==========  ===========  =======  ==============
configuration             switches               states      rules fired  time     verdict
========================  =====================  ==========  ===========  =======  ==============
``range_check``           (defaults)             3,979,494   21,317,706   162.1 s  no error found
``range_check_table4``    ``N=4 AMAX=0``         11,155,271  85,968,330   918.2 s  no error found
========================  =====================  ==========  ===========  =======  ==============

``range_check_table4`` takes far longer than the 300 s default limit, so
``mk/model.mk`` gives it 2,400 s (``MODEL_TIMEOUT``). A run of it by hand
on 2 threads with a 1,500 s limit earlier the same day ended at the limit
without a verdict. The model of the first revision (a 4-entry queue
written at C2, no decision register) had 1,393,584 and 2,307,192 states at
these sizes (19:38 UTC the same day).

2. Message model
================

What it holds
-------------

Two lanes, one load queue (LDQ0) and the store queue, every operation
legal with one row in each lane (R = 1). Memory has three rows; an
operation at base b uses row b in lane 0 and row b+1 in lane 1, so
operations at base 0 and 1 meet on row 1 from different lanes. Stores write
the values 1 and 2 in turn; memory starts at 0 (with ``LOADONLY = 1``,
every command is a load and memory starts with the value a at address a).

The load queue allocates ahead of the releases and return credits follow
the count rule (``doc/interface.rst``, sections 2, 5 and 6). The constants
scale the design's figures:

=============  ==================  =========================================
constant       default (other)     design
=============  ==================  =========================================
``ROWS``       1 (2)               128 rows a queue
``LDA``        2 (3)               ``LD_ALLOC`` = 224 = 128 + 96
``CM``         2 (4)               256: modulus of the allocation count, of
                                   ``count`` in word 1 and of memory's
                                   credit count
``OPS``        2 (3)               32 operations (range table)
=============  ==================  =========================================

One row more than the physical rows (``LDA = ROWS + 1``) is the least at
which a row index has two owners: with ``ROWS = 1, LDA = 2`` the loads at
allocation counts 0 and 1 both own row 0; with ``ROWS = 2, LDA = 3`` the
loads at counts c and c + 2 own row c mod 2, which needs three loads in
flight. ``CM = 2 ROWS`` as in the design. Memory's difference (credits
received - (``count`` + k)) mod ``CM`` is exact when the true difference
spans at most ``CM`` values; while a row has not returned it lies in
``ROWS - LDA + 1 .. ROWS`` (``LDA`` values: 2 of 2, 3 of 4; the design's
224 of 256). ``LDA = ROWS + 2`` was not run: at ``OPS`` = 3 it allows no
more than ``LDA = ROWS + 1`` does, and ``OPS`` = 4 did not finish (below).

Every rule is one message or one local step, and rules interleave in any
order, so every latency is arbitrary:

* command, taken in program order (the reference image of memory is
  updated here, and a load records the value that program order gives it);
* issue: the range check of interface section 4 (the pipeline model checks
  the RTL's form of it), lockstep allocation: a store row only once every
  lane has released it, a load row while fewer than ``LDA`` load rows are
  allocated and not released in each lane (the free-row check of
  ``mdaq_issue`` with ``LD_ALLOC``, read without the delay of its pair
  registers); the load's row is its allocation count mod ``ROWS`` and its
  ``count`` the allocation count mod ``CM``; a descriptor on each lane's
  ``alc_`` FIFO;
* request, taken by memory in issue order and only after every lane has
  taken the descriptor; a store's request sends one drain permission on
  each lane's ``alc_`` FIFO;
* memory keeps every load request it has taken, with its ``count``, and
  its own running sum of ``R`` since ``rcrd_rst`` fell;
* return beat with its slot (``count`` mod ``ROWS``), in any order, for a
  kept request whose row passes the count rule: (credits received -
  ``count``) mod ``CM`` in 1 to ``ROWS``; memory reads the row when it
  takes the request and marks it poisoned if a ``drn_`` row writes the
  address before the beat; the lane takes the beat by its slot;
* the load queue's in-order head, the row released at its read into the
  aligner, ``exl0_`` to execution; ``rel_`` report to the top; one return
  credit once every lane has released a load row, which memory adds to its
  count in the same step (the credit path of ``mdaq_rcrd`` has no latency
  here);
* store beat on ``exs_`` (in program order of the lane), row complete,
  in-order drain with a permission and a drain credit, ``drn_`` row to
  memory with its ``rel_`` report queued in the same step (the order as
  built from release 1.2: ``rel_rows_sdq`` and ``rel_desc_sdq`` move at the
  edge that puts the row on ``drn_``, ``doc/interface.rst``, section 12;
  the report then takes any number of steps to reach the top); drain
  credits granted by memory;
* the core reset in two phases: the reset level ``rcrd_rst`` (memory may
  drop this core's requests, beats and return credits at any time from
  here) while the lanes and the request port still run, then the cleared
  core domain with ``drn_rst`` (memory forgets the lanes' drain credits).
  The reset ends only when memory holds nothing of this core, which is
  what the minimum length assures; then the DAQ grants ``ROWS`` return
  credits, the allocation count and memory's counts restart at 0, and the
  drain credits start at 0;
* the crossing of ``mdaq_cdc`` (configuration ``CDC = 1``): the fabric
  side's request and hold registers, the core side's capture, answer and
  acknowledge, both synchronizers (each copies its source at any time), the
  start condition of ``mdaq_ahb_regs``, the fabric reset and the core
  reset. The answer registers of ``mdaq_counters`` have no reset, as in the
  RTL. Each reset ends only when its minimum length's round trip of
  ``doc/plan.rst``, section 6.3, has settled.

A message that a state does not expect is an error: a beat for a row the
lane has not allocated or that has landed (the design drops it and counts
it in ``CNT_PROTO``), a ``drn_`` row without a drain credit, with no store
request or out of order, a release for no operation, more than ``ROWS``
credits ahead of the allocations, a load element out of program order.

What it checks
--------------

* Data: every load element equals the value that program order gives it.
* Order: store rows of a lane reach memory in request order; with nothing
  in flight, memory equals the program-order image.
* Row ownership: a landed or written row belongs to an operation that its
  lane holds; no two pending stores own one row; a beat is taken by the
  oldest owner of its row index not yet read out of the lane, and that
  owner is the load the beat belongs to (the beat carries the load as a
  ghost).
* Allocation: in every lane, the loads issued and not released number at
  most ``LDA`` and match the free-row count. No variant makes this
  invariant fail (it is not seen to fail).
* Credit by count: memory sends no row before its credit. A ghost, kept
  by operation and not by count, marks each load when the credit for its
  allocation count reaches memory (credits are granted in allocation
  order, so the credit goes to the oldest issued load without one, or is
  kept for the next allocation); a beat of an unmarked load is an error.
* Count: ``count`` in word 1 of every load request equals memory's running
  sum of ``R`` (checked while ``rcrd_rst`` is 0).
* Deadlock: configuration ``RESETS = 0`` (no reset rule, which would
  otherwise always be enabled) with rumur's ``stuck`` detection.
* Crossing: an answered AHB access receives the answer of that same access,
  performed exactly once; the core side never captures the hold registers
  while the fabric side may load them.

What it leaves out
------------------

LDQ1 and the second return stream; the count field of store requests;
the latency of the credit path and of the issue's pair registers (memory's
count and the free-row check see a release in the same step, so the margin
of 32 counts between 224 and 256 that covers the design's latencies has no
counterpart here); runs of more than one row, short
vectors, unused rows and the lanes' own release of them; null and
no-length commands (their effect on the table's sequence numbers is in the
pipeline model); the descriptor-entry limit (``OPS`` bounds the
operations first); byte masks and partial rows; the aligners and the
element layout; the two request words (one message); every fixed latency,
among them the request delay after the descriptor (the model waits for
every lane's intake instead); the counters and ``CNT_PROTO``; AHB
registers other than the crossing; the data path and the crossing run in
separate configurations (the data path with the fabric idle, the crossing
with no command), since they meet only in the core reset and their product
would multiply the states. Value aliasing: store values repeat every two
stores.

Results (``make model BUILD=$SCRATCH/mdaq-models2``, 2026-12-25, 4
threads; the defaults are ``ROWS=1 LDA=2 CM=2 OPS=2 LOADONLY=0``; run
again on 2026-12-25 at 11:28 UTC, after the variant ``BROKEN = 8`` was
added for ECO 1, which adds no state at ``BROKEN = 0``: the same state and
rule counts in every configuration, the range check included, ``make
model`` 6 min 44 s on a machine shared with other jobs):

=============================  ===============================  ==========  =======  ==============
configuration                  switches                         states      time     verdict
=============================  ===============================  ==========  =======  ==============
``messages_deadlock``          ``RESETS=0``                     319,768     2.7 s    no error found
``messages_reset``             ``RESETS=1``                     4,814,404   32.9 s   no error found
``messages_rows2``             ``RESETS=0 ROWS=2 LDA=3 CM=4``   960,560     8.1 s    no error found
``messages_loads3_deadlock``   ``RESETS=0 ROWS=2 LDA=3 CM=4``   2,014,864   29.8 s   no error found
                               ``OPS=3 LOADONLY=1``
``messages_loads3``            ``RESETS=1 ROWS=2 LDA=3 CM=4``   6,923,012   82.4 s   no error found
                               ``OPS=3 LOADONLY=1``
``messages_cdc``               ``CDC=1``                        4,440       0.0 s    no error found
=============================  ===============================  ==========  =======  ==============

Run again on 2026-12-25 at 19:38 UTC (``make model
BUILD=build``, working tree with the release 1.3 range check
model): the same state and rule counts in every configuration of the
message model.

Two owners of one row index are reached in ``messages_deadlock`` and
``messages_reset`` (row 0, counts c and c + 1) and in the two
``messages_loads3`` configurations (counts c and c + 2); ``messages_rows2``
has two operations on two rows, so a row index has one owner at a time
there (the count rule modulo 4 with stores). The whole ``make model``
took 4 min 10 s, the range check included.

Earlier results, before the count rule and allocation ahead (2026-12-24,
``ROWS = 2``, per-row-index credits): ``messages_deadlock`` 480,280 states,
``messages_reset`` 8,560,388 states.

Not finished within the 300 s limit (runs of 2026-12-25, not in
``make model``): ``RESETS=0 ROWS=2 LDA=3 CM=4 OPS=3`` with stores, over
20 million states on 4 threads; ``RESETS=0 ROWS=2 LDA=3 CM=4 OPS=4
LOADONLY=1``, over 6.8 million states on 2 threads. The size with stores
and two owners of a row index is therefore ``ROWS = 1``; three loads with
two owners of one of two row indices run loads only; and no configuration
reaches the ``LDA`` limit with a further load waiting for it (that needs
``OPS`` > ``LDA``).

3. Broken rules (``make model-check-bad``)
==========================================

Each variant changes one rule through a constant of the model; each run
must report its named error, on one thread, or the target fails. The
message model's results are those of 2026-12-25 at its new defaults
(``make model-check-bad BUILD=$SCRATCH/mdaq-models2``, 55 s for the ten
variants of then; states to the error). The range check's are those of
``make model-check-bad BUILD=build`` on the working tree,
2026-12-25 (20:15 to 20:24 UTC, rumur 2025.02.02); that run took 8 min 21 s
for all twenty-one variants (thirteen of the range check, eight of the
message model), each failed as required, and the message model's variants
gave the same state counts as before. The range check's variants run at the
default sizes of section 1 (``N`` = 2, ``AMAX`` = 1) unless named; those
that fill the queue or wait long run at ``AMAX`` = 0, where they fail in
under 140 s on one thread (``range_check_bad4`` at the default sizes took
172.9 s, by hand, 2026-12-25). Variants 10 to 12 are new with the final
design; variant 11 fails with the message of variant 1 and variant 12 with
that of variant 6, by different traces. rumur's traces are in
``$(BUILD)/model/range_check_bad*.log`` and
``$(BUILD)/model/range_check_bound.log``; the cycles below count from the
first cycle after reset (cycle 0), and a command is taken in the cycle
named.

* ``range_check_bad1`` (``BROKEN=1``): a store is compared with store
  entries only (``kinds = c2_legal & e_store``). rumur: "a command is
  released before an older overlapping operation has completed", 1,825
  states, 0.1 s. Trace: load [0,0] taken in cycle 1, store [0,0] in cycle
  2; the store is in C2 in cycle 4, is not held, enters the queue at the
  end of cycle 5 and leaves it at the end of cycle 6 while the load is
  pending.
* ``range_check_bad2`` (``BROKEN=2``): the table entry is written one cycle
  after C2. rumur: "a store that entered the table in the last cycle is not
  seen by the command checked now", 257 states, 0.0 s. Trace: store [0,0]
  taken in cycle 1, load [0,0] in cycle 2; the load is in C2 in cycle 4
  and misses the store's entry.
* ``range_check_bad3`` (``BROKEN=3``): an entry takes the sequence number
  after its own. rumur: invariant "an entry holds the range, kind and
  descriptor number of its operation" failed, 1,792 states, 0.1 s, when the
  load issues at the end of cycle 6 with descriptor 0 and its entry holds 1.
* ``range_check_bad4`` (``BROKEN=4``, at ``AMAX=0``): the queue term of the
  ``cmd_ready`` accounting leaves out ``ready_q`` (the command that may be
  taken in this cycle). rumur: "a write into the decision queue finds it
  full (a_push_room)", 313,301 states, 41.9 s. Trace: with ``mdaq_issue``
  unable to fire, six null loads wait in the issue queue (2), the decision
  queue (2), the decision register and C2; at the edge that ends cycle 10 the queue holds 2, the decision
  register 1 and C2 1, a load is taken, and the correct count 2 + 1 + 1 + 1
  + 1 = 6 would clear ``cmd_ready``; the broken count gives 5 and a second
  load is taken in cycle 11. The first load fills the queue at the end of
  cycle 14 and the second, in the decision register in cycle 14, finds it
  full.
* ``range_check_bad5`` (``BROKEN=5``): the table term leaves out
  ``ready_q``. rumur: "a legal command in C2 finds no free table entry
  (a_insert_free)", 3,962 states, 0.2 s. Trace: three loads taken in
  cycles 1, 2 and 3 with two free entries; the correct count at the edge
  that ends cycle 2 (0 + 0 + 1 + 1 + 1 = 3 > 2) clears ``cmd_ready`` in
  cycle 3; the third load finds no entry in C2 in cycle 5.
* ``range_check_bad6`` (``BROKEN=6``): a queue entry keeps the mask and
  hold flag of its write (they are not loaded with ``mask & live`` and
  ``|(mask & live)``). rumur: invariant "a mask bit is set only for a valid
  entry (a_mask_valid)" failed, 232,848 states, 25.5 s. Trace: load [0,0]
  taken in cycle 1, issued at the end of cycle 6 and completed in cycle 7;
  store [0,0] taken in cycle 6 is in C2 in cycle 8, before the load's
  completion has reached the pending test, and enters the queue held on the
  load's entry; the entry retires in cycle 11 and the store's mask still
  names it in cycle 12. The store would never be released; the progress
  check is seen to fail on variant 9 instead.
* ``range_check_bad7`` (``BROKEN=7``, at ``AMAX=0``): the design that the
  accounting replaces: ``cmd_ready`` does not count the queue, the decision
  register moves into the queue only while the queue is not full, and C2
  waits while the decision register stays (``cmd_ready`` also falls in a
  cycle in which the input register cannot move on). rumur: "a command is
  not decided exactly 3 cycles after its handshake (a_decision_latency)",
  904,280 states, 131.8 s. Trace: with ``mdaq_issue`` firing once (cycle
  14), seven null loads and a load fill the issue queue, the decision
  queue and the decision register; the load taken in cycle 13 is in C2 in
  cycle 15, cannot leave it at the end of cycle 15 (the third edge after
  its handshake) because the decision register stays, and leaves it at the
  end of cycle 16, the fourth edge; with the issue side blocked longer the
  wait has no bound.
* ``range_check_bad8`` (``BROKEN=8``, at ``N=3 AMAX=0``): the oldest entry
  that is not held leaves the queue, so younger entries pass a held head.
  rumur: "commands leave the decision queue out of program order", 12,778
  states, 0.8 s. Trace: load [0,0] (cycle 1), store [0,0] (cycle 2, held
  on the load), null load (cycle 3); the null load leaves the queue ahead
  of the held store at the end of cycle 7.
* ``range_check_bad9`` (``BROKEN=9``, at ``AMAX=0``): the head leaves only
  when no entry of the queue is held (the OR of the hold flags, as
  ``STATUS.held``, in place of the head's own flag). rumur: "no progress:
  the head of the decision queue is not released within PROGRESS draining
  cycles", 617,107 states, 89.9 s. Trace: two null loads, then load [0,0]
  and store [0,0] in consecutive cycles (4 and 5); the store enters the
  queue behind the load, held on it, at the end of cycle 8; the load is the
  head, not held, and ``mdaq_issue`` has room from cycle 9, but the load
  cannot leave while the store is held: a deadlock, reported at the end of
  cycle 19.
* ``range_check_bad10`` (``BROKEN=10``, new): the table term leaves out
  ``ins_q`` (the insertion at the end of the cycle that ``table_room_q``
  counts). rumur: "a legal command in C2 finds no free table entry
  (a_insert_free)", 9,259 states, 0.3 s. Trace: with two free entries a
  load is taken in cycle 1 and takes an entry at the end of cycle 3; at
  the edge that ends cycle 4 ``table_room_q`` still counts 2 (cycle 3) and
  the correct count 1 + 0 + 0 + 1 + 1 = 3 would clear ``cmd_ready``; loads
  are taken in cycles 4 and 5, the first takes the last entry at the end of
  cycle 6 and the second finds none in C2 in cycle 7.
* ``range_check_bad11`` (``BROKEN=11``, new): the hold flag is written as
  0 when the decision register enters the queue (the mask is written
  correctly). rumur: "a command is released before an older overlapping
  operation has completed", 1,825 states, 0.1 s. Trace: as variant 1 with
  the correct compare: the store's mask names the load's entry, but its
  hold flag is 0 in cycle 6 and it leaves the queue at the end of cycle 6
  while the load is pending.
* ``range_check_bad12`` (``BROKEN=12``, new): the queue entry is written
  with ``d_mask`` in place of ``d_mask & live``. rumur: invariant "a mask
  bit is set only for a valid entry (a_mask_valid)" failed, 232,809
  states, 25.5 s. Trace: load [0,0] taken in cycle 1, issued at the end of
  cycle 6 and completed in cycle 7; store [0,0] taken in cycle 8 is in C2
  in cycle 10, while the load's entry is still live, and is in the
  decision register with that bit in cycle 11, when the entry retires; the
  queue entry written at the end of cycle 11 keeps the bit, which names a
  free entry in cycle 12.
* ``range_check_bound`` (``PROGRESS=10``, at ``AMAX=0``): not a broken rule
  but the bound one below the least that passes. rumur: the same error as
  variant 9, 596,215 states, 87.7 s. Trace: null loads in cycles 1 and 2,
  load [0,0] in cycle 4, store [0,0] in cycle 5; the store, held on the
  load, is the head from cycle 9 while the null loads and the load issue
  one after another (one descriptor entry per queue) and complete; the
  load completes in cycle 15, its entry retires in cycle 19 and the store
  would leave at the end of cycle 20, after 11 draining cycles of
  waiting.
* ``messages_bad1`` (``BROKEN=1``): a request leaves before every lane has
  taken its descriptor. rumur: "lane: a return beat for a row that the lane
  has not allocated", 201 states (2026-12-25). Trace: load taken, issued, request taken
  by memory, beat for row 0 in lane 0 before lane 0 took the descriptor.
* ``messages_bad2`` (``BROKEN=2``): a store is not held by an older
  overlapping load. rumur: "data: a load sees a value other than program
  order gives", 73,785 states (2026-12-25; 79,545 at the earlier size).
  Trace: load at base 0, store at base 1 (they
  meet on memory row 1: lane 1 of the load, lane 0 of the store); both
  issue; the store's lane 0 row drains before the load's lane 1 beat is
  sent; the load reads 1 instead of 0.
* ``messages_bad3`` (``BROKEN=3 CDC=1``): ``rst_fab_n`` may end before the
  crossing's round trip has settled. rumur: "crossing: the core captures
  the hold registers while the fabric may load them", 182 states. Trace:
  access starts, the request reaches ``clk_core``, the fabric resets and
  leaves reset at once, the core takes the abandoned request.
* ``messages_bad4`` (``BROKEN=4``): memory holds return credits per row
  index, the rule before the count rule: it sends a beat for a row index
  that holds a credit, whichever owner the beat is for (the check of the
  credit by count is off in this variant). rumur: "ownership: a beat is
  taken by an owner of the row index other than its own", 6,173 states.
  Trace: two loads at base 0 taken and issued (allocation counts 0 and 1,
  both on row 0, the second allocated ahead of the first's release); both
  lanes take both descriptors; memory takes both requests; memory sends the
  second load's beat in lane 0 with the credit that row 0 holds from the
  reset, and lane 0 takes it for the first load. At ``ROWS=2 LDA=3 CM=4
  OPS=3 LOADONLY=1`` the same variant fails the same way after 14,648
  states (three loads; the third, at count 2 on row 0, sends its beat).
* ``messages_bad5`` (``BROKEN=5 LOADONLY=1``): as ``messages_bad4``, with
  the ownership check off and a beat for a landed row dropped, as
  ``mdaq_ret_land`` does. rumur: "data: a load sees a value other than
  program order gives", 4,563 states. Trace: loads at base 0 and base 1
  (count 0 and 1, row 0); memory sends the second load's lane 0 beat
  (address 1, value 1); lane 0's head reads it for the first load, which
  expects address 0 (value 0).
* ``messages_bad6`` (``BROKEN=6``): memory's count rule is one short (a
  row returns once the credits received reach ``count`` + k). rumur:
  "memory: a row sent before its credit by count", 6,173 states, on the
  trace of ``messages_bad4``.
* ``messages_bad7`` (``BROKEN=7``): word 1 carries the allocation count
  after the run instead of before it. rumur: "memory: the count of request
  word 1 differs from the running sum of R", 444 states, at the first load
  request.
* ``messages_bad8`` (``BROKEN=8``): a lane reports a store row's release
  on ``rel_`` at the drain read, in a step of its own before the row is
  sent on ``drn_`` (release 1.1's order, without the fixed latencies of
  the release path that kept its effect behind the row). rumur: invariant
  "memory holds the program-order image when nothing is in flight"
  failed, 21,443 states, 0.5 s (2026-12-25, 11:34 UTC; all eleven variants
  of ``make model-check-bad`` failed as required, in 1 min 40 s). Trace:
  one store at base 0 taken and issued, both lanes take its descriptor,
  memory takes its request, both lanes take the permission and the store
  beat, memory grants the drain credits, both lanes report the release at
  the drain read, and the top takes both reports: the store counts as done
  in every lane and is freed while neither of its rows has reached memory.
  With any latency on the release path, the top may free the store's range
  table entry and issue a load held on it before the rows land.


4. Findings
===========

Reset level and late rows (``make model-reset-gap``)
----------------------------------------------------

With ``STRICT=1`` memory treats a ``drn_`` row or a request word that
arrives while ``rcrd_rst`` is 1 like any other. rumur then reports
``memory: a drn_ row with no store request taken``, after 2,000 to 8,000
states on 4 threads (the count depends on the order of the threads); on
one thread, as ``run_models.sh`` now runs it, 7,751 states (2026-12-25). The
trace and the RTL's edge-by-edge timing are in
``tests/cases/models/reset_level_drain_row.txt``: ``rcrd_rst`` rises at
the third ``clk_core`` edge after ``rst_core_n`` falls, while
``req_valid`` can be 1 until the fourth edge and ``drn_valid`` until the
fifth, with ``drn_rst`` still 0. Interface section 6 lets memory drop the
store's request from the third edge; section 8 does not say what memory
does with the row. A request word taken in that cycle and kept by memory
past the reset would map new rows (slots restart at 0) to a lost
operation's addresses. The specification now states the outcome
(decision 1 of section 13 of ``doc/interface.rst``: memory discards request
words and ``drn_`` rows while ``rcrd_rst`` is 1), which ``make model``
checks; ``make model-reset-gap`` keeps the variant without it, which must
report this counterexample.

Count rule and allocation ahead of the releases (2026-12-25)
------------------------------------------------------------

The message model with the count rule of ``doc/interface.rst``, section
6, and load rows allocated up to ``LDA`` ahead of the releases found no
error at the sizes of section 2 (``messages_deadlock``,
``messages_reset``, ``messages_rows2``, ``messages_loads3``): no beat is
sent before its credit by count, a beat always goes to its own load, the
oldest owner of its row index, ``count`` in word 1 always equals memory's
running sum, and no state is stuck without resets (``ROWS = 1`` with
stores; ``ROWS = 2`` with two operations; ``ROWS = 2`` with three loads
and resets, but no deadlock run with three loads and no resets in
``make model``). The rule before it, credits per row index, fails
(``messages_bad4``, ``messages_bad5``). What the model does not reach:
the ``LDA`` limit holding back a load (``OPS`` > ``LDA`` did not finish),
runs of more than one row (a request whose rows lack credits in part),
and any latency between the release seen by the free-row check and the
credit at memory; the exactness of the design's modulo-256 difference with
those latencies rests on the margin of 32 counts (224 of 256), which the
model does not check.

Differences between the RTL and the documents
---------------------------------------------

* Store completion (closed by ECO 1, release 1.2): interface section 12
  completes a store descriptor "when its last row is sent". In release 1.1
  ``mdaq_lane_ctl`` registered the store queue's amount and completion at
  the drain read and added them at the next edge, one edge before the row
  is on ``drn_``; a held load's request still followed the row, because
  the report passes the ``rel_`` flop, ``mdaq_pipe``, the pair register,
  ``done_q``, ``pend_q``, the hold flag, the issue queue, the ``alc_``
  register and the request delay of 3 edges, so the order rested on that
  latency. ECO 1 (``eco/eco1/rtl.patch``) adds one register stage, and the
  counts move at the edge that puts the row on ``drn_``: the RTL now has
  the order that the message model takes (the report after the row), and
  ``messages_bad8`` shows the model failing without it. The benches check
  the order at each lane's ports (``runs/eco1_store_release.rst``).
* Crossing and core reset: interface section 9 ended an access waiting when
  the core reset begins with ERROR; it now states the RTL's outcome. In
  ``mdaq_cdc`` the access ends with
  OKAY when the acknowledge reaches ``clk_fab`` before ``core_in_reset``
  does (the core answered in the edges before its reset took effect); the
  answer is that access's own, because ``acc_rdata`` and ``acc_err`` have
  no reset. The model accepts this reading (decision 2 of
  ``doc/interface.rst``).
* ``mdaq_cdc`` says that the unreset acknowledge synchronizer makes a new
  access after a fabric reset wait for the acknowledge to be low. The
  model shows that this needs the minimum length of ``rst_fab_n`` as well:
  an acknowledge pulse of an abandoned access that has not yet reached
  ``clk_fab`` when the reset ends is taken as the answer of the next
  access, and a request still seen by the core is captured while the
  fabric may load its hold registers (``messages_bad3``).
