# Outline of the partition mdaq_lane, read by the lane's floorplan and by the
# top's flow (partition size and pin offsets, with flow/lane/pin_order.tcl).
#
# Sized from the first synthesis of the full lane (build/lane/synth,
# gatesyn 0.19.0, flow/lane/synth.tcl): 19,571 cells, of which 7,372 flops,
# and 3,535.8 um2 of standard cells; the scan swap adds 0.0729 um2 a flop
# (DFFHQNx1 0.2916 um2 to SDFHx1 0.3645 um2), 537.4 um2; the six macros
# take 6 x 280.9 = 1,685.4 um2 (LEF outline). 5,758.5 um2 at 63% gives a
# core of 9,140 um2; with the height twice the width and the two 1.08 um
# margins that is 68.15 x 136.3 um, rounded up to the grid below
# (utilization 62.7% before taps; the plan's 74 x 148 um was an estimate).
#
# Width is a multiple of 0.432 um (site 0.054 um, M3 0.036 um, M5 0.048 um),
# height a multiple of 0.540 um (two rows of 0.270 um).

set LANE_DIE_W 68.256
set LANE_DIE_H 136.620

# Core: the full width (the macros stand flush with the west and east
# edges); 1.08 um (four rows) free at the north and south edges, where the
# signal pins stand, so that no supply strap reaches the pins.
set LANE_CORE_MARGIN_Y 1.080

# Utilization that the outline is sized for (cells, taps and macros over the
# core), and the band that the floorplan accepts.
set LANE_UTIL_TARGET 0.63
set LANE_UTIL_MIN 0.58
set LANE_UTIL_MAX 0.68
