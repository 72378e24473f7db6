# Tests of scripts/ir_scaled.py on the report.json samples of tests/cases/ir.
I=tests/cases/ir
check ir.met 0 '^ir_drop_VDD = 15\.78 mV \(2\.654 \+ 13\.12\) = 2\.505 % of 0\.63 V' -- python3 scripts/ir_scaled.py --level mdaq_lane=$I/lane.json --level mdaq_top=$I/top.json
check ir.estimate_marked 0 '1\.8 mW per fakeregfile_128x64 .* an estimate' -- python3 scripts/ir_scaled.py --level mdaq_lane=$I/lane.json --level mdaq_top=$I/top.json
check ir.over 1 '^ir_drop_VDD = 20\.15 mV .* 3\.199 % of 0\.63 V' -- python3 scripts/ir_scaled.py --level mdaq_lane=$I/lane.json --level mdaq_top=$I/top_high.json
check ir.scale_one 0 '^ir_drop_VDD = 16\.12 mV' -- python3 scripts/ir_scaled.py --level mdaq_lane=$I/lane.json --level mdaq_top=$I/top_high.json --scale 1
check ir.worst_only 0 'no per-net items, so the worst drop stands for every rail' -- python3 scripts/ir_scaled.py --level mdaq_lane=$I/lane.json --level mdaq_top=$I/top_worst_only.json
check ir.error_item 2 'CANNOT MEASURE: .*drop/VSS could not be measured' -- python3 scripts/ir_scaled.py --level mdaq_lane=$I/lane_error.json --level mdaq_top=$I/top.json
check ir.not_run 2 'CANNOT MEASURE: .*the ir check did not run' -- python3 scripts/ir_scaled.py --level mdaq_lane=$I/lane_not_run.json --level mdaq_top=$I/top.json
check ir.missing 2 'CANNOT MEASURE: missing file' -- python3 scripts/ir_scaled.py --level mdaq_lane=$I/nothere.json
check ir.bad_argument 2 'CANNOT MEASURE: --level takes NAME=PATH' -- python3 scripts/ir_scaled.py --level $I/lane.json
