# Tests of scripts/path_budget.py on tests/cases/path_budget.
P=tests/cases/path_budget
check path_budget.return_inputs 0 '^return_inputs +min +9\.0 +247\.3 +291\.0 +26\.9 +0\.0 +0\.0 +52\.3 +1\.3 +11\.4 +8\.0 +4\.4$' -- python3 scripts/path_budget.py $P/good.rpt
check path_budget.partition_pin 0 '^exl_ready_into_partitions +min +13\.3 .* +100\.1$' -- python3 scripts/path_budget.py $P/good.rpt
check path_budget.unknown_line 2 'cannot read line' -- python3 scripts/path_budget.py $P/unknown_line.rpt
check path_budget.wrong_sum 2 'parts add up to' -- python3 scripts/path_budget.py $P/wrong_sum.rpt
check path_budget.no_class 2 'no CLASS line' -- python3 scripts/path_budget.py $P/no_class.rpt
check path_budget.missing 2 'cannot read' -- python3 scripts/path_budget.py $P/nothere.rpt
