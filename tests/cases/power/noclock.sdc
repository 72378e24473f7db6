# Test constraints without a clock: power_run.tcl must refuse them.
set_load 5.0 [all_outputs]
