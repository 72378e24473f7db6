# Sign-off settings of the partition mdaq_lane that follow the
# implementation and are the same for every configuration of it (the
# release, mdaq_lane.toml, and the ECO, mdaq_lane_eco1.toml): modes, port
# budgets, the macro, the scan that layout adds, power. Each configuration
# includes this file beside its locked limits.

[[mode]]
name = "func"
sdc = ["constraints/mdaq_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdaq_lane/shift.sdc"]

# Port budgets (plan, section 8): the top's budget plus the top's share of
# the path, as a share of the clock period, counted from the mean clock
# arrival at the lane's registers. Every port is driven by a BUFx4 and loads
# 5 fF. The first entry holds every port; the later ones tighten it.

# Shift mode: every port 50% of the 10 ns shift clock. Inputs hold their
# value 14.8 ps after the mean clock arrival, as in func.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.148, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
against = "mean"

# Functional mode, alc_*, cfg_lane, rst_core_n in, rel_*, evt_* out: from and
# to the top's pipeline flops over the lane: 30% (the loosest; the later
# entries tighten it). Every input holds its value 2% of the period (14.8 ps)
# after the mean clock arrival: the top drives it from a flop through at
# least a buffer (an LVT DFFHQNx1's clock-to-QN alone is 26 ps at FF).
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [2, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
against = "mean"

# ret0_*, ret1_*: from the top's return registers in the strip (mdaq_top,
# g_ret), which take the ports' 65%: 30%, as the other inputs from the
# top's flops.
[[timing.port]]
name = ["ret0_*", "ret1_*"]
modes = ["func"]
input_pct = [2, 30]

# drn_* out and drn_credit in: top budget 50%, top's share 10%: 60%.
[[timing.port]]
name = ["drn_valid", "drn_slot*", "drn_data*", "drn_mask*", "drn_rst", "drn_credit"]
modes = ["func"]
input_pct = [2, 60]
output_pct = [0, 60]

# exl0_*, exl1_*, exs_*: top budget 40%. The top's share is 8% on the
# inputs (its input buffer in the south band of at most 12 um, and the 5%
# derates of two clock paths without a common part, which only the top's
# check sees) and 5% on the outputs: 48% in, 45% out
# (constraints/mdaq_lane/func.sdc).
[[timing.port]]
name = ["exl0_*", "exl1_*", "exs_*"]
modes = ["func"]
input_pct = [2, 48]
output_pct = [0, 45]

# scan_*: 50% in func (the chains' ports sit over the lane).
[[timing.port]]
name = ["scan_in*", "scan_en", "scan_mode", "scan_out*"]
modes = ["func"]
input_pct = [2, 50]
output_pct = [0, 50]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
# The run-time copy without the macro's internal and leakage power
# (flow/common/prepare_kit.py); the macro has a typical view only.
lib = { slow = "build/kit/lib/fakeregfile_128x64.lib", typical = "build/kit/lib/fakeregfile_128x64.lib", fast = "build/kit/lib/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# Scan is added after synthesis (flow/lane/scan.tcl): scan flops, chains
# from scan_in to scan_out, scan_en on every SE pin of the flops and
# scan_mode on the SE pin of the clock gates that synthesis inferred. In
# functional comparison both test inputs are held at 0.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the test pins of inferred clock gates are added after synthesis"

[power]
mode = "func"
