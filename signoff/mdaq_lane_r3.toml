# =============================================================================
# signoff/mdaq_lane_r3.toml: sign-off of the partition, release 3.0
# =============================================================================
# Release 3.0's RTL (rtl/ with eco/eco1/, eco/eco2/, eco/r2/ and eco/r3/
# applied, build/r3/src) implemented from synthesis to GDS with release
# 2.1's settings (mk/r3.mk).
include = ["signoff/mdaq_lane_r3.limits.toml", "signoff/mdaq_lane.impl.toml"]
design = "designs/mdaq_lane_r3.json"

[files]
synth = "build/lane_r3/synth/1_synth.v"
def = "build/lane_r3/6_final.def"
gds = "build/lane_r3/6_final.gds"

# Goals (doc/plan.rst, section on release 3.0): release 2.0's and 2.1's
# margins (30 ps of setup on top of the 22 ps uncertainty and the 5%
# derates; 5 ps of hold, as the top's flat timing reads a partition's hold
# a few ps worse), and release 2.1's bound on the lane's own standard-cell
# power (power_mw less macro_power_mw, the six fakeregfile_128x64 at the
# requirements' 1.8 mW each).
[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "lane_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 16.7
