#!/usr/bin/env bash
# Bench runs with a VCD dump, for make measure-mem (RTL) and make
# measure-power (gate level); called by mk/bench_vcd.mk.
#
#   tests/vcd/bench_vcd.sh rtl|gl lane|top
#
# rtl  the level's bench on its RTL (designs/mdaq_LEVEL.json); the dump holds
#      clk_core of the bench and the ren_in and wen_in pins of every macro.
# gl   lane: the lane bench on the lane's final netlist; top: the top bench
#      on the top's final netlist with the lanes as RTL (rtl/, the files of
#      designs/mdaq_lane.json). rtl/mdaq_pkg.sv comes first at both levels,
#      for the bench's package. The dump holds clk_core of the bench and every
#      signal below the bench's dut: the netlist's nets and its cells' pins.
#      At the top, the lanes' insides are left out, so the dump holds the top's
#      own cells only. Cell models: synthesis's models of the kit's typical
#      Liberty (LVT and SLVT), tb/models/asap7_cells.sv,
#      tests/scan/mdaq_lane_scan_cells.sv, tests/scan/mdaq_lane_scan_tap.sv
#      and tb/models/fakeregfile_128x64.sv.
#
# The bench is built and run by tests/run_bench.sh (each run must pass) with
# tests/vcd/mdaq_vcd_dump.sv bound into it: the dump starts 16 rising edges
# of clk_core after the first reset is released. The runs are idle, partial
# and workload. Each run's VCD is then cut by scripts/vcd_window.py into
# OUT/LEVEL_RUN.vcd: idle and partial from the start of the dump to the end
# of the run, workload over its steady window (its FIGURE lines
# steady_from_ns and steady_to_ns). The uncut dumps are removed.
# OUT/LEVEL_source.txt names the commit and, at gate level, the netlist and
# its MD5 sum. The level's VCDs of an earlier call are removed first.
#
# Environment (defaults in brackets):
#   VCD_OUT            output folder [build/bench/vcd for rtl, build/bench/vcd_gl for gl]
#   VCD_BUILD          build folder; the bench is built in VCD_BUILD/MODE_LEVEL [build/bench/vcd_build]
#   VCD_LANE_NETLIST   the lane's final netlist [build/lane/6_final.v]
#   VCD_TOP_NETLIST    the top's final netlist [build/top/6_final.v]
#   VCD_KIT_LIB        Liberty folder of the kit [build/kit/lib]
#   VCD_THREADS        Verilator build threads [4]
# Prints one line per step and 'N passed, N failed'; exits 1 when an input is
# missing, the build or a run fails, or a VCD cannot be cut.
set -u
cd "$(dirname "$0")/../.."

mode=${1:-}
level=${2:-}
case "$mode" in rtl|gl) ;; *) echo "usage: tests/vcd/bench_vcd.sh rtl|gl lane|top" >&2; exit 2 ;; esac
case "$level" in lane|top) ;; *) echo "usage: tests/vcd/bench_vcd.sh rtl|gl lane|top" >&2; exit 2 ;; esac

if [ "$mode" = rtl ]; then
  out=${VCD_OUT:-build/bench/vcd}
else
  out=${VCD_OUT:-build/bench/vcd_gl}
fi
build=${VCD_BUILD:-build/bench/vcd_build}/${mode}_${level}
lane_netlist=${VCD_LANE_NETLIST:-build/lane/6_final.v}
top_netlist=${VCD_TOP_NETLIST:-build/top/6_final.v}
kit_lib=${VCD_KIT_LIB:-build/kit/lib}
runs=(idle partial workload)
if [ "$level" = lane ]; then
  tb=mdaq_lane_tb
else
  tb=mdaq_tb
fi

passed=0
failed=0
pass() {
  echo "PASS $1"
  passed=$((passed + 1))
}
fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
}
finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit $?
}

mkdir -p "$build" "$out" || exit 1
# A failed call leaves no VCD of an earlier design behind.
rm -f "$build/$level"/*.vcd "$out/${level}_source.txt"
for run in "${runs[@]}"; do
  rm -f "$out/${level}_$run.vcd"
done

# The files of the design under the bench, and the Verilator configuration
# that chooses the dumped signals (the last matching rule wins).
vlt=$build/trace.vlt
{
  echo '`verilator_config'
  echo 'tracing_off -scope "*"'
  echo "tracing_on -scope \"${tb}.clk_core\""
} >"$vlt"
if [ "$mode" = rtl ]; then
  files=""
  {
    echo 'tracing_on -scope "*.ren_in"'
    echo 'tracing_on -scope "*.wen_in"'
  } >>"$vlt"
else
  if [ "$level" = lane ]; then
    netlist=$lane_netlist
  else
    netlist=$top_netlist
  fi
  libs=()
  for lib in "$kit_lib"/*_LVT_TT_*.lib "$kit_lib"/*_SLVT_TT_*.lib; do
    [ -f "$lib" ] && libs+=("$lib")
  done
  missing=""
  for f in "$netlist" tests/scan/mdaq_lane_scan_cells.sv tests/scan/mdaq_lane_scan_tap.sv; do
    [ -s "$f" ] || missing="$missing $f"
  done
  [ ${#libs[@]} -gt 0 ] || missing="$missing $kit_lib/*_LVT_TT_*.lib (make kit)"
  if [ -n "$missing" ]; then
    fail "missing or empty input:$missing"
    finish
  fi
  if tools/hooks/cell_models.sh "$build/cells.v" "${libs[@]}" >"$build/models.log" 2>&1; then
    pass "cell models from the typical Liberty ($build/cells.v)"
  else
    fail "cell models from the typical Liberty (log $build/models.log)"
    finish
  fi
  # The bench imports the design's package (rtl/mdaq_pkg.sv): it comes first.
  files="rtl/mdaq_pkg.sv $build/cells.v tests/scan/mdaq_lane_scan_cells.sv tests/scan/mdaq_lane_scan_tap.sv $netlist"
  if [ "$level" = top ]; then
    lane_rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/mdaq_lane.json"))["files"]))') || {
      fail "cannot read designs/mdaq_lane.json"
      finish
    }
    files="$files ${lane_rtl/rtl\/mdaq_pkg.sv /}"
  fi
  echo "tracing_on -scope \"${tb}.dut.*\"" >>"$vlt"
  if [ "$level" = top ]; then
    echo "tracing_off -scope \"${tb}.dut.g_lane*\"" >>"$vlt"
  fi
fi

# Build and runs. The bench build of tests/run_bench.sh, with the dump bound
# in and the trace on.
log=$build/run_bench.txt
env BENCH_OUT="$build" BENCH_THREADS="${VCD_THREADS:-4}" BENCH_FILES="$files" BENCH_CXX_OPT=-Os \
  BENCH_VFLAGS="--trace --trace-underscore $vlt tests/vcd/mdaq_vcd_dump.sv tests/vcd/mdaq_vcd_bind_${level}.sv" \
  BENCH_PLUSARGS="+vcd=$build/$level/{run}.vcd" \
  bash tests/run_bench.sh "$level" "${runs[@]/#/test=}" >"$log" 2>&1
rc=$?
sed 's/^/    /' "$log"
if [ $rc -ne 0 ]; then
  fail "bench runs of $tb on the $mode design (log $log)"
  finish
fi
pass "bench runs of $tb on the $mode design, with the dump"

# The windows.
for run in "${runs[@]}"; do
  raw=$build/$level/test_$run.vcd
  runlog=$build/$level/test_$run.log
  window=()
  if [ "$run" = workload ]; then
    window=(--from steady_from_ns --to steady_to_ns --log "$runlog")
  fi
  if python3 scripts/vcd_window.py "$raw" -o "$out/${level}_$run.vcd" "${window[@]}" >"$build/window_$run.txt" 2>&1; then
    pass "$(cat "$build/window_$run.txt")"
    rm -f "$raw"
  else
    fail "window of the $run run: $(tail -n 1 "$build/window_$run.txt")"
  fi
done
# What the VCDs were made from.
{
  echo "# Written by tests/vcd/bench_vcd.sh $mode $level. Generated file."
  echo "commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)$(git diff --quiet HEAD -- rtl tb 2>/dev/null || echo ', with uncommitted changes in rtl/ or tb/')"
  if [ "$mode" = gl ]; then
    echo "netlist $netlist md5 $(md5sum <"$netlist" | cut -d' ' -f1)"
  fi
} >"$out/${level}_source.txt"
finish
