# Madagascar-DAQ top, repair release 3.0 (mdaq_top_r3): the specification's limits, as for mdaq_top.
kind = "block"
kit = "asap7"
cells = 76000                      # ceiling: twice the planned 38,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                  # 2.0% of the 2.4% that 3% at 1.25 x full load leaves at 1.0 x; each partition has 0.4%

[routing]
top_layer = "M7"                   # the top routes to M7
top_supply_layer = "M9"            # M8 and M9 carry the grid

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.7407                 # core 1.35 GHz
uncertainty_ns = [0.008, 0.022]    # hold, setup

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 2.5                    # fabric 400 MHz, asynchronous to core
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift 100 MHz
uncertainty_ns = [0.008, 0.022]

# Port budgets, as a share of the period of the clock that each port's delay names: [min at most, max at least].
[[timing.port]]
name = ["ret*"]                    # load returns: the memory crossbar's last arbiter registers neither
modes = ["func"]
input_pct = [0, 65]

[[timing.port]]
name = ["rcrd_*"]                  # load-return credits
modes = ["func"]
output_pct = [0, 65]

[[timing.port]]
name = ["req_*", "drn_*"]          # request stream and store drain
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["cmd_*"]                   # command from the address processor
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["exl*", "exs_*"]           # execution side: the register file abuts
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["ahb_*"]                   # AHB-Lite, on the fabric clock
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_*"]                  # scan outputs toggle in functional mode too
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]                       # every port in scan shift, against the 10 ns shift clock
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]                       # drive and load of every port, clocks included
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput, from the bench's FIGURE lines.
[[goal]]
figure = "bench_vload256_cycles"   # first to last released beat of a 256-element 64-bit load on one stream
max = 16

[[goal]]
figure = "bench_ld_rate"           # load beats released per lane per cycle, workload's steady window
min = 2.0

[[goal]]
figure = "bench_st_rate"           # store beats accepted per lane per cycle, workload's steady window
min = 1.0

# Outline, fixed at RTL freeze: eight partitions at 63% utilization in a row, channels, top strip and south band.
[[goal]]
figure = "die_area_um2"            # 114,143 um2 as built at freeze; the rest is rounding to the placement grid
max = 114500
