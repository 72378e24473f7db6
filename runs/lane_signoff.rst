====================================
mdaq_lane: sign-off (commit fdd5dad)
====================================

Run
   ``signoff run signoff/mdaq_lane.toml -j 4 --record``, 2026-12-24 17:04
   to 17:20, on the files of fdd5dad (excerpt: ``runs/mdaq_lane.signoff.txt``).
Report lines
   ``SIGNOFF PASS mdaq_lane: 27 passed``; setup +43.8 ps (SS), hold
   +9.5 ps (FF), power 28.98 mW, IR 0.242% (VSS), coverage 100% lines and
   99.55% branches, mutants 30 of 30 and 20 of 20.
Decided
   The lane's layout, views and budgets are frozen for the top. The
   flow's own timing of the same layout: setup +36.4 ps, hold +10.1 ps
   (``runs/runs.csv``).
