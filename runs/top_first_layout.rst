========================================================
mdaq_top: first floorplan and placement (commit 91de3c2)
========================================================

Run
   ``make top`` up to placement, 2026-12-24 07:35 to 07:45, with the
   grid-only static drop before placement.
Report lines (commit message; ``grid_ir.rpt``)
   22,732 cells of the top's own logic; die 604.638 x 177.660 um, channels
   6.048 um; grid-only drop at 2.0 W/mm2: VDD 1.266%, VSS 1.149% (share
   2.0%); placed setup +44.2 ps, hold +12.4 ps at SS.
Decided
   The bump array, the M8 and M9 straps and the pad-wide feed points hold
   the top's share before any cell is placed (review finding B2). The die
   grew to 625.374 x 182.520 um with the lane's new outline
   (``lane_outline.rst``).
