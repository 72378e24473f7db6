# Test constraints of chip.v: a 40 ps clock: setup fails.
create_clock -name clk -period 40 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_transition 10 [all_inputs]
set_load 5.0 [all_outputs]
set_input_delay -clock clk 50 [get_ports din]
set_output_delay -clock clk 50 [all_outputs]
