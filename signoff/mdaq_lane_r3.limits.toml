# Madagascar-DAQ lane partition, repair release 3.0 (mdaq_lane_r3): the specification's limits, as for mdaq_lane.
kind = "block"
kit = "asap7"
cells = 56000                      # ceiling: twice the planned 28,000 cells of one partition

[limits]
ir_drop_pct = 0.4                  # 0.4% of the 2.4% that 3% at 1.25 x full load leaves at 1.0 x; the top has 2.0%

[routing]
top_layer = "M6"                   # partition signals on M1 to M6
top_supply_layer = "M6"            # M7 stays free for the top's routing, M8 and M9 for its grid

[power]
macro_mw.fakeregfile_128x64 = 1.8  # per macro at full access (an estimate, from the requirements)

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.7407                 # 1.35 GHz
uncertainty_ns = [0.008, 0.022]    # hold, setup

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift 100 MHz
uncertainty_ns = [0.008, 0.022]

# Outline, fixed at RTL freeze: 63% utilization, height about twice the width.
[[goal]]
figure = "die_area_um2"            # 10,024 um2 (70.848 x 141.480 um) as built at freeze
max = 10100
