======================================================
Madagascar-DAQ: second review of the architecture plan
======================================================

This document records a second review of the architecture plan. It was
made by reading only, against the requirements and the interface
specification, while the specification was being written. It found six
cases in which the architecture plan, as written, would lose data, hang or give wrong
results. For each case it gives the failing case, the rule now in the
specification, the test that is to show the rule working, the bench check
that fails when the rule is broken, and the status.

The statuses come from runs made on 2026-12-24 with
``tests/run_bench.sh`` (Verilator 5.046) and
``tests/unit/run_top_units.sh`` (the simulator of tools/README.rst). They ran on the RTL of commit
f53b509, with the benches as they stand in the working tree: checks were
added to ``tb/mdaq_tb.sv``, ``tb/mdaq_tb_mem.sv`` and
``tests/unit/mdaq_pkg_tb.sv`` for cases 2 and 6. For cases 1 to 5 a
copy of that RTL with the case's rule broken, and nothing else changed,
was built outside the repository and run with
``BENCH_RTL=<copy> tests/run_bench.sh top <run>``. Each such run had to
fail on the named check. The broken copies are not kept; each case gives
its one change. The gate-level runs that case 4 names belong to sign-off
and were not run for this document.

Section numbers refer to *Madagascar-DAQ: ports, protocols, registers*
(``doc/interface.rst``, "interface") and *Madagascar-DAQ: specification,
floorplan and clocking* (``doc/plan.rst``, "spec"). The first review's
findings are in ``doc/review.rst``.

.. contents::
   :local:

Case 1: a younger store overwrites data that an older load has not read
=======================================================================

Failing case
   In the architecture plan, only stores were held, and only by older stores. A load
   issues and its request leaves. Before memory has read the load's rows, a
   younger store to an overlapping range issues and drains. Memory then
   returns the store's data to the older load.

Rule now in the specification
   The range table holds load entries as well as store entries. A store
   that overlaps an older load is held until that load's rows have all
   been read out of every lane's queue. Memory then needs no other
   ordering between reads and later drained rows (interface 4, 5; spec
   5.3).

Test
   ``mdaq_tb +test=hazard``: a load followed by an overlapping store, with
   the load's returns at memory's longest latency. The load must return
   the old data, and the final memory image must hold the store's.

Check that fails when the rule is broken
   ``tb/mdaq_tb_mem.sv``, function ``hazard_check``: "req: store request
   [...] taken while the older load [...] has N beats not returned". The
   bench's memory runs it when it takes the last word of each request.
   Run ``hazard`` part H3 gives the load a latency of 150 cycles and reads
   its data when the beats are sent. A store that drained early would
   also change the load's elements, which the reference model compares
   on ``exlS_`` (``tb/mdaq_ref_pkg.sv``, ``exl_taken``: "exlS lane L op N:
   beat ... expected ..."). The final memory image is compared in
   ``final_checks`` ("memory image differs from the model"). Part H8 places
   a load in every entry of the range table and requires a store probe
   over it to wait ("store probe over the load in entry N").

Status
   fixed: ``tests/run_bench.sh top test=hazard`` passed on 2026-12-24
   (RTL of commit f53b509, benches of the working tree; 17,777
   ``clk_core`` cycles, 0 errors). With the rule broken
   (``rtl/mdaq_range_check.sv``: ``kinds = c2_legal & e_store[e]``, so that
   a store is compared with store entries only), the same run failed with
   "req: store request [0x000052000008, 0x000052000047] taken while the
   older load [0x000052000000, 0x0000520000ff] has 16 beats not
   returned", followed by element mismatches of that load on ``exl1_``.

Case 2: store rows reach memory before the request that gives their address
===========================================================================

Failing case
   A store's rows could drain as soon as they were written and a drain
   credit was held. Its request could still wait on ``req_``, behind
   back-pressure or older requests. Memory then receives rows whose row
   index it cannot map to an address.

Rule now in the specification
   A store's rows leave on ``drn_`` only after its request's last word has
   been taken on ``req_``. The top then sends one drain permission
   (``alc_perm``) to every lane. A lane drains only rows of stores that
   hold a permission (interface 5, 8, 12; spec 5.2).

Test
   ``mdaq_tb +test=random +seed=1`` and ``+seed=2``: ``req_ready`` held low
   while store beats and drain credits are available. An assertion checks
   that no row leaves on ``drn_`` before its request's word 1 was taken.

Check that fails when the rule is broken
   ``tb/mdaq_tb_mem.sv``, drained rows: "drn lane L: row slot S sent
   before its store's request was taken" (no row of a taken request is
   due), and "drn lane L: row slot S, the oldest taken store row is slot
   T". The memory registers a store's rows only when it takes word 1 of
   its request, and it checks the rows of an edge before it registers the
   request of that edge, so a row sent in the cycle in which word 1 is
   taken also fails.

   The check existed, but the test did not reach it. Runs ``random
   +seed=1`` and ``+seed=2`` only lowered ``req_ready`` at random: it was
   high in 40% to 100% of cycles. With the rule broken, both runs passed
   (see the status). Part R7 is therefore added to ``random`` in
   ``tb/mdaq_tb.sv``: 24 stores, six of each ``eew``, with every store beat
   offered and drain credits granted, while the memory holds ``req_ready``
   low for 24 cycles after each first request word (new setting
   ``w1_hold`` in ``tb/mdaq_tb_mem.sv``). The run fails if fewer than 24
   first words were held ("random R7: req_ready held low after N first
   words, expected 24").

Status
   fixed: ``tests/run_bench.sh top test=random,seed=1`` and
   ``test=random,seed=2`` passed on 2026-12-24 (RTL of commit f53b509,
   benches of the working tree with part R7; "req_ready held low after 24
   first request words" in both). With the rule broken
   (``rtl/mdaq_req_out.sv``: ``st_perm <= taken & ~o_last & o_store``, the
   drain permission sent when word 0 is taken), the runs without part R7
   passed both seeds, and the runs with part R7 failed both seeds with
   "drn lane 0: row slot 55 sent before its store's request was taken"
   (seed 1, cycle 17,145) and "drn lane 0: row slot 18 sent before its
   store's request was taken" (seed 2, cycle 17,623).

Case 3: a masked store element stops the drain
==============================================

Failing case
   In the architecture plan, a store row drained once every byte that the operation
   placed in it was valid. An element with its ``exs_mask`` bit at 0 never
   sets its bytes' valid flops. The row never became complete, and the
   lane's drain stopped.

Rule now in the specification
   Each store-queue row has a row-complete flop. The store aligner's single
   write of the row sets it, whatever the row's mask is. The byte valids
   only give ``drn_mask``. A row whose elements are all masked leaves with
   ``drn_mask`` = 0 (interface 7, 8; spec 5.4).

Test
   ``mdaq_tb +test=random +seed=1`` and ``+seed=2``: masked elements,
   including rows with every element masked, with every row on ``drn_``
   checked by the reference model. ``mdaq_lane_tb +test=workload``.

Check that fails when the rule is broken
   A stopped drain ends the run in ``wait_quiet`` of ``tb/mdaq_tb.sv``:
   "hang: still busy after N cycles". Every row on ``drn_`` is compared
   with the reference model, mask included (``tb/mdaq_ref_pkg.sv``,
   ``drn_check``: "drn lane L op N: slot S mask M at A, expected ..."), so
   a row with every element masked must leave with ``drn_mask`` = 0. The
   runs ``random`` print "CHECK O1: ... rows with an empty mask: N". Run
   ``hazard`` part H7 fails when no row with an empty mask was drained
   ("hazard H7: no row with an empty byte mask was drained").

Status
   fixed: ``tests/run_bench.sh top test=random,seed=1`` and
   ``test=random,seed=2`` passed on 2026-12-24 (RTL of commit f53b509,
   benches of the working tree). They drained 7,482 and 7,094 rows, of
   which 214 and 196 had an empty mask, each checked by the model.
   ``test=hazard`` passed (27 rows with an empty mask).
   ``tests/run_bench.sh lane test=workload`` passed (1,760 rows drained
   and checked; the lane bench does not count rows with an empty mask).
   With the rule broken (``rtl/mdaq_stq.sv``: a row's complete flop, and
   its bypass into ``h_comp``, set only by a write with a byte mask other
   than 0), both ``random`` runs failed with "hang: still busy after 30000
   cycles" and then the watchdog at 40,000 cycles.

Case 4: flops behind a closed root gate never see the synchronous reset
=======================================================================

Failing case
   Flops have a synchronous reset, because the ASAP7 scan flops have no
   asynchronous one. A reset that begins while a root gate is closed gives
   the flops behind it no clock edge. They keep their old state, which may
   be a stale valid bit, and the path starts from it after reset.

Rule now in the specification
   Every functional clock gate is forced open while its domain's reset is
   active. The minimum reset lengths include the two cycles that this
   takes (interface 10; spec 6.3, 7). The macro clock gates are not forced
   open, because the macros hold no reset state.

Test
   ``mdaq_tb +test=reset_core``, ``+test=reset_fab`` and
   ``+test=reset_both`` at the minimum lengths. Sign-off runs them on the
   synthesized and the final netlist from three random start states and
   from all ones.

Check that fails when the rule is broken
   The reset checks of ``tb/mdaq_tb.sv`` (the ``always`` block on
   ``clk_core`` under "Reset checks"): from the 7th edge after
   ``rst_core_n`` falls, "reset: lane ports active while rst_core_n is
   low" and "reset: cmd_ready ... req_valid ... while rst_core_n is low";
   then the reference model on all traffic after each reset. Every run
   starts from random two-state values (``+verilator+rand+reset+2``), so
   the flops behind a root gate hold a random state when the first reset
   begins. The design's own assertions also judge the state after reset,
   for example ``rtl/mdaq_ldq.sv`` line 361 (a normal load's first row
   follows the last allocated row).

Status
   fixed at RTL level: ``tests/run_bench.sh top test=reset_core``,
   ``test=reset_fab`` and ``test=reset_both`` passed on 2026-12-24 (RTL
   of commit f53b509, benches of the working tree; 37, 0 and 17 core
   resets, 0, 12 and 12 fabric resets, 0 errors). With the rule broken
   (``rtl/mdaq_rst.sv``: ``core_gate_force`` held at 0;
   ``rtl/mdaq_lane_ctl.sv``: the root-gate enable registers reset to 0
   instead of 1), ``reset_both`` failed with "reset: lane ports active
   while rst_core_n is low: ... exl1_valid 80 ..." in the first reset of
   the run, ``reset_core`` stopped on the assertion at
   ``rtl/mdaq_ldq.sv`` line 361 in lane 0, and ``reset_fab`` passed, as it
   must: the fabric reset alone does not reset the core. Not run here:
   the gate-level runs from three random start states and from all ones,
   which belong to sign-off. No gate-level run of the top exists under
   ``build/``. The lane's gate-level runs (``build/signoff/mdaq_lane``,
   2026-12-24 09:01, lane RTL of commit 477a013) passed from seeds 1 to 3
   and from all ones, but the lane bench has no reset run of this kind.

Case 5: a dropped malformed command shifts execution data
=========================================================

Failing case
   In the architecture plan, a malformed command was consumed without effect.
   Execution decodes the same instruction stream. It still sends the store
   beats of a malformed store, or waits for the beats of a malformed load.
   Those beats are then matched to the next operation, and every later
   element is wrong.

Rule now in the specification
   A malformed command with a valid length (codes 3 to 7) becomes a null
   operation: a descriptor without memory access. It takes one descriptor
   entry and no rows in every lane. A null load delivers its elements as
   zeros. A null store takes its beats and discards them. A command with
   no valid length (``vl`` = 0 or ``vl`` > 256, codes 1 and 2) carries no
   elements on either side, so execution sends and expects no beats for
   it (interface 3.2; spec 5.5).

Test
   ``mdaq_tb +test=random +seed=1`` and ``+seed=2``: malformed commands of
   every code between legal ones, with every later element and drained row
   checked by the reference model.

Check that fails when the rule is broken
   The reference model compares every beat on ``exlS_`` (``exl_taken``:
   "exlS lane L op N: beat ... expected ..."; a null load's elements are
   0), every row on ``drn_`` (``drn_check``) and every beat taken on
   ``exs_`` (``exs_taken``: "exs lane L: beat taken with no store beat
   due"). A beat matched to the wrong operation fails one of them. In the
   ``random`` runs, about 4% of the 900 commands of part R1 are malformed, with
   a code drawn from 1 to 7. Run ``hazard`` part H6 sends every code, as
   a load and as a store where the code allows, between legal operations
   and checks ``ERR_INFO``, ``ERR_CMD`` and ``STATUS`` after each.

Status
   fixed: ``tests/run_bench.sh top test=random,seed=1``,
   ``test=random,seed=2`` and ``test=hazard`` passed on 2026-12-24 (RTL
   of commit f53b509, benches of the working tree). Which codes the two
   ``random`` runs drew was not counted; part H6 of ``hazard`` sends each
   code. With the rule broken (``rtl/mdaq_cmd_in.sv``: every malformed
   command classed as no-length, so that it is consumed without effect,
   as in the architecture plan), seed 1 failed with "exl1 lane 0 op 10:
   beat 0xdd33... last 0, expected 0x0000... last 0" and seed 2 with "drn
   lane 0 op 8: slot 15 mask ff00 ..., expected slot 15 mask 0000 ...".

Case 6: n = 256 / LANES is not an integer at 6 lanes
====================================================

Failing case
   The architecture plan gave each lane ``n = 256 / LANES`` elements. At 6 lanes that
   is 42.67. Rounding it to 43 breaks the equal row offset in every lane,
   because ``43*EB`` is not a multiple of 16.

Rule now in the specification
   ``N_EL`` = ``256 / LANES`` rounded up to a multiple of 16: 64, 48 and
   32 for 4, 6 and 8 lanes. At 6 lanes, lanes 0 to 4 hold 48 elements and
   lane 5 holds 16 (interface 1, 2; spec 2.1).

Test
   ``mdaq_tb +test=random +seed=1`` and ``+seed=2`` at the chosen
   ``LANES``, with every element's lane and row checked by the reference
   model. The benches do not override parameters, so the values for the
   other lane counts need a separate check of ``N_EL`` and ``R`` for 4, 6
   and 8 lanes. That check is the unit test ``tests/unit/mdaq_pkg_tb.sv``,
   run by ``tests/unit/run_top_units.sh`` (runs ``pkg_lanes`` and
   ``pkg_lanes_fault_42``, ``pkg_lanes_fault_last`` and
   ``pkg_lanes_fault_run``).

Check that fails when the rule is broken
   ``tests/unit/mdaq_pkg_tb.sv``, task ``check_lanes``, for 4, 6 and 8
   lanes: "LANES n: n_el N, expected M" and "n_el N is not a multiple of
   16" on ``mdaq_pkg::n_el``; added here, "the last lane holds N elements,
   expected M" (64, 16 and 32) and "largest run N rows, expected M" (33,
   25 and 17, figures of spec 2.1). The largest run is computed in the
   unit bench from ``n_el``; the design's own ``R`` is checked only at the
   built ``LANES`` = 8, by the top bench on every request's word 1
   (``tb/mdaq_tb_mem.sv``: "req: R is N, the operation needs M rows"). The
   top bench also fails when its model's ``N_EL`` differs from the
   package's ("model: N_EL is N, the design's package gives M") and runs
   the model's distribution check for 4, 6 and 8 lanes ("model: element
   distribution check for 4, 6 and 8 lanes failed").

Status
   fixed: ``tests/unit/run_top_units.sh`` (``UNIT_BUILD_DIR`` outside the
   repository) gave 15 passed, 0 failed on 2026-12-24 (``rtl/mdaq_pkg.sv``
   as in commit f53b509, unit benches of the working tree). ``pkg_lanes``
   passed; ``pkg_lanes_fault_42`` (42 elements expected at 6 lanes),
   ``pkg_lanes_fault_last`` (48 in the last of 6 lanes) and
   ``pkg_lanes_fault_run`` (a largest run of 24 rows at 6 lanes) each
   ended with TEST FAIL, as they must. ``tests/run_bench.sh top
   test=random,seed=1`` and ``test=random,seed=2`` passed at ``LANES`` = 8.
   No bench builds the design at 4 or 6 lanes.
