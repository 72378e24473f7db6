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
None of them comes from a run of this design. The statuses do: each names
the run that gave it. Unless a row says otherwise, "passed" means passed
in ``tests/run_bench.sh`` (Verilator 5.046) on 2026-12-24, on the RTL of
commit f53b509 with the benches as they stand in the working tree: top
``mdaq_tb`` 12 of 12 runs, lane ``mdaq_lane_tb`` 5 of 5 runs. Rows that
cite sign-off or layout results name their folder under ``build/`` and
the RTL that it was built from; those runs were not repeated for this
revision. Sign-off itself was not run for it. A row that needs a run that
does not exist yet stays open and says what is missing. "Fixed at RTL
level" means that the bench runs pass and the gate-level runs of the
same test have not been made.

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
   :widths: 6 22 22 24 26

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
     - fixed: top ``test=random,seed=1`` and ``test=random,seed=2``
       passed. The model checked every drained row. Misaligned rows
       checked for ``eew`` of 8, 16, 32 and 64 bits: 564, 964, 1,327 and
       1,776 (seed 1); 571, 1,104, 1,253 and 1,654 (seed 2). The run fails
       if some ``eew`` has none (``report_o1`` in ``tb/mdaq_tb.sv``). Lane
       ``test=workload`` passed.
   * - O2
     - An element's lane depended on ``vl``, so element 13 sat in lane 0
       for ``vl`` = 256 and in lane 1 for ``vl`` = 100. No fixed register
       layout could hold both.
     - Fixed blocks: lane L holds elements ``[L*N_EL, (L+1)*N_EL)``
       whatever ``vl`` is. Every lane's offset equals ``base`` mod 16
       (spec 2.1; interface 1, 2).
     - ``mdaq_tb +test=random +seed=1`` and ``+seed=2``: one element index
       checked in the same lane for ``vl`` = 1, 100 and 256.
     - fixed: ``random`` seeds 1 and 2 passed. Part R5 loads ``vl`` = 1,
       100 and 256 from one base for each ``eew``; the model places
       element e in lane e / ``N_EL`` and checks every beat.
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
     - fixed: ``random`` seeds 1 and 2 passed. In part R2, 21 and 22 of
       60 one-row loads issued with ``exl0_ready`` low, within the 16 to
       24 that the check allows, and none more while stalled; every
       element was checked after the stall. Part R2b: 7 of 10 loads of 17
       rows, as 128 rows allow.
   * - O4
     - Memory ordering was not stated. A held load could issue before the
       store's last row reached memory. Two overlapping stores drained by
       different lanes could land in the wrong order.
     - Memory's contract: a row sent on ``drn_`` is visible to every read
       requested after it (interface 5, 8). A store that overlaps a
       pending store is held until the older one has drained (spec 5.3).
     - ``mdaq_tb +test=hazard``: store-to-store overlap across lanes, with
       the later store's lane drained first; final memory image checked.
     - fixed: ``test=hazard`` passed. Parts H4.0 and H4.1 hold back lane 3
       of the older store (its beats, then its drain credits). The
       memory's ``hazard_check`` fails a request taken while an
       overlapping older store has rows not drained; the final memory
       image is compared with the model.
   * - O5
     - With ``LANES`` set by cell count to 6 or 4, the 16-cycle figure
       cannot be met: 2,048 bytes at 16 bytes per lane and cycle need 8
       lanes.
     - The rule stands as the requirements give it. The consequences are
       recorded, so that a choice below 8 is made knowingly (spec 13).
     - First-synthesis cell counts of each level, and the ``LANES``
       decision with its figures (spec 13.1).
     - fixed: spec 13.1 gives the first-synthesis counts and the decision
       ``LANES`` = 8 (188,779 cells, nearest to 262,000), so the 16-cycle
       figure applies: ``test=vload256`` gave ``vload256_cycles`` = 16
       (limit 16). The synthesis outputs now under ``build/`` differ a
       little from the counts of 13.1 (``build/lane/synth/1_synth.stat``,
       15:42: 20,725 cells; ``build/top/1_synth.counts``, 16:17, from the
       working tree: 21,800 logic cells); 8 lanes stays nearest.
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
     - open: ``test=vload256`` gave ``vload256_cycles`` = 16 (limit 16).
       ``test=workload`` gave ``ld_rate`` = 1.984 return beats per lane
       and cycle (goal 2.0, not met; listed in ``tb/pending``) and
       ``st_rate`` = 1.000 (goal 1.0). The O6 assertion of
       ``tb/mdaq_tb_mem.sv`` ("rcrd (O6): ...", rows credited again 24
       cycles after a load's last beat is taken in every lane) did not
       fire in any run. Lane ``test=workload`` alone gave ``ld_rate`` =
       1.994.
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
     - fixed at RTL level: ``test=reset_core`` (37 core resets, with
       requests and drain credits outstanding at the first) and
       ``test=reset_both`` (17 core and 12 fabric resets) passed, with
       traffic checked to the last element after each reset. The memory
       model fails a credit count other than 128 per stream in the first
       cycle after ``rcrd_rst`` falls, and a row on ``drn_`` without a
       credit.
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
     - open: needs the routed top (run pending). The RTL part passed:
       ``random`` seeds 1 and 2 (part R4 at memory latency 0) and lane
       ``test=workload``. No bench assertion names the case directly. A
       beat that reached a lane before its descriptor would be dropped and
       counted in ``CNT_PROTO``, which ``check_all_regs`` compares with the
       model, and its row would never land, which the hang check of
       ``wait_quiet`` reports. The "(L2)" monitor of ``tb/mdaq_tb_mem.sv``
       checks only the memory model's own beats. Missing: the top's
       gate-level runs on its final netlist.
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
     - fixed at RTL level: ``test=reset_core`` (a core-register access
       waiting when the reset begins, at 31 offsets in the crossing, and
       an access in the first cycle after each reset), ``test=reset_both``
       and ``test=ahb`` passed.
   * - L5
     - A range that wraps at 2^48 (a 16 x 64-bit store at
       0xFFFF_FFFF_FFC0) ended at 0x40 and overlapped nothing, so a load
       could issue early.
     - A range whose end carries out of bit 47 is malformed (code 7). It
       is counted and flagged and becomes a null operation (spec 5.5;
       interface 3.2).
     - ``mdaq_tb +test=hazard``: ranges touching and crossing the top of
       the address space.
     - fixed: ``test=hazard`` part H5 passed: a store that ends on the
       last byte is legal and holds an overlapping load; ranges one
       element or one byte past the end are code 7 and become null; a
       wrapped store holds nothing.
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
     - open: the lane's sign-off power (``build/signoff/mdaq_lane``, 09:01,
       and a later ``signoff --only power,ir`` of the lane, 09:31, both on
       the lane RTL of commit 477a013) gives a macro share of 11.18 mW,
       not the 10.8 mW
       expected. The 0.38 mW difference has not been traced. Not repeated
       on the RTL of f53b509.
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
     - open: needs the routed top (run pending). The lane's IR passed in
       ``signoff --only power,ir`` of the lane (09:31, grid of commit
       1182bc6, lane RTL of commit 477a013): 0.197% on VDD and 0.235% on
       VSS, limit 0.4%. The whole lane
       sign-off before it (09:01) failed VSS at 0.454%. Missing: the top's
       IR run and the grid-only run before placement; neither exists
       under ``build/``.
   * - B3
     - The one-cycle range check, with the stall taken in the same cycle,
       added up to about 736 ps on LVT (770 ps with derates), against
       719 ps.
     - The hold decision is registered. The stall comes from that register.
       A hold slot takes the held command. The range register is copied
       once per group of eight entries (spec 3.3, 11.3).
     - Placed slow-corner timing of the range check, with scan, clock
       gates, derates and uncertainty.
     - open: needs the final routed top. In the sign-off timing of the
       first routed top (``build/top/signoff_timing``, 11:56; netlist of
       the RTL of commit 477a013; ``constraints/mdaq_top/func.sdc`` with
       22 ps setup uncertainty and 5% derates; scan flops in place) the
       worst setup path into the range check's decision register,
       ``u_cmd.c1_hi[2][46]`` to ``u_rc.d_held``, has +40.5 ps at SS. That
       top failed setup on its return inputs (-20.1 ps) and is being
       rebuilt with return registers in the strip.
   * - B4
     - ``scan_out`` in ``func`` had 348 ps. The farthest lane's chains,
       ending about 560 um from the west edge, needed 305 to 350 ps in the
       top alone.
     - Each lane's scan ports sit on the north edge over its partition
       (spec 8, 9).
     - ``func`` timing of every ``scan_out``.
     - open: needs the final routed top. In the same timing run (11:56)
       the 69 ``scan_out`` ports in ``func`` (output delay 370 ps) have at
       least +116.5 ps of setup slack at SS (``scan_out[67]``, a chain of
       the top); the lanes' chains at least +127.6 ps
       (``scan_out[9]``).
   * - B5
     - Testing the partition in place simulates all eight gate-level
       copies (about 224,000 cells) in its sign-off, for each netlist and
       each start state.
     - ``mdaq_lane`` has its own bench, ``mdaq_lane_tb``, with one
       instance and its own ``idle``, ``partial`` and ``workload`` runs
       (spec 12.1).
     - Lane gate-level simulation time and memory, from the sign-off
       gate-level runs of ``mdaq_lane_tb``.
     - fixed for the lane: in ``build/signoff/mdaq_lane`` (09:01, lane RTL
       of commit 477a013) the gate-level runs of ``mdaq_lane_tb`` (4 runs,
       synthesized and final netlists, seeds 1 to 3 and all ones) passed.
       The final netlist took 25.5 s and 365 MB to verilate, and its
       ``test=workload`` run 0.66 s and 14 MB. Not repeated on the RTL of
       f53b509.

2. Findings of this project's own reading
=========================================

Writing the interface specification and the specification from the
architecture plan brought out the points below. Each is a contract
decision already made in ``doc/interface.rst`` that differs from the
architecture plan. The runs named are the ones that exercise the
decision.

.. list-table::
   :header-rows: 1
   :widths: 6 20 26 22 26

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
     - fixed: ``random`` seeds 1 and 2 passed at ``LANES`` = 8.
       ``tests/unit/run_top_units.sh``: ``pkg_lanes`` passed (``N_EL`` 64,
       48, 32; last lane 64, 16, 32 elements; largest run 33, 25, 17
       rows), and its three fault runs failed as they must (15 passed, 0
       failed). No bench builds the design at 4 or 6 lanes.
   * - P2
     - ``R`` from ``n`` elements, whatever ``vl`` is.
     - ``R`` is the row count of lane 0,
       ``ceil((off + min(vl, N_EL)*EB) / 16)``: at most 17 at 8 lanes and
       33 at 4. A short vector takes only the rows it needs, and not 17
       rows in every lane (interface 2; spec 2.2).
     - ``mdaq_tb +test=random +seed=1`` and ``+seed=2`` (short vectors,
       request word 1 checked).
     - fixed: ``random`` seeds 1 and 2 passed. Every request word is
       compared with the model, and memory fails a word 1 whose ``R`` is
       not the row count of lane 0 ("req: R is N, the operation needs M
       rows").
   * - P3
     - Range ``[lo, hi)`` with ``hi = base + vl*eew/8``, and a carry out
       of bit 47 malformed.
     - Inclusive range ``[lo, hi]`` with ``hi = base + vl*EB - 1``. A range
       that ends on the last byte, 0xFFFF_FFFF_FFFF, is legal. Under the
       architecture plan its exclusive end would carry out of bit 47
       (interface 2, 3.2).
     - ``mdaq_tb +test=hazard``: a range ending on the last byte accepted
       and checked; a range one byte longer malformed.
     - fixed: ``test=hazard`` part H5 passed (see L5).
   * - P4
     - A request of "one or two words".
     - Always two words. Word 0 holds ``base``, ``eew``, ``vl`` and the
       queue (61 bits). Word 1 holds ``first`` and ``R``, which do not fit
       beside them. At full rate that is 6 words per 16 cycles
       (interface 5).
     - ``mdaq_tb +test=workload`` and ``+test=random``: request words
       checked by the reference model.
     - fixed: ``test=workload`` and both ``random`` runs passed. Memory
       compares every request word with the model and fails two first
       words in a row or a last word without a first.
   * - P5
     - Credits granted per row index, with no port format.
     - ``rcrd_cnt0`` and ``rcrd_cnt1``: 8-bit counts of credits granted in
       the cycle (0 to 128), in allocation order. Memory counts them since
       ``rcrd_rst`` fell. 128 per stream are granted in the first cycle
       after reset (interface 6).
     - ``mdaq_tb +test=workload`` and ``+test=reset_core``: credit counts
       checked against the rows released in every lane.
     - fixed: ``test=workload``, ``test=reset_core`` and ``test=credit``
       passed. Memory fails a credit beyond the rows returned in every
       lane, and a count other than 128 after ``rcrd_rst`` falls. The
       credit run fills each queue's 128 rows while one lane keeps every
       row, across the 128-row and 256-count wraps, and checks the credits
       exactly.
   * - P6
     - Nothing said about a beat for a row with no owner.
     - A beat for a row index that the lane has not allocated, or that has
       already landed and not yet been read out, is dropped and counted in
       ``CNT_PROTO`` (interface 6, 9; spec 5.6).
     - ``mdaq_lane_tb +test=workload`` with stray beats injected, and
       ``evt_proto`` checked.
     - fixed: lane ``test=random,seed=1`` injects a stray beat and checks
       ``evt_proto``; top ``test=ahb`` injects two beats for rows not
       allocated and one for a row that has landed and not been read out;
       top ``test=reset_core`` and ``test=reset_both`` inject one on every
       lane and stream. Each compares ``CNT_PROTO`` with the model. Lane
       ``test=workload``, the run that this row named, injects none.

3. Surviving mutants of the top
===============================

Sign-off's mutants check at the top (``signoff --only
coverage,mutants``) ran on the RTL and benches of commit 477a013 in
``build/mut/top2`` (2026-12-24, 12:49). It caught 28 of the 30 mutants of
the whole draw (bar 26) and 17 of the 20 of the control draw (bar 14),
and left the five below alive. The same check at 10:31, on the benches
before commit 477a013, also left mutants 7, 12, 14 and 27 alive;
``build/mut/top2`` caught those four.
Sign-off tried no proof of equivalence on the survivors: its notes say
that the design has a loop or a cell that its prover cannot model, and a
``$mem_v2`` cell. The reasons below come from reading the RTL; none of
them is a proof. The mutants were not run again for this revision, and
the design was not changed for any of them. Line numbers are those of
``mutants/mutants.csv`` in ``build/mut/top2``.

.. list-table::
   :header-rows: 1
   :widths: 6 26 44 24

   * - id
     - mutant
     - reading of the RTL
     - status
   * - M10
     - ``rtl/mdaq_counters.sv`` line 245: bit 0 of the reset value of
       ``u_cnt.sum_exs`` inverted.
     - ``sum_exs`` is read only by ``cnt_exs``, and only when
       ``sum_exs_v`` is 1. ``sum_exs_v`` resets to 0 and is set only at an
       edge at which ``any_exs`` also loads ``sum_exs``, so the reset value
       never reaches a counter or a port.
     - output-equivalent by reading, not proved. No test at the ports can
       catch it.
   * - M18
     - ``rtl/mdaq_top.sv`` line 306 (commit 477a013): ``iss_en_q`` stuck
       at 1, so the root
       gate of ``u_rc``, ``u_iss`` and ``u_rq`` never closes.
     - The enable only stops the clock of these three units while they
       and ``mdaq_cmd_in`` are all idle. Their registers then hold or
       reload what they hold; the credit pools of ``u_iss`` copy the
       lanes' release counts, which are levels, so an extra edge loads what
       the next enabled edge would load, before a command can reach the
       issue stage (C0 to C2 take 3 cycles). The mutant adds clock edges
       and changes power only.
     - output-equivalent by reading (a power-saving enable), not proved.
       Its effect is on the idle power figure of spec 12.4, which a bench
       at the ports cannot see.
   * - M93, M96
     - ``rtl/mdaq_stq.sv`` line 212, in lanes 5 and 7: the load enable
       ``c_en`` of ``sa_d_eew`` stuck at 1 (it loads in every cycle).
     - In a cycle without a push or a pop, ``ap_n`` equals ``ap`` and
       ``sa_d_eew`` loads ``f_eew[ap]``, the entry that it is a copy of:
       a push writes entry ``wp``, and the descriptor credit keeps
       ``wp - ap`` at most 15 at a push (a store completes only after the
       write side has popped it), so a push never overwrites entry ``ap``
       while the FIFO holds it. With the FIFO
       empty it loads a stale entry, but ``mdaq_st_align`` reads ``d_eew``
       only into registers that load on a taken beat or a tail write, and
       both need ``d_valid``.
     - output-equivalent by reading, not proved. No test at the ports can
       catch them.
   * - M100
     - ``rtl/mdaq_stq.sv`` line 126, in lane 2: ``!b_v`` stuck at 1 in
       ``a_from_in``.
     - ``b_v`` is set only while ``a_v`` is 1, and ``exs_ready`` is a
       register that is 0 in every cycle in which ``a_v`` and ``b_v`` are
       both 1. No beat is taken while ``b_v`` is 1, so the term ``!b_v``
       never decides ``a_from_in``.
     - output-equivalent by reading, not proved. No test at the ports can
       catch it.

The second review of the architecture plan, with six further cases, is in
``doc/design_review.rst``.
