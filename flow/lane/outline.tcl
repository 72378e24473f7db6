# Outline of the partition mdaq_lane, read by the lane's floorplan and by the
# top's flow (partition size and pin offsets, with flow/lane/pin_order.tcl).
#
# The requirement places the partitions at 63% utilization: standard cells
# with taps, and the macros, over the core, after placement (as
# flow/lane/place.tcl and scripts/floorplan_figures.py measure it).
#
# Sized from the synthesis of 24 Dec 2026 (build/lane/synth, synthesis of tools/README.rst,
# flow/lane/synth.tcl): 20,761 cells, of which 7,500 flops, and 3,639.6 um2
# of standard cells; the scan swap adds 546.8 um2 (each DFFHQNxN becomes an
# SDFHxN); the six macros take 6 x 280.9 = 1,685.4 um2 (LEF outline). The
# placement of that netlist in the previous outline (68.256 x 136.620 um,
# make lane-place of 24 Dec 2026) added 184.9 um2 of port buffers and repair
# and 38.0 um2 of taps: 6,094.7 um2 in all, which read 66.41% there. At 63%
# that needs a core of 9,674 um2. With the height about twice the width and
# the two 1.08 um margins, the grid below gives 70.848 x 141.480 um, a core
# of 70.848 x 139.320 um = 9,870.5 um2, and about 61.7% expected, so that
# the clock tree's and repair's growth stays under 63%.
# Result, make lane of 24 Dec 2026 in this outline: 61.85% after placement
# (build/lane/reports/3_place.util; scripts/floorplan_figures.py on
# build/lane/3_place.def reads the same). On the final layout, with the clock
# tree and the hold buffers, signoff's placement check reads 65.54%
# (signoff run --only timing,placement,routing, build/lane/signoff_timing).
#
# Width is a multiple of 0.432 um (site 0.054 um, M3 0.036 um, M5 0.048 um),
# height a multiple of 0.540 um (two rows of 0.270 um).

set LANE_DIE_W 70.848
set LANE_DIE_H 141.480

# Core: the full width (the macros stand flush with the west and east
# edges); 1.08 um (four rows) free at the north and south edges, where the
# signal pins stand, so that no supply strap reaches the pins.
set LANE_CORE_MARGIN_Y 1.080

# Utilization that the outline is sized for (cells, taps and macros over the
# core), and the band that the floorplan accepts for the netlist before taps
# and placement. Placement added 2.4 points to the figure before taps in the
# previous outline (64.0% before taps, 66.41% placed), so a netlist above
# 60.5% before taps would not meet 63% placed.
set LANE_UTIL_TARGET 0.63
set LANE_UTIL_MIN 0.55
set LANE_UTIL_MAX 0.605

# The requirement's figure, after placement (flow/lane/place.tcl fails above it).
set LANE_UTIL_PLACED_MAX 0.63
