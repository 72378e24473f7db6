# Tests of scripts/power_breakdown.py on tests/cases/power_breakdown.
P=tests/cases/power_breakdown
check power_breakdown.groups 0 '^  clock buffers +0\.020 \( +1\)' -- python3 scripts/power_breakdown.py --table "a=$P/good.tsv"
check power_breakdown.total_leaves_macros_out 0 '^  total +0\.033 \( +7\)' -- python3 scripts/power_breakdown.py --table "a=$P/good.tsv"
check power_breakdown.pad_class 0 '^ +1 +0\.002 mW  port:ret_data -> register:g_ret$' -- python3 scripts/power_breakdown.py --table "a=$P/good.tsv" --pads "a=$P/pads.tsv"
check power_breakdown.bad_header 2 'CANNOT READ: .*not a table of scripts/power_run.tcl' -- python3 scripts/power_breakdown.py --table "a=$P/bad_header.tsv"
check power_breakdown.unknown_pad 2 'CANNOT READ: 1 pads of .* are not in the table of a' -- python3 scripts/power_breakdown.py --table "a=$P/good.tsv" --pads "a=$P/pads_unknown.tsv"
check power_breakdown.missing 2 'CANNOT READ: .*nothere.tsv' -- python3 scripts/power_breakdown.py --table "a=$P/nothere.tsv"
