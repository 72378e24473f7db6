===========
Release 3.0
===========

Release 3.0 repairs six faults that showed at ``mdaq_top``'s ports with
legal input, in the RTL of both levels, and implements both levels once
more from the repaired RTL with release 2.1's flow settings and the
changes to the top's clock trunk and ECO stage that its first release run
called for (sections "Correlation" and "Clock slew"). Its plan is
section 17 of *Madagascar-DAQ: specification, floorplan and clocking*
(``doc/plan.rst``); the ports and registers as repaired are in
*Madagascar-DAQ: ports, protocols, registers* (``doc/interface.rst``).

Sources
=======

Release 2.0's RTL and benches (``rtl/`` and ``tb/`` with ``eco/eco1/``,
``eco/eco2/`` and ``eco/r2/rtl.patch``; releases 2.0 and 2.1 share them),
then ``eco/r3/rtl.patch`` (the repairs) and ``eco/r3/bench.patch`` (the
benches' tests of them and the partition bench's new ports): ``make
r3-src``, ``build/r3/src``. ``rtl/``, ``tb/`` and ``eco/`` of the earlier
releases stay as released.

The six faults
==============

Each fault was seen at the ports of ``mdaq_top`` with legal input. Each
has a run of the top's bench (``tb/mdaq_tb.sv`` after
``eco/r3/bench.patch``; ``tests/ports/run_ports.sh`` builds the bench at a
given LANES), which fails on release 2.0's RTL (that of releases 2.0 and
2.1) and passes on release 3.0's, at 8, 6 and 4 lanes (``make ports-r3``
and ``make ports-r3-fails``). The figures below are those runs' own lines
(PORTS, see "Runs of the port tests").

1. A return beat waited behind the unused rows of older loads
   (``mdaq_ldq``). Six loads on stream 0 with all their elements in lane 0
   (17 unused rows in every other lane), then a 256-element load: in the
   last lane the load's row 0 reached ``exl0_`` 93 cycles after it came on
   ``ret0_`` at 8 lanes (90 at 4 lanes, 92 at 6 lanes; limit 8). Cause: the
   head released the unused rows ``rows_L`` to ``R-1`` one a cycle. Mend:
   the head moves over all the rows it passes in the cycle of its last
   step; a load with no elements in the lane takes no descriptor-FIFO
   entry and completes in order. Run ``ret_skip_latency``: 7 cycles in
   every lane, at 8, 6 and 4 lanes.
2. ``STATUS.busy`` fell while lanes owed beats (``mdaq_top``,
   ``mdaq_lane_ctl``, ``mdaq_pipe``). With execution stalled, a null load
   of 16 zero beats a lane and then a one-row load read STATUS = 0x8 (busy
   0). Cause: ``busy_all`` ORed the top's units alone. Mend: each lane's
   ``rel_busy`` (its three paths' busy terms and descriptors arriving),
   carried through the ``rel_`` stages, and an 8-cycle hold after the top's
   own term falls. Run ``status_busy_lanes``: 0x9 both times, 0x8 once every
   beat is taken.
3. ``CNT_PROTO`` lost drops of two streams in one lane in one cycle
   (``mdaq_lane_ctl``, ``mdaq_counters``). 20 cycles of a dropped beat on
   both streams of lane 0: the count grew by 23 for 40 drops. Cause: a
   one-bit ``evt_proto`` and a pending count that saturated at 3. Mend:
   ``evt_proto`` carries the drops of the cycle (0 to 2), summed over the
   lanes. Run ``proto_two_drops``: 40 for 40 in each of its three cases.
4. The 256th drain credit wrapped the lane's count (``mdaq_stq``). 256
   credits granted before any store: no row was ever sent (0 of 1,536).
   Cause: an 8-bit count. Mend: a 16-bit count; memory's contract
   (interface section 8) is at most 65,535 credits of a lane granted and
   not used, where the assertion stands. Run ``drain_credits_256``: 1,536
   of 1,536 rows drained.
5. A null load of code 3 with ``sew`` below ``eew`` sent wrong beats
   (``mdaq_cmd_in``). Lane 0 sent two beats with ``exl0_last`` = 0, and 24
   beats where the test expects 17 over its two loads. Cause: the
   descriptor kept ``eew`` while ``sew`` was below it. Mend: such a null
   load's descriptor carries ``sew`` as its ``eew``. Run
   ``null_narrow_sew``: one zero beat with ``exl0_last`` = 1, then the legal
   load's beats, in every lane.
6. AHB transfers in the first ``clk_fab`` cycles after ``rst_fab_n`` ended
   OKAY without effect (``mdaq_ahb_regs``, ``mdaq_rst``). A SCRATCH write
   or an ID read with its address phase at the second or third edge after
   the pin rose: OKAY, no wait state, no effect (SCRATCH read 0, ID 0).
   Cause: the slave is in reset until the third edge and in reset its
   response registers give OKAY. Mend: an address phase taken while the
   registers are in reset is kept, gets wait states, and is taken at the
   first edge out of reset. Run ``ahb_after_fab_reset``: every transfer at
   the second, third and fourth edge takes effect (2, 1 and 0 wait states
   for SCRATCH and ID; 5 to 7 for a CTRL write through the crossing).

Area
====

The first version of the load queue's new head (a FIFO entry with a count
of the loads without elements after it, a row position and the old fields)
added 134 um2 a queue at synthesis (3,570 to 4,983 cells); the lane's
floorplan then read 62.9% before taps against the outline's limit of
60.5%, and stopped. The version released drops the rows, unused rows and
beats from the entry and forms them again at the head: 1,087.3 um2 a queue
against release 2.0's 1,065.7, the clear of the rows passed included (a
synthesis of ``mdaq_ldq`` alone, LVT at SS, without timing). The lane's
synthesized area is 5,392.3 um2 (release 2.1: 5,298.6), 60.4% before taps,
and placement reads 62.93% against 63.00%.

Flow
====

``mk/r3.mk`` runs the stages of ``mk/lane.mk`` and ``mk/top.mk`` in
``build/lane_r3`` and ``build/top_r3`` with ``MDAQ_RELEASE=3``, which keeps
every setting of release 2.1 (``MDAQ_RELEASE`` 2.1 and above). The one
difference in the scripts is the partition's pin table
(``flow/lane/pin_order.tcl``): with ``MDAQ_RELEASE`` 3 the control group at
the centre of the north edge lists ``evt_proto[0]``, ``evt_proto[1]`` and
``rel_busy`` where earlier releases list ``evt_proto`` alone; the top's pin
and wire scripts read the same table. Releases 2.1 and 2.0 build with their
own tables as before.

Trials before the release run
=============================

Working builds of the repaired RTL in ``build/lane_r3`` and
``build/top_r3`` (the flow's own readings; not the release run):

* Lane, with the final load queue: floorplan 60.4% before taps, placement
  62.93%; after the ECO stage setup +42.6 ps at SS, hold +10.0 ps at FF.
  A whole sign-off run of ``mdaq_lane_r3`` on that build: SIGNOFF PASS
  (28 checks; setup +54.6 ps, hold +9.4 ps, its own cells 16.23 mW).
* Top, with the first version of the AHB repair: final setup +14.8 ps at
  SS (``exl0_ready`` into lane 3), hold +8.4 ps at FF; ``signoff run
  --only slack``: setup +18.7 ps, hold +7.5 ps.
* The script steps of ``make signoff`` on those builds (scan flushes,
  unknown outputs, shares, utilization, pin orders, targets, path
  classes): the top's scan flush could not make its wrong-clock copy (the
  hreadyout register's new name; mended in ``tests/scan/run_scan_top.sh``),
  and the top's unknown-output run with the core reset alone failed (row
  P7 of the review table; mended in the RTL). The path-class step rebuilt
  the top from the second version of the AHB repair, whose global route
  stopped at -1,062.9 ps (row P8); with the third version the same build
  passed global routing at +6.6 ps, 124 edges over the adjusted capacity.

First release run (58cce89)
---------------------------

``make signoff THREADS=8`` on a clean clone of 58cce89 (2026-12-27 from
02:55:19 UTC; a first start on 6c88fc3 four minutes earlier was stopped
when the trial above showed the AHB path) built both levels (lane 162 s,
top 582 s, bump map 222 s) and gave SIGNOFF PASS for ``mdaq_lane_r3`` (27
checks; setup +54.6 ps, hold +9.4 ps, its own cells 16.23 mW), ``make
decision-r3`` 3 cycles over 3,630 loads, and the port tests passing at 8,
6 and 4 lanes. It was stopped during the top's sign-off: the top's final
stage read setup -3.4 ps at SS on ``exl0_ready`` into lanes 0 to 3 (hold
+8.1 ps at FF), and ``signoff run --only slack`` on that layout read setup
+4.9 ps against the goal of 15 ps. The ECO stage had ended 20.6 ps short
of its own target on those ends: its hold repair and sizes left five whole
buffers on each (128 ps of pads and wire from the port to the pin). A
query of those paths with OpenROAD on sign-off's extracted parasitics and
its effective constraints of that run read their hold at FF at 21.5, 21.3,
21.5 and 22.8 ps (lanes 0 to 3), where the flow read 20.7 to 21.3 ps; the
stage, which adds 13 ps of hold margin at the partitions' clock pins for a
slower reading of the partition trunk by sign-off (measured on release
1.1's top), had no room to take a pad out.

The ECO stage's step 4 (release 3.0; ``flow/top/eco.tcl``) takes hold pads
out of ends short of setup where the pad's delay leaves hold with its
goal's margin at every corner, judging hold at the partitions' pins
without that extra margin, then runs one more round of sizes. On a copy of
that run's filled layout it removed 18 buffers; the final stage then read
setup +17.2 ps at SS (the return inputs now the worst) and hold +8.1 ps at
FF.

Steps
=====

``make signoff THREADS=8`` on a clean checkout with an empty ``build/``
(``mk/signoff.mk``): the builds of both levels, the bump map's check, the
whole sign-off of ``mdaq_lane_r3`` and then ``mdaq_top_r3``, flat timing,
clock slew, IR at 1.25 x, the equivalence checker on both final netlists
(each job also on a netlist with one gate changed, where only a found
difference passes), ``make decision-r3 decision-r3-fails
decision-r12-fails``, the port tests (``make ports-r3 ports-r3-fails``),
the scan flushes, the unknown-output runs, the activity runs and memory
enables, the gated and SLVT shares, utilization, pin orders, the floorplan
and scan targets, the path classes, and the power ratios.

First release run (R3.0-a)
==========================

``make signoff THREADS=8`` on a clean clone of b1b2318 with an empty
``build/`` (a fresh folder outside the checkout), 2026-12-27 from 03:36:10
to 06:21 UTC. The clone was moved on to a900ff8 at 06:15, while the last
step (the power ratios) ran, to run the port step again afterwards; the
changes between the two commits are ``mk/r3.mk``'s port step and the
pin-order script tests, which no step of the run read after that point,
and the summary's commit line prints a900ff8 for that reason::

   PASS lane-r3-build (142 s)
   PASS top-r3-build (529 s)
   PASS bumps (247 s)
   PASS signoff-lane-r3 (757 s, verdict PASS)
   FAIL signoff-top-r3 (exit 2, 4335 s, verdict FAIL)
   PASS measure-flat (952 s)
   FAIL measure-clock-slew (exit 2, 561 s)
   PASS measure-ir (2 s)
   PASS lane-r3-equiv (134 s)
   PASS top-r3-equiv (157 s)
   PASS decision (397 s)
   FAIL ports (exit 2, 318 s)
   PASS lane-scan-flush (84 s)
   PASS top-scan-flush (2028 s)
   PASS lane-xprop (5 s)
   PASS top-xprop (26 s)
   PASS gl-vcd (3086 s)
   PASS measure-mem (2244 s)
   PASS measure-gating (40 s)
   PASS measure-vt (16 s)
   PASS measure-util (4 s)
   PASS pin-order (11 s)
   PASS check-targets (21 s)
   PASS path-classes (37 s)
   PASS measure-power (670 s)
   make signoff: 22 of 25 steps passed

``mdaq_lane_r3``: SIGNOFF PASS, 27 checks passed (goals 4 of 4: setup
+54.6 ps at SS, hold +9.4 ps at FF, its own cells 16.23 mW against at most
16.7 mW). ``mdaq_top_r3``: SIGNOFF FAIL, 27 checks passed (levels and the
setup goal among them: setup +17.5 ps), goals 5 of 6: hold +2.2 ps at FF
against at least 5 ps, at ``exl0_ready[1]`` (``exl0_ready[0]`` and ``[2]``
+2.4 ps, ``exl1_ready[4]`` +4.5 ps, ``exl0_ready[5]`` +4.8 ps). The flow's
final stage read those paths at +9.6 to +10.2 ps of hold: sign-off's port
reference at FF (the register nearest that corner's mean arrival) was
``u_rc.e_lo[29][10]``, where the ECO stage had predicted
``g_ret[2].g_data[6].d0_q[0]`` before its edits, and the removal of one
pad of about 9 ps at FF left less than the goal. The row
``mdaq_top_r3:goals:hold_slack_ns`` went into ``signoff/pending`` after the
run. The other goals: ``vload256_cycles`` 16, ``ld_rate`` 2, ``st_rate``
1, die area 114,143 um2. The top's own cells at sign-off: 250.64 - 218.94
= 31.71 mW (release 2.1: 32.70 mW).

The project's clock-slew reading failed at SS on the top: 7 of 12,834
pins over 60 ps, the worst 62.3 ps at ``clkbuf_leaf_2_clk_core/A``, then
62.2, 62.1 (the trunk buffer ``clk_core_trunk_n2_82``), 61.8, 60.7, 60.6 and
60.5 ps (``clk_core_trunk_n1_159_r1``, the repeater that read 57.9 ps in
release 2.1); TT 55.3 ps and FF 53.7 ps, the lane 52.6 ps at SS. Whether
the ECO stage's step 4, which routes the nets of the pads it removes again,
moved wires beside those buffers was not examined.

The port step stopped before any test: ``ports-r3-fails`` copied release
2.0's RTL from ``build/r2/src``, which ``make signoff`` does not make (its
steps keep ``r2-src`` from running). a900ff8 patches that RTL into a folder
of its own; the step run again on the same build, alone (``make
signoff-scripts`` with only that step, 06:15 UTC), passed in 625 s: the
seven runs as expected at 8, 6 and 4 lanes on release 3.0's sources, and
the six fault runs failing by their own checks on release 2.0's RTL at
each.

``make views`` on the same build (to 06:25:32 UTC): 11 views a level
written and checked. ``make handoff-release`` then wrote release 3.0's
pin orders (both kept) and its power, memory-enable and IR excerpts under
``runs/handoff/``, taken into the repository with their headers.

Other figures of the run: flat timing setup +17.5 ps, hold +3.0 ps; IR at
1.25 x full load, levels summed, VDD 0.942% and VSS 1.100% (each level:
lane 0.232%, top 0.560%; estimates, 1.8 mW a macro); standard-cell power at
TT, sustained run: whole design 170.9 mW (top 30.46 mW, a lane 17.56 mW),
idle 2.95% and partial 15.26% of it, a lane's idle 0.315 mW; gated shares
lane 99.56%, top 97.66%; SLVT lane 5.44%, top 5.98%; lane utilization
62.93%, channels 6.048 um, south band 10.800 um; memory enables met (no
macro in idle, only LDQ0's in partial); both pin orders kept; the
equivalence checker proved the lane (1,368 points) and the top (7,726 then
28,309 points), each job failing on a netlist with one gate changed; make
decision-r3 3 cycles over 3,630 loads, the late watch failing; the scan
flushes of 8 lane chains (7,317 flops) and 5 top chains (9,620 flops), each
failing with one link broken and the top's with one flop on the wrong
clock; the unknown-output runs at both levels. The global route of the top
ended with 124 edges over the adjusted capacity, none over the real
tracks; the strip's registers at SS 454.8 ps on average (spread 38.8 ps),
the partitions' pins 257.6 ps, the lane's tree 208.0 ps.

Mutants at the top: 96.7% of all and 90% of the control mutants caught;
a new survivor is one constant bit of the load queue's thermometer code
(``mdaq_ldq.sv`` line 288, in lane 3's LDQ1): a wrong bit there leaves or
clears a landed flop of a row passed, which shows only with a beat for an
unused row, which memory must not send and no bench sends (review row
P13; no test added in this release).

Correlation
===========

After the release run, the top's hold at ``exl0_ready[1]`` was read on
the release layout of b1b2318 (``build/top_r3``, ``6_final.odb``) in
sessions of the router with one corner loaded, as the final stage reads
it (2026-12-27, 07:25 to 07:50 UTC, scratch scripts, not in the
repository):

* the router's own extraction (as ``flow/top/final_corner.tcl``): hold
  +9.64 ps at FF, setup +22.26 ps at SS;
* sign-off's parasitics of that run (``parasitics/FF.spef`` and
  ``SS.spef`` read in place of the extraction): hold +3.43 ps, setup
  +32.96 ps; sign-off's own timing read +2.2 ps and +30.8 ps
  (``timing/func/*/sta.tsv``).

The data path from the port to the partition's pin took the same time
in both (44.5 and 44.3 ps at FF). The partitions' clock pins came 3.8 to
6.2 ps later at FF and 3.5 to 6.0 ps later at SS with sign-off's
parasitics, and the strip registers' mean arrival 0.9 ps (FF) and 3.6 ps
(SS) earlier. Sign-off extracts with OpenROAD's extractor (OpenRCX) and
the same rules file (``rcx_patterns.rules``) and cut resistances as the
flow (17.2 ohm for V1 to V3, as the platform's ``setRC.tcl`` gives in
the flow's sessions); the net from the first-level node
``clk_core_trunk_n1_159`` to its two loads had 2,124 ohm and 35.2 fF in
the router's extraction (48 resistors) and 2,135 ohm and 34.9 fF in
OpenRCX's (14 resistors, 25 fF of it as couplings), so the two agree on
totals and differ in how the network is built. The router's options
``-max_res`` (50, 200, 1,000 ohm) and ``-cc_model 12`` moved the
partitions' clock pins by 1 ps at most.

With OpenRCX's parasitics of the 1,599 clock nets laid over the router's
extraction (``flow/top/clock_rcx.tcl``: the layout written as DEF,
``flow/common/rcx_spef.tcl`` in openroad, 45 to 49 s a run, the clock
nets' sections kept by ``flow/common/spef_keep_nets.py`` and read with
read_spef), the same session read the partitions' clock pins as with
sign-off's whole SPEF to 0.01 ps, and hold at ``exl0_ready[1]`` +3.58
ps. The 1.2 ps left to sign-off's +2.2 ps come from the port reference
(sign-off took ``u_rc.e_lo[29][10]`` at 247.4 ps, the session a register
at 248.6 ps; sign-off's sessions also load the RVT libraries and its own
copies of the sequential ones).

Clock slew
==========

The project's clock-slew reading of the release run (``make
measure-clock-slew``, on sign-off's parasitics) found 7 pins of the top's
clock network over 60 ps at SS: the loads of the register tree's buffer
``clkbuf_7_0__f_clk_core`` (a BUFx4; 61.8 to 62.3 ps, its own output 60.6
ps) and the loads of the partition trunk's root and of the western
first-level node ``clk_core_trunk_n1_159`` (60.5 to 62.1 ps). The final
stage's own clock report had read 53.5 ps at worst: it took the timer's
``is_clock`` property, which holds for the registers' clock pins alone,
and so never read a buffer of the tree; it now takes ``sta::is_clock``, as
the measurement does.

The trunk's non-default rule asked for twice the width and spacing on
every layer. M6 and M7, the trunk's layers, allow only the widths of their
LEF58_WIDTHTABLE (0.032, 0.16, 0.288, ... um), and the route stage's log
of the release run says that the router wrote every wire of such a rule
at the least width, as taper (DRT-9973; 1,226 um of trunk wire). The
153 um net from ``clk_core_trunk_n1_159`` to its two loads had 2.1 kohm.

Trials after the release run, each a build of the top from the tree
stage on (the lane as released), judged by ``signoff run ... --only
slack`` and the project's clock-slew script on that run's parasitics
(2026-12-27, 08:00 to 09:05 UTC):

* BUFx24 at the root and at every trunk node, built so in the tree
  stage: global routing 2 edges over the real tracks (stopped there).
  The same cells put in by the ECO stage instead, on the root and on
  ``clk_core_trunk_n1_159`` (with one buffer of the register tree grown
  a size): no pin over 60 ps in the final stage,
  but sign-off read setup +8.5 ps at ``exl0_ready[2]`` (goal 15). BUFx24
  made the partitions' clock pins 3.8 ps later at SS and 7.7 ps later at
  FF: the hold pads that FF then asked cost their setup at SS.
* The rule's width on M6 alone set to 0.16 um, the next entry of the
  width table (0.08 um spacing): global routing 2 edges over the real
  tracks (3 with M7 too), beside the trunk's row; stopped there.
* Pieces of at most 75 um (``TOP_CLOCK_TRUNK_SEGMENT``; 24 trunk
  buffers where 100 um gave 18): each way of 76 um from the root and
  from a first-level node gets a repeater, so that a fork drives two
  pieces of about 38 um. Global routing 134 edges over the adjusted
  capacity, none over the real tracks; after the ECO stage, sign-off
  read setup +19.0 ps and hold +7.4 ps (goals 15 and 5), and the clock-slew
  script read 49.2 ps at SS at worst (a counter's clock pin), 38.9 ps at
  TT and 35.3 ps at FF, no pin over 60. This is release 3.0's setting.

Release run (R3.0)
==================

``make signoff THREADS=8`` on a clean clone of 6e49bf5 with an empty
``build/`` (a fresh folder outside the checkout), 2026-12-27 from
09:18:21 to 11:35:38 UTC::

   PASS lane-r3-build (141 s)
   PASS top-r3-build (746 s)
   PASS bumps (224 s)
   PASS signoff-lane-r3 (705 s, verdict PASS)
   FAIL signoff-top-r3 (exit 2, 3665 s, verdict FAIL)
   PASS measure-flat (695 s)
   PASS measure-clock-slew (514 s)
   PASS measure-ir (3 s)
   PASS lane-r3-equiv (114 s)
   PASS top-r3-equiv (133 s)
   PASS decision (381 s)
   PASS ports (553 s)
   PASS lane-scan-flush (85 s)
   PASS top-scan-flush (1492 s)
   PASS lane-xprop (4 s)
   PASS top-xprop (20 s)
   PASS gl-vcd (2062 s)
   PASS measure-mem (1864 s)
   PASS measure-gating (31 s)
   PASS measure-vt (13 s)
   PASS measure-util (3 s)
   PASS pin-order (10 s)
   PASS check-targets (17 s)
   PASS path-classes (26 s)
   PASS measure-power (555 s)
   make signoff: 24 of 25 steps passed

The build reproduced the trial of the section above byte for byte (the
top's final DEF). ``mdaq_lane_r3``: SIGNOFF PASS, 27 checks (goals 4 of 4:
setup +54.6 ps at SS, hold +9.4 ps at FF, its own cells 16.23 mW; the lane
is the first release run's, unchanged). ``mdaq_top_r3``: SIGNOFF FAIL on
its design check alone, "bench/runs: 13 runs (at most 12)": the run
``ldq_row_reuse`` (26b3c35) had joined sign-off's list of the top's bench
runs, and sign-off takes at most 12. Its 27 other checks passed, levels
and goals 6 of 6 among them: setup +19.0 ps at ``exl0_ready[1]``, hold
+7.4 ps at ``exl0_ready[6]`` (goals 15 and 5); with the thirteenth run its
mutation check caught 30 of 30 mutants of all and 18 of 20 control
mutants.

9ab9091 moves ``ldq_row_reuse`` from sign-off's list to the port step
(``make ports-r3``) and changes nothing else that a step reads. On a clean
clone of 9ab9091 whose ``build`` is the release run's, ``signoff run
signoff/mdaq_top_r3.toml --record -j 8`` (into a folder of its own,
2026-12-27, 10:59:16 to 12:03 UTC): **SIGNOFF PASS**, 28 checks passed
(levels and goals 6 of 6: setup +19.0 ps, hold +7.4 ps, ``vload256_cycles``
16, ``ld_rate`` 2, ``st_rate`` 1, die area 114,143 um2); coverage lines
99.56%, branches 98.59%; mutants 96.7% of all (29 of 30: the thermometer-bit
mutant of review row P13 survives, since the run that catches it is not
in sign-off's list) and 90% of the control mutants (the two at
``mdaq_stq.sv`` line 212, as in earlier releases). ``ldq_row_reuse`` on
the release build's sources (``tests/ports/run_ports.sh``) passed at 8, 6
and 4 lanes; the release run's port step had run the seven other port
runs at each and the six fault runs on release 2.0's RTL, as expected.

The ECO stage (``build/top_r3/reports/5_4_eco.edits``): step 0 grew
``clkbuf_7_0__f_clk_core`` from BUFx4 to BUFx8 (62.7 ps at SS on
OpenRCX's parasitics); the balance moved to -22.0 ps at SS with one delay
stage ahead of the trunk; hold repair, timing repair, threshold recovery
(SLVT cells 4,005 to 3,157) and three rounds of sizes left the stage's
worst setup 1.3 ps and hold 0.3 ps short of its own margins over the
constraints (the goals' 18 ps of setup and 6 ps of hold at every end, and
more at the return registers and the partitions' pins); step 4 took 2
pads out. Global routing: 134 edges over the adjusted capacity, none over
the real tracks.

Other figures of the run: flat timing setup +18.7 ps, hold +7.6 ps; clock
slew over every clock-network pin (project's script, sign-off's
parasitics): top 49.2 ps at SS (a counter's clock pin), 38.9 ps at TT,
35.3 ps at FF, the lane 52.6 ps at SS, no pin over 60; sign-off's own
clock-pin slew at TT lane 30.4 ps, top 33.8 ps; IR at 1.25 x full load,
levels summed, VDD 0.950% and VSS 1.096% (each level: lane 0.232%, top
0.557%; estimates, 1.8 mW a macro); standard-cell power at TT, sustained
run: whole design 170.7 mW (top 30.29 mW, a lane 17.56 mW), idle 3.00% and
partial 15.32% of it, a lane's idle 0.315 mW; the top's own cells at
sign-off 250.50 - 218.94 = 31.56 mW; gated shares lane 99.56%, top 97.66%;
SLVT lane 5.44%, top 6.00%; lane utilization 62.93%; memory enables met
(no macro in idle, only LDQ0's in partial); both pin orders kept; the
equivalence checker proved the lane (1,368 points) and the top (7,726 then
28,309 points), each job failing on a netlist with one gate changed; make
decision-r3 3 cycles over 3,630 loads; the scan flushes of 8 lane chains
(7,317 flops) and 5 top chains (9,620 flops), each failing with one link
broken; the unknown-output runs at both levels. Insertion at SS: the
strip's registers 453.8 ps on average (spread 37.2 ps), the partitions'
pins 257.4 ps, the lane's tree 208.0 ps (the strip 11.6 ps before the
partitions' registers).

``make views`` on the same build, from the clean checkout of 9ab9091 (to
12:10 UTC): 11 views a level written and checked. ``make handoff-release``
(the top's sign-off input the run of 9ab9091) then wrote release 3.0's pin
orders (both kept) and its power, memory-enable and IR excerpts under
``runs/handoff/``, and ``make handoff-test`` passed 33 of 33 pin-order
script checks on release 3.0's final DEFs (to 12:21 UTC); both taken into
the repository with their headers.

Release 2.0 kept
================

``make top-r2-build release-2.0-check`` on the working tree of b19d577
(2026-12-27, 04:04 to 04:23 UTC, 4 threads a level) rebuilt release 2.0's
final DEFs byte for byte (``tests/cases/release_2_0.sha256``): the shared
scripts that release 3.0 changed (the pin table, the ECO stage) leave
releases 2.0 and 2.1 as they were.
