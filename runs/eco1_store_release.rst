=======================================================
ECO 1: the store release at the drain row (release 1.2)
=======================================================

*Madagascar-DAQ: ports, protocols, registers* (``doc/interface.rst``),
section 12, releases an SDQ row when it is sent on ``drn_`` and completes a
store descriptor when its last row is sent. Release 1.1 (bbac704) counted
both (``rel_rows_sdq``, ``rel_desc_sdq`` in ``rtl/mdaq_lane_ctl.sv``) one
edge before the row is on ``drn_``, and met the order that section 13,
decision 3, needs (a held load's request after the row) only through the
fixed latency of the release path (review row M3, ``doc/design_review.rst``).
Release 1.2 changes this as an ECO on the release 1.1 database. ``rtl/``
and the release benches in ``tb/`` stay as released; the change and its
test are patches in ``eco/eco1/``, applied to copies by ``make eco1-src``
(both patches, ``build/eco1/src``) and ``make eco1-src-check`` (the test
alone on the released RTL, ``build/eco1/src_check``; ``mk/eco1.mk``).

All runs below are of 2026-12-25 (UTC) on ``rtl/`` and ``tb/`` of commit
7e96348 (equal to those of bbac704), with ``eco/eco1/rtl.patch`` and
``eco/eco1/bench.patch`` as committed with this record; build folders
outside the repository.

Test
====

The check
---------

``tb/mdaq_tb_sdq_rel.sv``, added by ``eco/eco1/bench.patch``, reads one
lane partition's own ports (interface section 12): ``clk_core``,
``rst_core_n``, ``cfg_lane``, the ``alc_`` descriptor fields, ``drn_valid``
and ``drn_slot``, ``rel_rows_sdq`` and ``rel_desc_sdq``. It keeps the
stores that the lane has taken on ``alc_`` (``alc_queue`` = 2) in order,
each with its run (``first``, ``R`` = ``alc_rows``) and its rows in the
lane, ``rows_L``, worked out from ``alc_vl``, ``alc_off``, ``alc_eew`` and
``cfg_lane`` by the reference model's functions ``lane_cnt`` and
``lane_rows`` (``tb/mdaq_ref_pkg.sv``; a null store has none). Each
``drn_`` row belongs to the oldest store with a row still to send and must
carry that store's next slot. At every rising edge of ``clk_core``, both
sides sampled before the edge:

* rows counted by ``rel_rows_sdq`` (summed modulo 256) <= rows seen on
  ``drn_``, plus ``R - rows_L`` for each store whose rows have all been on
  ``drn_`` (a store with no row in the lane: once the older stores' rows
  have);
* stores counted by ``rel_desc_sdq`` (modulo 64) <= stores whose rows have
  all been on ``drn_``.

A count that moves at the edge that puts its row on ``drn_`` passes; an
earlier one gives a ``$error`` line with the lane, the edge, both counts
and the oldest store not complete. The check follows the lane's own reset
register (``rst_core_n`` registered once), clears its state in reset and
judges nothing before the lane has been in reset for 8 edges in a row (at
the top, the lane's ``rst_core_n`` comes from the top's reset pipeline,
which holds any value before the first reset; a first version that judged
from the first reset edge failed every top run at edge 1 for this reason).
It bounds the counts from above only: a count that comes late is not
flagged by it (the benches' end-of-run checks still require every row and
descriptor released).

Where it stands
---------------

* Lane: ``tb/mdaq_lane_tb.sv`` instantiates it on the bench's own
  signals; ``designs/mdaq_lane_eco1.json`` lists the file, so sign-off's
  ``bench``, ``coverage``, ``mutants`` and ``gatesim`` of
  ``mdaq_lane_eco1`` run it.
* Top: the top's bench cannot see a lane's ports. A file that binds the
  check to ``mdaq_lane`` (``bind mdaq_lane mdaq_tb_sdq_rel ...``) was
  tried in the top's bench: ``signoff run signoff/mdaq_top_eco1.toml
  --only design,bench -j 4`` (11:14 to 11:16) gave ``FAIL design ... fail
  bench/inside: 1 places where the bench reaches inside the design:
  .../tb/mdaq_tb.sv:249 bind mdaq_lane`` (its ``bench`` group, 16 of 16
  items, passed with the bind). The bind therefore stands in
  ``tests/eco1/mdaq_top_sdq_rel.sv``, outside the design file:
  ``tests/eco1/run_eco1_bench.sh`` builds the top's bench with it, as a
  build of its own, for ``make eco1-bench`` and ``make eco1-check-fails``
  (``mk/eco1_bench.mk``). Sign-off's runs of ``mdaq_top_eco1`` (bench,
  coverage, mutants, gatesim) do not run the check.

Failing on the release RTL
--------------------------

``make eco1-check-fails BUILD=<folder outside the repository>`` (11:42,
1 min 15 s): both benches on ``build/eco1/src_check`` (the released RTL
with ``bench.patch``); each level must fail, and every failed run only on
the check's message. Result::

   ECO1 PASS lane: 3 runs failed on the store release check alone (test=workload test=random,seed=1 test=directed), 2 passed
   ECO1 PASS top: 9 runs failed on the store release check alone (test=workload test=hazard test=random,seed=1 test=random,seed=2 test=reset_core test=reset_fab test=reset_both test=ahb test=credit), 3 passed
   ECO1 fails: PASS

The runs that pass have no store (lane ``idle``, ``partial``; top
``idle``, ``partial``, ``vload256``). Verilator stops a run at its first
``$error``; the first lines of the lane's ``workload`` and the top's
``workload`` run::

   [37000] %Error: mdaq_tb_sdq_rel.sv:134: Assertion failed in mdaq_lane_tb.u_sdq_rel: SDQ release check: lane 0, clk_core edge 50 (37.470 ns): rel_rows_sdq has released 1 rows, drn_ has sent or passed 0; oldest store not complete: store 0 (first row 0, R 16, 16 used, 0 sent)
   [49000] %Error: mdaq_tb_sdq_rel.sv:134: Assertion failed in mdaq_tb.dut.g_lane[0].u_lane.u_sdq_rel: SDQ release check: lane 0, clk_core edge 66 (49.310 ns): rel_rows_sdq has released 1 rows, drn_ has sent or passed 0; oldest store not complete: store 0 (first row 0, R 16, 16 used, 0 sent)

With four errors allowed (``BENCH_PLUSARGS=+verilator+error+limit+4``,
the same sources, ``tests/run_bench.sh`` with ``BENCH_DESIGN``,
``BENCH_MAP`` and, at the top, ``BENCH_EXTRA_FILES`` as
``run_eco1_bench.sh`` sets them; 11:38, with the earlier form of
``tests/eco1/mdaq_top_sdq_rel.sv``, which connected the bind's ports one
by one), the lane's ``directed`` run and
the top's ``reset_core`` run show the count one row and one store ahead
at consecutive edges, and the unused rows of a run counted with the
first row's early count (lane 1, one row used of three)::

   lane directed: edge 6452: rel_rows_sdq has released 1 rows, drn_ has sent or passed 0; rel_desc_sdq has completed 1 stores, 0 have their last row on drn_; store 0 (first row 0, R 1, 1 used, 0 sent)
   lane directed: edge 6476: rel_rows_sdq has released 2 rows, drn_ has sent or passed 1; rel_desc_sdq has completed 2 stores, 1 have their last row on drn_; store 1 (first row 1, R 1, 1 used, 0 sent)
   top reset_core, lane 0, edge 79: rel_rows_sdq has released 1 rows, drn_ has sent or passed 0; store 0 (first row 0, R 3, 3 used, 0 sent)
   top reset_core, lane 1, edge 79: rel_rows_sdq has released 3 rows, drn_ has sent or passed 0; rel_desc_sdq has completed 1 stores, 0 have their last row on drn_; store 0 (first row 0, R 3, 1 used, 0 sent)
   top reset_core, lane 0, edge 80: rel_rows_sdq has released 2 rows, drn_ has sent or passed 1; store 0 (first row 0, R 3, 3 used, 1 sent)

(the lines are shortened: the prefix ``%Error: ... SDQ release check:
lane L, clk_core edge N (T ns):`` is written as above). The release 1.1
counts are thus one edge ahead of the row, not two as interface 13 and
review row M3 said.

The judge of ``eco1-check-fails`` (``tests/eco1/run_eco1_bench.sh fails``)
was seen to fail (11:24 to 11:28, with that earlier form of the bind): on
``build/eco1/src`` with both patches, "ECO1 FAIL
lane: no run failed (5 passed); the check did not catch the release RTL"
and the same for the top (12 passed); on a copy of ``src_check`` whose lane
bench also calls ``fail("probe: ...")`` after its first reset, "ECO1 FAIL
lane: run test=workload failed on other lines (1 check lines, 1 others)",
and so for each lane run (the copy was not kept).

A probe, not kept: with the check in a copy that also counted the edges at
which the release counts differ from the bound, the lane's ``workload``
and ``directed`` runs on the patched RTL gave 0 such edges (1,760 and 275
edges with a row on ``drn_``): the counts move exactly at the row's edge.

RTL change
==========

``eco/eco1/rtl.patch`` (``rtl/mdaq_lane_ctl.sv`` only): the store queue's
amount (``rel_amt_sdq``: the row sent in the cycle, plus the unused rows
of the run on completion) and its completion pulse (``rel_fin_sdq``) were
registered at the drain read (``amt_sdq_q``, ``fin_sdq_q``) and added at
the next edge. The patch registers them once more (``amt_sdq_q2``,
``fin_sdq_q2``: 7 flops, no reset, since they copy registers that the
reset clears) and adds those. Edge by edge, for a row whose drain step is
in cycle c (``mdaq_stq``):

* edge 1 (end of c): macro read; ``v4``; ``amt_sdq_q`` and ``fin_sdq_q``
  loaded;
* edge 2: the read register next to the macro (``rd_data``, ``v5``);
  release 1.1 added the amount here;
* edge 3: the ``drn_`` register (``drn_valid``, ``drn_slot``); release 1.2
  adds it here.

One stage is the least that moves the count to the row's edge; a second
would count after the row, which is allowed but returns store rows to the
top one cycle later. The store queue's row allocation sees each release
one cycle later than in release 1.1; ``st_rate`` stays 1.000.

Bench figures (``tests/run_bench.sh``), release 1.1 (``rtl/`` and ``tb/``
as released; 11:18 to 11:20) against release 1.2 (``make eco1-bench
BUILD=<folder outside the repository>``, both patches; 11:40 to 11:42,
1 min 43 s, lane 5 of 5 and top 12 of 12 pass, "ECO1 pass: PASS"; an
earlier run at 11:21, with the bind's ports connected one by one, gave the
same figures):

=================================  ============  ============  =========
figure                             release 1.1   release 1.2   target
=================================  ============  ============  =========
``st_rate`` (lane, top)            1.000, 1.000  1.000, 1.000  >= 1.0
``ld_rate`` (lane, top)            2.000, 2.000  2.000, 2.000  >= 2.0
``vload256_cycles`` (top)          16            16            <= 16
``ret_to_exl_max_cycles``          6, 7          6, 7          <= 8
(lane, top)
``partial_ld_rate`` (lane, top)    0.250, 0.243  0.250, 0.243
``row_round_trip`` mean, max       182.3, 222    182.3, 221
(top workload, cycles)
``memory_latency_mean_cycles``     156.8         156.8
(top workload)
``one_cycle_visibility_pairs``     11            11
(top hazard)
=================================  ============  ============  =========

The release 1.1 figures equal the README's (R1.1). No bench prints the
load command to release decision latency (3 cycles by construction,
``doc/plan.rst``; the ECO does not touch that path). Runs whose length
depends on the store releases take other cycle counts: top ``hazard``
17,750 to 17,912 cycles, ``random`` seed 1 19,385 to 18,270, lane
``random`` 10,553 to 9,415, lane ``directed`` 9,538 to 9,537.

Sign-off's function checks on the patched sources (signoff 1.6d, ``-j
4``; output folders outside the repository):

* ``signoff run signoff/mdaq_lane_eco1.toml --only
  design,bench,coverage,mutants -j 4`` (11:18 to 11:20): SIGNOFF PARTIAL,
  the four groups pass. Lines 100% (544 of 544), branches 99.55% (222 of
  223; not ``mdaq_lane_ctl.sv`` line 345, the saturation arm of
  ``proto_pend``, as in release 1.1); mutants 30 of 30 (bar 26; 1 set
  aside) and control 20 of 20 (bar 14; 1 other proved equivalent); the
  note lists 20 mutants set aside by rule, without proof, and redrawn (a
  RAM's idle pins, unused reads, order of words or scan mode). The lane's
  draw holds no mutant of the new stage. This bench runs the check.
* ``signoff run signoff/mdaq_top_eco1.toml --only
  design,bench,coverage,mutants -j 4`` (11:21 to 11:36): SIGNOFF PARTIAL,
  the four groups pass. Lines 100% (1,221 of 1,221), branches 99.42% (512
  of 515); mutants 30 of 30 (2 others proved equivalent) and control 18
  of 20 (bars 26 and 14); control mutant 107, ``amt_sdq_q2 != '0``
  inverted in lane 0, is caught (run ``ahb``). Mutants 93 and 96
  (``mdaq_stq.sv`` line 212, ``c_en`` stuck at 1 in the logic of
  ``sa_d_eew``, lanes 5 and 7) survive as in release 1.1 and stay listed
  (review section 6): the proofs of ``make formal-stq-eew`` (dd1dcec; not
  run again here) show that they change no output of the store queue but
  ``sa_d_eew`` while ``sa_d_valid`` is 0, under the assumption stated
  there. They are outside the ECO's logic; no test was added for them.
  This bench runs without the check (above).

Not run here: ``gatesim`` and every layout check, and the check on a
netlist.

Layout ECO: see below
