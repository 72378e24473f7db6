==================================================================
mdaq_top: return registers read apart by sign-off (commit 4fe2919)
==================================================================

Runs
   ``signoff --only slack`` on the rebuilt top of 7cfebcd, 2026-12-24. The
   first run's log (2,109 misses) was not kept; the second ended at 20:15
   ("hold/func/FF: -0.00322 ns ... 24 of 22619 endpoints miss"), the third
   at 20:39.
Report lines
   2,109 return-register ends short of setup, -12.8 ps at SS, with +14.6 ps
   of hold at FF. With the ECO checks moved 4 ps towards setup: no setup
   miss, 24 hold misses of up to 3.2 ps, each with 21.8 ps or more of
   setup.
Fix
   Hold gets 5 ps more in the ECO stage's checks of the return registers
   (``flow/top/late.tcl``).
After
   ``signoff --only slack``, 20:30: PASS, setup +2.7 ps at SS, hold +1.6 ps
   at FF. The flow's own final timing of the same layout reads hold
   -2.1 ps at FF (``runs/runs.csv``).
