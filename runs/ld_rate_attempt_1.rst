=======================================================
ld_rate attempt 1: load requests ahead of row release
=======================================================

Change note for review. Cause addressed (runs/ld_rate_diagnosis.rst): every
idle cycle of the return ports has the stream's requests at memory, all in
their latency, while the next load waits for rows that older loads hold
(120 of 176 cycles) or passes through the DAQ (56).

What changes
============

* ``mdaq_issue``: a load queue (LDQ0, LDQ1) may allocate up to
  ``LD_ALLOC`` = 224 rows (``mdaq_pkg``) ahead of the slowest lane's
  releases, in place of 128. The store queue keeps 128. The logic is the
  same free-space check with another constant (``r_free = pair - alloc +
  LIM``): no new adder, compare or stage.
* Lane: no logic change. ``mdaq_ldq`` asserts 224 in place of 128;
  ``mdaq_ret_land``'s window covers every row index once more than 128
  rows are outstanding, which is right, since the row belongs to its oldest
  owner not yet read out.
* Protocol (doc/interface.rst sections 2, 5, 6; plan 2.3 and 13;
  integration 2.4): a load's request may leave while up to 96 of its rows
  lack return credits. Memory already had to wait for the credits of all
  of a request's rows before sending any; it now also keeps up to 16
  requests per stream waiting for credits, and its latency runs meanwhile.
  The statement "a request's rows always hold credits when it leaves" is
  replaced by the 96-row bound.
* Benches: memory model asserts the 96-row bound in place of full credit;
  its L2 monitor counts two owners per row index; ``credit`` and
  ``random`` R2b expect 224 rows for load queues (13 of 15 17-row loads);
  the lane bench's issue model and the issue-path unit bench use 224.

Rules it touches
================

* Changed: architecture.md section 2, "an operation is issued only when its
  run of rows ... are free in every lane" holds now for stores only; for
  loads the credit protocol alone guards each row (memory may send a row
  only while it holds its credit, granted once every lane released it).
* Kept: descriptors reach every lane before a request leaves (request delay
  unchanged); no beat for a row without a descriptor (L2 monitor); credits
  only for rows released in every lane, none withheld (O6 assertion,
  ``credit`` run exact with one lane keeping every row); range check and
  in-order issue unchanged; resets (``rcrd_rst`` drops every request,
  credited or not); no new logic depth (1.35 GHz).

Failing cases considered
========================

* A younger owner's beat before the older owner's row is read: prevented by
  the credits; if memory broke the contract, the beat is taken or dropped as
  today for a beat after reallocation.
* A lane without elements runs ahead by passing unused rows: its count stays
  within 224 plus a few rows of the minimum, below 256, so the modulo-256
  orderings in ``mdaq_rcrd`` and ``mdaq_issue`` stay exact.
* Deadlock: a waiting request needs only older loads' credits; memory keeps
  sending credited beats while it holds uncredited requests; stores are not
  held by them. A memory that cannot keep 16 requests per stream would stall
  ``req_``, which costs rate, not progress.
* Ordering: a store overlapping a pending load is still held until the
  load's rows are read out, so memory may read a waiting load's data at
  once. Loads keep their range-table entry longer (table fuller).
* Core reset with waiting requests: ``reset_core`` and ``reset_both`` pass.

Results (``tests/run_bench.sh top`` and ``lane``, ``tests/unit/run_top_units.sh``)
===================================================================================

======================================  ======  =========
figure                                  before  attempt 1
======================================  ======  =========
``ld_rate`` (top, workload)             1.982   2.000
``ld_rate`` (lane, workload)            1.994   2.000
``ld_rate_rows_shuffled`` (top)         1.898   2.000
``st_rate``                             1.000   1.000
``vload256_cycles``                     16      16
``ret_to_exl_max_cycles``               7       7
longest ``lat_max`` at 2.000, 16 seeds  67      116
======================================  ======  =========

Top 12 of 12 runs pass, lane 5 of 5, top unit benches 15 of 15. Left for
review: architecture.md section 2, and re-synthesis, gate-level and
sign-off runs of both levels.

After review
============

A review of this change by reading (against the requirements, the
architecture plan and the change) gave four findings; their fixes and runs
are rows F1 to F4 of ``doc/design_review.rst``, section 5:

* F1: credits are stated as counted in allocation order since ``rcrd_rst``
  fell, not per row index (interface 2, 4, 5, 6; plan 2.3, 3.6;
  integration 5); a request at allocation count c may return its row k
  once the credits received exceed c + k.
* F2: request word 1 carries the allocation count modulo 256 (bit 13 is
  its bit 7); the bench's memory places each load request by it, applies
  the rule modulo 256 and fails a count that differs from its own running
  sum. RTL: one register bit in ``mdaq_issue``, one bit in each of the 8
  entries of ``mdaq_req_out``'s queue.
* F3: the outcome of two loads of one stream on one row index is given
  (interface 4, 6); the lost ``CNT_PROTO`` count of a beat sent against
  the rule is a listed weakness.
* F4: bench part R2b expects ``LD_ALLOC`` / (``N_EL`` / 2 + 1) loads.

With these (RTL and benches of 8b86f3b): top 12 of 12 and lane 5 of 5
runs pass, ``ld_rate`` 2.000 (top and lane), ``st_rate`` 1.000,
``vload256_cycles`` 16, ``ret_to_exl_max_cycles`` 7
(``tests/run_bench.sh``, 2026-12-24).
