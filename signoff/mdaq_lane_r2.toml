# =============================================================================
# signoff/mdaq_lane_r2.toml: sign-off of the partition, release 2.0
# =============================================================================
# Release 1.3's RTL (rtl/ with eco/eco1/, eco/eco2/ and eco/r2/ applied,
# build/r2/src) implemented again from synthesis to GDS (mk/r2.mk).
include = ["signoff/mdaq_lane_r2.limits.toml", "signoff/mdaq_lane.impl.toml"]
design = "designs/mdaq_lane_r2.json"

[files]
synth = "build/lane_r2/synth/1_synth.v"
def = "build/lane_r2/6_final.def"
gds = "build/lane_r2/6_final.gds"

# Margins kept for the next ECO, set before the first sign-off run of
# release 2.0 (doc/plan.rst, section on release 2.0): 30 ps of setup, about
# 4% of the period, on top of the 22 ps uncertainty and the 5% derates,
# since the partition's paths stay inside it; 5 ps of hold, as the top's
# flat timing reads a partition's hold a few ps worse than the partition
# alone.
[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.005
