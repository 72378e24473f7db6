=====================================
Madagascar-DAQ: protocol models
=====================================

Two Murphi models are checked with rumur, an explicit-state model checker
(Debian package ``rumur``). They are not part of ``make test`` or CI.

* ``models/range_check.m``: the pipeline model of ``mdaq_range_check``,
  one rule firing per ``clk_core`` edge.
* ``models/messages.m``: the message model of the ports and of the
  ``alc_``/``rel_`` traffic between the top and the lanes, with the core
  reset, and the clock crossing of ``mdaq_cdc`` with both resets.
* ``models/run_models.sh``: turns one configuration into C (rumur, 4
  threads, or ``MODEL_THREADS``; 1 thread for a broken-rule variant), compiles it with
  ``gcc -O2 -mcx16``, runs it with a 300 s limit and prints one line with
  the state count, run time and verdict. It fails on a missing tool, a
  translation or compile error, a time-out, a summary it cannot read, or any
  outcome other than the expected one.
* ``mk/model.mk``: the make targets.

Commands::

   make model BUILD=/var/cache/mdaq-models            # both models, must pass
   make model-check-bad BUILD=/var/cache/mdaq-models  # broken rules, must fail
   make model-reset-gap BUILD=/var/cache/mdaq-models  # without decision 1, must fail

The verifiers, logs and counterexample traces are written to
``$(BUILD)/model``. Idle fields are left undefined (Murphi ``undefine``),
so that stale values do not multiply the states.

1. Pipeline model of mdaq_range_check
=====================================

What it holds
-------------

The RTL of ``rtl/mdaq_range_check.sv``, register by register: the table
(valid, ``lo``, ``hi``, kind, queue, descriptor sequence number and the
registered pending test ``pend_q`` of every entry), the registered
table-full flag, the three sequence counters, the decision register (hold
slot) with its hold flag and overlap mask. Only the stalls and bypasses of
*Madagascar-DAQ: specification, floorplan and clocking* (``doc/plan.rst``),
section 3.3, are in it: a legal command takes the lowest free entry at the
end of its C2 whatever the decision; C2 stalls on the registered full flag
and on an occupied decision register that does not move on; the decision
register moves on when it is not held and the issue queue's registered room
flag is 1; a held command's mask bit clears when its entry retires. The
environment is the C1 result register of ``mdaq_cmd_in`` (loaded with any
command, or none, when it is empty or C2 advances), the two-entry input
queue of ``mdaq_issue`` with its room flag and descriptor pools, and the
lanes, which complete descriptors in order, at most one per queue and
cycle. The lanes' completed counts reach the range check through two
registers, the pair register and ``done_q`` of ``mdaq_issue``.

Commands: legal loads (LDQ0) and stores over every range, null loads and
stores (a descriptor, no entry) and no-length commands (consumed at C2).

What it checks
--------------

* A store that took an entry in one cycle is in the overlap mask of an
  overlapping command checked in the next cycle (the one-cycle visibility).
* A command leaves the decision register only when every older
  overlapping store (for a load) or older overlapping load or store (for a
  store) has completed in every lane.
* An entry is freed only once and only after its operation has completed
  in every lane; no command takes an entry that still holds a pending
  operation; every pending operation keeps its entry with its own range,
  kind, queue and descriptor number.
* The RTL's own assertions ``a_mask_valid``, ``a_held_mask``,
  ``a_insert_free`` and ``a_iq_push``.
* No hold lasts forever: a held command waits only on older operations,
  which have left the decision register and complete.

What it leaves out
------------------

* Sizes: 2 table entries (32), addresses 0 and 1 with the three ranges
  [0,0], [0,1], [1,1] (48-bit), descriptor counts modulo 16 with the
  pending window of 8 (modulo 64, window 32), 1 descriptor entry a queue
  (16). The RTL bounds a pending entry at 16 + 3 = 19 descriptors ahead of
  ``done_q`` in a window of 32; here 1 + 3 = 4 in a window of 8. With 2
  descriptor entries the state space grew past 20 million states without
  finishing in 5 minutes, so 1 was kept.
* LDQ1: loads use LDQ0 only (the queue selects only which count an entry
  compares with; LDQ1's count is held at 0).
* The four copies of the range (one per group of eight entries; they are
  loaded together and equal) and the byte-wise magnitude compare, which is
  taken as ``<=``.
* C0 and the skid buffer of ``mdaq_cmd_in``; the register stages of
  ``mdaq_pipe`` before the pair register (pure delays of a count that only
  grows); rows and the request port (``go`` stands for rows and request
  room); reset; the status outputs.
* Liveness over the whole state graph: rumur's liveness check did not end
  within 15 minutes at this size, so the invariant on held commands above
  stands in for it.
* Counts of one queue are shifted after each edge so that ``done_q`` is 0.
  The logic uses only differences modulo 16 and equalities of these
  counts, so the shifted state behaves as the original; wrap-around is
  still reached.

Result (``make model BUILD=/var/cache/mdaq-models``, 2026-12-24): 913,761
states, 8,758,014 rules fired, 46 s on 4 threads; no error found. Run
again on 2026-12-25 (``BUILD=/var/cache/mdaq-models2``): the same counts,
47 s.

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

Results (``make model BUILD=/var/cache/mdaq-models2``, 2026-12-25, 4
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
must report its named error, on one thread, or the target fails. Results
of 2026-12-24, and of 2026-12-25 for the message model at its new
defaults (``make model-check-bad BUILD=/var/cache/mdaq-models2``, 55 s for
all ten; states to the error):

* ``range_check_bad1`` (``BROKEN=1``): a store is compared with store
  entries only (``kinds = c2_legal & e_store``). rumur: "a command is
  released before an older overlapping operation has completed", 961
  states. Trace: load [0,0], then store [0,0] one cycle later; the store
  leaves the decision register two edges later while the load is pending.
* ``range_check_bad2`` (``BROKEN=2``): the table entry is written one cycle
  after C2. rumur: "a store that entered the table in the last cycle is not
  seen by the command checked now", 371 states. Trace: store [0,0] in C2,
  load [0,0] in C2 in the next cycle.
* ``range_check_bad3`` (``BROKEN=3``): an entry takes the sequence number
  after its own. rumur: invariant "an entry holds the range, kind and
  descriptor number of its operation" failed, 811 states, when the load
  issues with descriptor 0 and its entry holds 1.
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
