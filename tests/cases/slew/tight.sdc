# Test constraints of tests/cases/power/gated.v: a 1 ns clock whose
# clock-path slew limit (5 ps) the gated flop's clock pin exceeds.
create_clock -name clk -period 1000 [get_ports clk]
set_input_transition 4 [get_ports clk]
set_load 5.0 [all_outputs]
set_max_transition -clock_path 5 [get_clocks clk]
