#!/bin/bash
# Unit benches of the top's fabric side (mdaq_rst; mdaq_ahb_regs with
# mdaq_cdc and mdaq_counters), from a four-state start and from random
# two-state starts. Prints 'N passed, N failed'.

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT" || exit 1

OUT=${OUT:-build/fab_rtl/units}
RTL_DIR=${RTL_DIR:-rtl}
JOBS=${JOBS:-4}
if [ $# -gt 0 ]; then
  SEEDS="$*"
else
  SEEDS="1 2 3"
fi

if ! tools/hooks/sim.sh --check; then
  echo "0 passed, 1 failed"
  exit 1
fi

mkdir -p "$OUT" || exit 1

RTL_FILES="$RTL_DIR/mdaq_pkg.sv $RTL_DIR/mdaq_sync2.sv $RTL_DIR/mdaq_rst.sv $RTL_DIR/mdaq_cdc.sv $RTL_DIR/mdaq_counters.sv $RTL_DIR/mdaq_ahb_regs.sv"
for f in $RTL_FILES tests/unit/mdaq_rst_tb.sv tests/unit/mdaq_ahb_tb.sv; do
  if [ ! -f "$f" ]; then
    echo "missing file: $f"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

RANDOM_PART="--random-module mdaq_rst --random-module mdaq_sync2 --random-module mdaq_cdc --random-module mdaq_counters --random-module mdaq_ahb_regs"

# One line per run: NAME BENCH TEST SEED ('x' for the four-state start)
# [PLUSARG].
LIST="$OUT/runs.txt"
: > "$LIST"
for t in core fab both scan; do
  echo "rst_${t}_x mdaq_rst_tb $t x" >> "$LIST"
  for s in $SEEDS; do
    echo "rst_${t}_$s mdaq_rst_tb $t $s" >> "$LIST"
  done
done
for t in regs counters core_reset fab_reset both_reset; do
  echo "ahb_${t}_x mdaq_ahb_tb $t x" >> "$LIST"
  for s in $SEEDS; do
    echo "ahb_${t}_$s mdaq_ahb_tb $t $s" >> "$LIST"
  done
  # The crossing at other clock ratios: clk_core at 270 MHz and at 4 GHz
  # (half periods 1850.3 ps and 125.3 ps), first seed only.
  s1=${SEEDS%% *}
  echo "ahb_${t}_core270_$s1 mdaq_ahb_tb $t $s1 +core_half_ps=1850.3" >> "$LIST"
  echo "ahb_${t}_core4000_$s1 mdaq_ahb_tb $t $s1 +core_half_ps=125.3" >> "$LIST"
done

run_one() {
  local name=$1 bench=$2 test=$3 seed=$4 extra=${5:-}
  local log="$OUT/$name.log"
  local args=(--threads 1 --timescale 1ps/100fs $RTL_FILES "tests/unit/$bench.sv" --top "$bench" "+test=$test")
  if [ -n "$extra" ]; then
    args+=("$extra")
  fi
  if [ "$seed" = "x" ]; then
    args+=(--seed 1)
  else
    args+=(--seed "$seed" --random-start "$seed" $RANDOM_PART)
  fi
  timeout 600 tools/hooks/sim.sh "${args[@]}" > "$log" 2>&1
  local rc=$?
  local last
  last=$(grep -v '^\s*$' "$log" | tail -n 1)
  if [ $rc -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e '^ERROR' -e 'BENCH FAIL' "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name (exit $rc, last line: $last, log $log)"
  fi
}
export -f run_one
export OUT RTL_FILES RANDOM_PART

RESULTS="$OUT/results.txt"
xargs -P "$JOBS" -L 1 bash -c 'run_one "$@"' _ < "$LIST" > "$RESULTS"
sort "$RESULTS"

# Figures printed by the runs at the nominal clocks, and the outcome counts
# of the reset sweeps.
for f in "$OUT"/*.log; do
  case "$f" in
    *core270*|*core4000*) ;;
    *) grep -h -e '^FIGURE' -e 'sweep:' "$f" ;;
  esac
done | sort | uniq -c | sed 's/^/  /'

expected=$(wc -l < "$LIST")
passed=$(grep -c '^PASS' "$RESULTS")
failed=$(grep -c '^FAIL' "$RESULTS")
missing=$((expected - passed - failed))
failed=$((failed + missing))
echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
  exit 1
fi
exit 0
