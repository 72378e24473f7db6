Balance of the two clk_core trees: targets at SS and FF
=======================================================

Settings: ``TOP_CLOCK_BALANCE_PS`` (-8) and ``TOP_CLOCK_BALANCE_FF_PS`` (4)
in ``flow/top/late.tcl``: the strip registers' mean arrival less the
partition registers' (partition pins plus insertion delay).

Report lines
  A routed top of 2026-12-24, with the strip's registers 10.9 ps early at
  SS: every input into a partition that failed hold at FF (655 bits, by
  -0.1 to -6.9 ps) had setup to spare at SS for the delay that would mend
  it.

Diagnosis
  The inputs into the partitions (``TOP_LANE_INPUTS``; before 2026-12-24
  17:00 also the load returns, 65% of the period outside and the
  partition's own 75%) bind both ways: setup at SS gains what the strip's
  registers are early at SS, hold at FF what they are late at FF.

Fix and figures
  Made 4 ps later, all those inputs still had the setup; made 6 ps later,
  43 did not: hence -8 ps at SS. At FF the registers are aimed 4 ps late,
  which the wire stages of the register tree's chain make possible
  (``flow/top/clock.tcl``); the paths out of the partitions into the
  strip's registers lose those 4 ps of hold at FF, and had 40 ps of it in
  sign-off's slack check on the routed top of 2026-12-24.
