====================================================
mdaq_lane: first layout (2026-12-24, commit 9cc4ff5)
====================================================

Run
   ``make lane`` on the lane RTL of 584d7ad, then ``signoff run
   signoff/mdaq_lane.toml --only`` on timing subsets of the final layout.
Report lines (commit message)
   20,761 cells; die 68.256 x 136.62 um; 8 scan chains of 7,500 flops;
   placed setup slack +0.8 ps; routed with 0 violations; sign-off setup
   +6.6 ps (SS), hold +5.3 ps (FF).
Decided
   The flow stands from synthesis to views. Its placement in this outline
   read 66.41% utilization, over 63%, which the next record corrects.
