# =============================================================================
# signoff/mdaq_top_r3.toml: sign-off of the top, release 3.0
# =============================================================================
# Release 3.0's RTL (rtl/ with eco/eco1/, eco/eco2/, eco/r2/ and eco/r3/
# applied, build/r3/src) implemented from synthesis to GDS with release
# 2.1's settings (mk/r3.mk), with release 3.0's partition in every instance.
include = ["signoff/mdaq_top_r3.limits.toml", "signoff/mdaq_top.bumps.toml", "signoff/mdaq_top.impl.toml"]
design = "designs/mdaq_top_r3.json"

[files]
synth = "build/top_r3/1_synth.v"
def = "build/top_r3/6_final.def"
gds = "build/top_r3/6_final.gds"

[[macro]]
name = "mdaq_lane"
report = "build/signoff/mdaq_lane_r3/report.json"
lef = "build/lane_r3/views/mdaq_lane.lef"
gds = "build/lane_r3/6_final.gds"
lib = { slow = "build/lane_r3/views/mdaq_lane_SS.lib", typical = "build/lane_r3/views/mdaq_lane_TT.lib", fast = "build/lane_r3/views/mdaq_lane_FF.lib" }

# Goals (doc/plan.rst, section on release 3.0): release 2.0's and 2.1's
# margins (15 ps of setup, 2% of the period, on top of the 22 ps
# uncertainty and the 5% derates; 5 ps of hold). Release 2.1's aim for the
# top's own standard-cell power (at most 30.3 mW) was not met by release
# 2.1's layout and is not a goal of this configuration; the figure is
# recorded (README.md, runs/release_3_0.rst) and the aim stays open there.
[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.005
