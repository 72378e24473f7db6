level,date,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,grt_overflow_edges,drc_count,die_area_um2,source
mdaq_lane,2026-12-24 16:37,fdd5dad,final,36.4,0.0,10.1,1,0,10023.6,signed-off layout (lane sign-off of 2026-12-24 17:04)
mdaq_top,2026-12-24 20:49,4fe2919,final,3.9,0.0,-2.1,108,0,114143.3,signed-off layout (top sign-off of 2026-12-24 20:40)
mdaq_lane,2026-12-24 22:27,4aa67c4,final,36.4,0.0,10.1,1,0,10023.6,rebuild on main (make lane)
mdaq_top,2026-12-24 22:33,4aa67c4,final,3.9,0.0,-2.1,108,0,114143.3,rebuild on main (make top)
mdaq_lane,2026-12-25 00:42,454880b,final,33.1,0.0,10.0,no report,0,10023.6,"release 1.0 (make signoff on a clean checkout); typed in: build not kept, figures of the release 1.1 lane (same inputs, same sign-off figures)"
mdaq_top,2026-12-25 00:46,454880b,final,2.0,0.0,2.9,97,0,114143.3,release 1.0 (make signoff on a clean checkout)
mdaq_top,2026-12-25 05:13,574712a,final,5.5,0.0,7.6,94,0,114143.3,"rebuild on main (make top), pin stage and constraints on extracted wires"
mdaq_lane,2026-12-25 05:54,bbac704,final,33.1,0.0,10.0,no report,0,10023.6,release 1.1 (make signoff on a clean checkout); typed in from its reports: the router wrote no congestion report
mdaq_top,2026-12-25 05:57,bbac704,final,5.5,0.0,7.6,94,0,114143.3,release 1.1 (make signoff on a clean checkout)
mdaq_lane_eco1,2026-12-25 13:11,5ee0ade,eco1,32.9,0.0,10.0,none (incremental route of 34 nets),0,10023.6,release 1.2: the ECO 1 stage on the release 1.1 lane (make signoff on a clean checkout); typed in from build/lane_eco1/reports/eco1.summary and eco1.drc_check.rpt
mdaq_top_eco1,2026-12-25 13:12,5ee0ade,final,5.5,0.0,7.6,none (no routing),0,114143.3,release 1.2: the release 1.1 top through its final stage with the ECO lane (make signoff on a clean checkout); typed in from build/top_eco1/reports/6_final_SS_func.summary and 6_final_FF_func.summary (run_table.py reads only a full build folder)
