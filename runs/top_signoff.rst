===================================
mdaq_top: sign-off (commit 4fe2919)
===================================

Run
   ``signoff run signoff/mdaq_top.toml -j 12 --record``, 2026-12-24 20:40
   to 21:19 (excerpt: ``runs/mdaq_top.signoff.txt``).
Report lines
   ``SIGNOFF OPEN mdaq_top (not signed off): 28 passed; open: goals``;
   ``fail bench_ld_rate: 1.982 (at least 2)``. Setup +2.7 ps (SS), hold
   +1.6 ps (FF), 52,248 timed ends; IR 0.633% (VDD); power 266.5 mW;
   coverage 100% and 99.41%; mutants 29 of 30 and 17 of 20.
Decided
   Every check passes; the verdict is open on the load-rate goal alone
   (``tb/pending``).
