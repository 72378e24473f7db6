===========
Release 2.0
===========

Release 2.0 implements both levels again, from release 1.3's RTL, in one
flow each (``mk/r2.mk``), so that the two functional ECOs of release 1.3
are folded into a layout built from synthesis with margin for the next
ECO. Its plan is section 15 of *Madagascar-DAQ: specification, floorplan
and clocking* (``doc/plan.rst``), written from release 1.3's reports and
the first trials below.

Sources
=======

``make r2-src`` copies ``rtl/`` and ``tb/`` and applies, in order,
``eco/eco1/rtl.patch``, ``eco/eco1/bench.patch``, ``eco/eco2/rtl.patch``,
``eco/eco2/bench.patch`` and ``eco/r2/rtl.patch`` (``build/r2/src``).
``rtl/``, ``tb/``, ``eco/eco1/`` and ``eco/eco2/`` are as released.

``eco/r2/rtl.patch`` changes one register group of ``mdaq_lane_ctl``: the
second stage of the store release (``amt_sdq_q2``, ``fin_sdq_q2``, seven
flops that ECO 1 added) loads only when its source differs, with a
synchronous reset, so that synthesis puts it behind a register-bank clock
gate like its neighbours. The report that calls for it: release 1.3's
gated share of the lane (``make measure-gating``: 7,468 of 7,503 flops,
the seven ECO 1 flops among the 35 on the free-running clock). The
register's value in every cycle is the same as before (it loads whenever
the value would change), so no port or cycle changes; the locked
testbench passes on it (``make check-design-r2``, ``make decision-r2``).

Flow
====

The release's stage scripts, templated in ``mk/lane.mk`` and ``mk/top.mk``
(release 1.1 and 1.2 rebuild their DEFs byte for byte from them, ``make
release-1.1-check release-1.2-check`` on 58e4e70), with the settings that
``MDAQ_RELEASE=2`` selects:

* Lane (``flow/lane/config.tcl``): setup repaired to 35 ps at the tree and
  global route, and the ECO stage mends setup under 30 ps; the route, ECO
  and final stages read the constraints on extracted parasitics and the
  parasitics again after them (review row P12).
* Top (``flow/top/config.tcl``, ``late.tcl``, ``load.tcl``): placement
  also driven by routability; the return valids' clock gates fed through
  buffers of their own, one a gate (the common one held, each gate's own
  free for the repairs' sizes), and made the SLVT ``ICGx2``
  (``mdaq_top_ret_valid_buffers``, ``mdaq_top_ret_valid_gates``); setup
  repaired to 25 ps at the tree and global route; hold repair with no SLVT
  buffer; the ECO stage works to 18 ps of setup and 6 ps of hold over the
  constraints, shifts the strip's clock by at most 10 ps, and may give a
  pad on a path to the return registers an SLVT size while the SLVT share
  stays under 5.8%.
* Top's clock tree (``late.tcl``): the strip's register tree keeps its
  wires between cells at 50 um or less (80 um in release 1.x).

Trials
======

Each trial is one run of the top's stages in a scratch folder, from the
placement of the build named (``flow/`` copied with the one change), on
the lane of that build; figures are the stages' own reports (the flow's
reading: ``5_1_grt.verdict``, ``5_4_eco.summary`` with the ECO's goal
margins in its uncertainty, ``6_final_*_func.summary`` and ``.paths``
without them). "GR" is the count of global-route edges over the adjusted
capacity (none over the real tracks unless said).

Global routing
--------------

=====  ===============================================================  ======================
trial  change                                                           GR edges
=====  ===============================================================  ======================
T1     the release's settings with the new RTL (first build)            107
T2     T1, placement also driven by routability                         113
A, A2  T2, release stage 1 fenced over its lane (seed 1 and 2)          72, 71
B      A, issue box 0.28 to 0.43 of the width                           127
C      A, routability target 0.85                                       429
D      A, cells padded by one site                                      placement refused: the
                                                                        west end's box 106% full
F      A without routability                                            96
G, G2  A, west end to 0.30, issue 0.30 to 0.44, return band 5 um        150, 301
H, H2  A, west end to 0.32, issue 0.32 to 0.45                          453, 293
I, J   A, foot band 2 um (J also west end 0.29, issue 0.29 to 0.41)     477, 561
N      M's tree, global route with 100 congestion rounds                85 (first route)
O      M's placement, register tree without its spacing rule            67
P      M without fences                                                 226
=====  ===============================================================  ======================

The overflow is in the strip's horizontal layers (M4, M2, M6) west of
x = 270 um, over the command pipeline and the issue unit. Larger boxes
lengthen the wires between and inside these units; thinner bands take the
room of the wires to the partitions' pins. None of the trials reached 0;
release stage 1 fenced over its lane gave the least, but cost a clock
gate's enable 305 um of wire (24 ps of setup at SS), and was dropped.

Return valids
-------------

==========  ==========================================================  =========================================
trial       change                                                      result
==========  ==========================================================  =========================================
T1          as release 1.x                                              three hold pads on the port's wire, shared
                                                                        by the nine gates: setup of their enables
                                                                        -31.9 ps at SS (flow, after the ECO)
K           ECO goals 18/20 ps and 6/7 ps, offset at most 10 ps         pads behind the input buffer: -45.8 ps
                                                                        (ECO reading); SLVT 12.75%
L           the input buffer and both its nets held                     the gates' hold could not be padded:
                                                                        -11.7 ps at FF (ECO reading)
M           a buffer of their own for the gates                         pads shared by the valid flop and the
                                                                        gates: -68 ps (ECO reading)
Q           two input buffers, the gates' and the flop's                enables met; return data -21.8 ps (ECO
                                                                        reading, +0.2 ps without the margins)
v6 to v8    SLVT gates; one buffer a gate; repair margins 15 and 25 ps  the nine gates of lane 0's stream 0 clocked
                                                                        from 748.7 to 805.8 ps at SS: one gate's
                                                                        enable binds setup (+7.9 to +9.0 ps)
==========  ==========================================================  =========================================

Top setup
---------

Three attempts at the 15 ps goal, each from synthesis (``build/top_r2``):

* v6: the ECO's goals 18/6 ps, SLVT sizes at the return registers: SS
  setup -20.4 ps (lane 0's return-valid gates behind a pad shared by the
  nine gates), SLVT 5.80%.
* v7: repairs at the tree and global route at 15 ps: -8.0 ps (the same
  gates); long wires into the release stages' gates and the range table's
  pending flags at +9 ps.
* v8: one buffer a gate, repairs at 25 ps: +9.0 ps at SS, hold +8.1 ps at
  FF, but SLVT 7.15% and 152 GR edges.

The release keeps 15 ps (``late.tcl``). The first complete release run
(R2.0-a, a0a06d0) read +13.2 ps at sign-off at one end alone, the enable of
``g_ret[0].g_gate[4].u_gate0`` from ``ret0_valid[0]``, through the common
and the gate's own buffer, which the flow then held (``setDoNotTouch``),
so that the ECO stage's sizes, which take single-load buffers on a failing
path, could not reach it. The fourth attempt (6a06b3b) leaves the gate's
own buffer free: R2.0 reads +19.2 ps.

Clock slew
----------

The release run of 283892c read 68.6 ps at SS at the clock pin of a gate
on a leaf net of the strip's tree (nine loads along the net;
``6_final_SS.clocks``): ``make measure-clock-slew`` would fail it. A step
in the ECO stage that sized up the drivers of such nets (trial T) made it
74.2 ps with a BUFx24: the wire's own delay binds. Cutting the tree's
wires at 50 um (trial U, from that run's placement) gave 50.2 ps at worst
(ECO stage, largest of the corners), GR 90 edges, ECO setup -11.1 ps and
hold +0.2 ps with the goal margins (about +6.9 and +6.2 ps without), SLVT
7.08%. That run was stopped and the release run below started.

The lane's tree
---------------

Three trials of the lane's clock-tree settings on its placement, read by
the tree builder (``CTS-0901``, latency at its registers with the derates):
BUFx24 at the root, the root gates as ``ICGx4`` and clusters of 24 sinks
within 30 um: 262.4 to 280.5 ps; clusters of 30 within 40 um: 249.6 to
263.3 ps; a slew aim of 54 ps: 245.8 to 265.6 ps (largest register slew
55.4 ps); the release's settings: 252.0 to 266.0 ps. None is a gain; the
lane's tree stays (plan section 15.2).

Release 1.3 kept
================

``make top-eco2-build`` on main (after the release 2.0 changes to the
stage scripts, all behind ``MDAQ_RELEASE``) rebuilt release 1.1's and
1.2's DEFs equal to their records (``make release-1.1-check
release-1.2-check``), and release 1.3's top DEF equal to a build of
release 1.3's own commit 4f16d48 in a separate worktree (SHA-256
42ccc152...; lane 5fe2e9f0..., the lane of release 1.2): ``make
release-1.3-check`` (``eco/r2/release_1_3.sha256``). Release 1.3's
sign-off configurations were not run again in this session.

Release run (R2.0)
==================

On a clean clone of commit 6a06b3b with an empty ``build/`` (a link to a
fresh folder under ``/var/cache``), 2026-12-26 from 09:17:08 to 10:50:26
UTC::

   make signoff THREADS=8

Summary (``build/signoff/summary.txt`` of the run)::

   PASS lane-r2-build (75 s)
   PASS top-r2-build (344 s)
   PASS bumps (148 s)
   PASS signoff-lane-r2 (453 s, verdict PASS)
   PASS signoff-top-r2 (2965 s, verdict PASS)
   PASS measure-flat (508 s)
   PASS measure-clock-slew (400 s)
   PASS measure-ir (2 s)
   PASS lane-r2-equiv (77 s)
   PASS top-r2-equiv (120 s)
   PASS decision (230 s)
   PASS lane-scan-flush (50 s)
   PASS top-scan-flush (902 s)
   PASS lane-xprop (2 s)
   PASS top-xprop (14 s)
   PASS gl-vcd (1190 s)
   PASS measure-mem (1094 s)
   PASS measure-gating (22 s)
   PASS measure-vt (8 s)
   PASS measure-util (2 s)
   PASS pin-order (8 s)
   PASS check-targets (12 s)
   PASS path-classes (21 s)
   PASS measure-power (501 s)
   make signoff: 24 of 24 steps passed

Verdicts: ``mdaq_lane_r2`` SIGNOFF PASS (27 checks passed, goals among
them: setup +67.4 ps, hold +9.5 ps); ``mdaq_top_r2`` SIGNOFF PASS (28
checks passed, levels and goals among them: setup +19.2 ps, hold +7.2 ps;
its worst setup ends at SS are return data into ``g_ret[1]`` and
``g_ret[4]`` at +19.2 ps and ``exl1_ready[0]`` into lane 0 at +19.6 ps).
Excerpts: ``runs/mdaq_lane_r2.signoff.txt``,
``runs/mdaq_top_r2.signoff.txt``. The run wrote ``runs/signoff.csv`` (rows
of ``mdaq_lane_r2`` and ``mdaq_top_r2``), the pin-order files under
``runs/handoff/`` (content unchanged, new headers) and the two pictures
under ``doc/images/``, copied back into the repository after it.

After it, on the same build:

* ``make signoff-release`` (10:35:02 to 11:34:27 UTC): ``signoff run
  --release`` of ``mdaq_lane_r2``, SIGNOFF PASS (28 checks passed, record
  21 of 21; lane setup +67.4 ps, hold +9.5 ps), and of ``mdaq_top_r2``,
  SIGNOFF PASS (29 checks passed, goals 6 of 6, record 30 of 30; setup
  +19.2 ps, hold +7.2 ps), then ``make decision-r2`` (25 of 25 passed, at
  most 3 cycles from load command to release decision over 3,632 loads).
  ``lock`` is not applicable in that checkout, which has no locked copy
  beside it.
* ``make views`` (10:53:00 to 10:54:05 UTC, beside the top's release
  run): 11 views a level written and checked (listings
  ``runs/handoff/views_mdaq_lane.txt``, ``runs/handoff/views_mdaq_top.txt``).

CI, ``.ci/run`` from a fresh clone of 301a515 (6a06b3b with the pin-order
tests reading release 2.0's layouts) with an empty HOME, 10:27:53 to
10:57:09 UTC beside the release runs: PASS in 1,754 s (``make ci-flows``
572 s, 5 of 5 steps; ``make ci-checks`` 1,182 s, 7 of 7 steps, beside
``make test`` 728 s). The CI run of 6a06b3b before it took 1,779 s and
failed ``make test`` on the six top cases of the pin-order script tests,
which read release 1.1's layout (``build/top``) that CI no longer builds.

Earlier release runs
  * 8d8063e: failed at the top's global route with 2 edges over the real
    tracks (the return valids' 144 new buffers placed at the ports;
    283892c places each next to its gate).
  * 283892c: stopped by hand after its build, whose top read 68.6 ps of
    clock slew at SS (above).
  * a0a06d0 (R2.0-a, 07:38 to 09:00 UTC): 24 of 24 steps passed;
    ``mdaq_lane_r2`` SIGNOFF PASS; ``mdaq_top_r2`` SIGNOFF OPEN on its
    setup goal alone, +13.2 ps at one end, the enable of
    ``g_ret[0].g_gate[4].u_gate0`` from ``ret0_valid[0]`` through two
    buffers that the flow held (``setDoNotTouch``), so that the ECO
    stage's sizes could not reach them; hold +7.1 ps; its row in
    ``signoff/pending`` (since removed). ``make signoff-release`` on its
    build passed the lane (28 checks, record 21 of 21) and was stopped
    during the top. 6a06b3b leaves the gates' own buffers to the repairs;
    a trial from R2.0-a's placement read the top's worst setup in the ECO
    stage at -5.5 ps with the goal's 18 ps margin, the gate no longer
    among the worst. The pending row was taken out before the run, since
    sign-off fails a row under which nothing fails (seen on a test row).

The plan's budgets against the outcome
======================================

==========================================  ===========================  ==============================
figure                                      plan (section 15)            R2.0
==========================================  ===========================  ==============================
partition clock pins at SS                  at most 215 ps               210.9 ps
lane tree at SS                             at most 220 ps               216.9 ps
strip registers at SS                       within 10 ps of the          400.1 ps, 28 ps before the
                                            partitions' registers        partitions' registers
                                                                         (427.8 ps)
strip registers' spread at SS               at most 30 ps                39.9 ps
lane setup / hold (sign-off)                30 / 5 ps                    +67.4 / +9.5 ps
top setup / hold (sign-off)                 15 / 5 ps                    +19.2 / +7.2 ps
clock slew, every clock-network pin at SS   at most 54 ps                lane 47.3, top 57.5 ps
flat timing                                 +7.4 / +3 ps                 +19.2 / +7.2 ps
SLVT share                                  6.10% / 7.39%                top 7.00%, lane 6.04%
full-load standard-cell power (TT)          at most 187.1 mW             195.9 mW
lane gated share                            at least 99.53%              99.55%
global-route edges over adjusted capacity   none                         116 (none over real tracks)
==========================================  ===========================  ==============================

The strip sits 28 ps before the partitions' registers rather than within
10 ps: the ECO stage balanced the trees to -18.4 ps at SS on its own
extraction (the offset that suited the inputs into the partitions best
within its 10 ps of shift), and the final stage's reading on the rebuilt
tree with its repairs is the one above; the port paths' derates shrink
with the earlier strip (400.1 ps at SS against 437.6 ps in release 1.3),
and the paths from the strip into the partitions, which have setup to
spare (+142 ps), take the difference.

Timing by path class
====================

``make r2-path-classes`` in the run, on release 2.0's final layouts, against
``make r13-path-classes`` on release 1.3's (section 15.1 of the plan; the
flow's reading with the constraints as sign-off reads them; ps):

==============================  =====  ==================  ==================
class                           check  release 1.3 slack   release 2.0 slack
==============================  =====  ==================  ==================
return inputs (``g_ret``)       setup  4.0                 17.2
return inputs (``g_ret``)       hold   9.0                 11.2
credit outputs                  setup  38.9                29.1
credit outputs                  hold   25.1                30.3
``exl*_ready`` to partitions    setup  1.5                 14.2
``exl*_ready`` to partitions    hold   13.3                21.3
``exs_``, ``drn_credit`` in     setup  5.5                 22.8
``exs_``, ``drn_credit`` in     hold   29.7                24.8
command pipeline                setup  12.0                23.6
command pipeline                hold   4.3                 8.1
issue and requests              setup  11.5                24.2
issue and requests              hold   3.1                 8.1
strip to partitions             setup  94.1                142.2
partitions to strip             setup  174.3               107.7
lane registers                  setup  33.1                67.1
lane registers                  hold   10.0                10.1
==============================  =====  ==================  ==================

Figures are the flow's reading (the sign-off of R2.0 reads the top's worst
setup at +19.2 ps). In R2.0-a the worst setup of the return inputs was
lane 0's earliest return-valid gate at +9.8 ps in this reading (an enable
path of two held buffers, the gate clocked 125 ps before the port
reference with the derates); in R2.0 the class's worst is return data at
+17.2 ps.
