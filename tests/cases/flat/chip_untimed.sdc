# Test constraints of chip.v: those of chip.sdc, with r_in/D left untimed (a false path), for the test that an end which sign-off times is not left untimed in the flat run.
create_clock -name clk -period 500 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_transition 10 [all_inputs]
set_load 5.0 [all_outputs]
set_input_delay -clock clk 50 [get_ports din]
set_output_delay -clock clk 50 [all_outputs]
set_false_path -to [get_pins r_in/D]
