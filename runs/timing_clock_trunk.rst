Partition trunk: length of a piece between two repeaters
=========================================================

Setting: ``TOP_CLOCK_TRUNK_SEGMENT`` in ``flow/top/late.tcl``.

Report lines
  First routed top (2026-12-24): the root's 182 um piece took 43 ps at SS
  and 41 ps at FF; the trunk, balanced at SS, reached the partitions 15 ps
  late at FF against the strip's registers.

Diagnosis
  A long piece's wire delay does not scale with the corner, while the
  partitions' own trees, mostly cells, are 1.6 times as fast at FF as at
  SS.

Fix and figures
  Pieces of at most 80 um (two repeaters on each of the root's two ways)
  took the FF lag to 2 to 3 ps, but each repeater adds about 27 ps at SS to
  every clock latency, and the inputs into the partitions lose about 10% of
  the latency to the 5% derates, early and late, on two clock paths with no
  common part. Pieces of at most 100 um (one repeater on each way) are the
  setting kept.
