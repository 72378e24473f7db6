=====================================
Madagascar-DAQ: integration datasheet
=====================================

This datasheet is for the chip integrator who places ``mdaq_top`` once for
each vector core. It lists the files handed over and the make target that
writes each, the clocks, resets, port budgets, memory-side contracts, power
grid connection, scan, pin orders, power and IR figures, and the open
items. The port and protocol contract is *Madagascar-DAQ: ports,
protocols, registers* (``doc/interface.rst``, "interface" below); the
design is specified in *Madagascar-DAQ: specification, floorplan and
clocking* (``doc/plan.rst``, "plan"). Figures are at ``LANES`` = 8.

.. contents::
   :local:

What changed in release 3.0
===========================

Release 3.0 repairs six faults at the ports in the RTL of both levels and
implements both levels again from it with release 2.1's flow settings and
the top's clock and ECO changes of plan section 17.3
(``runs/release_3_0.rst``). It is the hand-off:
``runs/handoff/`` holds its reports, and ``make views`` and ``make
handoff-release`` build its files. For integration:

* ``mdaq_top``'s ports, pin order, outline, bumps, grid and budgets are
  release 2.0's. The partition ``mdaq_lane`` has two more pins at the
  centre of its north edge (``evt_proto[1]``, ``rel_busy``), which the top
  connects; its pin table is ``flow/lane/pin_order.tcl``.
* Behaviour at the ports (interface 3.2, 6 to 10): a return beat's first
  beat reaches ``exlS_`` 7 cycles after it whatever the older loads' shares
  of the lane; ``STATUS.busy`` stays 1 until the last beat is taken on
  ``exlS_`` and the last row sent on ``drn_``; ``CNT_PROTO`` counts every
  dropped beat; a null load of code 3 with ``sew`` below ``eew`` sends
  ``sew``-bit zero elements; an AHB transfer is taken from the first
  ``clk_fab`` cycle after ``rst_fab_n`` rises, with wait states until the
  fabric registers leave reset.
* Memory's drain-credit contract has a bound: at most 65,535 credits of a
  lane granted and not yet used by a row (interface 8); the lane's count is
  16 bits.
* The top's partition trunk has 24 buffers (18 before): pieces of at most
  75 um between two of them. Its latency to the partitions' clock pins is
  about what it was (table below).
* Timing views, netlists, SPEF and GDS are new at both levels. Insertion
  delay (mean of early and late arrival on extracted parasitics, the final
  stage's reports of the release build R3.0), in ps:

  =============================================  =====  =====  =====
  clock path                                     SS     TT     FF
  =============================================  =====  =====  =====
  ``clk_core`` to the top's strip registers      453.8  334.4  266.5
  ``clk_core`` to the partitions' clock pins     257.4  196.8  162.5
  inside ``mdaq_lane``, pin to its registers     208.0  154.0  123.8
  ``clk_fab`` to its 122 registers               100.2  73.2   57.7
  =============================================  =====  =====  =====

* Both levels are signed off (``mdaq_lane_r3``, ``mdaq_top_r3``: SIGNOFF
  PASS); the top's setup +19.0 ps at SS and hold +7.4 ps at FF, and every
  clock-network pin of the top under 60 ps of slew at SS (49.2 ps);
  ``runs/release_3_0.rst``.

What changed in release 2.1
===========================

Release 2.1 is release 2.0's RTL implemented again for power
(``runs/release_2_1.rst``; plan section 16). Its top was not signed off
(its own power goal stayed open), so the hand-off stayed release 2.0
until release 3.0. For integration:

* Ports, pins, pin order, outline, bumps, grid pitch, budgets, protocols
  and registers are those of release 2.0: the RTL is the same, and the
  floorplan scripts are unchanged.
* Insertion delay (mean of early and late arrival on extracted
  parasitics, the final stage's reports of the release build R2.1), in
  ps:

  =============================================  =====  =====  =====
  clock path                                     SS     TT     FF
  =============================================  =====  =====  =====
  ``clk_core`` to the top's strip registers      418.1  313.1  253.4
  ``clk_core`` to the partitions' clock pins     210.7  163.2  136.2
  inside ``mdaq_lane``, pin to its registers     215.4  161.1  130.5
  ``clk_fab`` to its 105 registers               96.1   71.2   57.2
  =============================================  =====  =====  =====

  The lane's registers now spread 33 ps at SS (193.2 to 226.1 ps; 22 ps
  in release 2.0): its tree has no root buffer behind the gated branches
  and a skew limit of 30 ps. The strip's registers sit 8 ps before the
  partitions' (28 ps in release 2.0).
* The lane's timing views are new: its clock-pin power falls with the
  tree (the Liberty's internal power of ``clk_core``), and the setup and
  hold arcs of its inputs move by up to 20 ps (``exl0_ready`` at SS: setup
  63.4 against 39.4 ps, hold at FF 85.7 against 102.7 ps).
* The top's hold pads are mostly ``HB1xp67`` to ``HB4xp67`` delay cells
  (LVT), buffers at the return inputs and the inputs into the partitions
  whose windows bind.

What changed in release 2.0
===========================

Release 2.0 is release 1.3's RTL implemented again from synthesis at both
levels (``runs/release_2_0.rst``; plan section 15). For integration:

* Ports, pins, pin order, outline, bumps, grid pitch, budgets, protocols
  and registers are those of release 1.3; ``make handoff-pins`` in the
  release run R2.0 kept both levels' pin orders. The one RTL change
  (``eco/r2/rtl.patch``, a clock-gate enable on ECO 1's second release
  stage) changes no value in any cycle.
* Insertion delay (mean of early and late arrival on extracted
  parasitics, the final stage's reports of R2.0), in ps:

  =============================================  =====  =====  =====
  clock path                                     SS     TT     FF
  =============================================  =====  =====  =====
  ``clk_core`` to the top's strip registers      400.1  301.3  245.8
  ``clk_core`` to the partitions' clock pins     210.9  163.2  136.2
  inside ``mdaq_lane``, pin to its registers     216.9  163.8  134.1
  ``clk_fab`` to its 105 registers               91.1   67.0   53.2
  =============================================  =====  =====  =====

  The strip's registers are reached 38 ps earlier at SS than in release
  1.3 (437.6 ps), and sit 28 ps before the partitions' registers (release
  1.3: 19 ps after); the lane's own tree is 13 ps longer (203.9 ps). The
  chip's clock driver into ``clk_core`` still sees one buffer input.
* The lane's timing views (``mdaq_lane_SS.lib`` and the others) and the
  top's are new; arcs and their values differ from release 1.3's.
* ``make views`` builds release 2.0's hand-off views (``build/lane_r2``,
  ``build/top_r2``); ``make handoff-release`` adds the pin orders and the
  power, memory-enable and IR excerpts. On the release run's build (the
  clean checkout of 6a06b3b after ``make signoff``, 2026-12-26 10:53 to
  10:54 UTC) it wrote and checked 11 views a level; the top's GDS holds
  ``mdaq_lane`` placed 8 times. Listings: ``runs/handoff/views_mdaq_lane.txt``
  and ``runs/handoff/views_mdaq_top.txt`` (the checkout shows as dirty
  there because the run had written its records under ``runs/``).

What changed in release 1.3
===========================

Release 1.3 is release 1.2 with a functional ECO of the top made on its
routed database (ECO 2, ``eco/eco2/``, record
``runs/eco2_decision_queue.rst``; the lane is release 1.2's, ECO 1): the
command pipeline no longer waits behind a held decision, so every command
taken on ``cmd_`` has its release decision registered 3 cycles later
(limit 4; release 1.2 measured up to 849 cycles behind a held command).

* What is seen at the ports: ``cmd_ready`` now falls ahead of time
  instead of after the fact. It is 0 in a cycle unless the DAQ has room
  for every command that can still be taken before it decides them: five
  places for decided commands waiting to issue, and free range-table
  entries (counted two cycles before) for every legal command in flight
  (interface 3 and 4). So ``cmd_ready`` falls for a cycle for each cycle in
  which the oldest decided command does not leave for issue while commands
  arrive one a cycle (a hazard, or no room for issue), stays 0 while five
  decided commands wait, and may fall with 28 or more table entries in use
  although the table is not full; with no hazard, room for issue and free
  table entries it stays 1 and one command a cycle is taken. It still
  comes from a flop, does not depend on ``cmd_valid`` or ``cmd_data``, is
  0 in reset and from the cycle after ``CTRL.cmd_enable`` becomes 0 in the
  core domain, and a command once taken is never refused later. The address
  processor must offer a command until ``cmd_ready`` is 1, as before.
* ``STATUS.held`` and ``CNT_HOLD`` now count a decided command waiting on a
  hazard in the decision queue (interface 9); ``STATUS.table_full`` is
  still all 32 entries in use.
* Nothing else at the ports changes: no port, pin, pin order, outline,
  budget, protocol or other register (sign-off's ``frozen`` check of
  ``mdaq_top_eco2``: pins, pin order and outline kept; no cell of release
  1.2's top that stays has moved). ``ld_rate``, ``st_rate``,
  ``vload256_cycles`` and the return latency are unchanged (README).
* Inside the top, ECO 2 also changed the clock trunk's branch to the
  strip's own tree (126 um of wire, long on purpose to delay that branch):
  a repeater halfway along it, and its delay buffer taken out with its far
  buffer made a BUFx8, so that its slew stays within the project's 60 ps
  with the ECO's wires beside it; the stage's timer puts the arrival at the
  strip's tree 1.0 ps later than before the edit at SS
  (``runs/release_1_3.rst``). The chip's clock driver into ``clk_core``
  still sees one buffer input.
* ``make views`` builds the hand-off views of release 1.3 (``build/lane_eco1``
  and ``build/top_eco2``); ``make handoff-release`` adds the pin orders and
  the power, memory-enable and IR excerpts.

What changed in release 1.2
===========================

Release 1.2 is release 1.1 with one functional ECO made on its routed
database (ECO 1, ``eco/eco1/``, record ``runs/eco1_store_release.rst``):
each lane partition now counts a store row's release (``rel_rows_sdq``)
and a store's completion (``rel_desc_sdq``) at the ``clk_core`` edge that
puts the row on ``drn_``, where release 1.1 counted them one edge before
(interface 12; decision 3 of interface 13).

* Ports, pins, pin order and outline of both levels are unchanged
  (sign-off's ``frozen`` check of ``mdaq_lane_eco1`` and ``mdaq_top_eco1``).
  The partition's abstract has the same pins; only its obstructions on M1
  to M5 around the 14 new cells and 4 hold buffers differ. The top's own
  netlist and DEF are those of release 1.1, byte for byte; its GDS holds
  the new partition layout.
* What is seen at the ports: a store's completion reaches the top one
  ``clk_core`` cycle later than in release 1.1, and with it the store
  queue's rows return to the top's credit pools one cycle later. A load
  held on an overlapping store therefore sends its request on ``req_`` one
  cycle later after that store's last row on ``drn_`` than before; the
  order that memory relies on (a row sent on ``drn_`` is visible to every
  read requested on ``req_`` after it, interface 8) now holds by the
  lane's construction, whatever the latency of the top's release path. No
  protocol, register or budget changes: ``st_rate`` 1.000, ``ld_rate``
  2.000, ``vload256_cycles`` 16 and the return latency (7 cycles at the
  top) are as in release 1.1 (``make eco1-bench``).
* Timing views: the partition's Liberty models differ from release 1.1's by
  fractions of a ps; the top closes with the same figures (section 2 and
  the README).
* ``make views`` builds the hand-off views of release 1.2 from the ECO's
  layouts (``build/lane_eco1``, ``build/top_eco1``; the table of section 1
  names the release's stages, whose ECO counterparts are ``lane-eco1``,
  ``lane-eco1-views``, ``top-eco1`` and ``top-eco1-views`` in
  ``mk/eco1.mk``). Release 1.1's views are still built by ``make
  lane-views top-views``.

0. Runs cited
=============

Every figure below names one of these runs.

=========  ==========================================================================================
run        what was run, on which files
=========  ==========================================================================================
R3.0       Release 3.0: ``make signoff THREADS=8`` on a clean checkout of commit 6e49bf5 with an
           empty ``build/``, 2026-12-27 from 09:18, the top's sign-off run again on commit 9ab9091
           over the same build (``runs/release_3_0.rst``), then ``make views`` and ``make
           handoff-release`` on that build (``runs/handoff/``)
R3.0-a     Release 3.0's first release run: ``make signoff THREADS=8`` on a clean checkout of
           commit b1b2318, 2026-12-27 from 03:36 (``runs/release_3_0.rst``)
R1.3       Release 1.3: ``make signoff THREADS=8 TOP_ECO2_THREADS=8`` on a clean checkout of commit
           cb537c8 with an empty ``build/``, 2026-12-26 from 01:14 (``runs/release_1_3.rst``):
           release 1.2's lane (``build/lane_eco1``) and ECO 2's top (``build/top_eco2``)
R1.2       Release 1.2: ``make signoff THREADS=8`` on a clean checkout of commit 5ee0ade with an
           empty ``build/``, 2026-12-25 from 13:05 (``runs/release_1_2.rst``): the ECO's
           layouts (``build/lane_eco1``, ``build/top_eco1``) and their sign-off runs
R1.1       Release 1.1: ``make signoff THREADS=8`` on a clean checkout of commit bbac704 with an
           empty ``build/``, 2026-12-25 from 05:53 (``runs/release_1_1.rst``)
R1.1-FLOW  the final stage of the top in R1.1's build (``flow/top/final_corner.tcl``, one
           session a corner; ``build/top/reports/6_final_CORNER.clocks`` and
           ``build/top/lane_latency.txt``)
L-SO       ``signoff run signoff/mdaq_lane.toml --record``, 2026-12-24 17:04, commit fdd5dad:
           SIGNOFF PASS
T-SO       ``signoff run signoff/mdaq_top.toml --record``, 2026-12-24 20:40, commit 4fe2919:
           SIGNOFF OPEN (every check passes but the ``ld_rate`` goal, section 10)
T-FLOW     ``make top``, final stage of the top (``flow/top/final_corner.tcl``, one session a
           corner; ``build/top/reports/6_final_CORNER.clocks`` and ``build/top/lane_latency.txt``),
           build of commit 4fe2919, 2026-12-24 20:49
T-VIEWS    ``make top-views`` on that build, 2026-12-24 20:50
HO         ``make handoff-views handoff-pins handoff-power handoff-mem handoff-ir
           handoff-test`` (``mk/handoff.mk``), 2026-12-24 22:33 to 22:50, run on kept copies
           of the builds and sign-off outputs of L-SO and T-SO, not on a release rebuild;
           checkouts at 4aa67c4 and 5168591 with the hand-off files not yet committed
           ("-dirty" in each excerpt's header). Excerpts, each naming its run, inputs and
           script: ``runs/handoff/``
=========  ==========================================================================================

1. Views
========

``make views`` builds the hand-off views of both levels: the flows' own
targets ``lane-views`` and ``top-views`` (``mk/lane.mk``, ``mk/top.mk``),
then ``handoff-views`` (``mk/handoff.mk``), which collects and completes
them under ``build/handoff/mdaq_lane/`` and ``build/handoff/mdaq_top/``
and writes ``MANIFEST.txt`` there (file, size, MD5, what was checked:
each Liberty names its cell, the LEF its macro and size, the netlist its
module, each SPEF its design, each SDC a clock). Views are built, never
committed; the listings of release 2.0's build (``make views``,
2026-12-26 10:53 UTC) are ``runs/handoff/views_mdaq_lane.txt`` and
``runs/handoff/views_mdaq_top.txt``; earlier releases' listings are in the
history of those files.

.. list-table::
   :header-rows: 1

   * - file (under ``build/handoff/``)
     - corner, mode
     - written by
     - rests on the SRAM's typical view
   * - ``mdaq_lane/mdaq_lane.gds``
     - --
     - ``lane-final`` (``flow/lane/final.tcl``), copied
     - no (macro cell empty, 1.1)
   * - ``mdaq_lane/mdaq_lane.lef``
     - --
     - ``lane-views`` (``flow/lane/views.tcl``)
     - no
   * - ``mdaq_lane/mdaq_lane_C.lib``
     - SS, TT, FF
     - ``lane-views``, one session a corner, func
     - yes (1.2)
   * - ``mdaq_lane/mdaq_lane.v``
     - --
     - ``lane-final``, copied
     - no
   * - ``mdaq_lane/mdaq_lane_C.spef``
     - SS, TT, FF
     - ``handoff-views-lane`` (``scripts/handoff_views.tcl``), one session a corner
     - no
   * - ``mdaq_lane/mdaq_lane_M.sdc``
     - func, shift
     - ``handoff-views-lane`` (``scripts/handoff_views.tcl``), one session a mode
     - no
   * - ``mdaq_top/mdaq_top.gds``
     - --
     - ``top-final`` (``flow/top/final.tcl``, the lane's GDS merged), copied
     - no (macro cell empty, 1.1)
   * - ``mdaq_top/mdaq_top.lef``
     - --
     - ``top-views`` (``flow/top/views_model.tcl``)
     - no
   * - ``mdaq_top/mdaq_top_C.lib``
     - SS, TT, FF
     - ``top-views`` (``views_model.tcl``), one session a corner, func
     - yes, through the lane's model (1.2)
   * - ``mdaq_top/mdaq_top.v``
     - --
     - ``top-final``, copied
     - no
   * - ``mdaq_top/mdaq_top_C.spef``
     - SS, TT, FF
     - ``top-final`` (``flow/top/final_corner.tcl``), copied
     - no
   * - ``mdaq_top/mdaq_top_M.sdc``
     - func, shift
     - ``top-views`` (``flow/top/views.tcl``)
     - no
   * - ``mdaq_top/mdaq_top.bumps.txt``
     - --
     - ``top-grid-ir`` (``flow/top/bumps.tcl``: ``build/top/bumps.txt``), copied
     - no

C is SS, TT or FF; M is func or shift.

* Liberty: a timing model of each level at one corner a session, written
  from the mode's constraints without their ``set_driving_cell`` lines
  (``func_no_driver_C.sdc``, written beside the view), with propagated
  clocks on the final layout and its extracted parasitics. The top's
  models read the lane's model of the same corner.
* SDC: the committed constraints of the mode (``constraints/LEVEL/M.sdc``)
  read on the final layout with the clock tree built, and written back with
  ``write_sdc``; the port budgets count from the registers' mean clock
  arrival, which the written file holds as numbers. The committed files
  stay the source.
* SPEF: the platform has one extraction rules file (one process corner),
  so the three files of a level carry the same parasitics; each is written
  by its corner's session. The lane flow itself writes one SPEF
  (``build/lane/6_final.spef``); ``handoff-views-lane`` extracts one a
  corner from ``build/lane/6_final.odb``.
* Pin orders (section 8) and the power and IR reports (section 9) have
  their own targets: ``make handoff-pins``, ``handoff-power``,
  ``handoff-mem`` and ``handoff-ir``; ``make handoff`` runs all.

1.1 The macro's layout
----------------------

The kit has no layout of ``fakeregfile_128x64``. Both GDS files hold it as
an empty cell, placed 6 times in each lane; the integrator merges the
macro's layout from its own source. The top's GDS holds the partition's
layout: ``mdaq_lane`` placed 8 times, with 300,054 shapes and 462,089
cell instances, 70.848 x 141.480 um (``handoff-views-top``'s GDS check,
run HO on the GDS of T-VIEWS).

1.2 Figures on the typical-only SRAM view
-----------------------------------------

The kit gives ``fakeregfile_128x64`` one Liberty view, typical, and no
power data. At every corner the macro's arcs come from that view, with
10% derates on its delays and checks (``constraints/mdaq_lane/func.sdc``).
So these rest on it: the lane's SS and FF Liberty models and the top's
(whose lane arcs come from them), every lane setup and hold slack through
a macro at SS and FF (L-SO), and the lane's clock insertion delay (the
macro clock pins' load, section 2). No power figure uses a macro power
model: the macros count 1.8 mW each at full access, the requirements'
estimate (section 9).

2. Clocks
=========

=============  ====================  =====  ==================  ============================================
clock (port)   ``func``              shift  enters at           reaches
=============  ====================  =====  ==================  ============================================
``clk_core``   0.7407 ns (1.35 GHz)  10 ns  north edge, centre  the strip's core logic and every partition
``clk_fab``    2.5 ns (400 MHz),     10 ns  west edge, strip    ``mdaq_ahb_regs``, ``mdaq_cdc``, its reset
               asynchronous                                     synchronizer
=============  ====================  =====  ==================  ============================================

Insertion delay, from the port to the registers' clock pins (mean of
early and late arrival, extracted parasitics), in ps:

=============================================  =====  =====  =====  =========
clock path                                     SS     TT     FF     run
=============================================  =====  =====  =====  =========
``clk_core`` to the top's strip registers      432.4  325.5  264.5  R1.1-FLOW
``clk_core`` to the partitions' clock pins     216.0  166.2  137.8  R1.1-FLOW
inside ``mdaq_lane``, pin to its registers     203.9  153.2  125.0  R1.1-FLOW
``clk_fab`` to its 105 registers               82.4   60.9   48.8   R1.1-FLOW
=============================================  =====  =====  =====  =========

``clk_core`` drives one buffer next to its pin (the pin stage,
``runs/top_clock_pin_stage.rst``); the port sees that buffer's input and a
few um of wire. At SS the 8 partitions' clock pins are reached between
211.3 and 223.8 ps, the strip's 9,067 registers between 419.5 and 446.0
ps, and inside a lane its 7,502 clock pins (flops and macros) between
198.3 and 212.5 ps after its own pin (R1.1-FLOW). The flow reads the
lane's constraints without drivers, as the timing models are written
(``flow/top/lane_latency.tcl``).

The top's trunk is balanced to the partitions' insertion delay: the
strip's registers sit 12.5 ps (SS), 6.1 ps (TT) and 1.7 ps (FF) after the
partitions' registers (R1.1-FLOW). Worst clock slew at a clock pin of a
register or clock gate: 50.0 ps at SS, 37.2 ps at TT, 32.9 ps at FF
(R1.1-FLOW); at any pin of the clock network, ``make measure-clock-slew``
in R1.1 gives the figures of ``README.md``. Skew at the registers
(sign-off's clock check, R1.1): lane 13.0 ps, top 26.2 ps. The same
insertion holds in shift. The chip supplies ``clk_core`` with no phase relation to
``clk_fab``.

3. Resets
=========

``rst_core_n`` and ``rst_fab_n`` are active low, asserted asynchronously,
released through a two-flop synchronizer in their own domain (interface
10; plan 6.3). Either may be asserted alone; the other domain runs on.

==============  ===========================  ========  ======================
reset           minimum assertion            time      in the other clock
==============  ===========================  ========  ======================
``rst_core_n``  32 ``clk_core`` cycles       23.7 ns   9 ``clk_fab`` cycles
``rst_fab_n``   8 ``clk_fab`` cycles         20 ns     27 ``clk_core`` cycles
==============  ===========================  ========  ======================

At other clock frequencies a reset lasts at least both of its cycle
counts. Each length covers the synchronizer, the reset pipeline to the
farthest lane, the clearing of every register behind a clock gate, the
crossing handshake and the memory ports' 16-cycle reset protocol
(interface 10; the budget of each is in plan 6.3). While the core is in
reset, ``cmd_ready``, ``exs_ready`` and ``req_valid`` are 0, no credit is
granted, ``rcrd_rst`` and every ``drn_rst`` are 1, and AHB accesses to
core registers get ERROR (``FAB_STATUS.core_in_reset``, interface 9).
Every core-domain port is in its reset state within 6 ``clk_core`` cycles
of ``rst_core_n`` falling. The first cycle after the core reset ends
accepts a command. An AHB transfer is taken from the first ``clk_fab``
cycle after ``rst_fab_n`` rises (the master is reset by the same pin);
until the fabric registers have left reset, at the third edge after the
pin rises, it gets wait states, then completes as usual (interface 10). A
partition's ``rst_core_n`` is internal: it is synchronous to
``clk_core``, from the top's reset pipeline.

4. Port budgets
===============

Every port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load,
uncertainty 22 ps (setup) and 8 ps (hold), 5% derates. The share is the
external delay as part of the period of the port's clock, counted from the
registers' mean clock arrival; the rest is the block's (plan 11.1). The
chip's wiring to each port keeps within the share outside.

=================================  =====  ==============  ===========
``mdaq_top`` ports                 edge   share outside   left inside
=================================  =====  ==============  ===========
``ret0_*``, ``ret1_*`` inputs      north  65%             259 ps
``rcrd_*`` outputs                 north  65%             259 ps
``req_*``, ``drn_*``               north  50%             370 ps
``cmd_*``                          west   45%             407 ps
``exl0_*``, ``exl1_*``, ``exs_*``  south  40%             444 ps
``ahb_*`` (``clk_fab``)            west   50%             1.25 ns
``scan_*`` in ``func``             both   50%             370 ps
every port in ``shift``            --     50% of 10 ns    5 ns
=================================  =====  ==============  ===========

The partitions' budgets derive from the top's: each north and south port
of ``mdaq_lane`` gets the top's share plus the part of the path that lies
in the top (plan 11.2; ``constraints/mdaq_lane/func.sdc``):

=========================================  =======  =========================================
``mdaq_lane`` ports                        outside  derivation
=========================================  =======  =========================================
``ret*`` inputs                            30%      the top registers the returns in the strip
                                                    (65% outside the top, then a full cycle);
                                                    30% for the strip's flop and wire
``drn_*``                                  60%      top 50% + 10% strip to the north edge
``exl*_ready``, ``exs_*`` inputs           48%      top 40% + 8%: south band and the derates
                                                    of two clock paths with no common part
``exl*`` outputs, ``exs_ready``            45%      top 40% + 5%: south band buffers
``alc_*``, ``rel_*``, ``evt_*``,           30%      from and to the top's pipeline flops over
``rst_core_n``, ``cfg_lane``                        the lane
``scan_*``                                 50%      none: the ports lie over the lane
=========================================  =======  =========================================

Hold: each lane input holds 2% of the period (14.8 ps) after the mean
clock arrival. Slack at the worst end: lane setup +41.6 ps (SS), hold
+9.3 ps (FF); top setup +5.2 ps (SS), hold +5.7 ps (FF), with the lane's
Liberty models; flat timing across both netlists gives the top's figures
(R1.1).

The outputs' margins that sign-off reports are larger than the budgets'
rule gives. Its timer takes an output delay's reference register at the
late end of that register's clock window for setup and at the early end
for hold, about 34 ps (SS) beyond the mean arrival on each side; the
flow's timer takes the opposite ends. At ``drn_data[912]``,
``rcrd_cnt1[5]`` and ``scan_out[43]`` sign-off reads +192.2, +88.0 and
+182.7 ps of setup at SS, the flow's final report +129.3, +37.8 and
+119.5 ps; the top's outputs are to be read with the flow's figures
(``runs/top_output_reference.rst``, R1.2's top). The inputs agree between
the two.

5. Memory-side protocols and ordering
=====================================

The memory side keeps the contracts of interface 5 (requests), 6 (load
returns and credits) and 8 (store drain); the ordering of commands, the
range check and the one-cycle visibility of a store to the next command's
check are interface 4. In short, and binding only as worded there:

* ``req_``: one two-word request per legal operation, in issue order;
  word 1 carries the run's allocation count modulo 256 (``count``, bits 13
  and 6:0) (interface 5).
* ``ret0_``, ``ret1_``: no ready; memory sends exactly one beat per used
  row of each lane, in any order. ``rcrd_cnt0`` and ``rcrd_cnt1`` grant
  credits, 128 per stream in the first cycle after ``rcrd_rst`` falls
  (interface 6). Credits are counted in allocation order since
  ``rcrd_rst`` fell, not per row index: a request whose rows start at
  allocation count ``c`` (counted since ``rcrd_rst`` fell, as the credits
  are) with ``R`` rows may return its row ``k`` only once (credits
  received) > ``c + k``, that is once (credits received - (``count`` +
  ``k``)) mod 256 lies in 1 to 128; memory returns a request's rows only
  once all of them pass. Both counts restart at 0 when ``rcrd_rst`` falls.
  A memory that counts credits per row index sends a younger load's beat
  for row index ``r`` on the credit granted for the older owner of ``r``,
  and the lane takes it as the older owner's data (interface 4, 6).
* A load's request can arrive with up to 96 of its rows not yet credited
  (they are still held by older loads); memory keeps it, up to 16 requests
  per stream, and may run its latency meanwhile (interface 6).
* ``drn_``: one credit a row, at most 65,535 credits of a lane granted and
  not yet used; a row sent on ``drn_`` is visible to every read requested on
  ``req_`` after it (interface 8).
* Reset levels: ``rcrd_rst`` is 1 from the third ``clk_core`` edge after
  ``rst_core_n`` falls until the core's reset ends; ``drn_rst`` of a lane
  is 1 while that lane is in reset. Memory drops its state for this core
  within 16 cycles of the level rising and grants drain credits again only
  after ``drn_rst`` falls (interface 6, 8, 10).
* Round trip: a load's request may leave before older loads have released
  its rows, so memory's latency overlaps the wait for them. The bench's
  memory answers in 20 to 100 cycles; its workload (256-element loads on
  both streams and stores, back to back) runs at full rate with latencies
  drawn from 20 up to 100 cycles when memory sends the oldest due
  request's rows first. A longer round trip lowers the rate and
  breaks no protocol (interface 5).
* AHB-Lite: single words only (``ahb_hsize`` = 2); other sizes get ERROR
  (interface 9).

6. Bumps and power grid
=======================

* Bumps: a 50 um array over the whole outline, VDD and VSS alternating in
  both directions, 12 columns by 4 rows (48 bumps, 24 a rail; one bump a
  rail per 5,000 um2); the first VDD bump at (27.319, 13.830) um from the
  die origin, a 16 um pad assumed (``flow/top/config.tcl``). The bump map
  is ``build/handoff/mdaq_top/mdaq_top.bumps.txt`` (net, x, y a line). The
  chip's bump array keeps this pitch, origin and assignment.
* Supply pins of ``mdaq_top``: ``VDD`` and ``VSS`` on M9 (240 shapes each,
  under the bump sites), M8 (70 and 68 shapes) and M7 (287 and 285
  shapes) (``runs/handoff/mdaq_top.pins``, header; run HO on the final DEF
  of T-SO's build).
* Top mesh: M9 vertical and M8 horizontal straps, 1.6 um wide, VDD and VSS
  pairs at a 5.2 um pitch (1.0 um apart); M7 straps 0.544 um at 4.32 um;
  the strip's own M6 (0.288 um at 4.32 um) and M5 (0.12 um at 2.16 um);
  M1 and M2 rails at 0.54 um (``flow/top/config.tcl``, ``flow/top/pdn.tcl``).
* Partition: M1 and M2 rails, M5 straps (0.12 um at 2.7 um), M6 straps
  (0.288 um at 2.7 um); supply pins on M6, 156 shapes a rail, and the M1
  and M2 rail ends at the west and east edges, 130 (VDD) and 132 (VSS) a
  layer (``runs/handoff/mdaq_lane.pins``, header; ``flow/lane/pdn.tcl``).
  The top feeds the M6 pins through M7.
* Supply: 0.63 V at SS (the limits' reference); sign-off's IR solve uses
  0.7 V (TT).

7. Scan and test modes
======================

=====  =============  ===========  ================  =====================================
mode   ``scan_mode``  ``scan_en``  clocks            constraints (each level)
=====  =============  ===========  ================  =====================================
func   0              0            section 2         ``constraints/LEVEL/func.sdc``
shift  1              1            both ports 10 ns  ``constraints/LEVEL/shift.sdc``
=====  =============  ===========  ================  =====================================

* Chains (interface 11; plan 8): 8 per lane on ``clk_core``, ports
  ``scan_in[8*L +: 8]`` and ``scan_out[8*L +: 8]`` on the north edge over
  partition L; 4 on ``clk_core`` and 1 on ``clk_fab`` in the top, ports
  ``scan_in[64 +: 5]`` and ``scan_out[64 +: 5]`` on the west edge with
  ``scan_en`` and ``scan_mode``. 69 chains.
* Lengths (plan 8, from the scan flushes of R1.2): 937 flops in each lane
  chain but chain 4, which holds the 7 flops that ECO 1 added beside their
  source registers (944; 7,503 a lane); 2,265 or 2,266 in each of the top's ``clk_core``
  chains and 99 in its ``clk_fab`` chain (9,162 flops).
* ``scan_mode`` = 1 forces every functional clock gate open, takes the
  reset synchronizers out and holds the macro enables low. The macros and
  the synchronizer stages are not in the chains.
* Shift timing: setup +4.52 ns (lane) and +4.44 ns (top) at SS (R1.2, as R1.1). In ``func`` each ``scan_out`` carries the last flop of its chain,
  timed at 50% of the ``clk_core`` period.

8. Pin orders
=============

``make handoff-pins`` writes a pin-order file of each level from its final
DEF (``scripts/pin_order.py``): one line a signal pin with its direction,
edge, layer, order on the edge (from the west on the north and south
edges, from the north on the west edge) and offset in um; the top's file
also names the lane and partition pin each lane port lines up with. The
files of run HO are ``runs/handoff/mdaq_lane.pins`` (942 pins: north 534
on M3 and M5, south 408 on M3 and M5) and ``runs/handoff/mdaq_top.pins``
(7,143 pins: north 3,621 on M3, M5, M7; south 3,264 on M3, M5; west 258 on
M4, M6).

The same target checks the order against the floorplan scripts, not
against the DEF: the lane's pins against the partition's table
(``flow/lane/pin_order.tcl``, edge, layer and offset of every pin, within
1 nm); the top's lane ports against that table at each partition's
origin, so each lane's bus lies in line with its partition on the north
and south edges; the other top ports against the lists and rules of
``flow/top/pins.tcl``. Run HO: both orders kept; 6,800 lane ports in line
with the 8 partitions (``runs/handoff/pin_check.txt``). The check was seen
to fail on swapped pins, moved pins and a wrong layer, both on DEFs
written from the table and on copies of the final DEFs
(``tests/scripts/test_pin_order.sh``, inputs written by
``tests/cases/pins/edit_def.py``; ``make handoff-test``).

``req_`` is centred on the request path's region at 0.34 of the die width
(plan, section on the top's floorplan): 55 of the 67 request ports lie
east of the west third, up to 218.96 um against 208.46 um (run HO).

9. Power and IR
===============

Power at TT from the routed layouts of R1.2 (the ECO's) with each level's
gate-level activity of the benches' idle, partial-load (one load stream at
a quarter of its rate, no stores) and workload runs
(``scripts/power_run.tcl``, ``make handoff-eco1`` (the target's name in release 1.2) on R1.2's build,
2026-12-25 15:09; ``runs/handoff/power.txt``), in mW:

=======================  ========  ======  =========  ======  ==========  ============
level                    run       clock   registers  logic   std. cells  of full load
=======================  ========  ======  =========  ======  ==========  ============
``mdaq_lane``            idle      0.168   0.082      0.048   0.299       1.53%
``mdaq_lane``            partial   1.268   0.822      0.423   2.513       12.86%
``mdaq_lane``            workload  7.293   7.566      4.689   19.547      100%
``mdaq_top``, own cells  idle      1.977   0.362      0.129   2.468       8.20%
``mdaq_top``, own cells  partial   4.012   1.915      1.277   7.204       23.95%
``mdaq_top``, own cells  workload  7.577   8.897      13.607  30.082      100%
top + 8 lanes            idle      3.323   1.021      0.511   4.856       2.60%
top + 8 lanes            partial   14.154  8.492      4.663   27.310      14.65%
top + 8 lanes            workload  65.923  69.421     51.116  186.458     100%
=======================  ========  ======  =========  ======  ==========  ============

Clock is report_power's clock-network group (tree buffers, inverters and
clock gates); registers are the flops, their clock pins included; logic
is the combinational cells. The limits, at most 15% in idle and 35% in
partial load, are met at each level and for the whole design
(``scripts/power_ratio.py``). The same ratios came out of ``make
measure-power`` in R1.2. Against R1.1 the lane's idle power rose from
0.284 to 0.299 mW: the 7 flops that ECO 1 adds are on the free-running
clock, as the registers they copy.

Macros: the macro's Liberty has no power data, so the report's macro row
reads 0. At full access each macro counts 1.8 mW, the requirements'
estimate: 10.8 mW a lane, 86.4 mW for the 48 macros (272.9 mW for the
whole design at full load with the standard cells above). Sign-off's full
load of the whole design is 266.3 mW at TT with its own activity and that
estimate (R1.2).

Memory enables per macro and run (``scripts/mem_enables.py`` on the RTL
benches' VCDs of the patched sources, R1.2; ``runs/handoff/mem_enables.txt``): in idle no
macro is enabled in any cycle (0 of 6 in the lane bench, 0 of 48 in the
top bench); in partial load only the active stream's macros, LDQ0's (2 a
lane, 16 in the top), are enabled, in 41.85% (lane) and 35.23% (top) of
their cycles, and LDQ1's and SDQ's in none; in the workload run every
macro is enabled in every cycle of the measured window. Both limits are
met.

Static IR at 1.25 times full-load power, each rail (sign-off's solve at
full load, scaled; static drop is linear in current), percent of 0.63 V
(``scripts/ir_scaled.py`` on the sign-off reports of R1.3;
``runs/handoff/ir.txt``):

=========  ====  =============  ============  ===============  ===========================
level      rail  at full load   at 1.25 x     of 0.63 V        limit at 1.25 x
=========  ====  =============  ============  ===============  ===========================
lane       VDD   1.875 mV       2.344 mV      0.372%           0.5% (plan 10: 0.4% x 1.25)
lane       VSS   1.660 mV       2.075 mV      0.329%           0.5%
top        VDD   3.810 mV       4.763 mV      0.756%           2.5% (2.0% x 1.25)
top        VSS   3.962 mV       4.953 mV      0.786%           2.5%
summed     VDD                  7.106 mV      1.128%           3%
summed     VSS                  7.027 mV      1.115%           3%
=========  ====  =============  ============  ===============  ===========================

The top's drop is solved from the 640 feed points of its 52 bumps as
built (``signoff/mdaq_top.bumps.toml``).

The worst pins (sign-off's IR check, R1.2): in the lane, VDD at a clock
buffer at (11.502, 68.85) um and VSS at one at (10.314, 137.7) um; in
the top, VDD at a clock buffer of the strip at (416.016, 175.23) um and
VSS at (269.46, 175.5) um. The lane figures are measured from its M6
supply pins, the top's from the bumps to the partitions' pins (plan 10).

Every IR figure counts the macros at 1.8 mW each: an estimate, so the
drops are estimates too. The drop maps of R1.3, both rails at 1.25 times
full load, are ``runs/handoff/mdaq_lane_ir.png`` and
``runs/handoff/mdaq_top_ir.png`` (``scripts/ir_map.py``, from sign-off's
per-pin voltages). In the top's map the partitions are grey: the top's
solve takes each partition as one instance, shown as a dot.

10. Open items
==============

Release 1.3 (commit cb537c8, ``runs/release_1_3.rst``; run R1.3) gives
SIGNOFF PASS for ``mdaq_lane_eco1`` and ``mdaq_top_eco2`` and every step of
``make signoff`` (28 of 28), the 4-cycle bound from a load command to its
release decision included (3 cycles for every load). Open after it:

* Thin timing margin of the top: +2.76 ps setup at SS, +2.87 ps hold at FF
  (R1.3); flat timing across the hierarchy gives +2.2 ps setup at SS and
  +2.9 ps hold at FF (``make measure-flat``, R1.3). Sign-off's worst setup
  ends are the return registers behind ``ret0_data`` (+2.76 ps at
  ``ret0_data[365]``; ``runs/timing_return_registers.rst``).
* ``cmd_ready`` may fall with 28 or more range-table entries in use
  although the table is not full (interface 3; review row Q3).
* The top's clock network reaches 59.63 ps of slew at SS at one trunk
  buffer's input (``clk_core_trunk_n2_82/A``), against the 60 ps that the
  project holds it to (R1.3); the chip's clock driver into ``clk_core``
  sees one buffer input.
* Macro power is the requirements' estimate (1.8 mW at full access); there
  is no power model of the macro, and its layout is an empty cell (1.1).
* Figures in the sections above name their runs. Those named L-SO, T-SO,
  T-VIEWS and HO come from the builds signed off before release 1.0 (the
  RTL before the load queues allocated ahead of the releases); the
  releases' own figures are in ``README.md``, ``runs/release_1_3.rst``,
  ``runs/release_1_2.rst``,
  ``runs/release_1_1.rst`` and ``runs/release_1_0.rst``, and the power, enable and IR excerpts in
  ``runs/handoff/`` name their run in their headers.
