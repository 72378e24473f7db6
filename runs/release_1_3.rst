===========
Release 1.3
===========

Release 1.3 is release 1.2 with ECO 2 of the top, its decision queue
(``runs/eco2_decision_queue.rst``), made on release 1.2's routed top; the
lane is release 1.2's (ECO 1).

Steps
=====

``make signoff`` (``mk/signoff.mk``), from an empty ``build/``:

1. Builds, one after the other: ``lane-build`` and ``top-build`` (release
   1.1 from the frozen RTL and scripts), ``release-1.1`` (their final DEFs
   against ``eco/eco1/release_1_1.sha256``), ``lane-eco1-build`` and
   ``top-eco1-build`` (release 1.2), ``release-1.2`` (its DEFs against
   ``eco/eco2/release_1_2.sha256``), ``top-eco2-build`` (the patched top's
   synthesis, ECO 2's plan, the edit and its repair sessions, the final
   stage and one session a corner and mode, the views), ``bumps``.
2. Two groups side by side. Runs: the whole ``signoff run`` of
   ``mdaq_lane_eco1`` and then ``mdaq_top_eco2`` (``--record``), flat
   timing, clock slew, IR, and the equivalence checker on the ECO netlists
   (the lane's; the top's, with the job seen to fail on a netlist with one
   gate changed). Scripts: ``make decision decision-fails
   decision-r12-fails``, both scan flushes, both four-state runs, the
   gate-level activity runs, memory enables, gated share, SLVT share,
   utilization and channels, pin orders, floorplan and scan targets.
3. Last: the power ratios.

Every script reads release 1.3's layouts (``build/lane_eco1``,
``build/top_eco2``; ``SIGNOFF_VARS`` in ``mk/signoff.mk``).

First run (2c7d93b)
===================

On a clean checkout of commit 2c7d93b with an empty ``build/`` (a link to a
fresh folder under ``/var/cache``), 2026-12-25 from 21:17:00 to 22:41:22
UTC::

   make signoff THREADS=8 TOP_ECO2_THREADS=8

Summary (``build/signoff/summary.txt`` of the run)::

   PASS lane-build (61 s)
   PASS top-build (213 s)
   PASS release-1.1 (1 s)
   PASS lane-eco1-build (41 s)
   PASS top-eco1-build (74 s)
   PASS release-1.2 (0 s)
   PASS top-eco2-build (299 s)
   PASS bumps (124 s)
   PASS signoff-lane-eco1 (566 s, verdict PASS)
   PASS signoff-top-eco2 (2469 s, verdict PASS)
   PASS measure-flat (417 s)
   FAIL measure-clock-slew (exit 2, 323 s)
   PASS measure-ir (1 s)
   PASS lane-eco1-equiv (13 s)
   PASS top-eco2-equiv (135 s)
   PASS decision (295 s)
   PASS lane-scan-flush (22 s)
   PASS top-scan-flush (746 s)
   PASS lane-xprop (2 s)
   PASS top-xprop (10 s)
   PASS gl-vcd (819 s)
   PASS measure-mem (608 s)
   PASS measure-gating (22 s)
   PASS measure-vt (7 s)
   PASS measure-util (3 s)
   PASS pin-order (6 s)
   PASS check-targets (10 s)
   PASS measure-power (322 s)
   make signoff: 27 of 28 steps passed

Verdicts: ``mdaq_lane_eco1`` SIGNOFF PASS (28 checks passed; lock, antenna,
rebuilt, levels, faults and record not applicable) and ``mdaq_top_eco2``
SIGNOFF PASS (29 checks passed, frozen, levels and goals among them; lock,
antenna, rebuilt, faults and record not applicable). Excerpts:
``runs/mdaq_lane_eco1.signoff.txt``, ``runs/mdaq_top_eco2.signoff.txt``.
The run wrote ``runs/signoff.csv`` and the pin-order files under
``runs/handoff/``, copied back into the repository after it.

The one failed step
  ``make measure-clock-slew`` (``scripts/clock_slew.py`` exited 1, pins
  over; ``make`` reports 2), the project's own reading of the slew at
  every pin of the clock network at each corner and mode, missed the top's
  limit of 60 ps (the project's choice; the top's SDC sets no clock-path
  limit, and sign-off's ``clocks`` check, 49.1 ps at TT, passed): at SS 23
  pins over, the worst 69.8 ps at the clock pins of ECO 2's new clock
  gates (``eco2_clockgate__157/CLK``), 66.4 ps at two gates of the start
  on the same leaf net, 64.2 ps at the far end of the clock trunk's branch
  to the strip's tree (``clk_core_trunk_reg_wire10032/A``; 56.7 ps in
  release 1.2), and at TT that trunk pin at 60.5 ps. The lane passed
  (48.4 ps). So release 1.3 as run at 2c7d93b meets every limit of
  sign-off but misses this project target; the next sections give the
  causes and the change.

Figures of the run (``make`` scripts, ``build/measure``)
  Flat timing across the hierarchy: setup +3.0 ps (SS func), hold +2.8 ps
  (FF func); shift +4.44 ns / +2.8 ps. Gated share: top 97.66% (9,362 of
  9,586 flops), lane 99.53%. SLVT share: top 5.97% (3,723 of 62,402
  cells), lane 7.39%. Power against full load (standard cells): whole
  design idle 2.59%, partial 14.82% (4.85 / 27.73 / 187.1 mW at TT); top
  8.02% / 24.84%; lane 1.53% / 12.86%. IR at 1.25 x full load, levels
  summed: VDD 1.128%, VSS 1.113% (an estimate with 1.8 mW a macro).
  Memory enables: no macro enabled in idle; in partial only LDQ0's (16 of
  48, 35.23% of macro-cycles). Channels 6.048 um. Scan flush: both levels,
  every chain. ``make decision``: 3 cycles for every load, 12 runs.
  Sign-off of ``mdaq_top_eco2``: setup +3.0 ps (SS), hold +2.75 ps (FF),
  cells added 4,662, removed 3,348, resized 302, moved 0, nets routed
  again 13,591 (goals 5,600 / 4,400 / 0 / 16,000); ``bench_vload256_cycles``
  16, ``ld_rate`` 2.0, ``st_rate`` 1.0; mutants 100% / control 90%.

Release bars and views at 2c7d93b
  In the same checkout after the run, ``make signoff-release THREADS=8``
  (22:42 to 23:16): ``mdaq_lane_eco1`` SIGNOFF PASS (29 checks passed;
  lock, antenna, rebuilt, levels and faults not applicable),
  ``mdaq_top_eco2`` SIGNOFF PASS (30 checks passed; lock, antenna, rebuilt
  and faults not applicable), and ``make decision``: 25 passed, 0 failed,
  at most 3 cycles over 3,632 loads. ``make views THREADS=8
  TOP_ECO2_THREADS=8`` beside it: both levels, 11 views each written and
  checked, exit 0.

CI
  ``.ci/run`` from a fresh clone of 2c7d93b with an empty HOME, beside the
  release run: PASS in 1,696 s (``make ci-flows`` 663 s, 8 of 8; ``make
  ci-checks`` 1,033 s, 8 of 8; ``make test`` 456 s); ``build/`` 12.0 GB at
  the end.

The clock slew miss and its change
==================================

Two causes, read on the layout of the first run (sign-off's SPEF at SS)
and on the development build:

* The new clock gates: ECO 2 hung each of its 27 new gates on the clock
  input net of the nearest gate of the start, and 14 of them fell on one
  net (``clknet_leaf_45__09717_``: 6 sinks in release 1.2, 20 after; 2.7 fF
  then 8.7 fF of load on one BUFx12f), which also drives a buffer of the
  tree below.
* The clock trunk: the trunk's branch from ``clk_core_trunk_pin`` to the
  strip's tree is a wire of 126 um that the clock stage made long on
  purpose, to delay that branch to the partitions' insertion delay
  (``clk_core_trunk_reg_wire10032``, then back to the delay buffer
  ``clk_core_trunk_reg_delay18833``). Release 1.2 left 3.3 ps of margin
  at its far end (56.7 ps at SS). The ECO's new logic sits beside it: its
  wires ran within 0.2 um of the branch's net on M6 for 216 um (124 um in
  release 1.2), and sign-off's SPEF gave the net 18.9 fF (17.0 fF in
  release 1.2), hence 64.2 ps. One trunk net of the partitions' half
  (``clk_core_trunk_n1_159_out``) went from 58.0 ps to 60.25 ps the same
  way.

The change (``flow/top/eco2.tcl``, ``flow/top/eco2_lib.tcl``, commit
cb537c8):

* A new clock gate hangs on the nearest clock net of the start's gates of
  its tree that drives no clock buffer and has room: a net takes sinks up
  to the most that the tree builder gave any such net (10); the 27 gates
  fall on 10 nets, at most 4 on one.
* A signal net that the ECO routes and whose pins' box meets a corridor of
  1 um around a trunk segment longer than 2 um is routed on M2 to M5,
  below the trunk's layers (``set_net_routing``; 623 of 8,564 nets in the
  first global route). Clock nets keep their layers.
* After the repair rounds, the one trunk net that reaches a sink more than
  100 um from its driver (the strip's branch) gets a repeater of its
  driver's master on its longest wire segment, at the point nearest to the
  middle; the delay lost is made up by the choice, read by the timer at
  SS on the routed and extracted layout, among a new delay buffer of each
  BUF master and no delay buffer with the far sink resized to a master no
  wider than its own: the choice is no delay buffer and a BUFx8 for
  ``clk_core_trunk_reg_wire10032``, which puts the arrival at the strip's
  tree (``clkbuf_0_clk_core/Y``) 1.0 ps later than before the edit
  (138.8 ps against 137.8 ps). The trunk's cells are dont_touch; the
  edited ones are freed for the edit and marked again.

Trials on the development build (one run of ``make top-eco2`` each, slews
by ``scripts/clock_slew.py`` on the stage's own SPEF at SS unless marked
"sign-off", which reads ``signoff run ... --only
parasitics,slack,clocks,electrical``):

=====  ============================================================  ==========================================
trial  change                                                        result
=====  ============================================================  ==========================================
1      gates by room only                                            0 over; trunk end 59.6 ps, gates 59.3 ps
2      1, all nets near the trunk on M2 to M5                        11 over: the new gates' leaves 69.5 ps
3      1, signal nets on M2 to M5, clock nets on M4 and M5           19 over: new gates' leaves 77.8 ps
4      1, signal nets on M2 to M5 (clock nets free)                  sign-off: 1 over, trunk end 60.7 ps at SS;
                                                                     slack passes
5      3, each new gate's leaf split into parts of 30 um             46 over: gate outputs 155.9 ps (one ICGx2
                                                                     drives three BUFx16f)
6      1, signal nets on M2 to M4, clock nets on M4 and M5           15 over (leaves 73.1 ps); setup -31 ps
                                                                     before repair
7      4, the start's clock nets near the trunk on M4 and M5         2 over: gates 70.4 ps
8      new leaf buffers for the new gates, on the nets that feed     94.5 ps (three on one net, that net on M4
       the start's gate leaves                                       and M5); one a net: 119.7 ps (far nets);
                                                                     shared, free layers: 62.2 ps
9      4 and the trunk repeater, delay matched at the tree's input   0 over; setup -10 ps after repair (ports
                                                                     to partitions: the ports' budgets count
                                                                     from the strip's mean clock arrival)
10     4 and the repeater, delay matched at the tree's first output  sign-off: 0 over, worst 59.63 ps at SS
       (the change)                                                  (``clk_core_trunk_n2_82/A``), 53.85 ps
                                                                     TT, 52.20 ps FF; slack passes
=====  ============================================================  ==========================================

A repeater placed on the straight line between driver and far sink
(5 um off the trunk's route) gave 73 ps at the far sink and 38 ps of
extra delay in a trial session; on the route, 25.6 ps and 14 ps (before
the delay was made up), hence the point on the longest segment.

What was read and not changed: the trunk net ``clk_core_trunk_n1_159_out``
keeps 0.37 ps of margin at SS on trial 10 (59.63 ps); most of its new
coupling is ``net7582``, a net of the start whose pins the ECO does not
touch but which the detailed router rerouted beside the trunk (3.9 fF
and 2.0 fF to the two trunk nets of that branch), so the corridor rule,
which binds only the nets that the ECO routes, does not reach it.

A weakness found by reading, listed (``doc/design_review.rst`` section
11): the stage's pass that moves a new cell's input to the nearest copy
of its net behind the start's buffers (``eco2_copies``) does not skip
clock nets. A clock buffer added before that pass, with its input on a
net of the start's tree, would be moved behind itself onto its own
output. A trial of the previous session that added leaf buffers ran out of
memory in the edit session (31 GB), which this explains but which was not
run again to confirm; the leaf buffers of trial 8 were made with that pass
skipping clock nets, and the trunk repeater comes after the pass.

The stage's recipe
==================

The recipe of ``make top-eco2`` ran its sessions as ``... eco2.tcl &&
i=0; for c in FF SS SS FF; do ... eco2_fix.tcl ...``: after a failed edit
session, ``i=0`` was skipped and the loop, the final stage and the stamp
still ran. This happened on a trial of this change (the edit session
stopped on ``GRT-0062``, the stage ended "done" and exit 0) and in a
trial of the previous session (the edit session killed for memory). The
recipe now reads ``set -e; ... eco2.tcl && i=0 && for ...``. Seen on the
development build with a stand-in for the router that fails the edit
session and passes every other (``TOP_ECO2_PNR`` and ``TOP_ROUTE_PNR``
set to it): the old recipe ran 11 more sessions and ended "stage
top-eco2: done" with exit 0 and a stamp; the new one ended "failed with
exit status 1", exit 2 from ``make``, no stamp, no session after the edit.

Second run (cb537c8)
====================

On a clean checkout of commit cb537c8 with an empty ``build/`` (a link to a
fresh folder under ``/var/cache``), 2026-12-26 from 01:14:39 to 02:43:03
UTC, the same command::

   make signoff THREADS=8 TOP_ECO2_THREADS=8

Summary (``build/signoff/summary.txt`` of the run)::

   PASS lane-build (68 s)
   PASS top-build (219 s)
   PASS release-1.1 (0 s)
   PASS lane-eco1-build (46 s)
   PASS top-eco1-build (82 s)
   PASS release-1.2 (1 s)
   PASS top-eco2-build (352 s)
   PASS bumps (160 s)
   PASS signoff-lane-eco1 (585 s, verdict PASS)
   PASS signoff-top-eco2 (2578 s, verdict PASS)
   PASS measure-flat (431 s)
   PASS measure-clock-slew (328 s)
   PASS measure-ir (1 s)
   PASS lane-eco1-equiv (13 s)
   PASS top-eco2-equiv (102 s)
   PASS decision (360 s)
   PASS lane-scan-flush (22 s)
   PASS top-scan-flush (847 s)
   PASS lane-xprop (2 s)
   PASS top-xprop (10 s)
   PASS gl-vcd (992 s)
   PASS measure-mem (645 s)
   PASS measure-gating (21 s)
   PASS measure-vt (6 s)
   PASS measure-util (4 s)
   PASS pin-order (4 s)
   PASS check-targets (11 s)
   PASS measure-power (333 s)
   make signoff: 28 of 28 steps passed

Verdicts: ``mdaq_lane_eco1`` SIGNOFF PASS (28 checks passed; lock,
antenna, rebuilt, levels, faults and record not applicable) and
``mdaq_top_eco2`` SIGNOFF PASS (29 checks passed, frozen, levels and goals
among them; lock, antenna, rebuilt, faults and record not applicable).
Excerpts: ``runs/mdaq_lane_eco1.signoff.txt``,
``runs/mdaq_top_eco2.signoff.txt``. The run wrote ``runs/signoff.csv`` and
the pin-order files under ``runs/handoff/``, copied back into the
repository after it.

The ECO stage in this run repeated trial 10 of the development build
figure for figure (4,864 cells added by the stage's count, 209 resized,
setup +1.5 ps at SS and hold +3.1 ps at FF in its own sessions; the trunk's
choice "no delay buffer, far sink BUFx8", arrival 138.83 ps against 137.80
ps).

Figures of the run (``make`` scripts, ``build/measure``)
  Clock slew at every pin of the clock network: top worst 59.63 ps (SS,
  both modes; ``clk_core_trunk_n2_82/A``), 53.85 ps (TT), 52.20 ps (FF);
  lane 48.4 ps (SS); no pin over 60 ps. Flat timing across the hierarchy:
  setup +2.2 ps (SS func; the top's own sign-off +2.8 ps), hold +2.9 ps (FF
  func); shift +4.44 ns / +2.9 ps. Gated share: top 97.66% (9,362 of 9,586
  flops), lane 99.53%. SLVT share: top 6.10% (3,819 of 62,603 cells), lane
  7.39%. Power against full load (standard cells): whole design idle
  2.60%, partial 14.83% (4.858 / 27.76 / 187.1 mW at TT); top 8.03% /
  24.89%; lane 1.53% / 12.86%. IR at 1.25 x full load, levels summed: VDD
  1.128%, VSS 1.115% (an estimate with 1.8 mW a macro). Memory enables: no
  macro enabled in idle; in partial only LDQ0's (16 of 48, 35.23% of
  macro-cycles). Channels 6.048 um, south band 10.800 um. Scan flush:
  lane 8 chains (7,503 flops), top 5 chains (9,576 flops). ``make
  decision``: 3 cycles for every load, 3,632 loads in 12 runs; the watch
  two cycles late fails (5 cycles) and release 1.2's RTL fails (849
  cycles). Sign-off of ``mdaq_top_eco2``: setup +2.76 ps (SS), hold +2.87
  ps (FF), clock slew at TT 45.6 ps; cells added 4,864, removed 3,349,
  resized 209, moved 0, nets routed again 14,350 (goals 5,600 / 4,400 / 0 /
  16,000); ``bench_vload256_cycles`` 16, ``ld_rate`` 2.0, ``st_rate`` 1.0;
  mutants 100% / control 90% (93 and 97 survive); lines 100%, branches
  99.44%. Sign-off of ``mdaq_lane_eco1``: setup +41.8 ps, hold +9.4 ps.

Release bars (cb537c8)
----------------------

``make signoff-release THREADS=8`` on the same build and checkout, with
``runs/signoff.csv`` holding this run's record: ``signoff run --release``
on both configurations (no open item allowed, figures within 2% of the
record), then ``make decision``. A first attempt from 02:51 was ended with
every other process of the machine by a restart of the environment while
the top's run was under way (the lane had passed); the whole target was run
again from 03:32:44 to 04:22:08 UTC and exited 0:

- ``mdaq_lane_eco1`` SIGNOFF PASS (29 checks passed, record 21 of 21
  figures; lock, antenna, rebuilt, levels and faults not applicable);
- ``mdaq_top_eco2`` SIGNOFF PASS (30 checks passed, frozen, levels, goals
  and record among them, record 30 of 30 figures; lock, antenna, rebuilt
  and faults not applicable);
- ``make decision``: 25 passed, 0 failed; 3 cycles at most and 3.00 on
  average over 3,632 loads.

The clean checkout has no locked copy of the specification's files beside
it, so sign-off's ``lock`` check was not applicable there. It was run
alone on the working copy, whose locked files and sign-off files are those
of cb537c8 (``signoff run signoff/NAME.toml --only lock``, 2026-12-26):
PASS, 2 of 2 items, for ``mdaq_lane_eco1`` and for ``mdaq_top_eco2``.

Hand-off
--------

``make handoff-release`` on the same build exited 0 at 02:50:59: 11 views
of each level under ``build/handoff/`` (GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF per corner, SDC per mode), the pin orders kept against
release 1.2's, power ratios, memory enables and IR at 1.25 x met; the
excerpts are under ``runs/handoff/``. Their headers read "cb537c8-dirty":
the only changes in that checkout were the files under ``runs/handoff/``
that the run itself had written.

CI
--

``.ci/run`` from a fresh clone of cb537c8 with an empty HOME, run beside
the release run, failed: in ``make ci-checks`` the top's ``signoff run
--only`` group stopped at ``routing`` with the router's process killed by
the machine's out-of-memory killer (the two runs together needed more than
its 47 GB; the kernel's log names the kill); every other step of it passed,
``make test`` included (555 s). Run again alone, from a fresh clone of
36631fb (release 1.3's files with this record; no flow, constraint or
design file changed since cb537c8) with an empty HOME, 2026-12-26 04:22:47
to 04:50:25 UTC: PASS in 1,656 s (``make ci-flows`` 758 s, 8 of 8 steps,
ECO 2's flow 284 s; ``make ci-checks`` 898 s, 8 of 8 steps, the top's
``--only`` run 896 s; ``make test`` 372 s beside it); ``build/`` 12.1 GB
at the end.
