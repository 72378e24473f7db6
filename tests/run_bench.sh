#!/usr/bin/env bash
# Builds a bench once with Verilator and runs its runs, as listed in
# designs/mdaq_lane.json or designs/mdaq_top.json ("bench" key).
#
#   tests/run_bench.sh [lane|top] [run ...]
#
# With no level, both levels run (lane first). A run is selected by its name,
# the plusargs with '+' dropped and ' ' turned into ',' (as signoff names
# them: test=random,seed=2), or by a part of that name; with none, every run
# of the level goes.
#
# The bench is built with --x-assign unique --x-initial unique, and every run
# gets +verilator+rand+reset+2 +verilator+seed+S (S = 1 + the run's index in
# the list): the design starts from random two-state values, clock-gate
# latches and synchronizers included, and the first reset of each run must
# bring it to its reset state.
#
# Prints one line per run and a closing 'N passed, N failed' line; exits 1
# if a run failed, if the build failed, or if no run was selected.
# Build folder: build/bench/LEVEL (never committed).
#
# For trials on a changed copy of the RTL: BENCH_RTL=DIR takes the design's
# files from DIR in place of rtl/, and BENCH_OUT=DIR builds in DIR/LEVEL.
# For another design file: BENCH_DESIGN=FILE reads FILE in place of
# designs/mdaq_LEVEL.json, with {level} in FILE standing for the level
# (designs/mdaq_{level}_eco1.json); BENCH_MAP=OLD=NEW then replaces the
# leading OLD of every RTL and bench file that it names with NEW
# (build/eco1/src/=build/eco1/src_check/), and BENCH_EXTRA_FILES="F ..."
# adds bench files after the design's (BENCH_MAP applies to them too).
# For the VCD runs of tests/vcd/bench_vcd.sh: BENCH_FILES="F ..." replaces the
# design's files (a netlist with its cell models, for example), BENCH_VFLAGS
# adds Verilator options and files, and BENCH_PLUSARGS adds plusargs to every
# run, in which {run} stands for the run's log name without .log (test_idle).
set -u
cd "$(dirname "$0")/.."
root=$(pwd)

levels=()
case "${1:-}" in
  lane|top) levels=("$1"); shift ;;
  "") levels=(lane top) ;;
  *) echo "usage: tests/run_bench.sh [lane|top] [run ...]" >&2; exit 2 ;;
esac
want=("$@")

threads=${BENCH_THREADS:-4}
# The C++ of the bench is compiled without optimisation and split into many
# files: the top's bench then builds in about a minute, where -Os took
# eleven (one file of the model alone took seven), and its runs, short as
# they are, take seconds either way. The VCD runs of tests/vcd/bench_vcd.sh
# set -Os (BENCH_CXX_OPT), since their gate-level runs are long.
cxx_opt=${BENCH_CXX_OPT:--O0}
period=0.7407
passed=0
failed=0

for level in "${levels[@]}"; do
  json="designs/mdaq_${level}.json"
  if [ -n "${BENCH_DESIGN:-}" ]; then
    json=${BENCH_DESIGN//\{level\}/$level}
  fi
  out="${BENCH_OUT:-build/bench}/${level}"
  mkdir -p "$out"
  # Source files, bench top and runs from the design file.
  if ! python3 - "$json" > "$out/files.txt" <<'EOF'
import json, sys
d = json.load(open(sys.argv[1]))
b = d["bench"]
print(b["top"])
print(" ".join(d["files"]))
print(" ".join(b["files"]))
for p in b["plusargs"]:
    print(p)
EOF
  then
    echo "FAIL ${level}: cannot read ${json}"
    failed=$((failed + 1))
    continue
  fi
  top=$(sed -n 1p "$out/files.txt")
  rtl=$(sed -n 2p "$out/files.txt")
  if [ -n "${BENCH_RTL:-}" ]; then
    rtl=$(echo "$rtl" | sed "s#rtl/#${BENCH_RTL}/#g")
  fi
  if [ -n "${BENCH_FILES:-}" ]; then
    rtl=$BENCH_FILES
  fi
  bench="$(sed -n 3p "$out/files.txt") ${BENCH_EXTRA_FILES:-}"
  if [ -n "${BENCH_MAP:-}" ]; then
    map_old=${BENCH_MAP%%=*}
    map_new=${BENCH_MAP#*=}
    rtl=$(for f in $rtl; do echo "${f/#$map_old/$map_new}"; done | tr '\n' ' ')
    bench=$(for f in $bench; do echo "${f/#$map_old/$map_new}"; done | tr '\n' ' ')
  fi
  mapfile -t runs < <(sed -n '4,$p' "$out/files.txt")

  # The kit's cells and macro are not in the repository's file lists:
  # signoff brings the kit's models; this script uses the project's own
  # simulation models in tb/models.
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps \
      -MAKEFLAGS "OPT_FAST=$cxx_opt OPT_SLOW=$cxx_opt" --output-split 5000 \
      -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      --x-assign unique --x-initial unique \
      --top-module "$top" -Mdir "$out/obj" -o sim ${BENCH_VFLAGS:-} \
      tb/models/asap7_cells.sv tb/models/fakeregfile_128x64.sv $rtl $bench \
      > "$out/build.log" 2>&1; then
    echo "FAIL ${level}: build, see ${out}/build.log"
    grep -m 20 -E '%Error' "$out/build.log"
    failed=$((failed + 1))
    continue
  fi
  bsec=$(echo "$(date +%s.%N) - $start" | bc)
  printf 'BUILD %s: %s in %.1f s\n' "$level" "$top" "$bsec"

  total=0
  idx=0
  nsel=0
  for args in "${runs[@]}"; do
    idx=$((idx + 1))
    name=$(echo "$args" | sed -e 's/+//g' -e 's/ /,/g')
    if [ ${#want[@]} -gt 0 ]; then
      hit=0
      for w in "${want[@]}"; do
        case "$name" in *"$w"*) hit=1 ;; esac
      done
      [ $hit -eq 1 ] || continue
    fi
    nsel=$((nsel + 1))
    log="$out/$(echo "$name" | tr '=,' '__').log"
    extra=${BENCH_PLUSARGS:-}
    extra=${extra//\{run\}/$(basename "$log" .log)}
    t0=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 600 "$out/obj/sim" $args $extra +verilator+rand+reset+2 +verilator+seed+$idx \
      +period_ns=$period > "$log" 2>&1
    rc=$?
    sec=$(echo "$(date +%s.%N) - $t0" | bc)
    total=$(echo "$total + $sec" | bc)
    last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -n 1)
    cycles=$(grep -o 'SUMMARY: .*: [0-9]* clk_core cycles' "$log" | grep -o '[0-9]* clk_core' | cut -d' ' -f1)
    figs=$(grep '^FIGURE' "$log" | cut -d' ' -f2,3 | tr '\n' ' ')
    if [ $rc -eq 0 ] && [ "$last" = "BENCH PASS" ] \
        && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed|%Fatal' "$log"; then
      printf 'PASS %-24s %6.1f s %8s cycles  %s\n' "$name" "$sec" "${cycles:-?}" "$figs"
      passed=$((passed + 1))
    else
      printf 'FAIL %-24s %6.1f s %8s cycles  exit %d, see %s\n' "$name" "$sec" "${cycles:-?}" "$rc" "$log"
      grep -m 5 -E 'BENCH FAIL|%Error|Assertion failed|%Fatal' "$log" | sed 's/^/     /'
      failed=$((failed + 1))
    fi
  done
  if [ $nsel -eq 0 ]; then
    echo "FAIL ${level}: no run selected"
    failed=$((failed + 1))
  fi
  printf 'TOTAL %s: %.1f s of run time\n' "$level" "$total"
done

echo "${passed} passed, ${failed} failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
