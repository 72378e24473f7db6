# Tests of scripts/check_targets.py and scripts/check_flow.py on
# tests/cases/targets (inputs written by tests/cases/targets/make_cases.py,
# cells.lef, the settings files and the report files there).
T=tests/cases/targets
TL="--lef $T/cells.lef --settings $T/lane_settings.tcl"
TT="--lef $T/cells.lef --settings $T/lane_settings.tcl --settings $T/top_settings.tcl --lanes 2 --block PART --own-chains 1"
check targets.lane_met 0 '^RESULT targets_lane: MET' -- python3 scripts/check_targets.py lane --def $T/lane_ok.def $TL --routed-def $T/lane_routed_ok.def
check targets.lane_util 0 '^target utilization: MET: 60\.96 %' -- python3 scripts/check_targets.py lane --def $T/lane_ok.def $TL
check targets.lane_util_min 1 '^target utilization: NOT MET: 60\.96 %' -- python3 scripts/check_targets.py lane --def $T/lane_ok.def $TL --util-min 62
check targets.lane_scan 0 '^target scan_chains: MET: 1 chains \(LANE_SCAN_CHAINS\), 4 of 4 flops' -- python3 scripts/check_targets.py lane --def $T/lane_ok.def $TL
check targets.lane_pin_north 1 'exl0_data\[0\] \(north, wanted south\)' -- python3 scripts/check_targets.py lane --def $T/lane_pin_north.def $TL
check targets.lane_orient 1 'u_ram_west0 \(N\) has its pins at x 0\.05 um, away from the centre line' -- python3 scripts/check_targets.py lane --def $T/lane_orient.def $TL
check targets.lane_scan_broken 1 'chain 0: after 2 flops, net n2 reaches nothing' -- python3 scripts/check_targets.py lane --def $T/lane_scan_broken.def $TL
check targets.lane_halo 1 'in0 \(BUFx2\) lies in the halo of u_ram_west1' -- python3 scripts/check_targets.py lane --def $T/lane_halo.def $TL
check targets.lane_routed_m7 1 '^target routed_layers: NOT MET: .*above M6: M7: n1' -- python3 scripts/check_targets.py lane --def $T/lane_ok.def $TL --routed-def $T/lane_routed_m7.def
check targets.lane_setting_m7 1 '^target layer_setting: NOT MET: LANE_MAX_LAYER = M7, limit M6' -- python3 scripts/check_targets.py lane --def $T/lane_ok.def --lef $T/cells.lef --settings $T/lane_settings_m7.tcl
check targets.lane_no_halo_setting 2 'CANNOT MEASURE: the flow.s settings do not set HALO_Y' -- python3 scripts/check_targets.py lane --def $T/lane_ok.def --lef $T/cells.lef --settings $T/lane_settings_nohalo.tcl
check targets.top_met 0 '^RESULT targets_top: MET' -- python3 scripts/check_targets.py top --def $T/top_ok.def $TT
check targets.top_scan 0 '2 partition chains \(1 a partition\), 1 own chains of 2 flops; 1 synchronizer' -- python3 scripts/check_targets.py top --def $T/top_ok.def $TT
check targets.top_channel 1 '^target channels: NOT MET: channels 14\.000 to 14\.000 um' -- python3 scripts/check_targets.py top --def $T/top_channel.def $TT
check targets.top_not_in_line 1 'exl0_data\[1\] at x 7\.000 um, partition 1 spans 18\.000 to 26\.000' -- python3 scripts/check_targets.py top --def $T/top_not_in_line.def $TT
check targets.top_four_lanes 2 '^target outline: NOT MET: 2 partitions \(want 4\)' -- python3 scripts/check_targets.py top --def $T/top_ok.def --lef $T/cells.lef --settings $T/lane_settings.tcl --settings $T/top_settings.tcl --lanes 4 --block PART --own-chains 1
check targets.missing_def 2 'CANNOT MEASURE: missing file' -- python3 scripts/check_targets.py top --def $T/nothere.def $TT
check flow.clean 0 '^RESULT flow_reports_blk: MET' -- python3 scripts/check_flow.py --name blk --drc $T/flow_drc_clean.rpt --counts $T/flow_counts_clean.txt
check flow.drc 1 '^FAIL blk:router_drc: 2 markers' -- python3 scripts/check_flow.py --name blk --drc $T/flow_drc_two.rpt
check flow.drc_pending 0 '^pending \(blk:router_drc\)' -- python3 scripts/check_flow.py --name blk --drc $T/flow_drc_two.rpt --pending $T/flow_pending.txt
check flow.drc_other_name 1 '^FAIL other:router_drc' -- python3 scripts/check_flow.py --name other --drc $T/flow_drc_two.rpt --pending $T/flow_pending.txt
check flow.garbled 2 'CANNOT MEASURE: .*no .violation type:. line' -- python3 scripts/check_flow.py --name blk --drc $T/flow_drc_garbled.rpt
check flow.counts_short 2 "CANNOT MEASURE: .*no 'wiring_faults N' line" -- python3 scripts/check_flow.py --name blk --counts $T/flow_counts_short.txt
check flow.missing 2 'CANNOT MEASURE: missing file' -- python3 scripts/check_flow.py --name blk --drc $T/nothere.rpt
