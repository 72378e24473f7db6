# =============================================================================
# signoff/mdaq_top_r21.toml: sign-off of the top, release 2.1
# =============================================================================
# Release 2.0's RTL (rtl/ with eco/eco1/, eco/eco2/ and eco/r2/ applied,
# build/r2/src) implemented again from synthesis to GDS with release 2.1's
# settings (mk/r21.mk), with release 2.1's partition in every instance.
include = ["signoff/mdaq_top_r21.limits.toml", "signoff/mdaq_top.bumps.toml", "signoff/mdaq_top.impl.toml"]
design = "designs/mdaq_top_r21.json"

[files]
synth = "build/top_r21/1_synth.v"
def = "build/top_r21/6_final.def"
gds = "build/top_r21/6_final.gds"

[[macro]]
name = "mdaq_lane"
report = "build/signoff/mdaq_lane_r21/report.json"
lef = "build/lane_r21/views/mdaq_lane.lef"
gds = "build/lane_r21/6_final.gds"
lib = { slow = "build/lane_r21/views/mdaq_lane_SS.lib", typical = "build/lane_r21/views/mdaq_lane_TT.lib", fast = "build/lane_r21/views/mdaq_lane_FF.lib" }

# Goals set before the first sign-off run of release 2.1 (doc/plan.rst,
# section on release 2.1). Setup and hold: release 2.0's margins (15 ps of
# setup, 2% of the period, on top of the 22 ps uncertainty and the 5%
# derates; 5 ps of hold).
[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# The top's own standard-cell power, from sign-off's power figures at its
# power corner and activity: power_mw less macro_power_mw, which holds the
# eight partitions (their typical Liberty views). Release 2.0 read
# 273.570 - 235.280 = 38.290 mW; the plan's saving is 8 mW.
[[goal]]
figure = "top_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 30.3
