=================================
Madagascar-DAQ: review table
=================================

This table follows each finding of the review of the architecture plan
(*Madagascar-DAQ: design review of the architecture plan*). That review
was one round, made by reading only, in three passes: ordinary operation
(O), limits, errors and mode changes (L), and budgets (B). For each
finding, the table gives the fix in this design and the test or run that
is to show it.

The figures in the "finding" column are the review's estimates by reading.
None of them comes from a run of this design. The benches, flow stages and
measurement scripts that these runs need are being built. So no row has a
result yet, and every status reads "open: not yet run". A row changes
status only when its run has been made in full, and the row then names
the run and its result.

Section numbers refer to *Madagascar-DAQ: specification, floorplan and
clocking* (``doc/plan.rst``, "spec") and *Madagascar-DAQ: ports,
protocols, registers* (``doc/interface.rst``, "interface"). Bench runs
are named by their plusargs: ``mdaq_tb +test=NAME`` or
``mdaq_lane_tb +test=NAME``.

.. contents::
   :local:

1. Findings of the architecture plan's review
=============================================

.. list-table::
   :header-rows: 1
   :widths: 6 26 26 28 14

   * - id
     - finding
     - fix in this design
     - test or run that shows it
     - status
   * - O1
     - The store path had no aligner. A lane's segment can start inside a
       row (for example at byte 8 for a 64-bit store with ``base`` mod 16
       = 8), so one ``exs_`` beat covers two rows. The store queue wrote
       one row per beat.
     - ``mdaq_st_align`` rotates each beat by the segment offset, keeps the
       spill in a carry register and writes each row once with the macro's
       byte mask (spec 3.2, 3.5).
     - ``mdaq_tb +test=random +seed=1`` and ``+seed=2``: misaligned stores
       of every ``eew``, each row on ``drn_`` checked by the reference
       model. ``mdaq_lane_tb +test=workload``.
     - open: not yet run
   * - O2
     - An element's lane depended on ``vl``, so element 13 sat in lane 0
       for ``vl`` = 256 and in lane 1 for ``vl`` = 100. No fixed register
       layout could hold both.
     - Fixed blocks: lane L holds elements ``[L*N_EL, (L+1)*N_EL)``
       whatever ``vl`` is. Every lane's offset equals ``base`` mod 16
       (spec 2.1; interface 1, 2).
     - ``mdaq_tb +test=random +seed=1`` and ``+seed=2``: one element index
       checked in the same lane for ``vl`` = 1, 100 and 256.
     - open: not yet run
   * - O3 / L3
     - The descriptor FIFOs had no credit. Many one-row loads on one
       stream, with execution stalled, overflow a FIFO of unstated depth.
       Wrong offsets and widths follow. Two passes found this.
     - The credit pools count descriptor entries (16 per queue and lane)
       as well as rows. An operation issues only when both are free in
       every lane (spec 2.3, 3.3; interface 2).
     - ``mdaq_tb +test=random +seed=1`` and ``+seed=2``: a long run of
       one-row loads on one stream with ``exl0_ready`` low; no overflow,
       no element lost.
     - open: not yet run
   * - O4
     - Memory ordering was not stated. A held load could issue before the
       store's last row reached memory. Two overlapping stores drained by
       different lanes could land in the wrong order.
     - Memory's contract: a row sent on ``drn_`` is visible to every read
       requested after it (interface 5, 8). A store that overlaps a
       pending store is held until the older one has drained (spec 5.3).
     - ``mdaq_tb +test=hazard``: store-to-store overlap across lanes, with
       the later store's lane drained first; final memory image checked.
     - open: not yet run
   * - O5
     - With ``LANES`` set by cell count to 6 or 4, the 16-cycle figure
       cannot be met: 2,048 bytes at 16 bytes per lane and cycle need 8
       lanes.
     - The rule stands as the requirements give it. The consequences are
       recorded, so that a choice below 8 is made knowingly (spec 13).
     - First-synthesis cell counts of each level, and the ``LANES``
       decision with its figures (spec 13.1).
     - open: not yet run
   * - O6
     - A misaligned 256-element 64-bit load needs 17 rows per lane, more
       than the 16 rows that one request was to cover. Released beats per
       cycle fall to 16/17.
     - One request covers the whole run of up to 17 rows. ``ld_rate``
       counts return beats accepted. ``vload256_cycles`` uses an aligned
       base. The round trip under about 110 cycles is stated as memory's
       assumption (spec 2.3, 12.3; interface 5).
     - ``mdaq_tb +test=workload`` (``ld_rate``, ``st_rate``) and
       ``+test=vload256`` (``vload256_cycles``); an assertion that the
       DAQ never withholds a credit that a released row allows.
     - open: not yet run
   * - L1
     - On a core reset in mid-traffic, memory is not reset. It keeps its
       return credits and returns rows into rows that new operations own.
       A drain credit counter reset to full overruns memory; reset to zero
       it deadlocks after repeated resets.
     - Reset levels ``rcrd_rst`` and ``drn_rst``. Memory drops this core's
       state within 16 cycles, inside the 32-cycle minimum reset. Drain
       credits restart at 0, and 128 return credits per stream are granted
       after reset (spec 6.3; interface 6, 8, 10).
     - ``mdaq_tb +test=reset_core`` in mid-traffic with requests and drain
       credits outstanding, then traffic checked to the last element;
       ``mdaq_tb +test=reset_both``.
     - open: not yet run
   * - L2
     - A return beat could reach the farthest lane before its ``alc_``
       descriptor. A root gate opened one cycle ahead missed an
       unannounced beat, so the row never became valid and the queue hung.
       The same held for ``drn_credit`` and for synchronizers behind a
       gate.
     - A load's request leaves only after every lane has taken its
       descriptor (spec 5.1). The land registers, the ``drn_credit``
       counters and the synchronizers are never behind a gate that can be
       closed when a beat or credit arrives. The stream's root gate opens
       when the descriptor is taken (spec 7).
     - ``mdaq_tb +test=random +seed=1`` and ``+seed=2`` with memory at its
       minimum latency; an assertion that no beat arrives for a row
       without a descriptor; ``mdaq_lane_tb +test=workload``.
     - open: not yet run
   * - L4
     - An AHB read of a core register when ``rst_core_n`` asserts in the
       middle of the handshake: a four-phase handshake stalls the bus for
       the whole reset, and a toggle handshake stays one access behind.
     - ``rst_core_n`` is synchronized into ``clk_fab``. Core registers
       answer ERROR while the core is in reset. The four-phase crossing is
       cleared by either reset. The minimum reset lengths cover its round
       trip (spec 3.1, 6.3; interface 9, 10).
     - ``mdaq_tb +test=reset_core`` with an AHB access waiting when the
       reset begins, and an access in the first cycle after it ends;
       ``mdaq_tb +test=reset_both``; ``mdaq_tb +test=ahb``.
     - open: not yet run
   * - L5
     - A range that wraps at 2^48 (a 16 x 64-bit store at
       0xFFFF_FFFF_FFC0) ended at 0x40 and overlapped nothing, so a load
       could issue early.
     - A range whose end carries out of bit 47 is malformed (code 7). It
       is counted and flagged and becomes a null operation (spec 5.5;
       interface 3.2).
     - ``mdaq_tb +test=hazard``: ranges touching and crossing the top of
       the address space.
     - open: not yet run
   * - B1
     - The kit's macro Liberty gives 1.345 pJ per clock edge: about
       7.3 mW per macro at full access, on top of the 1.8 mW that
       sign-off adds, against the 1.8 mW per macro that the requirements
       fix.
     - A run-time copy of the Liberty without the macro's internal and
       leakage power, written into the build directory by
       ``flow/common/prepare_kit.py``. Sign-off adds 1.8 mW per instance
       (spec 4).
     - Sign-off power of ``mdaq_lane``, with the macro share equal to
       6 x 1.8 mW = 10.8 mW.
     - open: not yet run
   * - B2
     - IR: at about 2 W/mm2, with one bump per 5,000 um2 per rail, the
       top's drop was estimated near 6% with one feed point per bump and
       near 3% with pad-wide feed points. The top's share was 1.8%. The
       partition needed only about 0.25%.
     - Shares changed to 0.4% in a partition and 2.0% in the top (2.4% at
       full load, 3% at 1.25 times). Pad-wide feed points; M8 and M9 sized
       for the alternating array (spec 10).
     - Grid-only IR run at the planned density before placement; then
       sign-off IR at both levels.
     - open: not yet run
   * - B3
     - The one-cycle range check, with the stall taken in the same cycle,
       added up to about 736 ps on LVT (770 ps with derates), against
       719 ps.
     - The hold decision is registered. The stall comes from that register.
       A hold slot takes the held command. The range register is copied
       once per group of eight entries (spec 3.3, 11.3).
     - Placed slow-corner timing of the range check, with scan, clock
       gates, derates and uncertainty.
     - open: not yet run
   * - B4
     - ``scan_out`` in ``func`` had 348 ps. The farthest lane's chains,
       ending about 560 um from the west edge, needed 305 to 350 ps in the
       top alone.
     - Each lane's scan ports sit on the north edge over its partition
       (spec 8, 9).
     - ``func`` timing of every ``scan_out``.
     - open: not yet run
   * - B5
     - Testing the partition in place simulates all eight gate-level
       copies (about 224,000 cells) in its sign-off, for each netlist and
       each start state.
     - ``mdaq_lane`` has its own bench, ``mdaq_lane_tb``, with one
       instance and its own ``idle``, ``partial`` and ``workload`` runs
       (spec 12.1).
     - Lane gate-level simulation time and memory, from the sign-off
       gate-level runs of ``mdaq_lane_tb``.
     - open: not yet run

2. Findings of this project's own reading
=========================================

Writing the interface specification and the specification from the
architecture plan brought out the points below. Each is a contract
decision already made in ``doc/interface.rst`` that differs from the
architecture plan. The runs named are the ones that exercise the
decision.

.. list-table::
   :header-rows: 1
   :widths: 6 24 30 26 14

   * - id
     - the architecture plan said
     - decision, with its reason
     - test or run that shows it
     - status
   * - P1
     - ``n = 256 / LANES`` elements per lane.
     - ``N_EL`` = ``256 / LANES`` rounded up to a multiple of 16: 64, 48,
       32 for 4, 6, 8 lanes. 256/6 is not an integer, and an equal row
       offset in every lane needs ``N_EL*EB`` to be a multiple of 16 for
       ``EB`` = 1 (interface 1, 2; spec 2.1).
     - ``mdaq_tb +test=random +seed=1`` and ``+seed=2`` at the chosen
       ``LANES``: every element's lane and row checked by the reference
       model.
     - open: not yet run
   * - P2
     - ``R`` from ``n`` elements, whatever ``vl`` is.
     - ``R`` is the row count of lane 0,
       ``ceil((off + min(vl, N_EL)*EB) / 16)``: at most 17 at 8 lanes and
       33 at 4. A short vector takes only the rows it needs, and not 17
       rows in every lane (interface 2; spec 2.2).
     - ``mdaq_tb +test=random +seed=1`` and ``+seed=2`` (short vectors,
       request word 1 checked).
     - open: not yet run
   * - P3
     - Range ``[lo, hi)`` with ``hi = base + vl*eew/8``, and a carry out
       of bit 47 malformed.
     - Inclusive range ``[lo, hi]`` with ``hi = base + vl*EB - 1``. A range
       that ends on the last byte, 0xFFFF_FFFF_FFFF, is legal. Under the
       architecture plan its exclusive end would carry out of bit 47
       (interface 2, 3.2).
     - ``mdaq_tb +test=hazard``: a range ending on the last byte accepted
       and checked; a range one byte longer malformed.
     - open: not yet run
   * - P4
     - A request of "one or two words".
     - Always two words. Word 0 holds ``base``, ``eew``, ``vl`` and the
       queue (61 bits). Word 1 holds ``first`` and ``R``, which do not fit
       beside them. At full rate that is 6 words per 16 cycles
       (interface 5).
     - ``mdaq_tb +test=workload`` and ``+test=random``: request words
       checked by the reference model.
     - open: not yet run
   * - P5
     - Credits granted per row index, with no port format.
     - ``rcrd_cnt0`` and ``rcrd_cnt1``: 8-bit counts of credits granted in
       the cycle (0 to 128), in allocation order. Memory counts them since
       ``rcrd_rst`` fell. 128 per stream are granted in the first cycle
       after reset (interface 6).
     - ``mdaq_tb +test=workload`` and ``+test=reset_core``: credit counts
       checked against the rows released in every lane.
     - open: not yet run
   * - P6
     - Nothing said about a beat for a row with no owner.
     - A beat for a row index that the lane has not allocated, or that has
       already landed and not yet been read out, is dropped and counted in
       ``CNT_PROTO`` (interface 6, 9; spec 5.6).
     - ``mdaq_lane_tb +test=workload`` with stray beats injected, and
       ``evt_proto`` checked.
     - open: not yet run

The second review of the architecture plan, with six further cases, is in
``doc/design_review.rst``.
