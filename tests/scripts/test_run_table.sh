# Tests of scripts/run_table.py on tests/cases/run_table. Git keeps no file
# times, so each case is copied under $SCRIPTS_OUT and its reports are given
# times in the order of the flow's stages (10:00, 10:01, ...) before the run.
R=tests/cases/run_table
RT_OUT=$SCRIPTS_OUT/run_table
rm -rf "$RT_OUT"
mkdir -p "$RT_OUT"

# rt_case NAME LEVEL: a copy of the level's case as $RT_OUT/NAME.
rt_case() {
  local dir=$RT_OUT/$1 minute=0 file
  cp -r "$R/$2" "$dir"
  if [ "$2" = lane ]; then
    set -- reports/2_floorplan.txt reports/3_place.summary reports/4_cts.summary \
      reports/5_route.congestion.rpt reports/5_route.drc.rpt reports/5_route.summary \
      reports/5_eco.drc.rpt reports/5_eco.timing reports/6_final.drc.rpt reports/6_final.summary
  else
    set -- 2_floorplan.geometry.tcl reports/3_place.summary reports/4_cts.summary \
      reports/5_1_grt.congestion_final.rpt reports/5_1_grt.summary reports/5_2_route.drc.rpt \
      reports/5_2_route.summary reports/5_4_eco.drc.rpt reports/5_4_eco.summary reports/6_final.drc.rpt \
      reports/6_final_TT_func.summary reports/6_final_FF_func.summary reports/6_final_SS_func.summary
  fi
  for file in "$@"; do
    TZ=UTC touch -d "2026-12-24 10:$(printf %02d $minute):00" "$dir/$file"
    minute=$((minute + 1))
  done
}

rt_case lane_good lane
check run_table.lane 0 '^mdaq_lane,2026-12-24 10:09,abc1234,final,-3\.2,-7\.5,10\.1,2,1,10023\.6,test case$' -- \
  python3 scripts/run_table.py $RT_OUT/lane_good --level lane --commit abc1234 --source 'test case'

rt_case top_good top
check run_table.top 0 '^mdaq_top,2026-12-24 10:12,abc1234,final,-4\.5,-20\.0,-2\.1,2,0,114143\.3,test case$' -- \
  python3 scripts/run_table.py $RT_OUT/top_good --level top --commit abc1234 --source 'test case'

rt_case lane_missing_hold lane
sed -i '/^hold_wns_ps/d' $RT_OUT/lane_missing_hold/reports/6_final.summary
TZ=UTC touch -d "2026-12-24 10:09:00" $RT_OUT/lane_missing_hold/reports/6_final.summary
check run_table.missing_field 2 'CANNOT MEASURE: .*6_final\.summary has no hold_wns_ps' -- \
  python3 scripts/run_table.py $RT_OUT/lane_missing_hold --level lane --commit abc1234 --source x

rt_case top_missing_corner top
rm $RT_OUT/top_missing_corner/reports/6_final_TT_func.summary
check run_table.missing_corner 2 'CANNOT MEASURE: missing file: .*6_final_TT_func\.summary' -- \
  python3 scripts/run_table.py $RT_OUT/top_missing_corner --level top --commit abc1234 --source x

rt_case top_bad_number top
sed -i 's/^func_setup_wns_ps .*/func_setup_wns_ps nan-ish/' $RT_OUT/top_bad_number/reports/6_final_FF_func.summary
TZ=UTC touch -d "2026-12-24 10:11:00" $RT_OUT/top_bad_number/reports/6_final_FF_func.summary
check run_table.unparsed_value 2 "CANNOT MEASURE: .*func_setup_wns_ps is 'nan-ish', not a number" -- \
  python3 scripts/run_table.py $RT_OUT/top_bad_number --level top --commit abc1234 --source x

rt_case lane_stale lane
TZ=UTC touch -d "2026-12-24 09:00:00" $RT_OUT/lane_stale/reports/6_final.summary
check run_table.stale_final 0 '^mdaq_lane,2026-12-24 10:07,abc1234,eco,36\.4,0\.0,10\.1,2,0,' -- \
  python3 scripts/run_table.py $RT_OUT/lane_stale --level lane --commit abc1234 --source x

rt_case lane_placed lane
rm $RT_OUT/lane_placed/reports/4_cts.summary
check run_table.placed_only 0 '^mdaq_lane,2026-12-24 10:01,abc1234,place,-1\.6,-1\.6,-12\.9,not reached,not reached,' -- \
  python3 scripts/run_table.py $RT_OUT/lane_placed --level lane --commit abc1234 --source x

rt_case lane_no_congestion lane
rm $RT_OUT/lane_no_congestion/reports/5_route.congestion.rpt
check run_table.missing_congestion 2 'CANNOT MEASURE: missing file: .*5_route\.congestion\.rpt' -- \
  python3 scripts/run_table.py $RT_OUT/lane_no_congestion --level lane --commit abc1234 --source x

rt_case lane_drc_text lane
echo "checker stopped: out of memory" > $RT_OUT/lane_drc_text/reports/6_final.drc.rpt
TZ=UTC touch -d "2026-12-24 10:08:00" $RT_OUT/lane_drc_text/reports/6_final.drc.rpt
check run_table.drc_unparsed 2 'CANNOT MEASURE: .*6_final\.drc\.rpt holds text but no marker line' -- \
  python3 scripts/run_table.py $RT_OUT/lane_drc_text --level lane --commit abc1234 --source x

check run_table.wrong_level 2 'CANNOT MEASURE: .*no lane floorplan report' -- \
  python3 scripts/run_table.py $RT_OUT/top_good --level lane --commit abc1234 --source x
check run_table.no_folder 2 'CANNOT MEASURE: missing build folder' -- \
  python3 scripts/run_table.py $RT_OUT/nothere --level lane --commit abc1234 --source x
check run_table.bad_commit 2 "CANNOT MEASURE: 'main' is not a commit id" -- \
  python3 scripts/run_table.py $RT_OUT/lane_good --level lane --commit main --source x

# The table: a row written twice stands once; a table of other columns is refused.
check run_table.csv_first 0 'row written' -- \
  python3 scripts/run_table.py $RT_OUT/lane_good --level lane --commit abc1234 --source x --csv $RT_OUT/runs.csv
check run_table.csv_again 0 'row written' -- \
  python3 scripts/run_table.py $RT_OUT/lane_good --level lane --commit abc1234 --source y --csv $RT_OUT/runs.csv
check run_table.csv_one_row 0 '^2$' -- sh -c "wc -l < $RT_OUT/runs.csv"
check run_table.csv_replaced 0 ',y$' -- cat $RT_OUT/runs.csv
echo "level,date,value" > $RT_OUT/other.csv
check run_table.csv_other_columns 2 'CANNOT MEASURE: .*other\.csv: columns' -- \
  python3 scripts/run_table.py $RT_OUT/lane_good --level lane --commit abc1234 --source x --csv $RT_OUT/other.csv
