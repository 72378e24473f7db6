Partition hold margin at FF
===========================

Setting: ``LANE_ECO_HOLD_MARGIN`` (10 ps) in ``flow/lane/eco.tcl``, and the
same margin in the clock-tree stage.

Report lines
  The final lane of 2026-12-24 15:42 came out with 0.3 ps of hold at FF
  from a margin of 5 ps. ``signoff help closing`` (section "asap7, at
  20,000 cells and more") gives hold inside a block 4 to 6 ps worse in a
  flat run than alone.

Fix and figures
  A margin of 10 ps: the lane's sign-off reads +9.5 ps of hold at FF
  (2026-12-24 17:04, fdd5dad).
