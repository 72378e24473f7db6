==================================================
ld_rate: causes of the return ports' idle cycles
==================================================

Run
===

Command, at commit d00cb26 (the bench of commit 3150786 with the
``ld_gap`` classification added to ``test=workload``; RTL unchanged;
``$SCRATCH`` is a folder outside the checkout)::

   BENCH_OUT=$SCRATCH/mdaq-rate/diag2 BENCH_THREADS=1 tests/run_bench.sh top workload

Result: ``PASS test=workload``, ``ld_rate`` 1.982 (19,024 return beats in
the 1,200-cycle steady window, 19,200 at full rate), ``st_rate`` 1.000.
The table is the ``ld_gap:`` block of
``$SCRATCH/mdaq-rate/diag2/top/test_workload.log``.

Method
======

For each lane and load stream, every cycle of the steady window (the
window of ``ld_rate``) is counted once: with a return beat, or without one
and then with the first of these causes that applies (the causes overlap;
this is the priority order):

1. ``no_credit``: a request of the stream with rows in the lane has passed
   its latency at memory but memory lacks credits for its rows (an older
   row still holds them);
2. ``latency``: requests of the stream with rows in the lane are at memory,
   all still in their latency;
3. ``exl_bp``: no request at memory and ``exlS_ready`` of the lane is low;
4. ``rows_own``: no request at memory; the stream's next load has been
   taken on ``cmd_`` but its rows are not free;
5. ``rows_other``: no request at memory; an older command of another
   queue, not yet requested, waits for rows of its queue (in-order issue);
6. ``req_port``: no request at memory; ``req_valid`` is 1 and
   ``req_ready`` 0;
7. ``range``: no request at memory; the range table is full;
8. ``daq_pipe``: no request at memory; the stream's next load has its rows
   free and its request has not yet left the DAQ (release to issue, issue
   to ``req_``);
9. ``no_cmd``: no request at memory and no load of the stream taken on
   ``cmd_`` and not yet requested.

The bench observes only the ports and the memory model's own state (its
taken requests with their due cycles, its credit count). The rows of a
load queue are free when memory's credits exceed the rows of the requests
that it has taken by the run; the reference model's expected request words
give the commands that have been taken on ``cmd_`` and not yet requested.
The range table count is an upper estimate: it also counts commands taken
but not yet checked. Descriptor entries are not a cause here: eight
16-row loads fill a load queue's 128 rows with 8 of its 16 entries.

Table
=====

Cycles of the 1,200-cycle window, per lane and stream (L.S); causes with
no cycle in any lane (``no_credit``, ``exl_bp``, ``rows_own``,
``rows_other``, ``req_port``, ``range``, ``daq_pipe``, ``no_cmd``) are 0
in every row and left out.

======  ======  =======
L.S     beat    latency
======  ======  =======
0.0     1194    6
0.1     1184    16
1.0     1194    6
1.1     1184    16
2.0     1194    6
2.1     1184    16
3.0     1194    6
3.1     1184    16
4.0     1194    6
4.1     1184    16
5.0     1194    6
5.1     1184    16
6.0     1194    6
6.1     1184    16
7.0     1194    6
7.1     1184    16
total   19024   176
======  ======  =======

The ``latency`` cycles, by the state of the stream's next load that memory
has not yet taken (causes 4 to 9 applied to it), summed over the lanes:

======  ========  ========
stream  rows_own  daq_pipe
======  ========  ========
0       24        24
1       96        32
======  ========  ========

Range table: at most 25 of 32 entries in use (estimate).

What it says
============

* Every idle cycle of the return ports is of one kind: the stream's
  requests are at memory, all still in their latency, and no younger
  request of the stream is there to fill the port. Memory never lacked a
  credit for a request that was due, the request port never stalled, the
  range table never filled, execution never pushed back, and the
  in-order issue never held one stream behind the other's rows.
* In 120 of the 176 cycles the stream's next load had been taken but
  could not be issued because its rows were still held: the 128 rows of the
  queue were all allocated to loads whose oldest was still in its latency
  (rows are released in order, as execution reads them). In the other 56,
  its rows had just been released and its request was on its way through
  the DAQ (release to issue and issue to ``req_``, the DAQ's 12 cycles of
  the loop).
* All lanes idle in the same cycles: the lanes run in lockstep on the same
  operations, so the cause is per operation, not per lane.
* The cause is the length of the loop from a load's issue to the release of
  its rows against the 128 rows of a queue; memory's latency of up to 100
  cycles (out of order) is the larger part, the DAQ's 12 cycles the smaller.
  The measures against it are to start a load's latency before its rows
  are free, or to shorten the DAQ's part of the loop.

Latency reach of the design
===========================

The longest upper end of memory's latency range (lower end 20) at which
the design of commit 3150786 keeps ``ld_rate`` at 2.000 in the workload,
with the bench's existing plusarg ``+lat_max=N`` (default 100; the
sign-off runs of ``designs/mdaq_top.json`` are unchanged) and ``+seed=S``
for the draw of the latencies, on the bench built above::

   $SCRATCH/mdaq-rate/base/top/obj/sim +test=workload +seed=S +lat_max=N \
       +verilator+rand+reset+2 +verilator+seed+1 +period_ns=0.7407

* Seeds 1 to 3 at ``lat_max`` 100, 96, 92, 90, 88, 86, 84, 82, 80, 76, 72,
  68, 64 and 60; seeds 1 to 8 at 78 to 64 in steps of 2; seeds 9 to 16 at
  66, 64, 62 and 60; seeds 1 to 16 at 67 and 100.
* With seed 1 alone (the sign-off draw) the figure is not monotonic:
  2.000 at 92, 90, 82, 76 and below 72, 1.989 at 88, 1.992 at 80.
* All 16 seeds give 2.000 at ``lat_max`` 67, 66 and 64 (and every seed
  run at 62 and 60); at 68, seeds 3 and 4 give 1.999; at 70 to 78 at least one seed of 8 falls short; at 100
  the 16 seeds give 1.962 to 1.995 (mean 1.980).

The design sustains 2.0 with memory latencies of 20 to 67 cycles.
