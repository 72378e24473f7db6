# Sign-off configuration of the top mdaq_top: the implementation's part.
# The specification's limits are in signoff/mdaq_top.limits.toml. The bump
# feed points (power.sources) are in signoff/mdaq_top.bumps.toml, which
# flow/top/bumps.tcl generates from the grid (make top-bumps).
include = ["signoff/mdaq_top.limits.toml", "signoff/mdaq_top.bumps.toml", "signoff/mdaq_top.impl.toml"]
design = "designs/mdaq_top.json"

# The layout stage that the layout checks read: the routed top once it
# exists; `-D stage=3_place` points the logic checks (crossings, structure)
# at the placed layout while the later stages are not written yet.
[vars]
stage = "6_final"

[files]
synth = "build/top/1_synth.v"
def = "build/top/$stage.def"
gds = "build/top/$stage.gds"

# The hardened partition, from the partition flow's build (mk/lane.mk):
# abstract and timing views of lane-views, GDS of lane-final. Its RTL is in
# designs/mdaq_top.json.
[[macro]]
name = "mdaq_lane"
lef = "build/lane/views/mdaq_lane.lef"
gds = "build/lane/6_final.gds"
lib = { slow = "build/lane/views/mdaq_lane_SS.lib", typical = "build/lane/views/mdaq_lane_TT.lib", fast = "build/lane/views/mdaq_lane_FF.lib" }
