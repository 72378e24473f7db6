# Tests of scripts/vcd_window.py (on tests/cases/power/busy.vcd, 40 cycles of
# 1 ns, and the inputs of tests/cases/vcd), of the bad inputs of
# tests/vcd/bench_vcd.sh and its make targets (mk/bench_vcd.mk), which must
# stop before they build anything, and of make measure-power and make
# measure-mem on missing or empty VCDs.
V=tests/cases/vcd
B=tests/cases/power/busy.vcd
check vcd_window.by_time 0 'from 10 ns to 20 ns \(10 ns\), 7 signal codes' -- \
  python3 scripts/vcd_window.py $B -o $SCRIPTS_OUT/window_time.vcd --from 10ns --to 20ns
check vcd_window.starts_at_zero 0 '' -- grep -qx '#10000' $SCRIPTS_OUT/window_time.vcd
check vcd_window.no_time_after_window 1 '' -- grep -qx '#10500' $SCRIPTS_OUT/window_time.vcd
check vcd_window.by_figure 0 'from 5 ns to 35 ns \(30 ns\)' -- \
  python3 scripts/vcd_window.py $B -o $SCRIPTS_OUT/window_figure.vcd --from steady_from_ns --to steady_to_ns --log $V/run.log
check vcd_window.whole_dump 0 'from 0 ns to 40 ns \(40 ns\)' -- \
  python3 scripts/vcd_window.py $B -o $SCRIPTS_OUT/window_whole.vcd
# The cut VCD is read by power_run.tcl as the uncut one is.
check vcd_window.read_by_power_run 0 '^power_run: run figure, .*93\.33 % of 15 pins annotated' -- \
  env POWER_LIBS="$ASAP7_NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib $ASAP7_NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz" \
  POWER_VERILOG=tests/cases/power/gated.v POWER_TOP=gated POWER_SPEF=tests/cases/power/gated.spef POWER_SCOPE=tb/dut \
  POWER_SDC=tests/cases/power/gated.sdc POWER_VCD=$SCRIPTS_OUT/window_figure.vcd POWER_RUN=figure \
  POWER_OUT=$SCRIPTS_OUT/power_window.rpt sta -no_init -exit scripts/power_run.tcl
check vcd_window.missing 2 'CANNOT MEASURE: missing file' -- \
  python3 scripts/vcd_window.py $V/nothere.vcd -o $SCRIPTS_OUT/window_missing.vcd
check vcd_window.empty 2 'CANNOT MEASURE: .*the file is empty' -- \
  python3 scripts/vcd_window.py $V/empty.vcd -o $SCRIPTS_OUT/window_empty.vcd
check vcd_window.no_output_when_failed 1 '' -- test -e $SCRIPTS_OUT/window_empty.vcd
check vcd_window.header_only 2 'CANNOT MEASURE: .*no time mark after its header' -- \
  python3 scripts/vcd_window.py $V/header_only.vcd -o $SCRIPTS_OUT/window_header.vcd
check vcd_window.no_figure 2 "CANNOT MEASURE: .*no line 'FIGURE steady_to_ns VALUE'" -- \
  python3 scripts/vcd_window.py $B -o $SCRIPTS_OUT/window_nofig.vcd --from steady_from_ns --to steady_to_ns --log $V/run_no_end.log
check vcd_window.after_dump 2 'CANNOT MEASURE: the window ends at 50 ns, after the dump does \(40 ns\)' -- \
  python3 scripts/vcd_window.py $B -o $SCRIPTS_OUT/window_after.vcd --from 10ns --to 50ns
check vcd_window.empty_window 2 'CANNOT MEASURE: the window is empty' -- \
  python3 scripts/vcd_window.py $B -o $SCRIPTS_OUT/window_none.vcd --from 20ns --to 20ns
check mem.empty_vcd 2 'CANNOT MEASURE: .*no \$enddefinitions' -- \
  python3 scripts/mem_enables.py $V/empty.vcd --run idle
: >$SCRIPTS_OUT/empty_netlist.v
check bench_vcd.missing_netlist 1 'FAIL missing or empty input: .*nothere\.v' -- \
  env VCD_BUILD=$SCRIPTS_OUT/vcd_build VCD_OUT=$SCRIPTS_OUT/vcd_gl VCD_LANE_NETLIST=$SCRIPTS_OUT/nothere.v bash tests/vcd/bench_vcd.sh gl lane
check bench_vcd.empty_netlist 1 'FAIL missing or empty input: .*empty_netlist\.v' -- \
  env VCD_BUILD=$SCRIPTS_OUT/vcd_build VCD_OUT=$SCRIPTS_OUT/vcd_gl VCD_TOP_NETLIST=$SCRIPTS_OUT/empty_netlist.v bash tests/vcd/bench_vcd.sh gl top
check bench_vcd.make_missing_netlist 2 'FAIL missing or empty input: .*nothere\.v' -- \
  make --no-print-directory bench-vcd-gl-lane BENCH_VCD_BUILD=$SCRIPTS_OUT/vcd_build \
  MEASURE_POWER_VCD_DIR=$SCRIPTS_OUT/vcd_gl BENCH_VCD_LANE_NETLIST=$SCRIPTS_OUT/nothere.v
check bench_vcd.bad_mode 2 'usage' -- bash tests/vcd/bench_vcd.sh netlist lane
check power_run.empty_vcd 1 'ERROR: only 0\.00 % of the pins' -- \
  env POWER_LIBS="$ASAP7_NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib $ASAP7_NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz" \
  POWER_VERILOG=tests/cases/power/gated.v POWER_TOP=gated POWER_SPEF=tests/cases/power/gated.spef POWER_SCOPE=tb/dut \
  POWER_SDC=tests/cases/power/gated.sdc POWER_VCD=$V/empty.vcd POWER_OUT=$SCRIPTS_OUT/power_empty.rpt sta -no_init -exit scripts/power_run.tcl
check measure_power.missing_inputs 2 'CANNOT MEASURE: lane: missing file: .*nothere/layout/final\.odb' -- \
  make --no-print-directory measure-power MEASURE_DIR=$SCRIPTS_OUT/measure MEASURE_SIGNOFF_LANE=$SCRIPTS_OUT/nothere \
  MEASURE_SIGNOFF_TOP=$SCRIPTS_OUT/nothere MEASURE_POWER_VCD_DIR=$SCRIPTS_OUT/novcd
check measure_power.no_design_sum 0 'CANNOT MEASURE: missing file' -- cat $SCRIPTS_OUT/measure/power_design.txt
check measure_mem.missing_vcds 2 'CANNOT MEASURE: missing file: .*novcd/lane_idle\.vcd' -- \
  make --no-print-directory measure-mem MEASURE_DIR=$SCRIPTS_OUT/measure MEASURE_MEM_VCD_DIR=$SCRIPTS_OUT/novcd
mkdir -p $SCRIPTS_OUT/emptyvcd
for run in idle partial workload; do
  cp $V/empty.vcd $SCRIPTS_OUT/emptyvcd/lane_$run.vcd
  cp $V/empty.vcd $SCRIPTS_OUT/emptyvcd/top_$run.vcd
done
check measure_mem.empty_vcds 2 'CANNOT MEASURE: .*emptyvcd/lane_idle\.vcd: the header has no \$enddefinitions' -- \
  make --no-print-directory measure-mem MEASURE_DIR=$SCRIPTS_OUT/measure MEASURE_MEM_VCD_DIR=$SCRIPTS_OUT/emptyvcd
