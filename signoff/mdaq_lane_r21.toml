# =============================================================================
# signoff/mdaq_lane_r21.toml: sign-off of the partition, release 2.1
# =============================================================================
# Release 2.0's RTL (rtl/ with eco/eco1/, eco/eco2/ and eco/r2/ applied,
# build/r2/src) implemented again from synthesis to GDS with release 2.1's
# settings (mk/r21.mk).
include = ["signoff/mdaq_lane_r21.limits.toml", "signoff/mdaq_lane.impl.toml"]
design = "designs/mdaq_lane_r21.json"

[files]
synth = "build/lane_r21/synth/1_synth.v"
def = "build/lane_r21/6_final.def"
gds = "build/lane_r21/6_final.gds"

# Goals set before the first sign-off run of release 2.1 (doc/plan.rst,
# section on release 2.1). Setup and hold: release 2.0's margins (30 ps of
# setup on top of the 22 ps uncertainty and the 5% derates; 5 ps of hold,
# as the top's flat timing reads a partition's hold a few ps worse).
[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# The lane's own standard-cell power, from sign-off's power figures at its
# power corner and activity: power_mw less macro_power_mw (the six
# fakeregfile_128x64 at the requirements' 1.8 mW each). Release 2.0 read
# 29.410 - 11.175 = 18.235 mW; the plan's saving is 1.5 mW.
[[goal]]
figure = "lane_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 16.7
