# Tests of scripts/floorplan_figures.py on tests/cases/floorplan.
F=tests/cases/floorplan
LEF="--lef $F/cells.lef"
check floorplan.util_met 0 '^utilization = 49\.89 %' -- python3 scripts/floorplan_figures.py partition --def $F/part_ok.def $LEF
check floorplan.util_over 1 '^utilization = 70\.39 %' -- python3 scripts/floorplan_figures.py partition --def $F/part_full.def $LEF
check floorplan.util_under_min 1 'RESULT utilization: NOT MET' -- python3 scripts/floorplan_figures.py partition --def $F/part_ok.def $LEF --min 55
check floorplan.unplaced 2 'CANNOT MEASURE: 1 components are not placed' -- python3 scripts/floorplan_figures.py partition --def $F/part_unplaced.def $LEF
check floorplan.no_rows 2 'CANNOT MEASURE: the DEF has no ROW' -- python3 scripts/floorplan_figures.py partition --def $F/part_norows.def $LEF
check floorplan.no_lef_size 2 'CANNOT MEASURE: no MACRO' -- python3 scripts/floorplan_figures.py partition --def $F/part_ok.def --lef $F/make_defs.py
check floorplan.channels_met 0 '^widest_channel = 6\.000 um' -- python3 scripts/floorplan_figures.py top --def $F/top_ok.def $LEF --block part
check floorplan.strip 0 '^strip_height = 20\.000 um' -- python3 scripts/floorplan_figures.py top --def $F/top_ok.def $LEF --block part
check floorplan.strip_limit 1 '^strip_height = 20\.000 um, limit at most 15 um' -- python3 scripts/floorplan_figures.py top --def $F/top_ok.def $LEF --block part --strip-max 15
check floorplan.wide_channel 1 'channel g_lane\[1\]\.u_lane \| g_lane\[2\]\.u_lane: 14\.000 um \(over the limit\)' -- python3 scripts/floorplan_figures.py top --def $F/top_wide.def $LEF --block part
check floorplan.overlap 1 'overlap by 4\.000 um' -- python3 scripts/floorplan_figures.py top --def $F/top_overlap.def $LEF --block part
check floorplan.band 1 '^south_band = 13\.000 um, limit at most 12 um' -- python3 scripts/floorplan_figures.py top --def $F/top_band.def $LEF --block part
check floorplan.no_partition 2 'CANNOT MEASURE: no instance of part' -- python3 scripts/floorplan_figures.py top --def $F/top_none.def $LEF --block part
check floorplan.missing_def 2 'CANNOT MEASURE: missing file' -- python3 scripts/floorplan_figures.py top --def $F/nothere.def $LEF
