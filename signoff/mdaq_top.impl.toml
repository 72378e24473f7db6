# Sign-off settings of the top mdaq_top that follow the implementation and
# are the same for every configuration of it (the release, mdaq_top.toml,
# and the ECO, mdaq_top_eco1.toml): modes, the SRAM macro, allowed unread
# inputs, power, the scan that layout adds, crossings. Each configuration
# includes this file beside its locked limits and the bump map; the
# partition's views, which differ, are named in each configuration.

[[mode]]
name = "func"
sdc = ["constraints/mdaq_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdaq_top/shift.sdc"]

# The SRAM macro inside each partition: the run-time copy of its Liberty
# without internal and leakage power (flow/common/prepare_kit.py); it has a
# typical view only. The model has the LEF's pins.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "build/kit/lib/fakeregfile_128x64.lib", typical = "build/kit/lib/fakeregfile_128x64.lib", fast = "build/kit/lib/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# Inputs that the design does not read, by its contract.
[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
         "ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "doc/interface.rst section 9: ahb_hburst and ahb_hprot are not used, ahb_haddr bits 31 to 12 are ignored, and htrans bit 0 only parts SEQ from NONSEQ and BUSY from IDLE, which are answered alike"

[power]
mode = "func"
# The SRAM macros sit inside the partitions, not in the top's layout: each
# partition counts with its own run's power, which holds the requirements'
# estimate of 1.8 mW per macro at full access (signoff/mdaq_lane.limits.toml).
# Named here, the macro stopped the power and ir checks of the top's whole
# run of 2026-12-24 18:38 ("must be a macro of the layout").

# Scan of the top's own logic is added after synthesis (flow/top/scan.tcl):
# scan flops, four clk_core chains and one clk_fab chain from scan_in to
# scan_out bits 64 to 68, scan_en on every SE pin of the flops, scan_mode on
# the SE pin of the clock gates that synthesis inferred. The lanes' chains
# (bits 0 to 63) are inside the partitions. In functional comparison both
# test inputs are held at 0.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in[64]", "scan_in[65]", "scan_in[66]", "scan_in[67]", "scan_in[68]",
         "scan_out[64]", "scan_out[65]", "scan_out[66]", "scan_out[67]", "scan_out[68]"]
stage = "layout"
reason = "scan flops, the top's five chains and the test pins of inferred clock gates are added after synthesis"

# ---------------------------------------------------------------------------
# Clock-domain crossings and asynchronous inputs (rtl/mdaq_rst.sv,
# rtl/mdaq_cdc.sv; doc/interface.rst, sections 9 and 10)
# ---------------------------------------------------------------------------

# Scan mode bypasses the reset synchronizers: the reset ports then drive the
# reset stages directly, and the tester holds them during shift.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fab_n"]
modes = ["shift"]
reason = "in scan mode the reset synchronizers are bypassed by scan_mode and the tester holds both resets steady while it shifts"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asserted at once, released through the two-flop synchronizer u_rst.u_core_sync into the core reset stages"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
modes = ["func"]
reason = "asserted at once, released through the two-flop synchronizer u_rst.u_fab_sync into the fabric reset stage"

# The four-phase handshake: the request from clk_fab, the acknowledge from
# clk_core, each through a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.req_q*"]
reason = "four-phase request of an AHB-Lite access to a core register, from clk_fab into clk_core through u_cdc.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.ack_q*"]
reason = "four-phase acknowledge from clk_core into clk_fab through u_cdc.u_ack_sync"

# The core domain's reset state seen from clk_fab (core_in_reset_fab).
[[crossing]]
scheme = "synchroniser"
from = ["u_rst.mem_rst*"]
reason = "core reset state into clk_fab through u_rst.u_core_state_sync, so that core registers answer ERROR while the core is in reset"

# The data of the handshake: held stable while the handshake qualifies it.
[[crossing]]
scheme = "qualified"
from = ["u_cdc.f_addr_q*", "u_cdc.f_write_q*", "u_cdc.f_wdata_q*"]
reason = "request hold registers of clk_fab, loaded only while the request and the synchronized acknowledge are low; taken into clk_core only on c_take, which follows from the synchronized request u_cdc.u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cnt.acc_rdata*", "u_cnt.acc_err*"]
reason = "answer registers of clk_core, changed only while the acknowledge is low; read in clk_fab only on fab_done, which follows from the synchronized acknowledge u_cdc.u_ack_sync"
