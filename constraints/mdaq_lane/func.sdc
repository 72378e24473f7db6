# mdaq_lane, functional mode (func). Units: ps and fF (ASAP7 Liberty).
#
# Clock, uncertainty and derates: doc/interface.rst section 10 and the
# locked limits (signoff/mdaq_lane.limits.toml). Port budgets: each north
# and south port gets the top's budget (requirements, section 3) plus the
# top's share of the path, as a share of the period, counted from the mean
# clock arrival at the lane's registers (at_mean_arrival). The same budgets
# stand in signoff/mdaq_lane.toml as [[timing.port]] entries.
#
# The flow reads this file with ::MDAQ_SCAN_FREE set to 1, which leaves
# scan_en and scan_mode without case analysis so that placement and repair
# see the scan paths as well; sign-off reads it without that variable.

set period 740.7

create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 22.0 [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

# Clock-path slew: at most 60 ps on every pin of the clock network (the
# clock port, tree buffers, clock gates, register and macro clock pins), at
# every corner. 60 ps is sign-off's bar for ASAP7 at the typical corner;
# here it binds at the slow and fast corners too. The tree is built to 50 ps
# at the slow corner (flow/lane/cts.tcl), and make lane-clock-slew measures
# every clock pin of the final layout against this limit at SS, TT and FF.
set_max_transition 60.0 -clock_path [get_clocks clk_core]

# On-chip variation: 5% on every cell and net, early and late.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macro fakeregfile_128x64 has a typical view only: 10% on its arcs,
# and its setup and hold times 10% longer (a longer check is the pessimistic
# side for both).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# Test inputs in functional mode: scan_en = 0 selects the flops' D inputs and
# scan_mode = 0 leaves the clock gates to their enables
# (doc/interface.rst, section 11).
if {![info exists ::MDAQ_SCAN_FREE] || !$::MDAQ_SCAN_FREE} {
  # Functional mode: shift is off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: test mode is off.
  set_case_analysis 0 [get_ports scan_mode]
}

# Every port is driven by a BUFx4 and loads 5 fF, as at the top.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Share of the period for each group of ports, from the top's budget plus the
# top's share of the path.
proc mdaq_lane_budget {share} {
  return [expr {$share * 740.7}]
}

# Hold: every input keeps its value for at least 2% of the period (14.8 ps)
# after the mean clock arrival. The top drives the lane's inputs from flops
# through at least an input buffer (the clock-to-QN of an LVT DFFHQNx1 alone
# is 26 ps at FF, at the least slew and load of its Liberty table); the
# lane's timing view gives the top the hold time that each input needs.
# Outputs: the top's flops need nothing after the edge.
set hold_in [mdaq_lane_budget 0.02]

# ret0_*, ret1_* (inputs): from the top's return registers in the strip
# (mdaq_top, g_ret), which take the ports' 65% budget; like the other
# inputs from the top's flops placed over the lane: 30% (below).
set ret_in [get_ports {ret0_* ret1_*}]
set_input_delay {*}$outside -max [mdaq_lane_budget 0.30] $ret_in
set_input_delay {*}$outside -min $hold_in $ret_in

# drn_* (outputs) and drn_credit (input): top budget 50%, plus 10% for the
# top's output buffer and the strip: 60%.
set drn_out [get_ports {drn_valid drn_slot* drn_data* drn_mask* drn_rst}]
set_output_delay {*}$outside -max [mdaq_lane_budget 0.60] $drn_out
set_output_delay {*}$outside -min 0.0 $drn_out
set drn_in [get_ports drn_credit]
set_input_delay {*}$outside -max [mdaq_lane_budget 0.60] $drn_in
set_input_delay {*}$outside -min $hold_in $drn_in

# exl0_*, exl1_*, exs_* (south edge): top budget 40%, plus 8% for the top:
# its input buffer in the south band of at most 12 um, and the 5% derates
# of two clock paths without a common part (the top's reference register
# and the lane's flops), which the top's check sees and this one does not.
# With 5% for the top, the routed top of 2026-12-24 (ECO stage, 17:00)
# missed setup at SS on exl0_ready by up to 40 ps once its hold at FF was
# padded; this level had 33 to 54 ps of setup to spare on these inputs
# (exl0_ready 35.8 ps, exl1_ready 33.3 ps, exs_valid 53.8 ps, final
# layout of 15:42). 48%.
set ex_in [get_ports {exl0_ready exl1_ready exs_valid exs_data* exs_mask*}]
set_input_delay {*}$outside -max [mdaq_lane_budget 0.48] $ex_in
set_input_delay {*}$outside -min $hold_in $ex_in
set ex_out [get_ports {exl0_valid exl0_data* exl0_last exl1_valid exl1_data* exl1_last exs_ready}]
set_output_delay {*}$outside -max [mdaq_lane_budget 0.45] $ex_out
set_output_delay {*}$outside -min 0.0 $ex_out

# alc_*, cfg_lane, rst_core_n (inputs) and rel_*, evt_* (outputs): from and to
# the top's pipeline flops placed over the lane: 30%.
set ctl_in [get_ports {alc_* cfg_lane* rst_core_n}]
set_input_delay {*}$outside -max [mdaq_lane_budget 0.30] $ctl_in
set_input_delay {*}$outside -min $hold_in $ctl_in
set ctl_out [get_ports {rel_* evt_*}]
set_output_delay {*}$outside -max [mdaq_lane_budget 0.30] $ctl_out
set_output_delay {*}$outside -min 0.0 $ctl_out

# scan_in, scan_en, scan_mode (inputs) and scan_out (outputs): 50% in func;
# the chains' ports sit on the north edge over the lane.
set scan_in_ports [get_ports {scan_in* scan_en scan_mode}]
set_input_delay {*}$outside -max [mdaq_lane_budget 0.50] $scan_in_ports
set_input_delay {*}$outside -min $hold_in $scan_in_ports
set scan_out_ports [get_ports scan_out*]
set_output_delay {*}$outside -max [mdaq_lane_budget 0.50] $scan_out_ports
set_output_delay {*}$outside -min 0.0 $scan_out_ports
