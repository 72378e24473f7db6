Inputs into the partitions: hold correlation with sign-off
==========================================================

Setting: ``TOP_ECO_LANE_HOLD_EXTRA`` (13 ps) in ``flow/top/late.tcl``, read
by ``flow/top/eco.tcl`` (``mdaq_top_eco_lane_hold_margin``).

Report lines
  Routed top of 2026-12-24 10:44: sign-off read the partition trunk 12.5 ps
  slower at FF than the flow's extraction (``rcx_patterns.rules``): the
  hold of ``ret1_data[10]`` into ``g_lane[0]`` was -17.0 ps in sign-off
  against -4.5 ps in the flow; the setup of the inputs into the
  partitions at SS read 14 ps better.

Diagnosis
  The two extractions differ on the trunk's long wires; the ECO mended hold
  to the flow's reading.

Fix and figures
  Checks captured at the partitions' clock pins get 13 ps of extra hold
  uncertainty in the ECO session only (12.5 rounded up). Sign-off's slack
  check on the top of 2026-12-24 11:27 then found 7 inputs 1.1 ps short of
  hold at FF (load returns, which then went to the partitions directly;
  they now pass through the top's return registers).
