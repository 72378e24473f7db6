# Test constraints of chip.v with blk_ref.v: a 500 ps clock, propagated,
# with the port budgets counted from the register nearest the mean clock
# arrival (at_mean_arrival of /opt/signoff/sdc.tcl), as in the top's SDC.
create_clock -name clk -period 500 [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_transition 10 [all_inputs]
set_load 5.0 [all_outputs]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside 50 [get_ports din]
set_output_delay {*}$outside 50 [all_outputs]
