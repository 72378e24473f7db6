# =============================================================================
# signoff/mdaq_top_r2.toml: sign-off of the top, release 2.0
# =============================================================================
# Release 1.3's RTL (rtl/ with eco/eco1/, eco/eco2/ and eco/r2/ applied,
# build/r2/src) implemented again from synthesis to GDS (mk/r2.mk), with
# release 2.0's partition in every instance.
include = ["signoff/mdaq_top_r2.limits.toml", "signoff/mdaq_top.bumps.toml", "signoff/mdaq_top.impl.toml"]
design = "designs/mdaq_top_r2.json"

[files]
synth = "build/top_r2/1_synth.v"
def = "build/top_r2/6_final.def"
gds = "build/top_r2/6_final.gds"

[[macro]]
name = "mdaq_lane"
report = "build/signoff/mdaq_lane_r2/report.json"
lef = "build/lane_r2/views/mdaq_lane.lef"
gds = "build/lane_r2/6_final.gds"
lib = { slow = "build/lane_r2/views/mdaq_lane_SS.lib", typical = "build/lane_r2/views/mdaq_lane_TT.lib", fast = "build/lane_r2/views/mdaq_lane_FF.lib" }

# Margins kept for the next ECO, set before the first sign-off run of
# release 2.0 (doc/plan.rst, section on release 2.0): 15 ps of setup, 2% of
# the period, on top of the 22 ps uncertainty and the 5% derates; 5 ps of
# hold.
[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.005
