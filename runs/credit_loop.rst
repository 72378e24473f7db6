==================================================
Load-return credit loop shortened (commit f53b509)
==================================================

Run
   ``tests/run_bench.sh top``, ``mdaq_tb +test=workload``, 2026-12-24.
Report lines
   ``FIGURE ld_rate 1.955`` (goal 2.0).
Diagnosis
   The credit loop lost cycles: ``mdaq_req_out`` held a request 8 edges
   after its descriptor (2 of margin over the 6 the farthest lane needs),
   ``mdaq_issue`` had a summary level before the credit compare, and
   ``mdaq_lane_ctl`` registered each row release before counting it.
Fix
   The request waits the 3 edges the descriptor needs to reach lane 7; the
   issue decision reads the counters directly; a released row counts at
   the edge of its read.
Before and after
   ``ld_rate`` 1.955 to 1.984 (lane bench alone 1.994); after the return
   registers (fdd5dad) 1.982, still under the goal.
