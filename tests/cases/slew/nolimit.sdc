# Test constraints of tests/cases/power/gated.v without a slew limit: the
# limit must come from the command line.
create_clock -name clk -period 1000 [get_ports clk]
set_input_transition 4 [get_ports clk]
set_load 5.0 [all_outputs]
