name,figure,value
mdaq_lane,bench_idle_port_changes,0
mdaq_lane,bench_ld_rate,1.994
mdaq_lane,bench_partial_ld_rate,0.25
mdaq_lane,bench_ret_to_exl_max_cycles,6
mdaq_lane,bench_st_rate,1
mdaq_lane,bench_steady_from_ns,325.3
mdaq_lane,bench_steady_to_ns,1213.3
mdaq_lane,cell_area_um2,4774.61
mdaq_lane,core_area_um2,9870.54
mdaq_lane,die_area_um2,10023.6
mdaq_lane,excepted_endpoints,0
mdaq_lane,exceptions,4
mdaq_lane,hold_slack_ns,0.009503
mdaq_lane,period_ns,0.7407
mdaq_lane,power_mw,28.9826
mdaq_lane,setup_slack_ns,0.043766
mdaq_lane,synth_cells,20862
mdaq_lane,timed_endpoints,32462
mdaq_lane,wire_length_um,179225
