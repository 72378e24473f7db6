# Test constraints of tests/cases/power/gated.v: the same clock with a
# clock-path slew limit of 50 ps, which every clock pin meets.
create_clock -name clk -period 1000 [get_ports clk]
set_input_transition 4 [get_ports clk]
set_load 5.0 [all_outputs]
set_max_transition -clock_path 50 [get_clocks clk]
