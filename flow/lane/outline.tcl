# The requirement places the partitions at 63% utilization: standard cells
# with taps, and the macros, over the core, after placement (as
# flow/lane/place.tcl and scripts/floorplan_figures.py measure it). The
# outline holds the synthesized cells, the scan swap's growth, the macros
# and what placement adds at 63%, with the height about twice the width
# and about 61.7% expected, so that the clock tree's and repair's growth
# stays under 63% (runs/lane_outline.rst gives the figures).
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
# and placement. Placement adds about 2.4 points to the figure before taps
# (runs/lane_outline.rst), so a netlist above 60.5% before taps would not
# meet 63% placed.
set LANE_UTIL_TARGET 0.63
set LANE_UTIL_MIN 0.55
set LANE_UTIL_MAX 0.605

# The requirement's figure, after placement (flow/lane/place.tcl fails above it).
set LANE_UTIL_PLACED_MAX 0.63
