=====================================
Madagascar-DAQ: integration notes
=====================================

These notes are for the chip integrator who places ``mdaq_top`` once for
each vector core. They say what is handed over, how the block connects,
how its power grid is fed, how scan is reached, and which assumptions the
chip must keep. The port and protocol contract is *Madagascar-DAQ: ports,
protocols, registers* (``doc/interface.rst``, "interface"). The design is
specified in *Madagascar-DAQ: specification, floorplan and clocking*
(``doc/plan.rst``, "plan"). Figures are at ``LANES`` = 8 unless stated.

When these notes were written, no view had been built. Every view below is
marked "not yet built", and every measured figure reads "not yet
measured".

.. contents::
   :local:

1. What is handed over
======================

* the routed partition ``mdaq_lane`` (placed ``LANES`` times) and the
  routed top ``mdaq_top``;
* GDS of both levels;
* LEF abstracts of both levels;
* Liberty timing models of both levels, one for each corner (slow,
  typical, fast);
* final netlists of both levels, with scan inserted;
* SPEF of both levels, one for each corner;
* SDC for each mode (``func``, ``shift``) at each level;
* pin orders of both levels;
* power reports (full load, idle, partial load) and static IR reports at
  both levels.

Every power and IR report counts the macros at 1.8 mW each at full access.
That figure is an estimate fixed by the requirements; the reports mark it
so (plan 4).

2. How the top connects
=======================

2.1 Ports by edge
-----------------

Lane L's ports lie in line with partition L. Widths are per lane where
marked. The budget is the external delay as a share of the period of the
port's clock (plan 11.1).

=====  ======================================================  ============  ===========
edge   ports                                                   where         budget
=====  ======================================================  ============  ===========
north  ``ret0_``, ``ret1_``: valid, slot (7), data (128) in,   over lane L   65%
       per lane
north  ``drn_``: valid, slot (7), data (128), mask (16),       over lane L   50%
       ``drn_rst`` out; ``drn_credit`` in; per lane
north  ``scan_in[8*L +: 8]``, ``scan_out[8*L +: 8]``           over lane L   50%
north  ``req_``: valid, data (64), last out; ready in          west third    50%
north  ``rcrd_cnt0`` (8), ``rcrd_cnt1`` (8), ``rcrd_rst`` out  centre        65%
north  ``clk_core``                                            centre        clock
south  ``exl0_``, ``exl1_``: valid, data (128), last out;      under lane L  40%
       ready in; per lane
south  ``exs_``: valid, data (128), mask (16) in; ready out;   under lane L  40%
       per lane
west   ``cmd_``: valid, data (128) in; ready out               strip         45%
west   ``ahb_*``: AHB-Lite slave, 32-bit                       strip         50% of
                                                                             ``clk_fab``
west   ``scan_in[LANES*8 +: 5]``, ``scan_out[LANES*8 +: 5]``,  strip         50%
       ``scan_en``, ``scan_mode``
west   ``clk_fab``, ``rst_core_n``, ``rst_fab_n``              strip         clock,
                                                                             async
=====  ======================================================  ============  ===========

Every port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load.
The chip's wiring to each port must keep its delay within the port's
budget. The load returns and their credits get 65% of the period, because
the memory crossbar's last arbiter registers neither. The block registers
each load-return port once, in the strip next to the port, before the
partition (return latency to the execution port: 7 cycles).

2.2 Clocks and resets
---------------------

* ``clk_core``: 1.35 GHz (0.7407 ns) in ``func``, 10 ns in ``shift``. It
  enters at the centre of the north edge. The top's tree is balanced to
  the partitions' insertion delay. Its insertion delay is in the top's
  Liberty model (``make views``: build/top/views/mdaq_top_CORNER.lib).
  Sign-off read the strip registers' mean clock arrival as 461 ps at SS
  (top sign-off of 2026-12-24, figure ``clock_latency_ns``).
* ``clk_fab``: 400 MHz (2.5 ns) in ``func``, asynchronous to ``clk_core``;
  10 ns in ``shift``. It enters on the west edge.
* ``rst_core_n`` and ``rst_fab_n``: active low. Either may be asserted
  alone, asynchronously. Each is released through a synchronizer inside
  the block. The minimum assertion is 32 ``clk_core`` cycles (23.7 ns) for
  ``rst_core_n`` and 8 ``clk_fab`` cycles (20 ns) for ``rst_fab_n``. The
  chip must hold each reset at least that long (interface 10; plan 6.3).
* While the core is in reset, AHB accesses to core registers get ERROR.
  ``FAB_STATUS.core_in_reset`` shows the state (interface 9).

2.3 Reset levels on the memory ports
------------------------------------

Memory is not reset with the core. The block drives two kinds of reset
level to it:

* ``rcrd_rst`` is 1 from the third rising edge of ``clk_core`` after
  ``rst_core_n`` falls, until the core's reset has ended. While it is 1,
  memory must drop this core's outstanding requests, return beats and
  return credit counts within 16 cycles, and send no return beat.
* ``drn_rst`` of lane L is 1 while that lane is in reset. While it is 1,
  memory must forget the drain credits it has granted to the lane within
  16 cycles. It grants new ones only after the level falls.

After reset, each lane's drain credit count is 0. In the first cycle after
``rcrd_rst`` falls, the block grants 128 return credits per stream
(interface 6, 8).

2.4 Memory's contracts
----------------------

The memory side must keep the contracts of interface sections 5, 6 and 8:

* Requests (interface 5): each legal operation sends one request of two
  words, in issue order. Memory computes each lane's row addresses from
  word 0. A load's rows are read after its request is taken. A row sent on
  ``drn_`` before the request was taken is visible to the read.
* Returns (interface 6): memory sends exactly one beat per used row of
  each lane, in any order, and only for rows it holds credits for. It
  returns rows of a request only after it has received credits for all of
  the request's rows. A beat for a row without an owner is dropped and
  counted in ``CNT_PROTO``.
* Drain (interface 8): memory applies a row's bytes under ``drn_mask`` at
  the address of the row's slot for the store that owns it. A row sent on
  ``drn_`` is visible to every read requested on ``req_`` after it. Each
  ``drn_credit`` pulse grants one row.

3. Power grid hook-up
=====================

* Bumps lie on a 50 um array over the whole outline, alternating VDD and
  VSS. The top's supply pins are on M9, under the bump sites. The chip's
  bump array must use the same 50 um pitch and origin as the block's M9
  supply pins, with VDD and VSS at the same sites.
* M9 (vertical) and M8 (horizontal) carry the top's grid. They feed down
  through M7 to the partitions' M6 supply pins (plan 10).
* The static IR limit is 3% per rail at 1.25 times full-load power. Inside
  the block this is divided into 2.0% in the top and 0.4% in each partition,
  2.4% at full-load power, measured from the bumps down. Drop above the
  bumps is the chip's.
* Full-load, idle and partial-load power: sign-off's full load 266.5 mW
  at TT (the top run with the partitions, 1.8 mW a macro estimated);
  standard cells of the whole design 182.6 mW at full load, idle 2.69% and
  partial 15.13% of it (``make measure-power``, 2026-12-24).

4. Scan
=======

* Chains: 8 per lane on ``clk_core``, 4 on ``clk_core`` and 1 on
  ``clk_fab`` in the top. That is 69 chains at ``LANES`` = 8, each with
  one ``scan_in`` and one ``scan_out`` bit (interface 11; plan 8).
* A lane's ports are on the north edge over its partition. The top's are
  on the west edge, and so are ``scan_en`` and ``scan_mode`` (planned).
* ``scan_mode`` = 1 forces every clock gate of the logic open, takes the
  reset synchronizers out and holds the macro enables low. ``scan_en``
  selects shift. Shift runs at 10 ns on both clock ports.
* The macros are not in the chains. The synchronizer stages are not scan
  flops.
* Chain lengths: not yet measured.
* In ``func``, with ``scan_en`` = 0, each ``scan_out`` carries the last
  flop of its chain. It is timed against 50% of the ``clk_core`` period.

5. Assumptions the chip must keep
=================================

* Memory round trip: the block sustains full rate while the time from a
  request to the release of its rows stays under about 110 ``clk_core``
  cycles. This is a planning figure. The bench's memory answers in 20 to
  100 cycles. A longer round trip lowers the load rate; it does not break
  the protocol (interface 5).
* Memory reset protocol: memory completes the drop of its state within
  16 cycles of ``rcrd_rst`` or ``drn_rst`` rising. The minimum reset
  lengths rely on this (section 2.3).
* Drain credits start at 0 after reset. Memory grants them again after
  ``drn_rst`` falls.
* Resets are held at least their minimum lengths (section 2.2).
* ``clk_fab`` is asynchronous to ``clk_core``. The block needs no phase
  relation between them.
* AHB accesses are single words (``ahb_hsize`` = 2). Other sizes get
  ERROR (interface 9).

6. Views and build targets
==========================

The repository's ``Makefile`` builds the views from a clean checkout.
``make views`` is its target for the hand-off views. When these notes were
written, the ``Makefile`` named that target but had no rule for it yet.
The top's flow fragment (``mk/top.mk``) was not yet in the repository.
``make lane-views`` (``mk/lane.mk``) writes the lane's LEF and its
Liberty at the slow, typical and fast corners to ``build/lane/views/``.
The ``Makefile`` lists GDS, LEF, Liberty, netlist, SPEF and SDC under
``make views``. The targets for pin orders and for the power and IR
reports were not yet named.

=========================================  ====================  ==============
view                                       target                status
=========================================  ====================  ==============
LEF abstract of ``mdaq_lane``              ``make lane-views``   not yet built
Liberty of ``mdaq_lane``, SS, TT and FF    ``make lane-views``   not yet built
LEF abstract of ``mdaq_top``               ``make views``        not yet built
Liberty of ``mdaq_top``, each corner       ``make views``        not yet built
GDS, both levels                           ``make views``        not yet built
final netlists, both levels                ``make views``        not yet built
SPEF, both levels, each corner             ``make views``        not yet built
SDC by mode, both levels                   ``make views``        not yet built
pin orders, both levels                    not yet named         not yet built
power reports (full, idle, partial)        not yet named         not yet built
static IR reports, both levels             not yet named         not yet built
=========================================  ====================  ==============
