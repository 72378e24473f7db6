# Test constraints of gated.v: a 1 ns clock, BUFx2 drivers, 5 fF loads.
create_clock -name clk -period 1000 [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]
