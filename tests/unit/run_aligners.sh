#!/usr/bin/env bash
# Unit benches of the two aligners, mdaq_align and mdaq_st_align: a lint of
# each file, each bench in the simulator (four-state, and two-state from a
# random start) and in Verilator. Prints 'N passed, N failed'.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/unit_align}
tb=$root/tests/unit
threads=4

mkdir -p "$out" || exit 1
out=$(cd "$out" && pwd -P)
rtl=$(cd "$rtl" && pwd -P) || exit 1

passed=0
failed=0

# judge NAME RC LOG: a bench run passes when its command exited 0 and its log
# has the line BENCH PASS and no BENCH FAIL or ERROR line.
judge() {
  local name=$1 rc=$2 log=$3
  if [ "$rc" -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q -e 'BENCH FAIL' -e '^ERROR' -e '%Error' "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $rc, log $log)"
    grep -m 5 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' -e 'rror' "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# Lint: Verilator -Wall must print no warning and exit 0.
lint() {
  local mod=$1 log=$out/lint_$1.log rc
  verilator --lint-only -Wall "$rtl/$mod.sv" >"$log" 2>&1
  rc=$?
  if [ "$rc" -eq 0 ] && ! grep -q -e '%Warning' -e '%Error' "$log"; then
    echo "PASS lint $mod"
    passed=$((passed + 1))
  else
    echo "FAIL lint $mod (exit $rc, log $log)"
    grep -m 5 -e '%Warning' -e '%Error' "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# sim_run MOD SEED TAG [EXTRA OPTIONS of tools/hooks/sim.sh]
sim_run() {
  local mod=$1 seed=$2 tag=$3
  shift 3
  local log=$out/sim_${mod}_${tag}.log rc
  (cd "$out" && "$root/tools/hooks/sim.sh" --threads $threads --timescale 1ns/1ps "$@" \
     "$rtl/$mod.sv" "$tb/${mod}_tb.sv" --top "${mod}_tb" "+seed=$seed") >"$log" 2>&1
  rc=$?
  judge "simulator $mod $tag" $rc "$log"
}

# Verilator build, then runs with the seeds given: MOD SEED..
verilator_run() {
  local mod=$1
  shift
  local dir=$out/vl_$mod log=$out/vl_${mod}_build.log rc seed
  rm -rf "$dir"
  verilator --binary --timing -j $threads --timescale 1ns/1ps --top-module "${mod}_tb" \
    -Mdir "$dir" -o sim "$rtl/$mod.sv" "$tb/${mod}_tb.sv" >"$log" 2>&1
  rc=$?
  if [ "$rc" -ne 0 ] || [ ! -x "$dir/sim" ]; then
    echo "FAIL verilator build $mod (exit $rc, log $log)"
    grep -m 5 -e '%Error' -e '%Warning' "$log" | sed 's/^/    /'
    failed=$((failed + 1))
    return
  fi
  for seed in "$@"; do
    local rlog=$out/vl_${mod}_seed$seed.log
    (cd "$out" && "$dir/sim" "+seed=$seed") >"$rlog" 2>&1
    rc=$?
    judge "verilator $mod seed $seed" $rc "$rlog"
  done
}

for mod in mdaq_align mdaq_st_align; do
  lint $mod
  sim_run $mod 1 seed1
  sim_run $mod 2 seed2_random_start --random-start 2 --random-module $mod
  verilator_run $mod 1 2
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
