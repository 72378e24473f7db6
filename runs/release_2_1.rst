===========
Release 2.1
===========

Release 2.1 is power recovery on release 2.0: both levels implemented
again from release 2.0's RTL with the same stages, the savings taken at
their causes and release 2.0's margins kept. Its plan is section 16 of
*Madagascar-DAQ: specification, floorplan and clocking* (``doc/plan.rst``),
written from release 2.0's and release 1.3's power reports and from trials
of the tree stage, before the first layout of this release.

Sources
=======

Release 2.0's RTL and benches: ``rtl/`` and ``tb/`` with
``eco/eco1/``, ``eco/eco2/`` and ``eco/r2/rtl.patch`` applied (``make
r2-src``, ``build/r2/src``). Release 2.1 adds no RTL patch: no power report
named a register that loads or toggles with no reader (section 16.1 of the
plan: the registers' power is the same in releases 1.3, 2.0 and 2.1 to
within 1%), so ports, cycles and the equivalence with release 2.0's RTL are
unchanged by construction (``designs/mdaq_lane_r21.json`` and
``designs/mdaq_top_r21.json`` list the same files as release 2.0's).

Flow
====

``mk/r21.mk`` runs the stages of ``mk/lane.mk`` and ``mk/top.mk`` in
``build/lane_r21`` and ``build/top_r21`` with ``MDAQ_RELEASE=2.1``, which
adds these settings to release 2.0's (release 2.0's own builds run with
``MDAQ_RELEASE=2`` and are unchanged: ``make top-r2-build
release-2.0-check`` rebuilt its final DEFs byte for byte on this branch):

* Lane tree (``flow/lane/cts.tcl``): no ``-root_buf``, which put a
  ``BUFx16f`` behind each gated branch; skew limit 30 ps; leaves aimed at
  45 ps of slew; sink clusters at most 50 um across.
* Top hold pads (``flow/top/late.tcl``, ``mdaq_top_hold_repair``): a first
  pass with the LVT delay cells ``HB1xp67`` to ``HB4xp67`` for every end
  but the ports in ``TOP_R21_BUFFER_PAD_PORTS``, then release 2.0's pass
  with buffers alone; the ECO stage may size HB cells and buffers into
  each other (``TOP_ECO_SIZED_MASTERS``).
* Top ECO stage (``flow/top/eco.tcl``, step 4): where every check is met
  with the goals' margins, ``repair_timing -recover_power 100
  -match_cell_footprint`` gives SLVT cells with slack their LVT twin.

Trials
======

Each trial's figures are the flow's own reading (setup at SS, hold at FF,
with the constraints as sign-off reads them) unless marked otherwise.

Tree stage on release 2.0's placement
-------------------------------------

``flow/lane/cts.tcl`` with changed tree options on ``build/lane_r2``'s
placement, release 2.0's settings otherwise; clock group by ``report_power``
with estimated wires and release 2.0's gate-level sustained activity:

=====  =========================================  =======  ===========  =====  =====  ========
trial  tree options                               buffers  latency ps   skew   slew   clock mW
=====  =========================================  =======  ===========  =====  =====  ========
a      release 2.0 (root BUFx16f, skew 25, 50)    671      252 to 266   14.0   49.2   7.52
d      skew 40                                    512      227 to 254   27.4   50.5   6.11
f      root BUFx4, skew 40                        650      271 to 291   20.3   50.7   5.48
h      no root buffer                             630      275 to 289   14.5   48.8   6.08
k      root BUFx12f                               630      247 to 261   13.8   48.8   6.70
l      no root buffer, BUFx8 and BUFx12f only     671      257 to 271   14.5   48.8   6.60
n      skew 30                                    533      227 to 253   26.6   50.9   6.20
o      no root buffer, skew 40                    564      224 to 251   26.2   51.2   5.17
p      no root buffer, skew 40, slew 47           593      227 to 248   20.6   47.8   5.72
q      no root buffer, skew 30, slew 48           559      213 to 252   38.9   49.6   5.15
r      no root buffer, skew 40, slew 45           589      234 to 264   29.4   45.2   5.18
s      root BUFx12f, skew 40, slew 48             546      232 to 255   22.8   48.9   6.15
=====  =========================================  =======  ===========  =====  =====  ========

Trials b (no ``BUFx12f``), c (clusters of 24), e (root ``BUFx4``) and g
(root ``BUFx8``) built 579 to 1,154 buffers and were not priced. Trial r
read 0.334 mW at idle (0.593 with trial a's tree), the ungated part of the
tree 39 buffers. The top's tree stage on release 2.0's placement with
release 2.1's first settings (no root buffer, HB pads) built 968 clock
buffers (none ``BUFx16f``, 550 in release 2.0) and 2,414 hold pads, 2,411
of them HB cells (3,711 buffers in release 2.0).

Whole builds
------------

=====  ===========================================  ====================================================
run    change                                       result
=====  ===========================================  ====================================================
v1     plan's settings: lane tree as trial r and    lane 17.53 mW at full load, 0.330 mW idle (measured
       setup margin 15 ps; top tree without root    on the gate-level bench); the top's final stage
       buffers; top pads with HB cells              stopped in the scan-chain check on a port whose
                                                    buffer hold repair had made an HB cell (check
                                                    mended); then top setup -17.8 ps at
                                                    ``exl1_ready``, 165 global-route edges over the
                                                    adjusted capacity, SLVT 6.42%, 20,915 hold pads
v2     lane setup margin back to 35 ps              lane setup +35.9 ps (v1 +35.5): the margin does not
                                                    bind; top setup -60.6 ps at ``exl0_ready``: its port
                                                    buffer became an ``HB2xp67`` and an ``HB3xp67``
                                                    drove 108 um to the partition pin (67 ps at SS); 91
                                                    edges, SLVT 6.54%
v3     the ECO stage sizes HB cells too             -40.8 ps at ``exl0_ready``: the lane's tree took
                                                    25 ps of the window of ``exl0_ready`` at the top
                                                    (setup arc 52.0 against 39.4 ps at SS, hold 109.5
                                                    against 102.7 ps at FF: registers behind shallow
                                                    gated branches clocked 50 ps before the mean)
lanes  skew 30, 35; 25 with root BUFx12f; 30 with   window (setup at SS + 1.8 x hold at FF) of
       root BUFx8; skew 30 with clusters of at      ``exl0_ready``/``exl1_ready``/``exs_valid``, ps:
       most 50 um (worktrees, lane only)            217.5/217.0/230.8, 248.9/235.5/209.3,
                                                    229.6/234.4/209.3, 262.4/229.2/230.7,
                                                    225.9/219.1/202.1; release 2.0 224.2/225.3/207.6
B      lane skew 25 without root buffer             lane latency 255.5 ps at SS: the top's tree stage
                                                    could not put the strip's delay chain in (the
                                                    chain ended on two loads)
v4     lane skew 30; the window-bound inputs        global route stopped: ``scan_en`` to the fabric
       padded with buffers                          registers' scan enables -22.6 ps at SS
v5     scan ports padded with buffers too, in       the same path -22.3 ps: the strip's registers,
       every stage                                  later by 50 ps without the top's root buffers,
                                                    move the ports' reference
v6     top register tree back to release 2.0's      top setup +3.5 ps: return data through an
                                                    ``HB4xp67`` (83 ps at SS for its share of the
                                                    hold at FF) into ``g_ret``; SLVT 6.65%, 20,977
                                                    pads, 108 edges
v7     the return inputs padded with buffers too    top setup +13.4 ps, hold +7.8 ps; 32.77 mW at
                                                    full load (gate-level bench; 38.08 in release
                                                    2.0), hold pads 9.94 mW (14.17); SLVT 6.34%,
                                                    lane 7.64%; 108 edges
v8     lane clusters of at most 50 um (earlier      global route stopped: two trunk delay cells that
       lane latency, 201 ps)                        the balance had sized in place overlapped (held
                                                    cells); the trunk's cells are now freed for
                                                    legalization (``place_legal``)
v9     v8 with that mended                          top setup -3.3 ps; not kept
v10    v7 with the ECO's threshold recovery         SLVT 4.17% at the top (1,400 cells made LVT) but
       (swaps with 20 ps of slack)                  an internal path brought to its floor, +10.3 ps
v11    lane's threshold recovery (5.5% aim), top    lane SLVT 5.42%, 17.86 mW, idle 0.364 mW; top
       recovery with 40 ps and a 5.5% aim           setup -8.1 ps: the second round of the ECO's
                                                    sizes cost 10 ps at the return registers
v12    v11 with root ``BUFx12f`` (worktree)         27 ps short of the ECO's margin; not kept
v13    no buffer made an HB cell by the ECO's       top setup +9.4 ps in the flow, +12.1 ps at
       sizes; a round of sizes that worsens is      sign-off (a partial run, ``--only slack``)
       taken back
v14    the threshold recovery before the sizes,     flow +15.1 ps, sign-off +13.8 ps (three return
       which may then use SLVT pads on the return   registers of lane 0, stream 1); top's own cells
       registers                                    32.95 mW at sign-off's activity (partial run)
v15    a third round of sizes                       taken back; +14.4 ps
v16    SLVT cap of the sizes 6.0%, recovery aim     flow +16.4 / +8.5 ps; sign-off +16.0 / +7.4 ps
       5.0%                                         (partial run); SLVT 6.00%; 186 edges
=====  ===========================================  ====================================================

The release takes v16's settings.

Releases 2.0 and 1.3 kept
=========================

Release 2.0's settings are untouched where ``MDAQ_RELEASE`` is 2: every
change of this release stands under ``LANE_R21`` or ``TOP_R21``.
``make top-r2-build release-2.0-check`` on this branch rebuilt release
2.0's final DEFs and found them equal to those of a build of its own
commit 6a06b3b (``tests/cases/release_2_0.sha256``), once as the trials
began (12:46 UTC) and again on 3867a2d after all of them (2026-12-26,
14:43 UTC).
Release 1.3's check (``make release-1.3-check``) is as it was; its DEFs
were found equal on main at the start of this work.

Steps
=====

``make signoff`` (``mk/signoff.mk``) on release 2.1, in four parts: the
builds (``lane-r21-build``, ``top-r21-build``, the bump map's check); the
whole sign-off of ``mdaq_lane_r21`` and then ``mdaq_top_r21``
(``--record``), flat timing, clock slew, IR at 1.25 times full load and
the equivalence checker on both final netlists (each job also on a
netlist with one gate changed), beside the scripts (``make decision-r2``
on the RTL, which is release 2.0's, both scan flushes, both four-state
runs, the gate-level activity runs, memory enables, gated and SLVT
shares, utilization and channels, pin orders, floorplan and scan targets,
path classes); then the power ratios.

Release run (R2.1)
==================

``make signoff THREADS=8`` on a clean clone of 3867a2d with an empty
``build/`` (a fresh folder outside the checkout), 2026-12-26 from
14:27:40 to 15:51:55 UTC::

   PASS lane-r21-build (88 s)
   PASS top-r21-build (377 s)
   PASS bumps (137 s)
   PASS signoff-lane-r21 (473 s, verdict PASS)
   PASS signoff-top-r21 (2702 s, verdict OPEN)
   PASS measure-flat (427 s)
   PASS measure-clock-slew (323 s)
   PASS measure-ir (1 s)
   PASS lane-r21-equiv (67 s)
   PASS top-r21-equiv (93 s)
   PASS decision (247 s)
   PASS lane-scan-flush (60 s)
   PASS top-scan-flush (927 s)
   PASS lane-xprop (3 s)
   PASS top-xprop (16 s)
   PASS gl-vcd (1204 s)
   PASS measure-mem (767 s)
   PASS measure-gating (19 s)
   PASS measure-vt (8 s)
   PASS measure-util (1 s)
   PASS pin-order (5 s)
   PASS check-targets (11 s)
   PASS path-classes (16 s)
   PASS measure-power (361 s)
   make signoff: 24 of 24 steps passed

``mdaq_lane_r21``: SIGNOFF PASS, 27 checks passed (goals 4 of 4: setup
+58.2 ps at SS, hold +9.4 ps at FF, its own cells 16.31 mW against at
most 16.7 mW). ``mdaq_top_r21``: SIGNOFF OPEN, 27 checks passed; goals 6
of 7: setup +16.0 ps and hold +7.4 ps met, its own cells 32.70 mW against
at most 30.3 mW, under its row in ``signoff/pending`` (excerpts:
``runs/mdaq_lane_r21.signoff.txt``, ``runs/mdaq_top_r21.signoff.txt``).
The step ``signoff-top-r21`` passes because sign-off exits 0 on OPEN; the
verdict is on its line. The release's DEFs are those of trial v16 byte for
byte.

``make signoff-release`` on the same build (15:53:27 to 16:48:09 UTC):
``mdaq_lane_r21`` SIGNOFF PASS with ``--release`` (28 checks);
``mdaq_top_r21`` SIGNOFF FAIL (28 checks passed, record 31 of 31 within
2% of the recorded run; goals 6 of 7: the release bars fail the open power
goal, 32.703 mW against at most 30.3), which ends the target before its
``make decision-r2``; that ran in ``make signoff`` (25 of 25 passed, 3
cycles from load command to release decision) and again on the same build
afterwards (16:54:39 UTC: 25 of 25 passed, at most 3 cycles over 3,632 loads). ``make views`` on the same build (16:07:39
to 16:08:03 UTC): 11 views a level written and checked. ``make
handoff-release`` (16:08 to 16:14:28 UTC) wrote release 2.1's pin orders
(both kept) and its power, memory-enable and IR excerpts; their figures
equal those above. In the clean checkout of 3867a2d they were written
under ``runs/handoff/`` and not taken into the repository, which keeps
release 2.0's there; on main, ``make signoff`` and ``make
handoff-release`` write release 2.1's under ``build/handoff/runs_r21/``.

CI (``.ci/run``) from a fresh clone of 3867a2d with an empty HOME, beside
the release runs (15:41:15 to 16:06:59 UTC): PASS in 1,542 s (``make
ci-flows`` 546 s, 5 of 5 steps; ``make ci-checks`` 996 s, 7 of 7 steps,
beside ``make test`` 557 s).

The plan's savings against the outcome
======================================

Standard-cell power at TT on the sustained run, mW (``scripts/power_run.tcl``
with ``POWER_INSTANCES`` on the release run's signed-off layouts, sign-off's
TT parasitics and the bench's gate-level activity, summed by
``scripts/power_breakdown.py``; release 2.0 from section 16.1 of the plan):

=================  ========  ========  ========  ========
group              lane 2.0  lane 2.1  top 2.0   top 2.1
=================  ========  ========  ========  ========
clock buffers      6.531     4.680     7.690     7.666
clock gates        0.894     0.702     1.002     1.006
registers          7.542     7.538     9.386     9.298
hold pads          0.720     0.719     14.169    8.712
repair buffers     0.340     0.320     0.730     0.741
port buffers       0.600     0.604     2.815     1.957
logic              3.097     3.074     2.290     2.295
total              19.726    17.638    38.082    31.676
leakage LVT        0.039     0.038     0.093     0.078
leakage SLVT       0.035     0.026     0.078     0.055
=================  ========  ========  ========  ========

==========================================  =========  =========  ==========================================
saving (plan section 16.2)                  planned    outcome    why they differ
==========================================  =========  =========  ==========================================
top: hold pads from HB delay cells          -9 mW      -5.46 mW   the return inputs (8,956 pads, 6.07 mW)
                                                                  keep buffers: an HB cell's SS to FF ratio
                                                                  with its load is about 2.1, a buffer's
                                                                  1.7, and their window has no room for it;
                                                                  the port buffers fell by 0.86 mW with the
                                                                  pads behind them
top: register tree without root buffers     -1.9 mW    0          not taken: the strip came 50 ps later and
                                                                  moved the ports' reference (v4, v5)
lane: tree without root buffers             -2.0 mW    -2.04 mW   clock buffers -1.85, clock gates -0.19
                                                                  (their loads)
lane: setup margin 15 ps                    -0.05 mW   0          not taken: 35 ps kept (v2), the tree binds
Vt and sizes                                small      -0.04 mW   leakage: lane -0.010, top -0.038 (SLVT
                                                                  cells made LVT, S4)
whole design                                about      -23.1 mW   195.9 -> 172.8 mW
                                            -27 mW
==========================================  =========  =========  ==========================================

Power and timing before and after
=================================

===============================================  ==============  ==============
figure                                           R2.0            R2.1
===============================================  ==============  ==============
whole design at full load (TT)                   195.9 mW        172.8 mW
top's own cells / a lane at full load            38.08 / 19.73   31.68 / 17.64
a lane at idle / partial                         0.593 / 2.909   0.362 / 2.351
top at idle / partial                            3.238 / 9.028   3.201 / 8.586
idle / partial shares, whole design              4.07 / 16.49%   3.53 / 15.85%
top's / lane's own cells at sign-off             38.29 / 18.24   32.70 / 16.31
lane setup / hold at sign-off                    +67.4 / +9.5    +58.2 / +9.4
top setup / hold at sign-off                     +19.2 / +7.2    +16.0 / +7.4
flat timing setup / hold                         +19.2 / +7.2    +16.0 / +7.4
SLVT share top / lane                            7.00 / 6.04%    6.00 / 5.42%
worst clock slew at SS top / lane                57.5 / 47.3     57.9 / 48.4
global-route edges over the adjusted capacity    116             186
IR at 1.25 x, VDD / VSS (levels summed)          1.036 / 1.145%  1.040 / 1.078%
strip registers at SS, before the partitions'    28 ps           8 ps
strip registers' spread at SS                    39.9 ps         38.0 ps
===============================================  ==============  ==============

Timing by path class
====================

``make r21-path-classes`` in the release run (the flow's reading with the
constraints as sign-off reads them; ps; release 2.0's from
``runs/release_2_0.rst``):

==============================  =====  ==================  ==================
class                           check  release 2.0 slack   release 2.1 slack
==============================  =====  ==================  ==================
return inputs (``g_ret``)       setup  17.2                16.4
return inputs (``g_ret``)       hold   11.2                9.5
credit outputs                  setup  29.1                20.8
credit outputs                  hold   30.3                27.0
``exl*_ready`` to partitions    setup  14.2                21.5
``exl*_ready`` to partitions    hold   21.3                21.6
``exs_``, ``drn_credit`` in     setup  22.8                22.1
``exs_``, ``drn_credit`` in     hold   24.8                25.0
command pipeline                setup  23.6                26.2
command pipeline                hold   8.1                 8.6
issue and requests              setup  24.2                22.9
issue and requests              hold   8.1                 8.7
strip to partitions             setup  142.2               90.4
partitions to strip             setup  107.7               121.0
lane registers                  setup  67.1                51.9
lane registers                  hold   10.1                10.0
==============================  =====  ==================  ==================

Targets missed
==============

Each with its best figure and what limits it:

* The top's own cells' power goal at sign-off, 30.3 mW: 32.70 mW; three
  attempts (HB pads everywhere, v1 to v3; HB pads on the return inputs,
  v6 and v9; the register tree without root buffers, v4, v5 and v12), in
  ``signoff/pending``. The project's figure, 31.68 mW against the aim of
  31.0, has the same cause.
* A lane's idle power, 0.30 mW: 0.362 mW in the release (0.330 mW in v1
  with a 40 ps skew limit, which cost the top 25 ps of ``exl0_ready``'s
  window; sink clusters of at most 50 um or 30 sinks read 0.331 and
  0.324 mW at the tree stage on v4's placement, and the first, v8's lane,
  moved the lane's latency to 201 ps and left the top 3.3 ps short of
  setup in v9). The ungated part of the tree keeps 42 buffers, 18 in
  release 1.3, for the 47 loads that run at idle.
* Clock slew at SS at most 54 ps and not above release 2.0's: top 57.9 ps
  (the trunk repeater ``clk_core_trunk_n1_159_r1/A``, as in release 2.0,
  whose trunk this release keeps), lane 48.4 ps (a clock gate's clock
  pin in the ungated part of the tree; the leaves' aim of 45 ps binds the
  registers' pins only). No attempt beyond the lane's leaf aim was made.
* The top's global route, at most 116 edges over the adjusted capacity:
  186 (none over the real tracks); the count moved between 89 and 186 over
  the trials with the partition's views, and no setting was tried for it.
