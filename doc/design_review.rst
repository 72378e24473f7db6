======================================================
Madagascar-DAQ: second review of the architecture plan
======================================================

This document records a second review of the architecture plan. It was
made by reading only, against the requirements and the interface
specification, while the specification was being written. It found six
cases in which the architecture plan, as written, would lose data, hang or give wrong
results. For each case it gives the failing case, the rule now in the
specification, the test that is to show the rule working, and the status.

No run of this design exists yet. Every status therefore reads "open: not
yet run". A case changes status only when its test has been run in full,
and the case then names the run and its result.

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

Status
   open: not yet run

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

Status
   open: not yet run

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

Status
   open: not yet run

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

Status
   open: not yet run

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

Status
   open: not yet run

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
   and 8 lanes. That check is a unit test under ``tests/unit``, which is
   not yet written.

Status
   open: not yet run
