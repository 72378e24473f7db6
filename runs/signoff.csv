name,figure,value
mdaq_lane,bench_idle_port_changes,0
mdaq_lane,bench_ld_rate,2
mdaq_lane,bench_partial_ld_rate,0.25
mdaq_lane,bench_ret_to_exl_max_cycles,6
mdaq_lane,bench_st_rate,1
mdaq_lane,bench_steady_from_ns,325.3
mdaq_lane,bench_steady_to_ns,1213.3
mdaq_lane,cell_area_um2,4820.67
mdaq_lane,core_area_um2,9870.54
mdaq_lane,die_area_um2,10023.6
mdaq_lane,excepted_endpoints,0
mdaq_lane,exceptions,4
mdaq_lane,hold_slack_ns,0.009325
mdaq_lane,period_ns,0.7407
mdaq_lane,power_mw,29.2243
mdaq_lane,setup_slack_ns,0.041609
mdaq_lane,synth_cells,20862
mdaq_lane,timed_endpoints,32462
mdaq_lane,wire_length_um,176559
mdaq_lane_eco1,bench_idle_port_changes,0
mdaq_lane_eco1,bench_ld_rate,2
mdaq_lane_eco1,bench_partial_ld_rate,0.25
mdaq_lane_eco1,bench_ret_to_exl_max_cycles,6
mdaq_lane_eco1,bench_st_rate,1
mdaq_lane_eco1,bench_steady_from_ns,325.3
mdaq_lane_eco1,bench_steady_to_ns,1213.3
mdaq_lane_eco1,cell_area_um2,4823.76
mdaq_lane_eco1,core_area_um2,9870.54
mdaq_lane_eco1,die_area_um2,10023.6
mdaq_lane_eco1,excepted_endpoints,0
mdaq_lane_eco1,exceptions,4
mdaq_lane_eco1,hold_slack_ns,0.009433
mdaq_lane_eco1,period_ns,0.7407
mdaq_lane_eco1,power_mw,29.2337
mdaq_lane_eco1,setup_slack_ns,0.041803
mdaq_lane_eco1,synth_cells,20810
mdaq_lane_eco1,timed_endpoints,32490
mdaq_lane_eco1,wire_length_um,176596
mdaq_lane_r2,bench_idle_port_changes,0
mdaq_lane_r2,bench_ld_rate,2
mdaq_lane_r2,bench_partial_ld_rate,0.25
mdaq_lane_r2,bench_ret_to_exl_max_cycles,6
mdaq_lane_r2,bench_st_rate,1
mdaq_lane_r2,bench_steady_from_ns,325.3
mdaq_lane_r2,bench_steady_to_ns,1213.3
mdaq_lane_r2,cell_area_um2,4815.02
mdaq_lane_r2,core_area_um2,9870.54
mdaq_lane_r2,die_area_um2,10023.6
mdaq_lane_r2,excepted_endpoints,0
mdaq_lane_r2,exceptions,4
mdaq_lane_r2,hold_slack_ns,0.009519
mdaq_lane_r2,period_ns,0.7407
mdaq_lane_r2,power_mw,29.41
mdaq_lane_r2,setup_slack_ns,0.067447
mdaq_lane_r2,synth_cells,20878
mdaq_lane_r2,timed_endpoints,32490
mdaq_lane_r2,wire_length_um,181092
mdaq_lane_r21,bench_idle_port_changes,0
mdaq_lane_r21,bench_ld_rate,2
mdaq_lane_r21,bench_partial_ld_rate,0.25
mdaq_lane_r21,bench_ret_to_exl_max_cycles,6
mdaq_lane_r21,bench_st_rate,1
mdaq_lane_r21,bench_steady_from_ns,325.3
mdaq_lane_r21,bench_steady_to_ns,1213.3
mdaq_lane_r21,cell_area_um2,4748.21
mdaq_lane_r21,core_area_um2,9870.54
mdaq_lane_r21,die_area_um2,10023.6
mdaq_lane_r21,excepted_endpoints,0
mdaq_lane_r21,exceptions,4
mdaq_lane_r21,hold_slack_ns,0.009363
mdaq_lane_r21,lane_cell_power_mw,16.3058
mdaq_lane_r21,period_ns,0.7407
mdaq_lane_r21,power_mw,27.4824
mdaq_lane_r21,setup_slack_ns,0.058198
mdaq_lane_r21,synth_cells,20878
mdaq_lane_r21,timed_endpoints,32490
mdaq_lane_r21,wire_length_um,179392
mdaq_lane_r3,bench_idle_port_changes,0
mdaq_lane_r3,bench_ld_rate,2
mdaq_lane_r3,bench_partial_ld_rate,0.25
mdaq_lane_r3,bench_ret_to_exl_max_cycles,6
mdaq_lane_r3,bench_st_rate,1
mdaq_lane_r3,bench_steady_from_ns,325.3
mdaq_lane_r3,bench_steady_to_ns,1213.3
mdaq_lane_r3,cell_area_um2,4837.95
mdaq_lane_r3,core_area_um2,9870.54
mdaq_lane_r3,die_area_um2,10023.6
mdaq_lane_r3,excepted_endpoints,0
mdaq_lane_r3,exceptions,4
mdaq_lane_r3,hold_slack_ns,0.009426
mdaq_lane_r3,lane_cell_power_mw,16.2278
mdaq_lane_r3,period_ns,0.7407
mdaq_lane_r3,power_mw,27.3672
mdaq_lane_r3,setup_slack_ns,0.054645
mdaq_lane_r3,synth_cells,22141
mdaq_lane_r3,timed_endpoints,31816
mdaq_lane_r3,wire_length_um,186539
mdaq_top,bench_idle_port_changes,0
mdaq_top,bench_ld_gap_latency,0
mdaq_top,bench_ld_gap_other,0
mdaq_top,bench_ld_rate,2
mdaq_top,bench_ld_rate_rows_shuffled,2
mdaq_top,bench_memory_latency_mean_cycles,156.8
mdaq_top,bench_one_cycle_visibility_pairs,11
mdaq_top,bench_partial_ld_rate,0.243
mdaq_top,bench_ret_to_exl_max_cycles,7
mdaq_top,bench_row_round_trip_max_cycles,222
mdaq_top,bench_row_round_trip_mean_cycles,182.3
mdaq_top,bench_st_rate,1
mdaq_top,bench_steady_from_ns,329.8
mdaq_top,bench_steady_to_ns,1217.8
mdaq_top,bench_vload256_cycles,16
mdaq_top,cell_area_um2,8234.46
mdaq_top,core_area_um2,112403
mdaq_top,die_area_um2,114143
mdaq_top,excepted_endpoints,244
mdaq_top,exceptions,16
mdaq_top,hold_slack_ns,0.005669
mdaq_top,max_delays_ns,5.7407
mdaq_top,period_ns,0.7407
mdaq_top,power_mw,266.224
mdaq_top,setup_slack_ns,0.00525
mdaq_top,synth_cells,26490
mdaq_top,timed_endpoints,52300
mdaq_top,wire_length_um,474150
mdaq_top_eco1,bench_idle_port_changes,0
mdaq_top_eco1,bench_ld_gap_latency,0
mdaq_top_eco1,bench_ld_gap_other,0
mdaq_top_eco1,bench_ld_rate,2
mdaq_top_eco1,bench_ld_rate_rows_shuffled,2
mdaq_top_eco1,bench_memory_latency_mean_cycles,156.8
mdaq_top_eco1,bench_one_cycle_visibility_pairs,11
mdaq_top_eco1,bench_partial_ld_rate,0.243
mdaq_top_eco1,bench_ret_to_exl_max_cycles,7
mdaq_top_eco1,bench_row_round_trip_max_cycles,221
mdaq_top_eco1,bench_row_round_trip_mean_cycles,182.3
mdaq_top_eco1,bench_st_rate,1
mdaq_top_eco1,bench_steady_from_ns,329.8
mdaq_top_eco1,bench_steady_to_ns,1217.8
mdaq_top_eco1,bench_vload256_cycles,16
mdaq_top_eco1,cell_area_um2,8234.46
mdaq_top_eco1,core_area_um2,112403
mdaq_top_eco1,die_area_um2,114143
mdaq_top_eco1,excepted_endpoints,244
mdaq_top_eco1,exceptions,16
mdaq_top_eco1,hold_slack_ns,0.005669
mdaq_top_eco1,max_delays_ns,5.7407
mdaq_top_eco1,period_ns,0.7407
mdaq_top_eco1,power_mw,266.299
mdaq_top_eco1,setup_slack_ns,0.00525
mdaq_top_eco1,synth_cells,26490
mdaq_top_eco1,timed_endpoints,52300
mdaq_top_eco1,wire_length_um,474150
mdaq_top_eco2,bench_idle_port_changes,0
mdaq_top_eco2,bench_ld_gap_latency,0
mdaq_top_eco2,bench_ld_gap_other,0
mdaq_top_eco2,bench_ld_rate,2
mdaq_top_eco2,bench_ld_rate_rows_shuffled,2
mdaq_top_eco2,bench_memory_latency_mean_cycles,143.4
mdaq_top_eco2,bench_one_cycle_visibility_pairs,11
mdaq_top_eco2,bench_partial_ld_rate,0.245
mdaq_top_eco2,bench_ret_to_exl_max_cycles,7
mdaq_top_eco2,bench_row_round_trip_max_cycles,199
mdaq_top_eco2,bench_row_round_trip_mean_cycles,168.8
mdaq_top_eco2,bench_st_rate,1
mdaq_top_eco2,bench_steady_from_ns,329.8
mdaq_top_eco2,bench_steady_to_ns,1217.8
mdaq_top_eco2,bench_vload256_cycles,16
mdaq_top_eco2,cell_area_um2,8516.19
mdaq_top_eco2,core_area_um2,112403
mdaq_top_eco2,die_area_um2,114143
mdaq_top_eco2,excepted_endpoints,244
mdaq_top_eco2,exceptions,16
mdaq_top_eco2,hold_slack_ns,0.00287
mdaq_top_eco2,max_delays_ns,5.7407
mdaq_top_eco2,period_ns,0.7407
mdaq_top_eco2,power_mw,267.14
mdaq_top_eco2,setup_slack_ns,0.002757
mdaq_top_eco2,synth_cells,27622
mdaq_top_eco2,timed_endpoints,53992
mdaq_top_eco2,wire_length_um,508798
mdaq_top_r2,bench_idle_port_changes,0
mdaq_top_r2,bench_ld_gap_latency,0
mdaq_top_r2,bench_ld_gap_other,0
mdaq_top_r2,bench_ld_rate,2
mdaq_top_r2,bench_ld_rate_rows_shuffled,2
mdaq_top_r2,bench_memory_latency_mean_cycles,143.4
mdaq_top_r2,bench_one_cycle_visibility_pairs,11
mdaq_top_r2,bench_partial_ld_rate,0.245
mdaq_top_r2,bench_ret_to_exl_max_cycles,7
mdaq_top_r2,bench_row_round_trip_max_cycles,199
mdaq_top_r2,bench_row_round_trip_mean_cycles,168.8
mdaq_top_r2,bench_st_rate,1
mdaq_top_r2,bench_steady_from_ns,329.8
mdaq_top_r2,bench_steady_to_ns,1217.8
mdaq_top_r2,bench_vload256_cycles,16
mdaq_top_r2,cell_area_um2,9277.25
mdaq_top_r2,core_area_um2,112403
mdaq_top_r2,die_area_um2,114143
mdaq_top_r2,excepted_endpoints,244
mdaq_top_r2,exceptions,16
mdaq_top_r2,hold_slack_ns,0.007152
mdaq_top_r2,max_delays_ns,5.7407
mdaq_top_r2,period_ns,0.7407
mdaq_top_r2,power_mw,273.57
mdaq_top_r2,setup_slack_ns,0.019163
mdaq_top_r2,synth_cells,27622
mdaq_top_r2,timed_endpoints,53992
mdaq_top_r2,wire_length_um,529206
mdaq_top_r21,bench_idle_port_changes,0
mdaq_top_r21,bench_ld_gap_latency,0
mdaq_top_r21,bench_ld_gap_other,0
mdaq_top_r21,bench_ld_rate,2
mdaq_top_r21,bench_ld_rate_rows_shuffled,2
mdaq_top_r21,bench_memory_latency_mean_cycles,143.4
mdaq_top_r21,bench_one_cycle_visibility_pairs,11
mdaq_top_r21,bench_partial_ld_rate,0.245
mdaq_top_r21,bench_ret_to_exl_max_cycles,7
mdaq_top_r21,bench_row_round_trip_max_cycles,199
mdaq_top_r21,bench_row_round_trip_mean_cycles,168.8
mdaq_top_r21,bench_st_rate,1
mdaq_top_r21,bench_steady_from_ns,329.8
mdaq_top_r21,bench_steady_to_ns,1217.8
mdaq_top_r21,bench_vload256_cycles,16
mdaq_top_r21,cell_area_um2,8479.73
mdaq_top_r21,core_area_um2,112403
mdaq_top_r21,die_area_um2,114143
mdaq_top_r21,excepted_endpoints,244
mdaq_top_r21,exceptions,16
mdaq_top_r21,hold_slack_ns,0.007437
mdaq_top_r21,max_delays_ns,5.7407
mdaq_top_r21,period_ns,0.7407
mdaq_top_r21,power_mw,252.562
mdaq_top_r21,setup_slack_ns,0.016019
mdaq_top_r21,synth_cells,27622
mdaq_top_r21,timed_endpoints,53992
mdaq_top_r21,top_cell_power_mw,32.7029
mdaq_top_r21,wire_length_um,520081
mdaq_top_r3,bench_idle_port_changes,0
mdaq_top_r3,bench_ld_gap_latency,0
mdaq_top_r3,bench_ld_gap_other,0
mdaq_top_r3,bench_ld_rate,2
mdaq_top_r3,bench_ld_rate_rows_shuffled,2
mdaq_top_r3,bench_memory_latency_mean_cycles,143.4
mdaq_top_r3,bench_one_cycle_visibility_pairs,11
mdaq_top_r3,bench_partial_ld_rate,0.245
mdaq_top_r3,bench_ret_to_exl_max_cycles,7
mdaq_top_r3,bench_row_round_trip_max_cycles,199
mdaq_top_r3,bench_row_round_trip_mean_cycles,168.8
mdaq_top_r3,bench_st_rate,1
mdaq_top_r3,bench_steady_from_ns,329.8
mdaq_top_r3,bench_steady_to_ns,1217.8
mdaq_top_r3,bench_vload256_cycles,16
mdaq_top_r3,cell_area_um2,8415.69
mdaq_top_r3,core_area_um2,112403
mdaq_top_r3,die_area_um2,114143
mdaq_top_r3,excepted_endpoints,248
mdaq_top_r3,exceptions,16
mdaq_top_r3,hold_slack_ns,0.007443
mdaq_top_r3,max_delays_ns,5.7407
mdaq_top_r3,period_ns,0.7407
mdaq_top_r3,power_mw,250.503
mdaq_top_r3,setup_slack_ns,0.018993
mdaq_top_r3,synth_cells,27777
mdaq_top_r3,timed_endpoints,54174
mdaq_top_r3,wire_length_um,505359
