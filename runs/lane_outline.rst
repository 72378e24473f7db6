=======================================================
mdaq_lane: outline for 63% utilization (commit 3791082)
=======================================================

Run
   ``make lane``, 2026-12-24, before and after the change.
Report lines
   Before: 66.41% utilization after placement in the 68.256 x 136.620 um
   outline (``reports/3_place.util``). After: 61.85%.
   In the new outline the clock gates enabled straight from ``ret0_valid``
   and ``ret1_valid`` missed setup after routing by 3.1 ps
   (``ret0_valid`` to ``clockgate$_646/ENA``), and repair found no move.
Diagnosis
   The cells of the synthesis (3,639.6 um2), the scan swap (546.8 um2),
   the macros (1,685.4 um2) and what placement added in port buffers,
   repair (184.9 um2) and taps (38.0 um2) make 6,094.7 um2, which need a
   core of 9,674 um2 at 63%; the old core was smaller. The port-enabled
   gates are
   reached about 90 ps before the mean register clock arrival, and the LVT
   gate's setup time (44.5 ps at SS) takes most of what is left.
Fix
   Outline 70.848 x 141.480 um, core 70.848 x 139.320 um = 9,870.5 um2
   (``flow/lane/outline.tcl``); the port-enabled gates become the SLVT
   ICGx2 (34.8 ps setup) before the tree is built (``flow/lane/cts.tcl``).
   A lane ECO stage and the clock-path slew check were added in the same
   commit.
After
   61.85% placed; setup SS/TT/FF +7.6/+55.9/+78.3 ps, hold
   +17.1/+11.8/+5.8 ps; worst clock-path slew 51.9 ps at SS (limit 60 ps).
   On the final layout of that build, with the clock tree and the hold
   buffers, sign-off's placement check (``--only
   timing,placement,routing``) read 65.54%; the requirement's figure is
   taken after placement.
