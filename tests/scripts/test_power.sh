# Tests of scripts/power_ratio.py (report snippets) and scripts/power_run.tcl
# (sta on tests/cases/power/gated.v with the kit's typical Liberty).
P=tests/cases/power
check power_ratio.tables_met 0 '^partial_share = 30\.06 %' -- python3 scripts/power_ratio.py --full $P/full_table.rpt --idle $P/idle_table.rpt --partial $P/partial_table.rpt
check power_ratio.idle_share 0 '^idle_share = 11\.66 %' -- python3 scripts/power_ratio.py --full $P/full_table.rpt --idle $P/idle_table.rpt --partial $P/partial_table.rpt
check power_ratio.idle_over 1 '^idle_share = 17\.79 %' -- python3 scripts/power_ratio.py --full $P/full_table.rpt --idle $P/idle_high_table.rpt --partial $P/partial_table.rpt
check power_ratio.no_macro_row 2 'CANNOT MEASURE: .*no Macro row' -- python3 scripts/power_ratio.py --full $P/full_table.rpt --idle $P/nomacro_table.rpt
check power_ratio.json_and_tsv 1 '^idle_share = 15\.48 %' -- python3 scripts/power_ratio.py --full $P/signoff_report.json --idle $P/instances.tsv
check power_ratio.sum_of_sources 1 '^partial_share = 40\.07 %' -- python3 scripts/power_ratio.py --full $P/signoff_report.json --partial "$P/idle_table.rpt,2*$P/partial_table.rpt"
check power_ratio.bad_tsv 2 "CANNOT MEASURE: .*'nan-ish' is not a number" -- python3 scripts/power_ratio.py --full $P/signoff_report.json --idle $P/instances_bad.tsv
check power_ratio.missing 2 'CANNOT MEASURE: missing file' -- python3 scripts/power_ratio.py --full $P/full_table.rpt --idle $P/nothere.rpt
check power_ratio.nothing_to_judge 2 'CANNOT MEASURE: give --idle' -- python3 scripts/power_ratio.py --full $P/full_table.rpt

power_env() {
  env POWER_LIBS="$ASAP7_NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib $ASAP7_NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz" \
    POWER_VERILOG=$P/gated.v POWER_TOP=gated POWER_SPEF=$P/gated.spef POWER_SCOPE=tb/dut "$@"
}
rm -f $SCRIPTS_OUT/power_*.rpt
for run in busy idle quarter; do
  check power_run.$run 0 "^power_run: run $run, .*93\.33 % of 15 pins annotated" -- power_env POWER_SDC=$P/gated.sdc \
    POWER_VCD=$P/$run.vcd POWER_OUT=$SCRIPTS_OUT/power_$run.rpt sta -no_init -exit scripts/power_run.tcl
done
check power_run.ports_only 1 'ERROR: only 26\.67 % of the pins' -- power_env POWER_SDC=$P/gated.sdc \
  POWER_VCD=$P/ports.vcd POWER_OUT=$SCRIPTS_OUT/power_ports.rpt sta -no_init -exit scripts/power_run.tcl
check power_run.no_report_when_failed 1 '' -- test -f $SCRIPTS_OUT/power_ports.rpt
check power_run.wrong_scope 1 'ERROR' -- power_env POWER_SDC=$P/gated.sdc POWER_SCOPE=tb/other \
  POWER_VCD=$P/busy.vcd POWER_OUT=$SCRIPTS_OUT/power_scope.rpt sta -no_init -exit scripts/power_run.tcl
check power_run.no_clock 1 'ERROR: the SDC .* defines no clock' -- power_env POWER_SDC=$P/noclock.sdc \
  POWER_VCD=$P/busy.vcd POWER_OUT=$SCRIPTS_OUT/power_noclock.rpt sta -no_init -exit scripts/power_run.tcl
check power_run.missing_vcd 1 'ERROR: missing file' -- power_env POWER_SDC=$P/gated.sdc \
  POWER_VCD=$P/nothere.vcd POWER_OUT=$SCRIPTS_OUT/power_missing.rpt sta -no_init -exit scripts/power_run.tcl
# The three reports just written: the gate is closed in idle and open one cycle in four in quarter.
check power_ratio.from_power_run 0 '^idle_share = 8\.93 %' -- python3 scripts/power_ratio.py --full $SCRIPTS_OUT/power_busy.rpt \
  --idle $SCRIPTS_OUT/power_idle.rpt --partial $SCRIPTS_OUT/power_quarter.rpt
