=====================================================
ld_rate attempt 2: request word 0 one cycle earlier
=====================================================

Change note for review. Cause addressed (runs/ld_rate_diagnosis.rst): the
idle cycles of the return ports are requests still in memory's latency,
with the next load waiting for rows or passing through the DAQ's part of
the loop (12 cycles: 5 from issue to word 1 of the request, 1 in the top's
return register, 2 to read the last row, 4 from release to the next
issue). This attempt takes one cycle out of the first part.

What changes
============

* ``mdaq_req_out``: ``REQ_DELAY`` 3 to 2. A request becomes eligible at
  its push (the one token flop goes) and word 0 is loaded into the output
  register at the second edge after the descriptor's ``alc_`` register,
  so it is offered in the cycle in which the descriptor is at the farthest
  lane's ``alc_`` port (lanes 6 and 7, two pipe stages). Word 1, with which
  memory takes the request, follows one cycle later at the earliest, after
  every lane has taken the descriptor. Less logic than before, no new
  path.
* Protocol (doc/interface.rst section 5): memory acts on a request at its
  last word; word 0 may be offered in the cycle in which the descriptor is
  at the farthest lane's port, word 1 only after every lane has taken it.
* Unit bench ``mdaq_issue_path_tb``: delay 2 (its fault run checks 3),
  word 0 not before the cycle of the farthest lane's port, word 1 after it.

Rules it touches
================

* architecture.md section 2, "a request leaves on ``req_`` only after its
  descriptors have reached every lane": kept for the request as memory acts
  on it (its last word), but word 0 now leaves in the cycle in which the
  farthest lane is still taking the descriptor.
* Review L2 (descriptor before beat): the margin at memory's minimum
  latency is 1 edge in place of 2: word 1 taken at edge 4, the stream's
  gated clock and the descriptor in the lane's queue from edge 4, the first
  beat at the land register at edge 5.
* Kept: credits, resets, in-order issue, 1.35 GHz pipelining.

Failing cases considered
========================

* Memory at latency 0 (``vload256``, ``random``: minimum latency): the
  beat lands one edge after the lane is ready; the L2 monitor and the
  lanes' window checks pass.
* A memory that starts work on word 0: it would act before the farthest
  lane holds the descriptor; section 5 now says memory acts on the last
  word only. A store's drain waits for its permission, sent after word 1.
* Back-pressure on ``req_``: words wait in the skid buffer as before; the
  delay only sets the earliest cycle.

Results (``tests/run_bench.sh top`` and ``lane``, ``tests/unit/run_top_units.sh``)
===================================================================================

Measured on the design before attempt 1 with this change alone (top 12 of
12 runs pass, lane 5 of 5, unit benches 15 of 15):

======================================  ======  =========
figure                                  before  attempt 2
======================================  ======  =========
``ld_rate`` (top, workload, seed 1)     1.982   1.994
``ld_rate``, mean of seeds 1 to 16      1.980   1.986
``ld_rate`` (lane, workload)            1.994   1.994
``st_rate``                             1.000   1.000
``vload256_cycles``                     16      16
``ret_to_exl_max_cycles``               7       7
longest ``lat_max`` at 2.000, 16 seeds  67      68
======================================  ======  =========

It does not reach 2.0: one cycle of the loop is worth about one cycle of
memory latency. The lane bench has its own issue model and does not see
the change. Committed on top of attempt 1 (branch order only; the two
touch different files but ``interface.rst`` and the issue-path unit
bench): with both, top 12 of 12, lane 5 of 5 and ``tests/run_units.sh``
199 of 199 pass, ``ld_rate`` 2.000, ``st_rate`` 1.000,
``vload256_cycles`` 16, ``ret_to_exl_max_cycles`` 7; the latency reach is
that of attempt 1 within the seeds' spread (``lat_max`` 118: 16 of 16
seeds at 2.000; 116 and 120: 15 of 16).

Not adopted
===========

The change was reverted (request delay back to 3) and this note is kept as
the record of the attempt. Attempt 1 alone (runs/ld_rate_attempt_1.rst)
reaches ``ld_rate`` 2.000 on the top and lane workloads, and this change
would cut the margin between the farthest lane taking a descriptor and the
first possible return beat from 2 edges to 1. Its measured figures, from the
table above: alone, top workload ``ld_rate`` 1.982 to 1.994 (seed 1), mean
of seeds 1 to 16 1.980 to 1.986, lane workload 1.994 unchanged, longest
``lat_max`` at 2.000 67 to 68 cycles; with attempt 1, ``ld_rate`` 2.000 as
with attempt 1 alone and the same latency reach within the seeds' spread.
