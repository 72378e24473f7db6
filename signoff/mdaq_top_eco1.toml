# Sign-off configuration of the top after ECO 1 (release 1.2). The top's
# own logic does not change: it keeps its logic, placement, pins, pin order
# and outline, and takes the ECO partition's views, GDS and sign-off
# report (mk/eco1.mk, flow/top/eco1.tcl; runs/eco1_store_release.rst). The
# specification's limits are in signoff/mdaq_top_eco1.limits.toml (those of
# mdaq_top, unchanged); the settings shared with the release configuration
# in mdaq_top.impl.toml.
include = ["signoff/mdaq_top_eco1.limits.toml", "signoff/mdaq_top.bumps.toml", "signoff/mdaq_top.impl.toml"]
design = "designs/mdaq_top_eco1.json"

[files]
synth = "build/top/1_synth.v"
def = "build/top_eco1/6_final.def"
gds = "build/top_eco1/6_final.gds"

# The start is the release 1.1 layout of the top, rebuilt by make top
# (build/top/6_final.def). The ECO leaves the top's own layout unchanged, so
# its final DEF equals that file byte for byte, and sign-off refuses a start
# that equals the final layout ("frozen.start is the final layout itself").
# make top-eco1 therefore writes the start as that DEF with four comment
# lines before it, which name the file and its SHA-256; the frozen check
# then compares the two item by item.
[frozen]
start = "build/top_eco1/start.def"
keep = ["logic", "placement", "pins", "pin_order", "outline"]

# The partition after its ECO: its abstract (the same pins), timing views,
# GDS and the report of its own whole sign-off run.
[[macro]]
name = "mdaq_lane"
report = "build/signoff/mdaq_lane_eco1/report.json"
lef = "build/lane_eco1/views/mdaq_lane.lef"
gds = "build/lane_eco1/6_final.gds"
lib = { slow = "build/lane_eco1/views/mdaq_lane_SS.lib", typical = "build/lane_eco1/views/mdaq_lane_TT.lib", fast = "build/lane_eco1/views/mdaq_lane_FF.lib" }

# The ECO's own targets at the top, set before the run: nothing of the
# top's own changes.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
