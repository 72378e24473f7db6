# mdaq_top, functional mode (func). Times in ps, capacitances in fF.
#
# Sources: doc/interface.rst sections 1, 10 and 11; the port budgets of
# signoff/mdaq_top.limits.toml. The lanes are hardened partitions; their
# Liberty views carry the timing inside them.
#
# The file is read by synthesis, every layout stage and signoff. It needs
# /opt/signoff/sdc.tcl for at_mean_arrival (synthesis is told where to find
# it: tools/synth/mdaq_top.tcl).

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# clk_core: 1.35 GHz. clk_fab: 400 MHz, asynchronous to clk_core.
set core_period 740.7
set fab_period 2500.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]

# Once the tree is built the clocks are propagated.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty from the specification: setup 22 ps, hold 8 ps.
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation: 5% on cell and net delays, early and late.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macro has only a typical view: 10% on its delays. It is an
# instance of the top only in flat timing across the levels (both netlists
# read together); in the top's own timing it sits inside the lane views.
set typical_only [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $typical_only] > 0} {
  set_timing_derate -cell_delay -early 0.90 $typical_only
  set_timing_derate -cell_delay -late 1.10 $typical_only
}

# ---------------------------------------------------------------------------
# Case analysis
# ---------------------------------------------------------------------------
# Functional mode: scan_en = 0 selects the flops' D inputs; scan_mode = 0
# leaves the clock gates to their enables, keeps the reset synchronizers in
# use and frees the macro enables (doc/interface.rst, section 11).
# The flow reads this file with ::MDAQ_SCAN_FREE set to 1, which leaves both
# free, so that placement and repair also see the shift paths (their hold)
# and build the trees of both nets; sign-off reads it without that variable.
if {![info exists ::MDAQ_SCAN_FREE] || !$::MDAQ_SCAN_FREE} {
  # Functional mode: shift is off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: test mode is off.
  set_case_analysis 0 [get_ports scan_mode]
}

# ---------------------------------------------------------------------------
# Drive and load of every port, clocks included
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets, as a share of the period, counted from the mean clock
# arrival at the top's registers
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fab [at_mean_arrival clk_fab]

# Scan ports: bits [8*L +: 8] are lane L's chains, the next four the top's
# clk_core chains, the last one the top's clk_fab chain (doc/interface.rst, section 11).
set scan_bits [llength [get_ports scan_in*]]
set fab_chain [expr {$scan_bits - 1}]
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < $fab_chain} {incr bit} {
  lappend core_scan_in [get_ports "scan_in\[$bit\]"]
  lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set fab_scan_in [get_ports "scan_in\[$fab_chain\]"]
set fab_scan_out [get_ports "scan_out\[$fab_chain\]"]

# Load returns: 65%. The memory crossbar's last arbiter registers neither.
set ret_in [get_ports {ret0_* ret1_*}]
set_input_delay {*}$core -max [expr {0.65 * $core_period}] $ret_in
set_input_delay {*}$core -min 0 $ret_in

# Return credits: 65%.
set rcrd_out [get_ports rcrd_*]
set_output_delay {*}$core -max [expr {0.65 * $core_period}] $rcrd_out
set_output_delay {*}$core -min 0 $rcrd_out

# Request stream and store drain: 50%.
set mem_in [get_ports {req_ready drn_credit*}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $mem_in
set_input_delay {*}$core -min 0 $mem_in
set mem_out [get_ports {req_valid req_data* req_last drn_valid* drn_slot* drn_data* drn_mask* drn_rst*}]
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $mem_out
set_output_delay {*}$core -min 0 $mem_out

# Command: 45%.
set cmd_in [get_ports {cmd_valid cmd_data*}]
set_input_delay {*}$core -max [expr {0.45 * $core_period}] $cmd_in
set_input_delay {*}$core -min 0 $cmd_in
set cmd_out [get_ports cmd_ready]
set_output_delay {*}$core -max [expr {0.45 * $core_period}] $cmd_out
set_output_delay {*}$core -min 0 $cmd_out

# Execution side: 40%. The register file abuts.
set ex_in [get_ports {exl0_ready* exl1_ready* exs_valid* exs_data* exs_mask*}]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $ex_in
set_input_delay {*}$core -min 0 $ex_in
set ex_out [get_ports {exl0_valid* exl0_data* exl0_last* exl1_valid* exl1_data* exl1_last* exs_ready*}]
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $ex_out
set_output_delay {*}$core -min 0 $ex_out

# AHB-Lite: 50% of clk_fab.
set ahb_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fab -max [expr {0.50 * $fab_period}] $ahb_in
set_input_delay {*}$fab -min 0 $ahb_in
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$fab -max [expr {0.50 * $fab_period}] $ahb_out
set_output_delay {*}$fab -min 0 $ahb_out

# Scan ports in functional mode: 50% of the clock of their chain.
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fab -max [expr {0.50 * $fab_period}] $fab_scan_in
set_input_delay {*}$fab -min 0 $fab_scan_in
set_output_delay {*}$fab -max [expr {0.50 * $fab_period}] $fab_scan_out
set_output_delay {*}$fab -min 0 $fab_scan_out
# scan_en and scan_mode: held by case analysis in sign-off's functional
# mode. In the flow (::MDAQ_SCAN_FREE) they arrive at the clock edge, so
# that repair builds their trees across the strip within one clk_core
# period; they change only between shift and capture, at the 10 ns shift
# clock.
if {[info exists ::MDAQ_SCAN_FREE] && $::MDAQ_SCAN_FREE} {
  set test_in [get_ports {scan_en scan_mode}]
  set_input_delay {*}$core -max 0 $test_in
  set_input_delay {*}$core -min 0 $test_in
  set_input_delay {*}$fab -max 0 -add_delay $test_in
  set_input_delay {*}$fab -min 0 -add_delay $test_in
}

# ---------------------------------------------------------------------------
# Asynchronous inputs and clock-domain crossings
# ---------------------------------------------------------------------------
# rst_core_n and rst_fab_n are asynchronous (doc/interface.rst, section 10). They reach
# only the asynchronous clears of their two-flop synchronizers, and in scan
# mode the reset bypass. Their delay is bounded to one clk_core period so
# that an assertion reaches every synchronizer stage within one cycle; hold
# is not checked on an asynchronous input.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}]
# Hold is not checked on the asynchronous resets (see the bound above).
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# The four-phase request/acknowledge crossing between clk_fab and clk_core
# (mdaq_cdc) and the reset synchronizers between the domains. Each
# request and acknowledge passes a two-flop synchronizer; the data words
# are held stable from before the request rises until after the
# acknowledge is seen. The bound of one clk_core period keeps every data
# bit settled before the synchronized request can read it two clk_core
# edges later.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# The same bound the other way: acknowledge and read data into clk_fab.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Hold is not checked across the asynchronous clocks (bounded above).
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Hold is not checked across the asynchronous clocks (bounded above).
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
