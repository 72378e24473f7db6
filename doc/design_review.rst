=================================
Madagascar-DAQ: review table
=================================

This table follows every finding on the design and its plan, each with the
test or run that covers it and a status taken from that run:

* the findings O1 to O6, L1 to L5 and B1 to B5 of *Madagascar-DAQ: design
  review of the architecture plan* (one round, by reading only, in three
  passes: ordinary operation, limits and errors, budgets);
* the six cases C1 to C6 of the second review of the architecture plan,
  made by reading against the requirements and the interface
  specification while the specification was being written;
* the findings P1 to P9 of this project's own reading, and the mutants that
  sign-off left alive;
* the change that lets the load queues allocate ahead of the releases,
  and the findings F1 to F4 of a review of it by reading (section 5);
* the counterexamples of the protocol models (section 7).

The figures in the "finding" columns are the reviews' estimates by reading.
None comes from a run of this design. The statuses do: each names its run
from section 1. "Closed" means that the run passes and gives the evidence
that the finding asks for; "open" says what is missing.

Section numbers refer to *Madagascar-DAQ: specification, floorplan and
clocking* (``doc/plan.rst``, "spec") and *Madagascar-DAQ: ports, protocols,
registers* (``doc/interface.rst``, "interface"). Bench runs are named by
their plusargs: ``mdaq_tb +test=NAME`` (top) and ``mdaq_lane_tb
+test=NAME`` (lane).

.. contents::
   :local:

1. Runs named in the table
==========================

.. list-table::
   :header-rows: 1
   :widths: 10 40 18 10 22

   * - run
     - command
     - date
     - commit
     - result
   * - R1.2
     - Release 1.2: ``make signoff THREADS=8`` on a clean checkout with an
       empty ``build/``: both levels rebuilt at release 1.1 and checked
       against its DEFs, the stages of ECO 1, the whole sign-off of
       ``mdaq_lane_eco1`` and ``mdaq_top_eco1`` (``--record``, signoff
       1.6d), the equivalence checker on both ECO netlists, then every
       script of the project on the ECO's layouts
       (``runs/release_1_2.rst``).
     - 2026-12-25 13:05 to 14:28
     - 5ee0ade
     - ``mdaq_lane_eco1`` SIGNOFF PASS (28 checks), ``mdaq_top_eco1``
       SIGNOFF PASS (29 checks); ``make signoff`` 25 of 25 steps passed;
       ``runs/mdaq_lane_eco1.signoff.txt``, ``runs/mdaq_top_eco1.signoff.txt``;
       then ``make signoff-release`` on the same build (15:03 to 16:00,
       337f218): SIGNOFF PASS at both levels with the release bars
   * - R1.1
     - Release 1.1: ``make signoff THREADS=8`` on a clean checkout with an
       empty ``build/``: both levels rebuilt from RTL to GDS, the whole
       sign-off at each level (``--record``, signoff 1.6d), then every
       script of the project (``runs/release_1_1.rst``).
     - 2026-12-25 05:53 to 07:17
     - bbac704
     - ``mdaq_lane`` SIGNOFF PASS (28 checks), ``mdaq_top`` SIGNOFF PASS
       (29 checks); ``make signoff`` 20 of 20 steps passed; then
       ``make signoff-release`` on the same build (07:41 to 08:31,
       c1263c2): SIGNOFF PASS at both levels with the release bars
   * - R1.0
     - Release 1.0: ``make signoff THREADS=8`` on a clean checkout with an
       empty ``build/``: both levels rebuilt from RTL to GDS, then
       ``signoff run signoff/mdaq_lane.toml --record -j 8`` and
       ``signoff run signoff/mdaq_top.toml --record -j 8`` (signoff 1.6d),
       then every script of the project (``runs/release_1_0.rst``).
     - 2026-12-25 00:41 to 03:20
     - 454880b
     - ``mdaq_lane`` SIGNOFF PASS (28 checks), ``mdaq_top`` SIGNOFF PASS
       (29 checks, goals and levels included; ``ld_rate`` 2.000);
       ``runs/mdaq_lane.signoff.txt``, ``runs/mdaq_top.signoff.txt``
   * - SO-TOP
     - ``signoff run signoff/mdaq_top.toml -j 12 --record`` (signoff 1.6d).
       Its ``bench`` check runs the 12 runs of ``mdaq_tb`` on the RTL; its
       ``gatesim`` check runs the same 12 on the synthesized and on the
       final netlist, each from three random start states and from all
       ones.
     - 2026-12-24 20:40 to 21:19
     - 4fe2919 (RTL and benches as at 7cfebcd)
     - SIGNOFF OPEN: 28 checks pass; the goal ``bench_ld_rate`` is open
       (``runs/mdaq_top.signoff.txt``)
   * - SO-LANE
     - ``signoff run signoff/mdaq_lane.toml -j 4 --record`` (signoff
       1.6d), with the 5 runs of ``mdaq_lane_tb`` in ``bench`` and
       ``gatesim``
     - 2026-12-24 17:04 to 17:20
     - fdd5dad
     - SIGNOFF PASS: 27 checks pass (``runs/mdaq_lane.signoff.txt``)
   * - BROKEN
     - ``BENCH_RTL=<copy> tests/run_bench.sh top <run>``: a copy of the RTL
       with one rule broken (the change is given in the row), built
       outside the repository; each such run must fail on the named check.
       The copies are not kept.
     - 2026-12-24
     - RTL of f53b509
     - as given in each row
   * - UNITS
     - ``tests/unit/run_top_units.sh`` (``UNIT_BUILD_DIR`` outside the
       repository)
     - 2026-12-24
     - ``rtl/mdaq_pkg.sv`` of f53b509
     - 15 passed, 0 failed; the three fault runs of ``mdaq_pkg_tb`` end
       with TEST FAIL, as they must
   * - RATE-BENCH
     - ``tests/run_bench.sh top`` and ``tests/run_bench.sh lane``
       (Verilator 5.046, build folder outside the repository). The RATE
       runs were made before the branch was placed on 4d88220, on
       ``rtl/``, ``tb/`` and ``tests/unit/`` files identical to those of
       the commit named
     - 2026-12-24 23:56 (top), 23:44 (lane)
     - RTL and benches of 8b86f3b
     - top 12 of 12 runs pass, lane 5 of 5; ``ld_rate`` 2.000 (top and
       lane ``workload``), ``st_rate`` 1.000, ``vload256_cycles`` 16,
       ``ret_to_exl_max_cycles`` 7 (top), 6 (lane); top ``workload``:
       memory latency 156.8 cycles on average, row round trip 182.3 on
       average and 222 at most
   * - RATE-SO
     - ``signoff run signoff/mdaq_lane.toml --only design,bench`` and the
       same for ``signoff/mdaq_top.toml`` (signoff 1.6d, ``-j 2``, output
       folders outside the repository)
     - 2026-12-24 23:59 to 00:02
     - 8b86f3b
     - SIGNOFF PARTIAL at both levels (only these two groups run):
       ``design`` 14 of 14 and ``bench`` 8 of 8 items (lane), ``design``
       14 of 14 and ``bench`` 16 of 16 items (top); ``bench_ld_rate`` 2 at
       both levels
   * - RATE-UNITS
     - ``tests/unit/run_top_units.sh``, ``run_fab_units.sh``,
       ``run_aligners.sh`` and ``run_scripts.sh``, each with its output
       folder outside the repository; ``run_scripts.sh`` read the final
       DEFs and lane LEF of the builds of SO-LANE and SO-TOP through
       ``PINS_LANE_DEF``, ``PINS_TOP_DEF`` and ``PINS_LANE_LEF``.
       ``run_scan_lane.sh`` was not run: it builds the final lane layout
       (``make lane-final``) first
     - 2026-12-24 23:59 to 00:05
     - 8b86f3b
     - 15 of 15, 46 of 46, 10 of 10 and 172 of 172 pass (without the
       final DEFs, ``run_scripts.sh`` gave 164 passed and 8 failed: the
       eight pin-order checks that read them)
   * - RATE-BROKEN
     - ``BENCH_RTL=<copy> tests/run_bench.sh top workload``: a copy of the
       RTL of 8b86f3b in which ``mdaq_req_out`` ties word 1's ``count``
       (bits 13 and 6:0) to 0, built outside the repository; not kept
     - 2026-12-24 23:58
     - 8b86f3b
     - fails as it must: "req: queue 0 allocation count 0 in word 1, the
       running sum of R gives 16 (modulo 256)" at cycle 61, with the
       reference model's word compare
   * - GRID
     - the grid-only static drop of ``make top`` (``flow/top/grid_ir.tcl``),
       before placement
     - 2026-12-24 07:35
     - 91de3c2
     - VDD 1.266%, VSS 1.149% at 2.0 W/mm2 (share 2.0%)
   * - IR
     - ``make measure-ir`` on the reports of SO-LANE and SO-TOP
     - 2026-12-24 21:19
     - 4fe2919
     - 1.178% (VDD), 1.147% (VSS) at 1.25 x full load, levels summed
       (limit 3%)
   * - SYNTH
     - ``make lane-synth`` and ``make top-synth``: the first synthesis of
       each level in the flow, and the netlists that SO-LANE and SO-TOP
       signed
     - 2026-12-24
     - lane RTL of 584d7ad, top RTL of fd39534; netlists of 7cfebcd
     - spec 13.1

2. Findings of the architecture plan's review
=============================================

.. list-table::
   :header-rows: 1
   :widths: 6 20 20 22 32

   * - id
     - finding
     - fix in this design
     - test or run that covers it
     - status
   * - O1
     - The store path had no aligner. A lane's segment can start inside a
       row (byte 8 for a 64-bit store with ``base`` mod 16 = 8), so one
       ``exs_`` beat covers two rows; the store queue wrote one row per
       beat.
     - ``mdaq_st_align`` rotates each beat by the segment offset, keeps the
       spill in a carry register and writes each row once with the macro's
       byte mask (spec 3.2, 3.5).
     - ``mdaq_tb +test=random +seed=1`` and ``+seed=2``: misaligned stores
       of every ``eew``, each row on ``drn_`` checked by the reference
       model; the run fails if an ``eew`` has no misaligned row
       (``report_o1`` in ``tb/mdaq_tb.sv``). ``mdaq_lane_tb +test=workload``.
     - closed (SO-TOP): both ``random`` runs pass; misaligned rows checked
       for ``eew`` 8, 16, 32 and 64: 553, 897, 1,316 and 1,677 (seed 1),
       461, 1,048, 1,212 and 1,580 (seed 2); both pass at gate level from
       every start state. SO-LANE: lane ``workload`` passes. No run with
       the aligner broken was made.
   * - O2
     - An element's lane depended on ``vl``: element 13 sat in lane 0 for
       ``vl`` = 256 and in lane 1 for ``vl`` = 100.
     - Fixed blocks: lane L holds elements ``[L*N_EL, (L+1)*N_EL)``
       whatever ``vl`` is; every lane's offset equals ``base`` mod 16
       (spec 2.1; interface 1, 2).
     - ``mdaq_tb +test=random``, part R5: ``vl`` = 1, 100 and 256 from one
       base for each ``eew``; the model places element e in lane
       e / ``N_EL`` and checks every beat.
     - closed (SO-TOP): ``random`` seeds 1 and 2 pass, at RTL and at gate
       level.
   * - O3 / L3
     - The descriptor FIFOs had no credit: many one-row loads with
       execution stalled overflow a FIFO of unstated depth. Found in two
       passes.
     - The credit pools count descriptor entries (16 per queue and lane)
       as well as rows; an operation issues only when both are free in
       every lane (spec 2.3, 3.3; interface 2).
     - ``mdaq_tb +test=random``, part R2: 60 one-row loads on one stream
       with ``exl0_ready`` low; the run fails outside 16 to 24 issued
       while stalled. Part R2b: 10 loads of 17 rows.
     - closed (SO-TOP): R2 issued 22 and 21 of 60 loads while stalled
       (seeds 1 and 2), R2b 7 of 10, as 128 rows allow; every element was
       checked after the stall. Since the load queues allocate 224 rows,
       R2b sends 15 loads and expects ``LD_ALLOC`` / (``N_EL`` / 2 + 1)
       to issue (rows A1 and F4 of section 5).
   * - O4
     - Memory ordering was unstated: a held load could issue before the
       store's last row reached memory; overlapping stores drained by
       different lanes could land out of order.
     - Memory's contract: a row sent on ``drn_`` is visible to every read
       requested after it (interface 5, 8). A store that overlaps a
       pending store is held until the older one has drained (spec 5.3).
     - ``mdaq_tb +test=hazard``, parts H4.0 and H4.1: lane 3 of the older
       store held back (its beats, then its drain credits); the memory's
       ``hazard_check`` fails a request taken while an overlapping older
       store has rows not drained; the final memory image is compared.
     - closed (SO-TOP): ``hazard`` passes (17,750 cycles, 709 rows
       drained, 0 errors), at RTL and at gate level.
   * - O5
     - ``LANES`` set by cell count to 6 or 4 cannot meet the 16-cycle
       figure (2,048 bytes at 16 bytes per lane and cycle need 8 lanes).
     - The rule stands; its consequences are recorded (spec 13).
     - First-synthesis cell count of each level, and the ``LANES``
       decision with its figures (spec 13.1).
     - closed (SYNTH): 20,755 cells a lane and 22,739 in the top at the
       first synthesis, 188,779 at 8 lanes, nearest to 262,000, so
       ``LANES`` = 8. The signed netlists have 20,862 and 26,213
       (spec 13.1). SO-TOP: ``vload256_cycles`` = 16 (goal at most 16).
   * - O6
     - A misaligned 256-element 64-bit load needs 17 rows a lane, more
       than the 16 one request was to cover; released beats per cycle
       fall to 16/17.
     - One request covers up to 17 rows; ``ld_rate`` counts return beats
       accepted; ``vload256_cycles`` uses an aligned base; the round trip
       under about 110 cycles is memory's stated assumption (spec 2.3,
       12.3; interface 5).
     - ``mdaq_tb +test=workload`` (``ld_rate``, ``st_rate``),
       ``+test=vload256``; the assertion "rcrd (O6)" of
       ``tb/mdaq_tb_mem.sv`` (rows credited again within 24 cycles of a
       load's last beat in every lane).
     - closed (R1.0): ``ld_rate`` 2.000, ``st_rate`` 1.000,
       ``vload256_cycles`` 16, after the load queues allocate ahead of the
       releases (row A1). Before it, SO-TOP read ``ld_rate`` 1.982 (goal
       2.0), ``st_rate`` 1.000, ``vload256_cycles`` 16.
       The bench's memory returned requests after 98.3 cycles on average,
       and a row's round trip took 120.7 cycles on average and 186 at most
       (figures of the same run); 128 rows a stream cover 128 cycles. The
       O6 assertion did not fire in any run.
   * - L1
     - Core reset in mid-traffic: memory keeps its return credits and
       returns rows into rows that new operations own; a drain credit
       counter reset to full overruns memory, reset to zero deadlocks.
     - Reset levels ``rcrd_rst`` and ``drn_rst``; memory drops this core's
       state within 16 cycles, inside the 32-cycle minimum reset; drain
       credits restart at 0; 128 return credits a stream after reset
       (spec 6.3; interface 6, 8, 10).
     - ``mdaq_tb +test=reset_core`` with requests and drain credits
       outstanding, traffic checked to the last element;
       ``+test=reset_both``. The memory model fails a credit count other
       than 128 a stream after ``rcrd_rst`` falls, and a row on ``drn_``
       without a credit.
     - closed (SO-TOP): ``reset_core`` (37 core resets) and
       ``reset_both`` (17 core, 12 fabric resets) pass at RTL and on both
       netlists from every start state.
   * - L2
     - A return beat could reach the farthest lane before its ``alc_``
       descriptor, and a root gate opened a cycle ahead missed it; the
       same for ``drn_credit`` and synchronizers behind a gate.
     - A load's request leaves only after every lane has its descriptor
       (spec 5.1); land registers, ``drn_credit`` counters and
       synchronizers are never behind a gate that can be closed when a
       beat or credit arrives (spec 7).
     - ``mdaq_tb +test=random``, part R4 at memory latency 0, on the final
       netlist of the routed top; ``mdaq_lane_tb +test=workload``.
     - closed (SO-TOP: ``random`` seeds 1 and 2 pass on the final
       netlist from every start state; SO-LANE: ``workload`` passes), with
       a listed weakness: no assertion names the case. A beat ahead of
       its descriptor is dropped and counted in ``CNT_PROTO``, which
       ``check_all_regs`` compares with the model, and its row never
       lands, which the hang check of ``wait_quiet`` reports; the "(L2)"
       monitor of ``tb/mdaq_tb_mem.sv`` checks only the memory model's own
       beats.
   * - L4
     - AHB read of a core register when ``rst_core_n`` asserts mid
       handshake: a four-phase handshake stalls the bus for the reset; a
       toggle handshake stays one access behind.
     - ``rst_core_n`` synchronized into ``clk_fab``; core registers answer
       ERROR in reset; the four-phase crossing is cleared by either reset;
       minimum lengths cover its round trip (spec 3.1, 6.3; interface 9,
       10).
     - ``mdaq_tb +test=reset_core`` (a core-register access waiting when
       the reset begins, at 31 offsets in the crossing; an access in the
       first cycle after), ``+test=reset_both``, ``+test=ahb``.
     - closed (SO-TOP): the three runs pass at RTL and on both netlists
       from every start state; the crossings check passes (10 of 10).
   * - L5
     - A range that wraps at 2^48 (16 x 64 bits at 0xFFFF_FFFF_FFC0) ended
       at 0x40 and overlapped nothing.
     - A range whose end carries out of bit 47 is malformed (code 7),
       counted, flagged and made a null operation (spec 5.5; interface
       3.2).
     - ``mdaq_tb +test=hazard``, part H5: a store ending on the last byte
       holds an overlapping load; ranges one element or one byte past the
       end are code 7; a wrapped store holds nothing.
     - closed (SO-TOP): ``hazard`` passes.
   * - B1
     - The kit's macro Liberty gives 1.345 pJ a clock edge, about 7.3 mW
       a macro at full access, on top of the 1.8 mW that sign-off adds.
     - A run-time copy of the Liberty without the macro's internal and
       leakage power (``flow/common/prepare_kit.py``); sign-off adds
       1.8 mW an instance (spec 4).
     - Sign-off power of ``mdaq_lane``, with the macro share equal to
       6 x 1.8 mW = 10.8 mW.
     - open (SO-LANE): power 28.98 mW on ``workload`` at TT, of which
       11.17 mW is the macro share, not 10.8 mW. The 0.37 mW difference
       has not been traced. The macro figure is the requirements'
       estimate, not a model.
   * - B2
     - IR at about 2 W/mm2 with one bump per 5,000 um2 a rail: the top's
       drop was estimated near 6% with one feed point a bump, near 3%
       with pad-wide feed points, against a share of 1.8%.
     - Shares 0.4% in a partition and 2.0% in the top; pad-wide feed
       points; M8 and M9 sized for the array (spec 10).
     - Grid-only drop at the planned density before placement, then
       sign-off IR at both levels.
     - closed: GRID 1.266% (VDD) and 1.149% (VSS), within 2.0%; SO-LANE
       0.216% and 0.242% (limit 0.4%); SO-TOP 0.633% and 0.585% (limit
       2.0%); IR 1.178% at 1.25 x, levels summed (limit 3%). Every figure
       holds the macros' estimated 1.8 mW each.
   * - B3
     - The one-cycle range check, with the stall in the same cycle, added
       to about 736 ps on LVT (770 ps with derates) against 719 ps.
     - The hold decision is registered and the stall comes from that
       register; a hold slot takes the held command; the range register
       is copied once per group of eight entries (spec 3.3, 11.3).
     - Slow-corner timing of the range check on the layout, with scan,
       clock gates, derates and uncertainty.
     - closed (SO-TOP): every one of the 52,248 timed ends meets setup at
       SS in ``func`` (worst +2.7 ps, a return register), so the range
       check's decision register has at least that; its own slack was not
       read from this run. On the first routed top (sign-off timing of
       2026-12-24 11:56, RTL of 477a013) the worst path into it,
       ``u_cmd.c1_hi[2][46]`` to ``u_rc.d_held``, had +40.5 ps.
   * - B4
     - ``scan_out`` in ``func`` had 348 ps; the farthest lane's chains
       ending about 560 um from the west edge needed 305 to 350 ps in the
       top alone.
     - Each lane's scan ports sit on the north edge over its partition
       (spec 8, 9).
     - ``func`` timing of every ``scan_out``.
     - closed (SO-TOP): the worst output of all in ``func`` at SS has
       +68.7 ps (``drn_data[912]``), so every ``scan_out`` has at least
       that; the worst output hold is ``scan_out[68]``, +42.3 ps at FF. See
       P7: the flow's own report reads these outputs about 64 ps worse
       (cause in ``runs/top_output_reference.rst``).
   * - B5
     - Testing the partition in place simulates all eight gate-level
       copies (about 224,000 cells) for each netlist and start state.
     - ``mdaq_lane`` has its own bench with one instance and its own
       ``idle``, ``partial`` and ``workload`` runs (spec 12.1).
     - Time and memory of the lane's gate-level simulation.
     - closed (SO-LANE): the 5 runs pass on both netlists from every
       start state; the final netlist took 24.0 s and 364 MB to build,
       and its ``workload`` run (seed 1) 0.72 s and 14 MB.

3. Cases of the second review
=============================

For each case the rule was broken in a copy of the RTL (BROKEN) and the
named check had to fail; the row gives the change and the message.

.. list-table::
   :header-rows: 1
   :widths: 6 22 22 22 28

   * - id
     - failing case
     - rule now in the specification
     - test, and the check that fails when the rule is broken
     - status
   * - C1
     - A younger store overwrites data that an older load has not read:
       only stores were held, and only by older stores.
     - The range table holds load entries too; a store that overlaps an
       older load waits until its rows are read out of every lane
       (interface 4, 5; spec 5.3).
     - ``mdaq_tb +test=hazard``, parts H3 (load latency 150 cycles) and
       H8 (a load in every entry). ``hazard_check`` of
       ``tb/mdaq_tb_mem.sv``: "req: store request [...] taken while the
       older load [...] has N beats not returned"; element checks on
       ``exlS_``; final memory image.
     - closed (SO-TOP: ``hazard`` passes at RTL and at gate level).
       BROKEN (``rtl/mdaq_range_check.sv``: ``kinds = c2_legal &
       e_store[e]``): failed with "req: store request [0x000052000008,
       0x000052000047] taken while the older load [0x000052000000,
       0x0000520000ff] has 16 beats not returned".
   * - C2
     - Store rows reach memory before the request that gives their
       address.
     - A store's rows leave only after its request's last word is taken;
       the top then sends a drain permission (``alc_perm``) to every lane
       (interface 5, 8, 12; spec 5.2).
     - ``mdaq_tb +test=random`` part R7: 24 stores with ``req_ready``
       held low for 24 cycles after each first word (the run fails if
       fewer were held). Check: "drn lane L: row slot S sent before its
       store's request was taken".
     - closed (SO-TOP: both ``random`` runs pass, "req_ready held low
       after 24 first request words"). BROKEN (``rtl/mdaq_req_out.sv``:
       ``st_perm <= taken & ~o_last & o_store``): the runs without R7
       passed, which is why R7 was added; with R7 both seeds failed, "drn
       lane 0: row slot 55 sent before its store's request was taken".
   * - C3
     - A masked store element never set its bytes' valid flops, the row
       never became complete and the drain stopped.
     - A row-complete flop a row, set by the aligner's single write
       whatever the mask; a row of masked elements leaves with
       ``drn_mask`` = 0 (interface 7, 8; spec 5.4).
     - ``mdaq_tb +test=random`` (masked elements, rows with every element
       masked), ``+test=hazard`` part H7 (fails if no row with an empty
       mask drained); hang check of ``wait_quiet``.
     - closed (SO-TOP): rows with an empty mask drained and checked: 369
       and 238 (``random`` seeds 1 and 2), 27 (``hazard``). BROKEN
       (``rtl/mdaq_stq.sv``: the complete flop set only by a write with a
       mask other than 0): both ``random`` runs failed, "hang: still busy
       after 30000 cycles".
   * - C4
     - Flops behind a closed root gate never see the synchronous reset and
       keep a stale state.
     - Every functional clock gate is forced open while its domain is in
       reset; the minimum lengths include the two cycles this takes
       (interface 10; spec 6.3, 7).
     - ``mdaq_tb +test=reset_core``, ``reset_fab``, ``reset_both`` at the
       minimum lengths, from random start states; checks "reset: lane
       ports active while rst_core_n is low" and the design's assertions.
     - closed (SO-TOP): the three runs pass at RTL and on the synthesized
       and final netlists from three random start states and from all
       ones. BROKEN (``rtl/mdaq_rst.sv``: ``core_gate_force`` held at 0;
       ``rtl/mdaq_lane_ctl.sv``: root-gate enables reset to 0):
       ``reset_both`` failed with "reset: lane ports active while
       rst_core_n is low", ``reset_core`` on the assertion of
       ``rtl/mdaq_ldq.sv`` line 361; ``reset_fab`` passed, as it must.
   * - C5
     - A malformed command consumed without effect shifts execution data:
       execution still sends or expects its beats.
     - A malformed command with a valid length (codes 3 to 7) becomes a
       null operation (one descriptor entry, no rows); a null load gives
       zeros, a null store discards its beats (interface 3.2; spec 5.5).
     - ``mdaq_tb +test=random`` (about 4% of part R1's commands
       malformed) and ``+test=hazard`` part H6 (every code); the model
       checks every beat on ``exlS_``, ``drn_`` and ``exs_``.
     - closed (SO-TOP: both runs pass). Which codes the ``random`` runs
       drew was not counted; H6 sends each. BROKEN
       (``rtl/mdaq_cmd_in.sv``: every malformed command classed as
       no-length): seed 1 failed "exl1 lane 0 op 10: beat 0xdd33... last
       0, expected 0x0000... last 0", seed 2 "drn lane 0 op 8: slot 15
       mask ff00 ..., expected slot 15 mask 0000 ...".
   * - C6
     - ``n = 256 / LANES`` is 42.67 at 6 lanes; 43 breaks the equal row
       offset in every lane.
     - ``N_EL`` is ``256 / LANES`` rounded up to a multiple of 16: 64, 48,
       32 for 4, 6, 8 lanes (interface 1, 2; spec 2.1).
     - ``tests/unit/mdaq_pkg_tb.sv`` (``check_lanes`` for 4, 6 and 8
       lanes) with fault runs ``pkg_lanes_fault_42``, ``_last`` and
       ``_run``; ``mdaq_tb +test=random`` at ``LANES`` = 8.
     - closed for the package (UNITS: ``pkg_lanes`` passes, the three
       fault runs fail as they must) and at 8 lanes (SO-TOP). No bench
       builds the design at 4 or 6 lanes.

4. Findings of this project's own reading
=========================================

P1 to P6 are contract decisions of the interface specification that
differ from the architecture plan. P7 to P9 are weaknesses found in the
reports and scripts while this table was written; P10 to P17 came with
the later releases and their runs.

.. list-table::
   :header-rows: 1
   :widths: 6 22 24 20 28

   * - id
     - finding
     - decision or reason
     - test or run that covers it
     - status
   * - P1
     - The plan gave ``n = 256 / LANES`` elements a lane.
     - ``N_EL`` rounded up to a multiple of 16, so that the row offset is
       equal in every lane for ``EB`` = 1 (interface 1, 2; spec 2.1).
     - As C6.
     - closed as C6.
   * - P2
     - The plan took ``R`` from ``n`` whatever ``vl`` is.
     - ``R`` is lane 0's row count, ``ceil((off + min(vl, N_EL)*EB) /
       16)``, at most 17 at 8 lanes (interface 2; spec 2.2).
     - ``mdaq_tb +test=random``: memory fails a word 1 whose ``R`` is not
       lane 0's row count ("req: R is N, the operation needs M rows").
     - closed (SO-TOP: both ``random`` runs pass).
   * - P3
     - The plan's range ``[lo, hi)`` made a range ending on the last byte
       malformed.
     - Inclusive range ``[lo, hi]``, ``hi = base + vl*EB - 1``; a range
       ending on 0xFFFF_FFFF_FFFF is legal (interface 2, 3.2).
     - ``mdaq_tb +test=hazard`` part H5.
     - closed (SO-TOP), as L5.
   * - P4
     - The plan's request had one or two words.
     - Always two words: ``base``, ``eew``, ``vl`` and the queue do not
       leave room for ``first`` and ``R`` (interface 5).
     - ``mdaq_tb +test=workload`` and ``+test=random``: memory compares
       every word with the model, and fails two first words in a row or a
       last word without a first.
     - closed (SO-TOP).
   * - P5
     - The plan granted credits per row index, with no port format.
     - ``rcrd_cnt0`` and ``rcrd_cnt1``: 8-bit counts of credits granted in
       the cycle; 128 a stream in the first cycle after reset (interface
       6).
     - ``mdaq_tb +test=workload``, ``+test=reset_core``,
       ``+test=credit`` (128-row fills with one lane holding rows, across
       the row and count wraps); memory fails a credit beyond the rows
       returned in every lane.
     - closed (SO-TOP: the three runs pass; ``credit`` moved 33,024
       return beats).
   * - P6
     - The plan said nothing of a beat for a row with no owner.
     - Dropped and counted in ``CNT_PROTO`` (interface 6, 9; spec 5.6).
     - ``mdaq_lane_tb +test=random +seed=1`` (a stray beat, ``evt_proto``
       checked); ``mdaq_tb +test=ahb``, ``reset_core``, ``reset_both``
       (stray beats, ``CNT_PROTO`` compared with the model).
     - closed (SO-LANE, SO-TOP).
   * - P7
     - The flow's final timing of the signed top and sign-off disagree:
       the flow reads ``drn_data[912]`` at +3.9 ps and ``scan_out[43]`` at
       +4.5 ps of setup at SS (``reports/6_final_SS_func.paths``), sign-off
       reads the same ``drn_data[912]`` path at +68.7 ps; the flow reads
       hold at FF at -2.1 ps (``6_final_FF_func.summary``), sign-off at
       +1.6 ps.
     - Not explained. The ECO stage moves the return registers' checks by
       offsets measured against sign-off (commit 4fe2919); whether that
       explains the hold difference was not read. Since R1.1 the final
       stage times one corner a session and reads the constraints on the
       extracted wires, as sign-off does (P12).
     - Sign-off is the judge (SO-TOP passes both). R1.1 (flow:
       ``6_final_*_func.summary`` of the release run, and the slack of
       single ends read in the same kind of session on its final layout,
       2026-12-25; sign-off: the end slacks of its timing run): the worst
       ends agree, setup at SS flow +5.5 ps, sign-off +5.25 ps (both on
       ``ret0_data`` into ``g_ret``; on ``g_ret[2].g_data[4].d0_q[14]``
       +5.5 and +5.25 ps), hold at FF flow +7.6 ps, sign-off +5.67 ps (on
       ``g_ret[7].g_data[5].d1_q[13]`` the flow reads +8.3 ps: 2.6 ps
       better than sign-off). The outputs still differ the other way:
       setup at SS ``drn_data[912]`` flow +129.3 ps, sign-off +192.2 ps;
       ``scan_out[43]`` +122.4 and +185.6 ps; ``rcrd_cnt1[5]`` +37.8 and
       +88.0 ps.
     - closed with its cause (``runs/top_output_reference.rst``, make
       ``top-eco1-output-reference`` on R1.2's top, 2026-12-25 16:30): the
       router and OpenROAD (the timer that sign-off runs) read an output
       delay with a ``-reference_pin`` on opposite sides of the
       reference register's clock window. The router takes the early
       arrival for setup and the late one for hold, with reconvergence
       credit; OpenROAD the late one for setup and the early one for hold,
       without. On the same DEF, SPEF and constraints OpenROAD gives
       +192.77, +87.29 and +183.03 ps of setup at ``drn_data[912]``,
       ``rcrd_cnt1[5]`` and ``scan_out[43]`` (sign-off +192.19, +88.04,
       +182.70), the router +129.25, +37.78 and +119.49. Against the mean
       arrival that ``signoff help timing`` names, sign-off's reading of
       the outputs is about 34 ps lenient at SS and the flow's about 34 ps
       strict; the outputs meet under the strict one (worst setup
       +37.78 ps, hold +61.34 ps of these three). The inputs agree (+5.5
       and +5.25 ps).
   * - P8
     - ``flow/top/report_late.tcl`` counted 0 congestion edges and 0 DRC
       markers when the report file was missing, so a missing report read
       as clean in ``5_1_grt.verdict`` and the stage counts.
     - A missing or unreadable report, and a congestion entry without its
       capacity and usage, now stop the stage. The router writes no
       congestion report when no congestion is left (the lane's routing
       stage of R1.1 wrote none): a top whose global routes end with no
       entry will stop at its global-route stage until that stage tells
       this case apart.
     - ``tests/scripts/test_report_late.sh`` (8 checks, run by
       ``tests/unit/run_scripts.sh``): both readers on good reports, on a
       missing report and a folder, and an entry without figures. On the
       R1.1 top's reports: 84 edges over the adjusted capacity, 0 over
       the real tracks, 0 markers in ``5_2_route.drc_check.rpt``,
       ``5_4_eco.drc.rpt`` and ``6_final.drc.rpt``; on a copy without
       ``5_1_grt.congestion_final.rpt`` and ``6_final.drc.rpt`` both
       readers stop ("no congestion report", "no design-rule report").
     - closed for the readers; no top stage was run with them in this change (the
       file is an input of every top stage from the clock tree on).
   * - P9
     - The signed lane's stage reports give no standard-cell area at the
       final stage (``6_final.summary`` has slacks and the instance count
       only), and ``flow/lane/report.tcl`` said that it did.
     - The run table takes the die area; the comment now says what the
       summary holds.
     - ``scripts/run_table.py`` on the signed lane.
     - closed for the comment; the area of the final lane is read from
       SO-LANE (``cell_area_um2`` 4,774.6 um2).
   * - P10
     - ``signoff/mdaq_top.bumps.toml``, the bump feed points that the top's
       sign-off takes as its power sources, was written at commit 91de3c2
       for an earlier die (604.638 x 177.660 um, 48 bumps) and never
       written again; the die as built is 625.374 x 182.520 um with 52
       bumps. SO-TOP and R1.0 computed the top's IR drop from the old
       points. Found while building the views after R1.0.
     - Map written again by ``make top-bumps`` (commit b4beb41);
       ``make signoff`` and ``make ci`` now compare it with the floorplan
       (``top-bumps-check``).
     - ``signoff run signoff/mdaq_top.toml --only ir`` on the R1.0 layout
       with the new map (``runs/release_1_0.rst``, section "Bump map").
     - as that section gives.
   * - P11
     - The top's ``clk_core`` port drove the partition trunk's root and a
       wire stage 50 um away through the SDC's driving cell (a BUFx4):
       87.5 ps of slew at SS at that stage, 73 ps at the port, against the
       60 ps that ``make measure-clock-slew`` applies (R1.0's failed step).
     - A pin stage (one BUFx16f next to the pin) takes every load of the
       port (``flow/top/clock.tcl``; ``runs/top_clock_pin_stage.rst``).
     - ``make measure-clock-slew`` on a sign-off run of the rebuilt top
       (2026-12-25), and in R1.1: worst 58.0 ps at SS, no pin over 60 ps.
     - closed (R1.1).
   * - P10
     - ``signoff/mdaq_top.bumps.toml``, the bump feed points that the top's
       sign-off takes as its power sources, was written at commit 91de3c2
       for an earlier die (604.638 x 177.660 um, 48 bumps) and never
       written again; the die as built is 625.374 x 182.520 um with 52
       bumps. SO-TOP and R1.0 computed the top's IR drop from the old
       points. Found while building the views after R1.0.
     - Map written again by ``make top-bumps`` (commit b4beb41);
       ``make signoff`` and ``make ci`` now compare it with the floorplan
       (``top-bumps-check``).
     - ``signoff run signoff/mdaq_top.toml --only ir`` on the R1.0 layout
       with the new map (``runs/release_1_0.rst``, section "Bump map").
     - as that section gives.
   * - P11
     - The top's ``clk_core`` port drove the partition trunk's root and a
       wire stage 50 um away through the SDC's driving cell (a BUFx4):
       87.5 ps of slew at SS at that stage, 73 ps at the port, against the
       60 ps that ``make measure-clock-slew`` applies (R1.0's failed step).
     - A pin stage (one BUFx16f next to the pin) takes every load of the
       port (``flow/top/clock.tcl``; ``runs/top_clock_pin_stage.rst``).
     - ``make measure-clock-slew`` on a sign-off run of the rebuilt top
       (2026-12-25), and in R1.1: worst 58.0 ps at SS, no pin over 60 ps.
     - closed (R1.1).
   * - P12
     - The top's ECO and final stages read the SDC before the parasitics,
       so ``at_mean_arrival`` chose the port reference on arrivals without
       wires, a register up to 3 ps from the one sign-off chooses; the
       flow read an input into a partition at +0.9 ps where sign-off read
       -1.0 ps.
     - Both stages read the SDC again on the extracted wires; the ECO gives
       the partitions' clock pins the same setup shift and margin as the
       return registers (``runs/timing_port_reference.rst``). The lane's
       stages still read the SDC first (section 8): its released scripts
       stay as they are. The ECO's own stage of the lane
       (``flow/lane/eco1.tcl``) reads the partition's parasitics before
       its constraints, and after each edit extracts again and reads the
       constraints again, as the top's stages do (R1.2: its final reading,
       +32.9 ps setup at SS and +10.0 ps hold at FF with the stage's 10 ps
       margin, and sign-off's +41.8 ps and +9.4 ps on the same layout).
     - Final stage of the rebuilt top: +5.5 ps at SS; sign-off's slack
       check on it passed (48 of 48 items); R1.1: sign-off +5.25 ps setup
       at SS, +5.67 ps hold at FF.
     - closed at the top (R1.1); open at the lane (section 8), whose
       frozen stages keep the old order; the ECO's lane stage reads the
       constraints on extracted wires.
   * - P13
     - ``make measure-flat`` in shift mode timed 1,124 of 151,545 ends and
       printed MET (R1.0): with ``scan_mode`` held at 1, the kit's clock
       gates' conditional falling-edge arc disabled their unconditioned
       arc, so no rising clock edge passed a clock gate; 21,740 ends that
       sign-off times were untimed, and the port reference moved.
     - The flat and clock-slew scripts read the clock gates' Liberty
       without that condition, and the flat script fails when an end that
       the top's sign-off times is untimed (``runs/timing_flat_shift.rst``).
     - ``tests/scripts/test_flat_timing.sh`` (five new cases, three of them
       failing cases); a run of the flat session with the corrected
       Liberty on the R1.0 layouts equals the top's shift sign-off; R1.1
       (``make measure-flat``): every end that sign-off times is timed,
       and the four worst slacks equal the top's own.
     - closed (R1.1).
   * - P14
     - Load command to release decision (limit 4 cycles) had no bench
       figure. Measured from the edge at which ``cmd_`` takes a load to
       the edge that loads the range check's decision register: up to 849
       cycles in the random runs (mean 29.7 over 1,927 loads), since the
       input register, skid buffer and C1 take up to three commands while
       an older command holds C2; 3 cycles at most while the pipeline
       moves.
     - Release 1.2 kept it as a listed miss (its RTL was frozen). Release
       1.3 closes it with ECO 2 of the top: C0 to C2 never wait, decisions
       wait in a queue of five after a decision register, and
       ``cmd_ready`` falls ahead of time (plan 3.3; section 9 below).
     - ``make decision`` on release 1.3 (3 cycles in every run, the
       stalled cycles counted), ``make decision-fails`` (a watch two
       cycles late fails), ``make decision-r12-fails`` (release 1.2's RTL
       still fails, 849 cycles); ``runs/eco2_decision.rst``,
       ``runs/cmd_decision.rst``.
     - closed (R1.3).
   * - P15
     - A first whole run of ``mdaq_lane_eco1`` failed ``parasitics``,
       ``power`` and ``ir``: the ECO had named its new flops with
       unescaped bus brackets (``u_ctl.amt_sdq_q2[0]$_DFF_P_``), which the
       database's other registers carry escaped, and the parasitics then
       named pins that the layout's reader did not find (22 nets
       "partial").
     - ``flow/lane/eco1_plan.py`` writes the names as the database holds
       them (commit 31bed63).
     - Lane sign-off on the rebuilt ECO layout, and R1.2: ``parasitics``
       3 of 3, ``power``, ``ir`` pass.
     - closed (R1.2).
   * - P16
     - The ECO leaves the top's DEF byte-identical to release 1.1's, and
       sign-off refuses a frozen start equal to the final layout
       ("frozen.start is the final layout itself").
     - The start is release 1.1's DEF with four comment lines before it
       that name the file and its SHA-256 (``make top-eco1``). An
       ``.odb`` start could not serve: sign-off's reader refuses the
       router's database schema.
     - R1.2: the top's ``frozen`` check, 5 of 5 items. Tried again with
       sign-off 1.6d (2026-12-25 16:35, ``--only frozen`` with the start
       set to ``build/top/6_final.def`` itself): it still stops with
       "frozen.start is the final layout itself".
     - closed (R1.2); the comment lines are the only difference.
   * - P17
     - Equivalence of the final netlists by the equivalence checker: one
       job from the top's RTL to its final netlist found no relation
       between the registers (four tries, 12 to 44 minutes); the ECO
       lane's proof ends with no answer when its new registers are
       renamed.
     - The top is proved in two steps (RTL to synthesized netlist, then to
       the final netlist); the top's jobs run with ``control_rule: off``
       (two clocks), so glitches and crossings are not checked there.
     - ``make equiv``; R1.2: ``lane-eco1-equiv`` and ``top-eco1-equiv``
       proved; each job seen to fail on a netlist with one gate changed.
     - closed for the proofs; the name dependence and the top's unchecked
       crossings stay listed (section 8).

5. Load queues allocated ahead of the releases
==============================================

The change that closes ``ld_rate`` (O6) and the findings F1 to F4 of a
review of it, made by reading only, against the requirements, the
architecture plan and the change (commit 4b7ae7f). The causes of the miss
are in ``runs/ld_rate_diagnosis.rst``; the change is
``runs/ld_rate_attempt_1.rst``. A second change, request word 0 one cycle
earlier (``runs/ld_rate_attempt_2.rst``), was measured and not adopted:
alone it gave ``ld_rate`` 1.994, and it cut the margin between the
farthest lane taking a descriptor and the first possible return beat from
2 edges to 1.

.. list-table::
   :header-rows: 1
   :widths: 6 22 24 20 28

   * - id
     - finding
     - fix in this design
     - test or run that covers it
     - status
   * - A1
     - ``ld_rate`` 1.982 against 2.0 (O6): every idle cycle of the return
       ports had the stream's requests in memory's latency while the next
       load waited for rows that older loads held (120 of 176 cycles) or
       passed through the DAQ (56) (``runs/ld_rate_diagnosis.rst``).
     - A load queue allocates up to ``LD_ALLOC`` = 224 rows ahead of the
       slowest lane's releases (``mdaq_pkg``, ``mdaq_issue``), the store
       queue 128; a load's request may leave with up to 96 rows not yet
       credited, and memory keeps it until their credits arrive
       (interface 2, 5, 6; spec 2.3; ``runs/ld_rate_attempt_1.rst``).
     - ``mdaq_tb +test=workload`` (``ld_rate``), ``+test=credit``,
       ``+test=random`` part R2b; ``mdaq_lane_tb +test=workload``; the
       memory model's assertion of the 96-row bound at each request;
       ``mdaq_issue_path_tb`` (``LD_ALLOC`` bound per lane).
     - closed (RATE-BENCH, RATE-SO, R1.0): ``ld_rate`` 2.000 in the top
       and lane ``workload`` runs (1.982 and 1.994 before), with memory
       latencies of 20 to 100 cycles; ``credit`` and ``random`` pass; the
       rebuilt layouts of this RTL pass the whole sign-off at both levels
       in R1.0, gate-level runs included.
   * - F1 (high)
     - Architecture plan section 2, interface 6 and the integration notes
       spoke of credits per row index ("memory sends beats only for rows
       it holds credits for"). With 224 rows allocated, a memory built to
       that wording sends a younger load's beats for row index r as soon
       as it holds a credit for r granted for the older owner: wrong data.
     - The count rule stated in interface 2, 4, 5 and 6, spec 2.3 and 3.6
       and integration 5: credits are counted in allocation order since
       ``rcrd_rst`` fell; a request whose rows start at allocation count
       c may return its row k only once (credits received) > c + k. Spec
       2.3 says that the plan's rule "issued only when its run of rows
       ... are free in every lane" holds for stores only, and why.
     - The memory model of ``tb/mdaq_tb_mem.sv`` sends a load's beats
       only when every used row passes the rule modulo 256, from word 1's
       count: every run of ``mdaq_tb`` and ``mdaq_lane_tb``; its L2
       monitor fails a beat for a row index with no taken owner.
     - closed for the documents and the bench's memory (RATE-BENCH:
       every run of both benches passes with the memory model keeping the
       rule). The architecture plan itself is not part of this
       repository and still has the per-index wording.
   * - F2 (medium)
     - Word 1 carried a 7-bit ``first`` only; memory could not place a
       request among the credits with up to 224 rows allocated, and the
       reset of its own running count was unstated.
     - Word 1 carries the allocation count modulo 256 (``count``: bit 13
       is its bit 7, bits 6:0 are ``first``); one register bit in
       ``mdaq_issue`` (``rq_count_hi_q``, loaded with the request) and one
       bit in each of the 8 entries of ``mdaq_req_out``'s queue, no new
       compare. Row k may return once (credits received - (count + k))
       mod 256 lies in 1 to 128; both counts restart at 0 when
       ``rcrd_rst`` falls (interface 5, 6).
     - Memory places each load request by ``count`` and fails a
       ``count`` that differs from its own running sum of ``R`` modulo 256
       ("req: queue N allocation count"), in every run of both benches;
       the reference model and ``mdaq_issue_path_tb`` compare word 1 with
       bit 13. Seen to fail: RATE-BROKEN.
     - closed at RTL level (RATE-BENCH, RATE-SO, RATE-UNITS:
       ``issue_path_seed1`` and ``seed2`` pass; RATE-BROKEN fails on the
       count check). Not synthesized.
   * - F3 (low)
     - Two loads of one stream can now hold the same row index at once;
       the interface did not give the outcome.
     - Interface 4 and 6: the row belongs to the older owner until read
       out; a younger owner's beat that comes before then is taken as the
       older owner's data (or dropped and counted in ``CNT_PROTO`` if that
       row has landed); memory must not send it, by the count rule.
     - By reading; no run sends such a beat (the memory model keeps the
       count rule).
     - open, a listed weakness: while more than 128 rows of a stream are
       outstanding every row index has an owner, so a beat that memory
       sends early against the rule is taken as another load's data and
       not counted in ``CNT_PROTO``; with at most 128 rows it was dropped
       and counted. No bench run injects such a beat.
   * - F4 (low)
     - ``tb/mdaq_tb.sv`` part R2b expected ``LD_ALLOC`` / 17 loads, wrong
       at ``LANES`` = 4 or 6.
     - R2b expects ``LD_ALLOC`` / (``N_EL`` / 2 + 1): the run length of a
       misaligned 256-element 64-bit load (17 at 8 lanes, 25 at 6, 33 at
       4).
     - ``mdaq_tb +test=random`` part R2b, at 8 lanes.
     - closed at 8 lanes (RATE-BENCH: ``random`` seeds 1 and 2 pass,
       13 of 15 loads of 17 rows issued, as 224 rows allow); no bench at
       4 or 6 lanes (C6).

6. Mutants that sign-off left alive
===================================

The mutants check of SO-TOP caught 29 of the 30 mutants of the whole draw
(bar 85%) with 2 more proved equivalent, and 17 of the 20 of the control
draw (bar 70%) with 1 more proved equivalent. SO-LANE caught 30 of 30 and
20 of 20. Mutant numbers are those of that run's ``mutants.csv``; each
draw numbers its mutants anew. The design was not changed for any mutant.

.. list-table::
   :header-rows: 1
   :widths: 8 30 36 26

   * - mutant
     - change
     - reading
     - status
   * - 25 (all)
     - ``rtl/mdaq_issue.sv`` line 283: bit 6 of ``pr_q[p] - alloc[q]``
       stuck at 1 in ``u_iss.g_used[2].g_pair[3].r_free``.
     - The store pool was filled only where the held lane had enough
       drain credits for a ninth store. ``mdaq_tb +test=credit`` part
       ``sdq_hold_pass`` now holds each lane's drain credits in turn while
       eight 16-row stores fill the 128 rows; a ninth store must wait. On a
       copy of the RTL with the mutant: "credit: store rows held by lane 6
       (16 drain credits): eight 16-row stores: 9 store requests taken,
       expected 8".
     - closed: caught by ``test=credit`` in ``signoff run
       signoff/mdaq_top.toml --only mutants`` (2026-12-25, RTL of 5168591
       with the bench of 37b8a38; 30 of 32 caught in the whole draw).
   * - 94 (control)
     - ``rtl/mdaq_ldq.sv`` line 331: ``issue`` stuck at 0 in ``issue &&
       h_first`` (``add_q`` of lane 1's LDQ0).
     - ``owed`` never takes a load's beats, so with execution stalled the
       stream's clock gate closes while the aligner holds beats.
       ``mdaq_tb +test=credit`` part ``first_loads_stalled`` (first work
       after reset, execution held until every lane shows valid) catches
       it: "exl0 lane 1 op 0: beat ... last 0, expected ... last 1".
     - closed: caught by ``test=credit`` in the same ``--only mutants``
       run.
   * - 93, 96 (control)
     - ``rtl/mdaq_stq.sv`` line 212, lanes 5 and 7: the load enable
       ``c_en`` of ``sa_d_eew`` stuck at 1.
     - Without a push or a pop ``sa_d_eew`` reloads the entry it copies;
       the descriptor credit keeps a push off entry ``ap`` while it is
       held; with the FIFO empty the stale value is read only into
       registers that need ``d_valid``. By reading, not proved; the same
       mutants survived the check of 2026-12-24 12:49 on the RTL of
       477a013.
     - open: they survived again in the ``--only mutants`` run above
       and in R1.1 (18 caught, 2 survived, 1 proved equivalent in the
       control draw). ``make formal-stq-eew`` (``tests/formal/``, commit
       dd1dcec; SymbiYosys, k-induction on z3, 7 of 7 in 650 s): the
       invariant that ``sa_d_eew`` equals ``f_eew[ap]`` while
       ``sa_d_valid`` is 1 holds, and a miter of the store queue with the
       mutant shows every output and register but ``sa_d_eew`` equal at
       all times, and ``sa_d_eew`` equal while ``sa_d_valid`` is 1; after a
       reset, until the first push, the mutant's ``sa_d_eew`` differs
       while ``sa_d_valid`` is 0 (a bounded check finds it at step 1).
       Five variants that must fail do (a dropped assumption, a wrong
       invariant, ``sa_d_rows`` mutated too, a missed bypass, the
       comparison while not valid). The proofs assume no push while 16
       descriptors are held, which the RTL asserts in simulation only
       (``rtl/mdaq_stq.sv``); Yices left the miter undecided in 900 s.
       ``make formal-stq-eew`` now first runs ``make
       formal-st-align-eew`` (``tests/formal/st_align_eew.sby``): two
       copies of ``mdaq_st_align`` on the same inputs, whose ``d_eew``
       differ freely while ``d_valid`` is 0, keep every register and
       output equal from a common state, with every input free (k-induction
       on z3); the variants with ``d_eew`` free also while ``d_valid`` is
       1, and with a copy whose ``nleft`` also loads while ``d_valid`` is
       0, fail. Run of 2026-12-25: aligner 3 of 3 (proof 9 s), store queue
       7 of 7 (miter 488 s). The two proofs are joined by reading:
       ``sa_d_eew`` and ``sa_d_valid`` drive only the aligner's ``d_eew``
       and ``d_valid`` (``rtl/mdaq_lane.sv``); no single proof of the lane
       exists, and no test at the ports catches the mutants.
   * - 9, 30, 100 (proved)
     - ``rtl/mdaq_counters.sv`` line 245 (reset value of ``sum_exs``);
       ``rtl/mdaq_issue.sv`` line 286 (``d_gap[0]`` stuck at 0);
       ``rtl/mdaq_stq.sv`` line 126 (``!b_v`` stuck at 1).
     - Proved equivalent by sign-off's prover in SO-TOP.
     - closed.

7. Protocol models
==================

The rows of this section come from the protocol models of
``doc/models.rst``: ``make model`` (both models as specified; run on
2026-12-24 at 23:28 on the files of commit 5e4535a: range check 913,761
states, message model 480,280 states without resets and 8,560,388 with
the core reset, crossing 4,440 states, no error found),
``make model-check-bad`` (six broken rules, each reported) and
``make model-reset-gap`` (the first finding below, kept as a failing
variant). Each row gives what the model found and what changed.

.. list-table::
   :header-rows: 1
   :widths: 8 30 36 26

   * - id
     - finding
     - outcome
     - status
   * - M1
     - Message model with memory taking rows and request words as usual
       while ``rcrd_rst`` is 1: ``memory: a drn_ row with no store request
       taken`` (trace in ``tests/cases/models/reset_level_drain_row.txt``).
       ``rcrd_rst`` rises at the third ``clk_core`` edge after
       ``rst_core_n`` falls; ``req_valid`` can be 1 until the fourth edge
       and ``drn_valid`` until the fifth.
     - The outcome is now specified (interface 13, decision 1): memory
       discards request words and ``drn_`` rows while ``rcrd_rst`` is 1;
       a store in flight at a core reset is lost, possibly after landing
       in some lanes. No RTL change.
     - closed by specification: ``make model`` passes with the rule,
       ``make model-reset-gap`` reports the trace without it.
   * - M2
     - An AHB access waiting when the core reset begins ends with OKAY
       and its own answer when the acknowledge reaches ``clk_fab`` before
       ``core_in_reset``; interface 9 said it ends with ERROR.
     - Interface 9 now states the RTL's outcome (decision 2 of
       interface 13).
     - closed by specification; ``mdaq_ahb_tb`` core-reset sweeps (unit
       benches) see both outcomes.
   * - M3
     - A store descriptor counts as complete at the drain read, two edges
       before its row is on ``drn_``; a held load's request follows the
       row only because the release path to the top is longer than that.
       Interface 12 says the protocol rests on no fixed delay but the
       request delay.
     - Release 1.2 (ECO 1, ``eco/eco1/``): ``rtl.patch`` registers the
       store queue's amount and completion once more (``amt_sdq_q2``,
       ``fin_sdq_q2`` in ``mdaq_lane_ctl``), so ``rel_rows_sdq`` and
       ``rel_desc_sdq`` move at the edge that puts the row on ``drn_``
       (interface 12 and 13, decision 3, now state this). ``bench.patch``
       adds the store release check ``mdaq_tb_sdq_rel``: no row or store
       counted before its row is on ``drn_``, at each lane's ports, in the
       lane's bench and, bound to every lane, in a build of the top's
       bench of its own (sign-off's design check refuses the bind). The
       measured timing of release 1.1 was one edge before the row, not
       two as this row said.
     - closed by ECO 1 (``runs/eco1_store_release.rst``, 2026-12-25):
       ``make eco1-check-fails`` on the release 1.1 RTL with the check:
       lane 3 of 5 runs and top 9 of 12 fail on the check's message
       alone, the first at lane 0, edge 50, ``rel_rows_sdq has released 1
       rows, drn_ has sent or passed 0`` (the runs without stores pass);
       ``make eco1-bench`` on the patched RTL: lane 5 of 5 and top 12 of
       12 pass, ``ld_rate`` 2.000, ``st_rate`` 1.000, ``vload256_cycles``
       16, as in release 1.1; ``signoff run
       signoff/mdaq_lane_eco1.toml --only design,bench,coverage,mutants``
       and the same for ``mdaq_top_eco1``: SIGNOFF PARTIAL, the four
       groups pass (lines 100% at both levels, branches 99.55% and
       99.42%, mutants 30 of 30 and 20 of 20 in the lane, 30 of 30 and 18
       of 20 at the top, where 93 and 96 survive as in R1.1; the top's
       sign-off bench runs without the check); ``messages_bad8`` (report
       before the row) fails the message model. Closed at RTL; the layout
       of release 1.2 and its gate-level runs are not part of this row.
   * - M4
     - ``messages_bad3``: with a fabric reset shorter than the crossing's
       round trip, an abandoned acknowledge is taken as the next access's
       answer.
     - The minimum ``rst_fab_n`` length of interface 10 covers it; the
       comment in ``mdaq_cdc`` needs that condition too.
     - closed by the stated minimum reset length (the models pass with
       it).
   * - M5
     - Message model brought to the count rule (interface 6) with load rows
       allocated ahead of the releases (``LD_ALLOC`` scaled to one row
       beyond the physical rows: 1 + 1 with stores, 2 + 1 with three
       loads), ``count`` in word 1 against memory's running sum, a ghost
       check of each beat against its credit by count and against the
       oldest owner of its row index. ``make model BUILD=$SCRATCH/mdaq-models2``
       (2026-12-25): no error found in any of its seven configurations
       (4,440 to 6,923,012 states, each under 90 s; ``doc/models.rst``,
       section 2).
       With credits per row index (the former rule) the model fails:
       ``messages_bad4`` "ownership: a beat is taken by an owner of the row
       index other than its own", ``messages_bad5`` "data: a load sees a
       value other than program order gives" (trace in
       ``tests/cases/models/per_index_credit_two_owners.txt``).
     - No counterexample in the protocol as merged (the model follows
       interface 2, 4, 5 and 6 and the parts of the RTL that
       ``doc/models.rst`` names); no change.
     - open limits of the check: no configuration holds a load back at the
       ``LD_ALLOC`` limit (four loads did not finish in 5 minutes), runs
       are one row, and the credit path and the issue's pair registers
       have no latency in the model, so the 32-count margin of the
       modulo-256 difference is not checked.

8. What is not yet run
======================

* F3: a return beat sent against the count rule while more than 128 rows
  of a stream are outstanding is taken as another load's data, and
  ``CNT_PROTO`` no longer counts it; no run injects such a beat.
* The message model holds the count rule with loads allocated one row
  ahead of the releases (row M5); no model run holds a load back at the
  ``LD_ALLOC`` limit, and the credit path's latency is not modelled.
* B1: the 0.37 mW between the lane's macro share and 6 x 1.8 mW.
* Mutants 93 and 96 survive (section 6): no test catches them; the
  store queue's proof (``make formal-stq-eew``) holds under its
  assumption and the aligner's (``make formal-st-align-eew``) without
  one; the two are joined by reading, not by one proof of the lane.
* P7 (closed with its cause, ``runs/top_output_reference.rst``): at the
  top's outputs sign-off's timer counts the budgets from a point about
  34 ps more lenient at SS than the mean clock arrival that ``signoff help
  timing`` states; only SS, the functional mode and three outputs were
  read, and the lane's outputs were not. P8: the top's stages ran with the
  stricter readers in R1.2 (its global route left 84 edges over the
  adjusted capacity, none over the real tracks); a global route that ends
  with no congestion entry will stop the top's global-route stage.
* Release 1.3's command pipeline (section 9): no formal proof of
  ``a_push_room`` and ``a_insert_free`` with free inputs (Q1, the bench
  runs and the model hold them); the assertions on mask owners of Q5 and
  on the sequence-number bound (Q6) are written in release 2.0's decision
  runs (section 12, R6); no
  bench run measures the command rate with 28 to 31 table entries in use
  (Q3); one hand-made mutant (a held command released one cycle late)
  survives with the assertions off, since interface section 4 states no
  cycle for a release (``runs/eco2_decision.rst``).
* P17: the ECO lane's equivalence proof depends in practice on the new
  registers' synthesis names; the top's proof does not check glitches or
  crossings.
* P12 at the lane: release 1.x's ``flow/lane/eco.tcl``, ``final.tcl`` and
  ``route.tcl`` read the SDC before the parasitics; release 2.0 reads it on
  extracted parasitics (section 12, R4).
* No run with the store aligner broken (O1); no bench at 4 or 6 lanes
  (C6).
* T3: ECO 2's stage moves new inputs onto copies of their nets behind the
  start's buffers without skipping clock nets; no clock buffer is added
  before that pass in release 1.3. T4: one trunk net of the top keeps
  0.37 ps of clock-slew margin at SS, after the router moved a net of the
  start beside it (section 11).

9. Review of release 1.3's command pipeline
============================================

The command pipeline of release 1.3 (*Madagascar-DAQ: specification,
floorplan and clocking*, section 3.3) was read by a reviewer with no part
in the change, given only the requirements, the plan and the interface
specification, and asked to break it. The reviewer checked the plan's
``cmd_ready`` arithmetic with a cycle model of its own (traces, 3,000
random runs and a search of the 31,082 states reachable from every table
occupancy with all inputs free; not kept in the repository). No fault of a
requirement was shown on the plan as written. The findings, each with what
was done:

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - id
     - finding
     - decision or change
     - test or run, status
   * - Q1
     - The table condition did not say which command ``c1_valid &
       c1_legal`` is; read as the command in C1 (counted twice) it lets a
       third command in with two free entries, and the table overflows.
     - The plan names every term by stage (the legal command in C2; the C1
       result register is C2's input). The RTL reads the C1 result
       register (``mdaq_cmd_in``), as the reviewer's passing reading.
     - Assertion ``a_insert_free`` in every bench run; mutant
       ``M03_table_no_c2`` of ``make decision-mutants`` drops the term and
       is caught. Not done: a formal proof of ``a_insert_free`` and
       ``a_push_room`` with free inputs (section 8). Closed for the text.
   * - Q2
     - "Falls when ``mdaq_issue`` has no room for two cycles" was wrong: at
       full rate one cycle without a pop makes the queue term 6.
     - Plan corrected: it falls for a cycle for each cycle in which the
       head is present and does not leave while commands arrive.
     - ``+test=backpressure`` B2 (``runs/eco2_decision.rst``). Closed.
   * - Q3
     - Full rate needs 5 free table entries counted two cycles before: with
       28 to 31 in use ``cmd_ready`` falls with nothing held and the table
       not full (model: 0.97 commands a cycle at 28 in use, 0.86 at 32).
     - Kept: the cost of deciding ``cmd_ready`` three stages ahead from
       registers. Interface section 3 and 4 and the plan now state it.
     - Command rate of the random runs before and after
       (``runs/eco2_decision.rst``). No bench run measures the rate with
       28 to 31 entries in use. Open as a stated limit.
   * - Q4
     - The room flag of ``mdaq_issue``'s two-entry input queue has no
       equation in the plan; a flag that ignored the pop of the same edge
       could overflow it.
     - Unchanged RTL of release 1.2: ``iq_room_q <= ~(iq_v_next[0] &
       iq_v_next[1])`` reads the next state, push and pop of the edge
       included; assertion ``dq_push |-> iq_room_q`` of ``mdaq_issue``.
     - Every bench run (assertion). Closed.
   * - Q5
     - The mask scheme relies on an unstated contract: ``live`` one
       register after the pending test, no entry freed and taken at one
       edge. Another register on ``live`` would let a load skip the store
       taken the cycle before; reusing an entry at its freeing edge could
       deadlock.
     - The contract is written into plan section 3.3 and holds in the RTL
       (the entry chosen at C2 reads the registered valid bits).
     - ``hazard`` run (one-cycle visibility pairs); mutant
       ``M11_mask_kept``. Not done: the two assertions that the reviewer
       proposed (a mask bit names an older owner; a bit is never 0 while
       its owner is pending). Open as a weakness.
   * - Q6
     - The sequence-number window: section 5.3 defines none of it; the
       bound 23 of 32 assumes that issue and the pending test read the same
       completed count.
     - The bound is given in plan section 3.3 with its terms (at most five
       in the decision register and queue together). Unchanged in kind
       from release 1.2, where it was 19.
     - Not done: an assertion of the bound. Open as a weakness (margin 9).
   * - Q7
     - ``STATUS.held``, ``table_full``, ``busy`` and ``CNT_HOLD`` had no
       release 1.3 meaning with up to five decided commands waiting.
     - Interface section 9 defines them: ``held`` is any hold flag of the
       decision queue (registered), ``table_full`` all 32 entries in use,
       ``busy`` any command taken and not issued or any table entry in use,
       ``CNT_HOLD`` cycles with ``held`` at 1.
     - Bench checks of STATUS in the reset cases and H8
       (``runs/eco2_decision.rst``). The reference model does not compute
       ``CNT_HOLD`` cycle by cycle (a growth bound only). Closed for the
       definitions.
   * - Q8
     - The 4-cycle figure is met from the handshake; the wait of release
       1.2 has moved in front of it (``cmd_ready`` low), and
       ``a_decision_latency`` cannot fail by construction.
     - The figure is counted from the handshake to the registered decision
       (the overlap mask), as the requirement's target is defined for this
       release; the wait before the handshake is stated in interface
       section 3 and is not bounded.
     - ``make decision`` (3 cycles); its broken watch and release 1.2's RTL
       fail it. ``a_decision_latency`` fails on mutant ``M15_c1_waits`` of
       ``tests/decision/decision_mutants.py`` (C1 waits one cycle after a
       command: the assertion fires in 10 of 13 runs, 2026-12-25). Closed.
   * - Q9
     - One cycle with ``cmd_enable`` 0 and ``cmd_ready`` 1 (the flop reads
       the register's value of the cycle before).
     - Interface section 3 states it: low from the cycle after
       ``CTRL.cmd_enable`` becomes 0 in the core domain; commands already
       taken are decided and issued.
     - ``+test=backpressure`` B4. Closed for the text.
   * - Q10
     - Reset values of the new registers and the order in which the units
       leave reset were not stated.
     - Reset values: ``cmd_ready`` 0, ``d_valid`` 0, queue valid and hold
       bits 0, ``ins_q`` 0, ``table_room`` all ones (32 free). The three
       units share the core reset of ``mdaq_rst``'s west stage (release
       1.2, unchanged).
     - ``reset_core`` and ``reset_both`` with decisions waiting at each
       reset (``runs/eco2_decision.rst``). Closed.
   * - Q11
     - A command without hazard reaches ``mdaq_issue`` one cycle later than
       in release 1.2; the plan's rate figures name an older commit.
     - Kept; no target counts that latency.
     - ``ld_rate``, ``st_rate`` and ``vload256_cycles`` of release 1.3
       (README, runs/release_1_3.rst). Closed.
   * - Q12
     - Interface section 3 should state what ``cmd_ready`` guarantees.
     - Section 3 now states when it falls, what it does not depend on, and
       that a taken command is decided 3 cycles later.
     - Closed.

10. Findings of a reading of main at 03abd84
=============================================

.. list-table::
   :header-rows: 1
   :widths: 6 32 34 28

   * - id
     - finding
     - decision or change
     - status
   * - S1
     - ``make decision`` was outside ``make signoff``: release 1.2's
       ``make signoff`` (25 of 25 steps) did not run the one script whose
       figure missed.
     - ``make signoff`` runs ``decision``, ``decision-fails`` and
       ``decision-r12-fails`` as one step; ``make signoff-release`` runs
       ``make decision`` after its two sign-off runs; ``signoff/pending``
       listed the miss (key ``cmd_decision``) until release 1.3 met it.
     - closed (R1.3).
   * - S2
     - Source files opened with long summaries of their steps, reads,
       writes or options instead of one ruled banner with the file's name
       and a description of under ten words (``flow/lane/eco1.tcl``,
       ``mk/eco1.mk`` and most scripts).
     - Every file that release 1.3 adds or changes opens with such a
       banner, its explanations moved to ``runs/`` or ``doc/`` (the RTL
       headers of ``mdaq_cmd_in``, ``mdaq_range_check`` and ``mdaq_top``
       to plan section 3.3 and the files' own comments; the make files'
       summaries to the README and ``runs/release_1_3.rst``). The files of
       release 1.1 and 1.2 that this release does not change
       (``flow/lane/eco1.tcl``, ``mk/eco1.mk`` among them) keep theirs:
       changing them would change the stages that rebuild the frozen
       releases.
     - closed for the files of release 1.3; the others stay as released.
   * - S3
     - The 7 flops that ECO 1 added to the lane run on the free-running
       clock (lane idle share 1.53% against 1.45%).
     - The lane does not change in release 1.3.
     - listed (section 8).
   * - S4
     - P12 at the lane's frozen stages and the top's global-route
       overflow (84 edges over the adjusted capacity, none over the real
       tracks).
     - Unchanged: the lane is not rebuilt; ECO 2 routes only the touched
       nets of the top, incrementally.
     - listed (section 8).

11. Findings of release 1.3's first release run
================================================

Read on the first release run of release 1.3 (2c7d93b) and on the
development build that followed (``runs/release_1_3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 32 34 28

   * - id
     - finding
     - decision or change
     - status
   * - T1
     - ``make measure-clock-slew`` failed on the top: 23 pins over 60 ps
       at SS, 69.8 ps at the new clock gates (14 of them on one leaf net
       of 6 sinks) and 64.2 ps at the far end of the trunk's 126 um branch
       to the strip's tree, where the ECO's wires ran beside it (56.7 ps in
       release 1.2).
     - New gates take the nearest leaf of gates with room; the ECO's
       signal nets near the trunk are routed below its layers; the branch
       gets a repeater, its delay made up by the timer's choice of delay
       stage (arrival at the strip's tree 1.0 ps later than before).
       Trial 10 of the development build: 0 pins over, worst 59.63 ps at
       SS by sign-off's parasitics.
     - closed (R1.3, cb537c8: ``make measure-clock-slew`` passes, worst
       59.63 ps at SS; T4 lists the margin left).
   * - T2
     - The stage's recipe ran the repair sessions, the final stage and the
       stamp after a failed edit session (``&& i=0; for``).
     - ``set -e`` and ``&& i=0 &&``; seen to fail with a stand-in router
       whose edit session fails (old recipe: "done", exit 0, stamp; new:
       failed, no stamp).
     - closed.
   * - T3
     - The pass that moves a new cell's input to the nearest copy of its
       net behind the start's buffers (``eco2_copies``) does not skip
       clock nets: a clock buffer added before it on a net of the start's
       tree would be moved onto its own output. Found by reading; it
       would explain the edit session that ran out of memory (31 GB) in a
       trial of the previous session, which was not run again.
     - No clock buffer of release 1.3's stage is added before that pass
       (the trunk repeater comes after it); the pass is unchanged.
     - listed (section 8).
   * - T4
     - The trunk net ``clk_core_trunk_n1_159_out`` (the partitions' half)
       keeps 0.37 ps at SS (59.63 ps): the detailed router rerouted a net
       of the start that the ECO does not touch (``net7582``) beside it,
       and the corridor rule binds only the nets that the ECO routes.
     - Unchanged in release 1.3.
     - listed (section 8).

12. Release 2.0
===============

Release 2.0 implements both levels again from release 1.3's RTL
(``runs/release_2_0.rst``; plan section 15). The rows below are the
findings of a reading of main at 4f16d48 that asked for this release, and
those that its runs raised. Figures of the release run "R2.0" are in
``runs/release_2_0.rst`` and ``README.md``.

.. list-table::
   :header-rows: 1
   :widths: 6 32 34 28

   * - id
     - finding
     - decision or change
     - status
   * - R1
     - Thin top margins of release 1.3 (setup +2.76 ps at SS, hold +2.87
       ps at FF), partly from 209 cells of release 1.2's top swapped to
       their SLVT twins in the ECO.
     - The top is built again from synthesis; its ECO stage works to 18 ps
       of setup and 6 ps of hold over the constraints; no cell is swapped
       by hand; the repairs choose Vt, and the ECO stage's SLVT sizes are
       kept to paths into the return registers and to 5.8% of the cells.
       Goals in ``signoff/mdaq_top_r2.toml``: setup 15 ps, hold 5 ps.
     - closed: ``mdaq_top_r2`` SIGNOFF PASS with its goals, setup +19.2
       ps, hold +7.2 ps (R2.0, 6a06b3b; the first run, a0a06d0, read
       +13.2 ps at one end, mended by R9).
   * - R2
     - Clock slew of the top 0.37 ps under 60 ps (T3, T4).
     - The trunk's long branch and ECO 2's gates are gone with the new
       implementation; T3's pass is not part of the release 2.0 flow.
     - closed for the limit: worst 57.5 ps at SS (a trunk repeater's
       input; ``make measure-clock-slew``, R2.0); the release's own aim of
       54 ps is missed (README).
   * - R3
     - The top entered detailed routing with 84 global-route edges over
       the adjusted capacity.
     - Tried: routability-driven placement, release stage 1 fenced over
       its lane, wider boxes for the west end and the issue unit, thinner
       bands for the return registers and the foot of the strip, no
       fences, clock nets without their spacing rule, 100 congestion
       rounds (``runs/release_2_0.rst``, "Global routing": 60 to 561
       edges, none at 0). The stage keeps release 1.x's rule (no edge over
       the real tracks) and records the count.
     - open (116 edges over the adjusted capacity in R2.0, none over the
       real tracks).
   * - R4
     - P12: the lane's route and ECO stages read the constraints before
       the parasitics.
     - Release 2.0's route, ECO and final stages of the lane read the
       constraints on extracted parasitics and the parasitics again after
       them (``mdaq_lane_constrain_extracted``).
     - closed (R2.0).
   * - R5
     - ECO 1's seven flops of the store release ran on the free-running
       clock.
     - ``eco/r2/rtl.patch``: the second release stage loads only when its
       source differs, behind a register-bank gate; the same value in every
       cycle.
     - closed: lane gated share 99.55% (7,469 of 7,503 flops; R2.0).
   * - R6
     - Q5 and Q6: the mask-owner and sequence-number assertions were not
       written.
     - ``tests/decision/mdaq_range_check_props.sv``, bound in the decision
       runs of release 2.0: each queue's descriptors ahead of its completed
       count stay at 23 or fewer; each mask bit of the decision register
       and queue names an owner inserted before the command's decision;
       a bit stays while its owner is live, and is written when the owner
       is live at the queue's write.
     - closed: ``make decision-r2`` passes with them (12 runs);
       ``make decision-r2-props-fail`` sees the window assertion fail with
       its bound at 2 and the owner assertion fail on mutant
       ``M11_mask_kept``.
   * - R7
     - Q1: ``a_push_room`` and ``a_insert_free`` are held by the bench runs
       and the model, not proved with free inputs.
     - Not attempted in this release: the proof would take
       ``mdaq_cmd_in`` and the 32-entry table of ``mdaq_range_check``
       with free addresses.
     - listed.
   * - R8
     - Q3: ``cmd_ready`` falls with 28 or more entries in use before the
       table is full.
     - The pipeline is unchanged (section 0 of the release's task allows
       no cycle change).
     - listed.
   * - R9
     - The nine clock gates of a return stream share one enable from the
       port, and are clocked up to 57 ps apart at SS; one hold pad shared
       by them took the earliest gate's enable 20 ps short of setup
       (development runs of release 2.0).
     - Each gate gets a buffer of its own behind a common buffer, placed
       next to it, and the gates are the SLVT ``ICGx2``; hold repair pads
       each gate alone; the port's wire and the common buffer are kept,
       the gate's own buffer is left to the repairs' sizes (held in
       a0a06d0, it kept lane 0's earliest gate at +13.2 ps).
     - closed (R2.0: the return-valid gates are no longer among the top's
       worst ends).
   * - R10
     - Release stage 1 fenced over its lane lowered the global-route
       overflow (113 to 72 edges) but took its clock gate's enable over
       305 um of wire.
     - Stage 1 stays free, as in release 1.x.
     - closed by the choice; the overflow is R3.
   * - R11
     - The SLVT share of the top: the repairs at the tree and global route
       with 15 ps of setup margin, and the ECO's sizes, give more SLVT
       cells than release 1.3.
     - Hold repair uses no SLVT buffer; the ECO's SLVT sizes stop at 5.8%
       of the cells; setup repair chooses Vt freely.
     - open: 7.00% at the top (6.10% in release 1.3), lane 6.04% (R2.0).

13. Release 2.1
===============

Release 2.1 implements both levels again from release 2.0's RTL for power
(``runs/release_2_1.rst``; plan section 16). The rows below are the
findings of the reading of release 2.0 that asked for it and those that
its trials raised. Figures of the release run "R2.1" are in
``runs/release_2_1.rst`` and ``README.md``.

.. list-table::
   :header-rows: 1
   :widths: 6 32 34 28

   * - id
     - finding
     - decision or change
     - status
   * - S1
     - A lane's idle power doubled in release 2.0 (0.593 against 0.299
       mW); not analysed then.
     - Named at its instances (plan 16.1): the part of the lane's tree
       that runs at idle, ahead of the clock gates and at the 34
       free-running registers, grew from 18 to 70 buffers. The tree is
       built without a root buffer behind each gated branch.
     - open: 0.362 mW in R2.1 (aim 0.30; 0.330 with a 40 ps skew limit,
       which costs the top's window, S5); its ungated part has 42 buffers.
   * - S2
     - The top's hold pads took 14.2 of its 38.1 mW: buffers, since the
       platform's ``*xp*`` rule bars the HB delay cells at the top.
     - Hold repair pads with ``HB1xp67`` to ``HB4xp67`` except at the
       ports whose window binds both ways (return inputs,
       ``exl*_ready``, ``exs_valid``, scan ports), which keep buffers.
     - open: the top's hold pads 8.71 mW (14.17 in release 2.0), its own
       cells 31.68 mW (aim 31.0) and 32.70 mW at sign-off against the goal
       of 30.3 mW (pending row ``mdaq_top_r21:goals:top_cell_power_mw``);
       three attempts in ``runs/release_2_1.rst``.
   * - S3
     - 339 of the lane's 671 clock buffers are ``BUFx16f`` behind the
       gated branches (``-root_buf``), each driving one or two leaf
       buffers.
     - The lane's tree is built without ``-root_buf``, skew limit 30 ps,
       leaves aimed at 45 ps.
     - closed: a lane at full load 17.64 mW (R2.1; 19.73 in release
       2.0), its clock buffers 4.68 against 6.53 mW.
   * - S4
     - The new lane tree raised the lane's SLVT share to 7.64%, and the
       top's fewer pads raised the top's share (fewer cells).
     - Both ECO stages make SLVT cells with setup to spare LVT, in
       batches that keep the worst setup slack
       (``flow/common/vt_relax.tcl``).
     - closed: lane 5.42%, top 6.00% (R2.1).
   * - S5
     - With a lane skew limit of 40 ps, registers behind shallow gated
       branches came 50 ps early, and ``exl0_ready`` lost 25 ps of its
       window at the top (top setup -17.8 to -60.6 ps in trials v1 to
       v3).
     - Skew limit 30 ps; the window measured as the lane's setup arc at
       SS plus 1.8 times its hold arc at FF on five lane trials.
     - closed: windows 217.5 / 216.9 / 230.8 ps (release 2.0: 224.2 /
       225.3 / 207.6 ps; ``exs_valid`` keeps buffer pads).
   * - S6
     - The top's scan-chain check stopped on a port whose buffer hold
       repair had made an HB cell; two trunk delay cells that the
       balance had sized in place overlapped, held.
     - The check takes an HB cell as a port's buffer; the balance's
       legalization frees the trunk's cells for a moment
       (``place_legal``, release 2.1 only).
     - closed.
   * - S7
     - The top's global route ends with 186 edges over the adjusted
       capacity (release 2.0: 116; none over the real tracks).
     - The count moved between 89 and 186 over the trials with the
       partition's views; no setting was tried for it in this release.
     - open.

14. Release 3.0
===============

Release 3.0 repairs six faults seen at ``mdaq_top``'s ports in the RTL of
both levels and implements both levels again (``runs/release_3_0.rst``;
plan section 17); the interface specification was corrected where it was
false of the design or left a reader to guess. The rows name the bench run
of each repair (``make ports-r3``, ``make ports-r3-fails``); every run fails
on release 2.0's RTL (releases 2.0 and 2.1) and passes on release 3.0's at
8, 6 and 4 lanes, unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 32 34 28

   * - id
     - finding
     - decision or change
     - status
   * - P1
     - A return beat waited behind the unused rows of older loads: the
       load queue's head released them one a cycle (93 cycles from
       ``ret0_`` to ``exl0_`` at 8 lanes, 92 at 6, 90 at 4; limit 8).
     - The head moves over every row it passes in the cycle of its last
       step; a load with no elements in the lane takes no FIFO entry and
       completes in order (``mdaq_ldq``).
     - closed: ``ret_skip_latency`` 7 cycles in every lane.
   * - P2
     - ``STATUS.busy`` fell while lanes owed beats: the top ORed its own
       units only.
     - ``rel_busy`` from each lane through the ``rel_`` stages, and an
       8-cycle hold after the top's term falls.
     - closed: ``status_busy_lanes`` (0x9 with beats owed, 0x8 after).
       How soon busy falls after the last beat is not measured: an AHB
       read takes about 20 core cycles.
   * - P3
     - ``CNT_PROTO`` lost drops of both streams of one lane in one cycle
       (+23 for 40).
     - ``evt_proto`` carries 0 to 2 drops a cycle; the counters sum them.
     - closed: ``proto_two_drops`` +40 for 40 in each case.
   * - P4
     - The 256th drain credit wrapped the lane's 8-bit count; the drain
       hung (0 of 1,536 rows).
     - A 16-bit count; memory's contract bounds the credits of a lane at
       65,535 (interface 8), where the assertion stands.
     - closed: ``drain_credits_256`` 1,536 of 1,536 rows. The bound itself
       is asserted, not run: the bench grants 256.
   * - P5
     - A null load of code 3 with ``sew`` below ``eew`` sent beats without
       ``exlS_last`` and tripped ``mdaq_ldq``'s assertion.
     - Its descriptor carries ``sew`` as ``eew`` (``mdaq_cmd_in``).
     - closed: ``null_narrow_sew``.
   * - P6
     - AHB transfers at the second and third ``clk_fab`` edge after
       ``rst_fab_n`` rose ended OKAY without effect.
     - The slave keeps such an address phase and gives wait states until
       its registers leave reset (``mdaq_ahb_regs``, ``mdaq_rst``).
     - closed: ``ahb_after_fab_reset`` (2, 1 and 0 wait states for a
       fabric register at the second, third and fourth edge).
   * - P7
     - A first version of P6's repair held ``hreadyout`` at 0 during the
       fabric reset when a master offered a transfer then (a trial run
       outside the bench), and made the top's unknown-output run with the
       core reset alone fail (the kept phase stayed unknown with the
       fabric domain never reset).
     - ``hreadyout`` is held by the kept phase only with the
       synchronizer's output high, and the phase is kept over an edge
       only while ``ahb_hready`` is 0 (its own data phase).
     - closed: ``ahb_during_fab_reset`` (passes on release 2.0's RTL too,
       fails on the first version); the unknown-output runs pass.
   * - P8
     - A second version took the synchronizer's output after the
       scan-mode multiplexer, so the ``rst_fab_n`` pin reached
       ``ahb_hreadyout`` through logic (-1,062.9 ps after global routing
       in a trial build).
     - The synchronizer's own output.
     - closed (the release run's top timing).
   * - P9
     - The first version of P1's load queue added 134 um2 a queue; the
       lane's floorplan stopped at 62.9% before taps (limit 60.5%).
     - The FIFO entry keeps a first row position and the count of the
       loads without elements before it and forms rows and beats again
       at the head.
     - closed: 60.4% before taps, 62.93% placed (limit 63%); little
       room is left for a later change of the lane's logic.
   * - P12
     - The first release run of release 3.0 (58cce89) ended the top's ECO
       stage with the inputs into lanes 0 to 3 (``exl0_ready``) short of
       setup (+4.9 ps at sign-off against the goal of 15 ps); with ECO
       step 4 (b1b2318, release run R3.0-a) sign-off read setup +17.5 ps
       but hold +2.2 ps at ``exl0_ready[1]`` against the goal of 5 ps, where
       the flow read +9.6 ps. The router's extraction read the partitions'
       clock pins 3.5 to 6.2 ps earlier than sign-off's OpenRCX parasitics
       (same rules and cut resistances, a different network).
     - The ECO stage reads the clock nets with OpenRCX's parasitics laid
       over its own (``flow/top/clock_rcx.tcl``) and its margins at the
       partitions' pins shrink to match (1 ps extra hold, no extra setup);
       step 4 takes only hold pads of padded inputs (``runs/release_3_0.rst``,
       "Correlation").
     - closed: the release run R3.0 (6e49bf5, the top's sign-off on
       9ab9091) read hold +7.4 ps and setup +19.0 ps (goals 5 and 15);
       the flow's ECO stage had read the same layout's clock pins as
       sign-off does.
   * - P10
     - At 6 lanes ``ret_skip_latency`` on release 2.0's RTL reads 92
       cycles in the last lane where the fault report gave 98; the same
       setup reproduces 93 and 90 at 8 and 4 lanes.
     - Not explained; the run fails on release 2.0's RTL and passes on
       release 3.0's either way.
     - open.
   * - P11
     - The partition bench's ``random`` and ``directed`` runs fail at 4 and
       6 lanes on release 2.0's and 3.0's RTL alike: their expectations
       assume 8 lanes.
     - Left as they are: the partition is built at 8 lanes.
     - open.
   * - P13
     - A mutant of one constant bit of the load queue's thermometer code
       (``mdaq_ldq.sv`` line 288, lane 3's LDQ1) survived at the top's
       sign-off in R3.0-a. Legal input shows it: a row cleared early
       loses a younger load's landed row (a hang), and a flag kept after
       the read takes the row's next owner as landed (old data).
     - A run of the top bench, ``ldq_row_reuse``, drives both cases; each
       of the 32 variants of that comparator (i = 32 to 63), applied by
       hand to that instance in a scratch copy, fails it.
     - open: the run stands in ``make ports-r3``, not in sign-off's
       list of bench runs, which takes at most 12 (with it as a 13th,
       the release run's first top sign-off caught 30 of 30 mutants and
       failed its design check on the count); sign-off's run of record
       keeps this survivor. The run's 8 cases reach rows 30 to 61:
       variants that clear a row early elsewhere in the ring are not
       caught.
   * - P14
     - The project's clock-slew reading of R3.0-a: 7 pins of the top's
       clock tree over 60 ps at SS (62.3 ps at
       ``clkbuf_leaf_2_clk_core/A``; release 2.1's worst was 57.9 ps): the
       loads of a BUFx4 of the register tree, and of the trunk's root and a
       first-level node, each of which drove two ways of 76 um from one
       output. The final stage's own clock report had read 53.5 ps: it
       took the registers' clock pins alone.
     - Trunk pieces of at most 75 um (a repeater on each such way); ECO
       step 0 grows a clock buffer over 56 ps at SS; the final stage's
       report reads every clock-network pin (``runs/release_3_0.rst``,
       "Clock slew").
     - closed: R3.0's clock-slew reading, top 49.2 ps at SS (TT 38.9,
       FF 35.3), no pin over 60; the ECO stage grew one BUFx4 of the
       register tree to BUFx8.
   * - P15
     - The trunk's non-default rule (twice width and spacing) was never
       applied on M6 and M7: their width table has no 0.064 um, and the
       router wrote every trunk wire at the least width, as taper
       (DRT-9973 in the route stage's log). A rule of 0.16 um, the table's
       next width, left global routing 2 edges over the real tracks in a
       trial.
     - The rule stays as it is, so that earlier releases build unchanged;
       release 3.0's trunk meets the slew limit with shorter pieces.
     - listed.
   * - P16
     - In a trial of the changed ECO stage, step 4 took a buffer off a 298
       um path from a partition to a clock gate's enable, which was not a
       hold pad, and lost 17 ps of setup there.
     - Step 4 takes only ``hold*`` pads on paths from the inputs that the
       stage pads, and stops on an end when a removal gains no setup.
     - closed: in the release run step 4 took 2 pads out, and the
       stage's worst setup and hold stayed as they were (-1.7 ps and
       -0.07 ps against its own margins).
   * - P17
     - Only the top's ECO stage reads OpenRCX's parasitics of the clock
       nets; the top's final stage, its views and every stage of the lane
       read the router's extraction.
     - Left so: sign-off judges each level on its own extraction, and the
       lane passes with margin.
     - listed.
