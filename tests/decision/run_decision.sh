#!/usr/bin/env bash
# The figure 'command to release decision' of mdaq_top (limit 4 cycles,
# doc/plan.rst, table of targets): the top's bench (mdaq_tb) on the design
# of designs/mdaq_top_eco1.json, with the decision watch
# (tests/decision/mdaq_decision_watch.sv) bound into mdaq_top, over the runs
# workload, random seed 1 and random seed 2. The bench itself may not look
# inside its design; this separate build may.
#
#   tests/decision/run_decision.sh SRC BIND OUT
#
# SRC   the folder that holds rtl/ and tb/ of the design (make eco1-src:
#       build/eco1/src); the file lists of designs/mdaq_top_eco1.json are
#       read with build/eco1/src replaced by SRC
# BIND  the bind file (tests/decision/mdaq_decision_bind_top.sv)
# OUT   build folder (never committed)
# DECISION_THREADS  Verilator build threads [4]
#
# Every run must end with BENCH PASS. Prints per run the watch's counts,
# then
#   FIGURE cmd_decision_cycles_max N
#   FIGURE cmd_decision_cycles_mean X
# over the loads of the three runs, and 'N passed, N failed'. Exits 1 when
# the figure is over 4 cycles, and when it cannot be measured: a missing
# input, a failed build or run, a run without the watch's line, no load
# taken or none decided, a departure from C2 with no command taken, a kind
# that differs between the two ends, or a command still without decision
# at the end of a run.
set -u
cd "$(dirname "$0")/../.."
LIMIT=4
src=${1:-}
bind=${2:-}
out=${3:-}
if [ -z "$src" ] || [ -z "$bind" ] || [ -z "$out" ]; then
  echo "usage: tests/decision/run_decision.sh SRC BIND OUT" >&2
  exit 2
fi
threads=${DECISION_THREADS:-4}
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

mkdir -p "$out" || exit 1
rm -f "$out"/*.log
# Files, bench top and the runs' seeds from the design file. The seed of a
# run is that of tests/run_bench.sh: 1 + its index in the list of runs.
if ! python3 - designs/mdaq_top_eco1.json "$src" >"$out/files.txt" <<'PY'
import json, sys
d = json.load(open(sys.argv[1]))
src = sys.argv[2]
def mapped(f):
    if not f.startswith("build/eco1/src/"):
        raise SystemExit("not under build/eco1/src: " + f)
    return src + f[len("build/eco1/src"):]
b = d["bench"]
print(b["top"])
print(" ".join(mapped(f) for f in d["files"]))
print(" ".join(mapped(f) for f in b["files"]))
want = ["+test=workload", "+test=random +seed=1", "+test=random +seed=2"]
for w in want:
    print("%d %s" % (b["plusargs"].index(w) + 1, w))
PY
then
  fail "cannot read designs/mdaq_top_eco1.json: $(tail -n 1 "$out/files.txt")"
  finish
fi
top=$(sed -n 1p "$out/files.txt")
rtl=$(sed -n 2p "$out/files.txt")
bench=$(sed -n 3p "$out/files.txt")
mapfile -t runs < <(sed -n '4,$p' "$out/files.txt")
missing=""
for f in $rtl $bench tests/decision/mdaq_decision_watch.sv "$bind"; do
  [ -s "$f" ] || missing="$missing $f"
done
if [ -n "$missing" ]; then
  fail "missing input:$missing"
  finish
fi

# The build, with the options of tests/run_bench.sh.
# shellcheck disable=SC2086
if verilator --binary --timing -j "$threads" --timescale 1ns/1ps \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --output-split 5000 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --x-assign unique --x-initial unique \
    --top-module "$top" -Mdir "$out/obj" -o sim \
    tb/models/asap7_cells.sv tb/models/fakeregfile_128x64.sv $rtl $bench \
    tests/decision/mdaq_decision_watch.sv "$bind" >"$out/build.log" 2>&1; then
  pass "build of $top with $bind"
else
  fail "build of $top with $bind (log $out/build.log)"
  grep -m 10 '%Error' "$out/build.log"
  finish
fi

# The runs and the sums over them.
tot_n=0
tot_sum=0
tot_max=0
tot_free=0
tot_free_max=0
for run in "${runs[@]}"; do
  seed=${run%% *}
  args=${run#* }
  name=$(echo "$args" | sed -e 's/+//g' -e 's/ /_/g' -e 's/=/_/g')
  log=$out/$name.log
  # shellcheck disable=SC2086
  timeout 600 "$out/obj/sim" $args +verilator+rand+reset+2 +verilator+seed+$seed \
    +period_ns=0.7407 >"$log" 2>&1
  rc=$?
  if [ $rc -ne 0 ] || ! grep -q '^BENCH PASS$' "$log" \
      || grep -q -E 'BENCH FAIL|%Error|Assertion failed|%Fatal' "$log"; then
    fail "run $args: exit $rc, no BENCH PASS or an error (log $log)"
    continue
  fi
  line=$(grep '^DECISION ' "$log" | tail -n 1)
  if [ -z "$line" ]; then
    fail "run $args: no DECISION line from the watch (log $log)"
    continue
  fi
  echo "  $args: $line"
  grep '^DECISION_HIST ' "$log" | sed 's/^/    /'
  # shellcheck disable=SC2086
  set -- $line
  shift
  declare -A v=()
  while [ $# -ge 2 ]; do
    v[$1]=$2
    shift 2
  done
  bad=""
  for key in loads load_cycles_sum load_cycles_max load_unstalled_sum load_unstalled_max \
      pending orphan mismatch; do
    case "${v[$key]:-}" in
      ''|*[!0-9]*) bad="$bad $key unreadable" ;;
    esac
  done
  if [ -n "$bad" ]; then
    fail "run $args: the watch's line cannot be read:$bad"
    continue
  fi
  [ "${v[loads]}" -gt 0 ] || bad="$bad no load decided;"
  [ "${v[orphan]}" -eq 0 ] || bad="$bad ${v[orphan]} departures from C2 with no command taken;"
  [ "${v[mismatch]}" -eq 0 ] || bad="$bad ${v[mismatch]} commands whose kind differs at C2;"
  [ "${v[pending]}" -eq 0 ] || bad="$bad ${v[pending]} commands taken and never decided;"
  if [ -n "$bad" ]; then
    fail "run $args: cannot measure:$bad"
    continue
  fi
  pass "run $args: ${v[loads]} loads decided, max ${v[load_cycles_max]} cycles, ${v[load_unstalled_max]} without the stalls of C2"
  tot_n=$((tot_n + v[loads]))
  tot_sum=$((tot_sum + v[load_cycles_sum]))
  tot_free=$((tot_free + v[load_unstalled_sum]))
  [ "${v[load_cycles_max]}" -gt "$tot_max" ] && tot_max=${v[load_cycles_max]}
  [ "${v[load_unstalled_max]}" -gt "$tot_free_max" ] && tot_free_max=${v[load_unstalled_max]}
  unset v
done

if [ "$failed" -ne 0 ] || [ "$tot_n" -eq 0 ]; then
  fail "no figure: a run could not be measured"
  finish
fi
echo "FIGURE cmd_decision_cycles_max $tot_max"
echo "FIGURE cmd_decision_cycles_mean $(echo "scale=2; $tot_sum / $tot_n" | bc)"
echo "FIGURE cmd_decision_unstalled_cycles_max $tot_free_max"
echo "FIGURE cmd_decision_unstalled_cycles_mean $(echo "scale=2; $tot_free / $tot_n" | bc)"
echo "FIGURE cmd_decision_loads $tot_n"
if [ "$tot_free_max" -le "$LIMIT" ]; then
  pass "command to release decision less the cycles in which C2 was stalled: at most $tot_free_max cycles (limit $LIMIT)"
else
  fail "command to release decision less the cycles in which C2 was stalled: $tot_free_max cycles, over the limit of $LIMIT"
fi
if [ "$tot_max" -le "$LIMIT" ]; then
  pass "command to release decision: at most $tot_max cycles over $tot_n loads (limit $LIMIT)"
else
  fail "command to release decision: $tot_max cycles, over the limit of $LIMIT"
fi
finish
