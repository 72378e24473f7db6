# mdaq_top, scan shift mode (shift). Times in ps, capacitances in fF.
#
# Both clock ports carry the 100 MHz shift clock (doc/interface.rst, section 10).
# scan_en = 1 selects shift and scan_mode = 1 forces every clock gate open,
# bypasses the reset synchronizers and holds the macro enables low
# (doc/interface.rst, section 11). Every port has 50% of the shift period
# (signoff/mdaq_top.limits.toml).

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
set shift_period 10000.0
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_fab -period $shift_period [get_ports clk_fab]

# Once the tree is built the clocks are propagated.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macro has only a typical view: 10%. It is an instance of the top
# only in flat timing across the levels.
set typical_only [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $typical_only] > 0} {
  set_timing_derate -cell_delay -early 0.90 $typical_only
  set_timing_derate -cell_delay -late 1.10 $typical_only
}

# ---------------------------------------------------------------------------
# Case analysis
# ---------------------------------------------------------------------------
# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode: clock gates open, reset synchronizers bypassed, macro enables
# held low.
set_case_analysis 1 [get_ports scan_mode]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets: every port 50% of the shift period, from the mean clock
# arrival at the top's registers
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fab [at_mean_arrival clk_fab]
set half [expr {0.50 * $shift_period}]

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

set core_in [get_ports {ret0_* ret1_* req_ready drn_credit* cmd_valid cmd_data* exl0_ready* exl1_ready* exs_valid* exs_data* exs_mask*}]
set core_out [get_ports {rcrd_* req_valid req_data* req_last drn_valid* drn_slot* drn_data* drn_mask* drn_rst* cmd_ready exl0_valid* exl0_data* exl0_last* exl1_valid* exl1_data* exl1_last* exs_ready*}]
set fab_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set fab_out [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

foreach {clock ports} [list $core [concat $core_in $core_scan_in] $fab [concat $fab_in [list $fab_scan_in]]] {
  set_input_delay {*}$clock -max $half $ports
  set_input_delay {*}$clock -min 0 $ports
}
foreach {clock ports} [list $core [concat $core_out $core_scan_out] $fab [concat $fab_out [list $fab_scan_out]]] {
  set_output_delay {*}$clock -max $half $ports
  set_output_delay {*}$clock -min 0 $ports
}

# ---------------------------------------------------------------------------
# Asynchronous inputs and clock-domain crossings
# ---------------------------------------------------------------------------
# The resets stay asynchronous inputs in shift (they are not held by case
# analysis). In scan mode they reach the reset pipelines through the
# synchronizer bypass. Bounded to half the shift period.
set_max_delay $half -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}]
# Hold is not checked on the asynchronous resets (bounded above).
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# The two shift clocks are not timed together: every scan chain stays in
# one clock domain (doc/plan.rst, sections 6.2 and 8), so no shift path
# crosses between them. The functional crossings keep a bound of half the
# shift period.
set_max_delay $half -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# The same bound the other way.
set_max_delay $half -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Hold is not checked across the asynchronous clocks (bounded above).
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Hold is not checked across the asynchronous clocks (bounded above).
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
