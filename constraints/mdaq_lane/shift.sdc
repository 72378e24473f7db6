# mdaq_lane, scan shift mode (shift). Units: ps and fF (ASAP7 Liberty).
#
# clk_core carries the 100 MHz shift clock (doc/interface.rst, section 10).
# scan_en = 1 selects the flops' scan inputs and scan_mode = 1 opens every
# clock gate (section 11). Every port gets 50% of the 10 ns period, counted
# from the mean clock arrival at the lane's registers.

set period 10000.0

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

# Shift mode: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: scan_mode opens every clock gate and holds the macros' enables
# low.
set_case_analysis 1 [get_ports scan_mode]

# Every port is driven by a BUFx4 and loads 5 fF, as at the top.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# All inputs but the clock, and all outputs: 50% of the shift period. Hold:
# inputs keep their value for 14.8 ps after the mean clock arrival, as in
# func (the same flops of the top drive them).
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $inputs
set_input_delay {*}$outside -min 14.8 $inputs
set outputs [all_outputs]
set_output_delay {*}$outside -max [expr {0.50 * $period}] $outputs
set_output_delay {*}$outside -min 0.0 $outputs
