========================================================
mdaq_top: whole sign-off run of 18:38 (fixes in 7cfebcd)
========================================================

Run
   ``signoff run signoff/mdaq_top.toml``, 2026-12-24 18:38, files of
   bd10444.
Report lines
   25 checks pass (setup +1.4 ps at SS, hold +1.7 ps at FF; drc, lvs,
   clocks, sdc, gatesim, coverage, mutants); three fail: ``rtl`` (four
   two-clock memories left unmapped in ``mdaq_pipe``, ``g_rel[6]`` and
   ``[7]``), ``power`` and ``ir`` (the macro power named at the top, where
   the macros are inside the partitions).
Fix
   ``r_st`` and ``e_st`` of ``mdaq_pipe`` as packed arrays; the macro power
   taken out of ``signoff/mdaq_top.toml``. The rebuilt top's global route
   then overflowed one edge over lane 0's north pins with the west fence
   92% full; the west end now takes 0.28 of the width.
After
   ``make top``: no overflow; ECO stage setup 0.0 ps at SS, hold +1.3 ps at
   FF (flow's timing). Benches: top 12 of 12, unit benches 15 of 15.
