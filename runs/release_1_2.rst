===========
Release 1.2
===========

Release 1.2 is release 1.1 with ECO 1, the lane's store release at the
drain row (``runs/eco1_store_release.rst``), made on the release 1.1
databases.

Run
===

On a clean checkout of commit 5ee0ade with an empty ``build/`` (a link to a
fresh folder under ``/var/cache``), 2026-12-25 from 13:05:15 to 14:28:33
UTC::

   make signoff THREADS=8

``make signoff`` (``mk/signoff.mk``) rebuilt both levels from the frozen
RTL and scripts at release 1.1, checked that their final DEFs are release
1.1's (``release-1.1-check``: SHA-256 of ``build/lane/6_final.def`` and
``build/top/6_final.def`` against ``eco/eco1/release_1_1.sha256``), ran
the ECO's stages (``lane-eco1-build``: the patched synthesis, the change in
place, the views; ``top-eco1-build``: the top's final stage with the ECO
lane, its views), then the whole ``signoff run`` of ``mdaq_lane_eco1`` and
then of ``mdaq_top_eco1`` (each with ``--record``) with the scripts that
read their results and the equivalence checker on both ECO netlists, beside
every script that reads only the build, all on the ECO's layouts
(``build/lane_eco1``, ``build/top_eco1``); last the power ratios. The run
wrote ``runs/signoff.csv`` (rows of both ECO configurations) and the
pin-order files under ``runs/handoff/`` (their content unchanged, new
headers), which were copied back in commit 6f57a1f.

Summary (``build/signoff/summary.txt`` of the run)
==================================================

::

   PASS lane-build (74 s)
   PASS top-build (244 s)
   PASS release-1.1 (0 s)
   PASS lane-eco1-build (50 s)
   PASS top-eco1-build (95 s)
   PASS bumps (165 s)
   PASS signoff-lane-eco1 (493 s, verdict PASS)
   PASS signoff-top-eco1 (2695 s, verdict PASS)
   PASS measure-flat (428 s)
   PASS measure-clock-slew (353 s)
   PASS measure-ir (1 s)
   PASS lane-eco1-equiv (16 s)
   PASS top-eco1-equiv (39 s)
   PASS lane-scan-flush (8 s)
   PASS top-scan-flush (736 s)
   PASS lane-xprop (3 s)
   PASS top-xprop (17 s)
   PASS gl-vcd (963 s)
   PASS measure-mem (633 s)
   PASS measure-gating (24 s)
   PASS measure-vt (7 s)
   PASS measure-util (1 s)
   PASS pin-order (5 s)
   PASS check-targets (10 s)
   PASS measure-power (341 s)
   make signoff: 25 of 25 steps passed

Sign-off: ``mdaq_lane_eco1`` SIGNOFF PASS (28 checks passed, frozen and
goals included; not applicable: lock, antenna, rebuilt, levels, faults,
record), ``mdaq_top_eco1`` SIGNOFF PASS (29 checks passed, frozen, levels
and goals included; not applicable: lock, antenna, rebuilt, faults,
record). ``lock`` was not applicable because the clean checkout had no
locked copy of the specification's files beside it, so sign-off compared
nothing; in the runs of both configurations from the working checkout
on the same layouts (trial runs of ``runs/eco1_store_release.rst``) and in
the release-bar runs below it passed, 2 of 2 items. ``record`` writes and
does not compare in a run with ``--record``. Excerpts:
``runs/mdaq_lane_eco1.signoff.txt``, ``runs/mdaq_top_eco1.signoff.txt``.

What changed since release 1.1
==============================

* The lane: ECO 1 (``eco/eco1/rtl.patch``), made in place on the release
  1.1 database by ``flow/lane/eco1.tcl``: 7 flops, 7 inverters and 4 hold
  buffers added, no cell of the start moved, 37 nets routed again
  (sign-off's frozen figures; ``runs/eco1_store_release.rst``).
* The top: its own layout is release 1.1's (its final DEF and netlist are
  byte-identical); it takes the ECO lane's views and GDS.
* The benches of release 1.2 carry the store release check
  (``eco/eco1/bench.patch``), which fails on release 1.1's RTL (``make
  eco1-check-fails``).
* The project's own equivalence proofs of the final netlists
  (``mk/equiv.mk``), the command-to-decision figure (``make decision``,
  ``runs/cmd_decision.rst``), the stricter late-stage report readers of the
  top (review row P8) and the aligner's proof for mutants 93 and 96 came in
  the same release.

Figures
=======

Timing (sign-off): lane setup +41.8 ps (SS), hold +9.4 ps (FF), 32,490
timed ends (release 1.1: +41.6 and +9.3 ps); top setup +5.25 ps (SS), hold
+5.67 ps (FF), 52,300 timed ends (as release 1.1). Shift mode: lane setup
+4.52 ns, top +4.44 ns at SS.

Flat timing (``make measure-flat``; every end that the top's sign-off
times was timed; both levels' final netlists, the ECO lane in eight
copies)::

   corner mode   setup WNS   own setup   hold WNS   own hold   (ns)
   SS     func      0.0052      0.0053     0.0241     0.0241
   SS     shift     4.4379      4.4379     0.0241     0.0241
   FF     func      0.1036      0.1036     0.0057     0.0057
   FF     shift     4.6902      4.6902     0.0057     0.0057

Clock slew at every pin of the clock network (``make
measure-clock-slew``, limit 60 ps): lane worst 48.4 ps (SS), top worst
58.0 ps at SS (``clk_core_trunk_n2_82/A``), 53.2 ps at TT and 51.9 ps at
FF; no pin over. Sign-off's clock-pin slew at TT: lane 33.0 ps, top 32.1
ps.

IR (sign-off, full load): lane VDD 0.268%, VSS 0.237%; top 0.543% and
0.561% (from the bump points as built); at 1.25 times, levels summed
(``make measure-ir``): VDD 1.126%, VSS 1.109% (limit 3%). The macros
count 1.8 mW each at full access, an estimate.

Power ratios (``make measure-power``, standard cells at TT, from the
gate-level activity of the ECO's netlists): lane idle 1.53%, partial
12.86% (release 1.1: 1.45% and 12.80%; the 7 new flops are on the
free-running clock, as their source registers); the top's own cells 8.20%
and 23.95% (2.468, 7.204 and 30.08 mW); whole design 2.60% and 14.65%
(4.856, 27.31 and 186.5 mW).

Memory enables, gating, Vt, utilization (``make measure-mem``,
``measure-gating``, ``measure-vt``, ``measure-util``; the memory enables
from RTL runs of the patched sources): no macro enabled in idle at either
level, only LDQ0's in partial (16 of 48 at the top, 35.23% of
macro-cycles); flops behind clock gates: lane 99.53% (7,468 of 7,503), top
97.55% (8,947 of 9,172); SLVT share: lane 7.39%, top 5.64%; lane
utilization at placement 61.95% (the ECO does not place again: the
release's placed DEF); widest channel 6.048 um, south band 10.800 um.

Scan and reset (``make lane-scan-flush top-scan-flush lane-xprop
top-xprop``, on the ECO's netlists): lane 8 chains (7,503 flops; chain 4
holds the 7 new flops), top 5 chains (9,162 flops) flushed, each failing
with one link broken; control outputs known after each reset: lane 4 of
4, top 7 of 7 checks.

Equivalence (``make lane-eco1-equiv top-eco1-equiv``, the equivalence
checker): the ECO lane's final netlist equals the patched RTL (1,366 of
1,366 points); the ECO top's final netlist equals the top's RTL with each
partition a black box, in two proved steps (RTL to synthesized netlist,
synthesized to final).

Coverage and mutants (sign-off): lane lines 100%, branches 99.55%; top
100% and 99.42%. Mutants caught: lane 100% and 100%; top 100% (all) and
90% (control: mutants 93 and 96 survive, ``doc/design_review.rst``
section 6).

Bench (sign-off's runs): ``ld_rate`` 2.000 at both levels, ``st_rate``
1.000, ``vload256_cycles`` 16, return port to execution 7 cycles (top),
6 (lane).

Release bars
============

``make signoff-release THREADS=8`` on the same build, from a checkout of
commit 337f218 (which changes no flow, constraint or design file; the build
was not rebuilt) that had the locked files beside it and
``runs/signoff.csv`` holding this run's record, 2026-12-25 15:03 to 16:00:
``signoff run --release`` on both ECO configurations (no open item allowed,
figures within 2% of the record). ``mdaq_lane_eco1`` SIGNOFF PASS (30
checks, lock and record included; record 21 of 21 figures),
``mdaq_top_eco1`` SIGNOFF PASS (31 checks, lock, frozen, levels, goals and
record included; record 30 of 30 figures).

