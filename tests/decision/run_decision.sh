#!/usr/bin/env bash
# ============================================================================
# run_decision.sh: measures load command to release decision
# ============================================================================
set -u
cd "$(dirname "$0")/../.."
LIMIT=4
design=${1:-}
src=${2:-}
bind=${3:-}
out=${4:-}
if [ -z "$design" ] || [ -z "$src" ] || [ -z "$bind" ] || [ -z "$out" ]; then
  echo "usage: tests/decision/run_decision.sh DESIGN SRC BIND OUT" >&2
  exit 2
fi
threads=${DECISION_THREADS:-4}
vflags=${DECISION_VFLAGS:-}
# Further bench files (property modules with their binds), built with the watch.
extra=${DECISION_EXTRA:-}
runs_spec=${DECISION_RUNS:-+test=workload;+test=random +seed=1;+test=random +seed=2}
passed=0
failed=0
unmeasured=0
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
# Files and bench top from the design file, with the folder that holds its
# rtl/ and tb/ replaced by SRC. Each run: its seed (that of
# tests/run_bench.sh, 1 + its index in the design's list, or 1 for a run
# outside it), its plusargs, and what it must reach (after '=>').
if ! python3 - "$design" "$src" "$runs_spec" >"$out/files.txt" <<'PY'
import json, sys
d = json.load(open(sys.argv[1]))
src = sys.argv[2]
first = d["files"][0]
if "/rtl/" not in first:
    raise SystemExit("no rtl/ folder in " + first)
old = first[:first.index("/rtl/")]
def mapped(f):
    if not f.startswith(old + "/"):
        raise SystemExit("not under " + old + ": " + f)
    return src + f[len(old):]
b = d["bench"]
print(b["top"])
print(" ".join(mapped(f) for f in d["files"]))
print(" ".join(mapped(f) for f in b["files"]))
for r in sys.argv[3].split(";"):
    r = r.strip()
    if not r:
        continue
    args, _, needs = r.partition("=>")
    args = args.strip()
    seed = b["plusargs"].index(args) + 1 if args in b["plusargs"] else 1
    print("%d|%s|%s" % (seed, args, needs.strip()))
PY
then
  fail "cannot read $design: $(tail -n 1 "$out/files.txt")"
  finish
fi
top=$(sed -n 1p "$out/files.txt")
rtl=$(sed -n 2p "$out/files.txt")
bench=$(sed -n 3p "$out/files.txt")
mapfile -t runs < <(sed -n '4,$p' "$out/files.txt")
missing=""
for f in $rtl $bench tests/decision/mdaq_decision_watch.sv "$bind" $extra; do
  [ -s "$f" ] || missing="$missing $f"
done
if [ -n "$missing" ]; then
  fail "missing input:$missing"
  finish
fi
if [ "${#runs[@]}" -eq 0 ]; then
  fail "no run named in DECISION_RUNS"
  finish
fi

# The build, with the options of tests/run_bench.sh.
# shellcheck disable=SC2086
if verilator --binary --timing -j "$threads" --timescale 1ns/1ps \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --output-split 5000 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --x-assign unique --x-initial unique \
    --top-module "$top" -Mdir "$out/obj" -o sim $vflags \
    tb/models/asap7_cells.sv tb/models/fakeregfile_128x64.sv $rtl $bench \
    tests/decision/mdaq_decision_watch.sv "$bind" $extra >"$out/build.log" 2>&1; then
  pass "build of $top with $bind"
else
  fail "build of $top with $bind (log $out/build.log)"
  grep -m 10 '%Error' "$out/build.log"
  finish
fi

# Reads 'KEY VALUE ...' after the first word of a line into the array v.
read_pairs() {
  # shellcheck disable=SC2086
  set -- $1
  shift
  while [ $# -ge 2 ]; do
    v[$1]=$2
    shift 2
  done
}

# The runs and the sums over them.
tot_n=0
tot_sum=0
tot_max=0
tot_free=0
tot_free_max=0
tot_cyc=0
tot_off=0
tot_take=0
for run in "${runs[@]}"; do
  seed=${run%%|*}
  rest=${run#*|}
  args=${rest%%|*}
  needs=${rest#*|}
  name=$(echo "$args" | sed -e 's/+//g' -e 's/ /_/g' -e 's/=/_/g')
  log=$out/$name.log
  # shellcheck disable=SC2086
  timeout 600 "$out/obj/sim" $args +verilator+rand+reset+2 +verilator+seed+$seed \
    +period_ns=0.7407 >"$log" 2>&1
  rc=$?
  if [ $rc -ne 0 ] || ! grep -q '^BENCH PASS$' "$log" \
      || grep -q -E 'BENCH FAIL|%Error|Assertion failed|%Fatal' "$log"; then
    fail "run $args: exit $rc, no BENCH PASS or an error (log $log)"
    unmeasured=$((unmeasured + 1))
    continue
  fi
  line=$(grep '^DECISION ' "$log" | tail -n 1)
  pline=$(grep '^DECISION_PORT ' "$log" | tail -n 1)
  if [ -z "$line" ] || [ -z "$pline" ]; then
    fail "run $args: no DECISION or DECISION_PORT line from the watch (log $log)"
    unmeasured=$((unmeasured + 1))
    continue
  fi
  echo "  $args: $line"
  echo "  $args: $pline"
  grep -E '^DECISION_(CAUSE|HIST|LATE) ' "$log" | sed 's/^/    /'
  declare -A v=()
  read_pairs "$line"
  read_pairs "$pline"
  bad=""
  for key in loads load_cycles_sum load_cycles_max load_unstalled_sum load_unstalled_max \
      pending orphan mismatch cycles offered taken refused late_cycles resets resets_with_queue; do
    case "${v[$key]:-}" in
      ''|*[!0-9]*) bad="$bad $key unreadable" ;;
    esac
  done
  if [ -n "$bad" ]; then
    fail "run $args: the watch's lines cannot be read:$bad"
    unmeasured=$((unmeasured + 1))
    unset v
    continue
  fi
  [ "${v[loads]}" -gt 0 ] || bad="$bad no load decided;"
  [ "${v[cycles]}" -gt 0 ] || bad="$bad no cycle after reset;"
  [ "${v[orphan]}" -eq 0 ] || bad="$bad ${v[orphan]} departures from C2 with no command taken;"
  [ "${v[mismatch]}" -eq 0 ] || bad="$bad ${v[mismatch]} commands whose kind differs at C2;"
  [ "${v[pending]}" -eq 0 ] || bad="$bad ${v[pending]} commands taken and never decided;"
  if [ -n "$bad" ]; then
    fail "run $args: cannot measure:$bad"
    unmeasured=$((unmeasured + 1))
    unset v
    continue
  fi
  # What the run must reach: a back-pressure cause that refused a command
  # at least once, or a core reset that found the decision queue holding
  # an entry.
  for need in ${needs//,/ }; do
    if [ "$need" = "reset_queue" ]; then
      if [ "${v[resets_with_queue]}" -gt 0 ]; then
        pass "run $args: ${v[resets_with_queue]} of ${v[resets]} core resets found the decision queue holding entries"
      else
        fail "run $args: no core reset (of ${v[resets]}) found the decision queue holding an entry"
      fi
      continue
    fi
    cl=$(grep "^DECISION_CAUSE $need " "$log" | tail -n 1)
    ref=$(echo "$cl" | awk '{print $6}')
    case "$ref" in
      ''|*[!0-9]*) fail "run $args: no count of the cause $need" ;;
      0) fail "run $args: the cause $need never refused a command" ;;
      *) pass "run $args: $need refused a command in $ref cycles" ;;
    esac
  done
  if [ "${v[load_cycles_max]}" -le "$LIMIT" ] && [ "${v[late_cycles]}" -eq 0 ]; then
    pass "run $args: ${v[loads]} loads decided, max ${v[load_cycles_max]} cycles, no command undecided past $LIMIT cycles"
  else
    fail "run $args: command to release decision: ${v[load_cycles_max]} cycles, over the limit of $LIMIT (${v[late_cycles]} cycles with a command undecided past it)"
  fi
  rate=$(echo "scale=3; ${v[taken]} / ${v[cycles]}" | bc)
  if [ "${v[offered]}" -gt 0 ]; then
    orate=$(echo "scale=3; ${v[taken]} / ${v[offered]}" | bc)
  else
    orate=none
  fi
  echo "FIGURE cmd_rate_$name $rate"
  echo "FIGURE cmd_rate_offered_$name $orate"
  tot_n=$((tot_n + v[loads]))
  tot_sum=$((tot_sum + v[load_cycles_sum]))
  tot_free=$((tot_free + v[load_unstalled_sum]))
  tot_cyc=$((tot_cyc + v[cycles]))
  tot_off=$((tot_off + v[offered]))
  tot_take=$((tot_take + v[taken]))
  [ "${v[load_cycles_max]}" -gt "$tot_max" ] && tot_max=${v[load_cycles_max]}
  [ "${v[load_unstalled_max]}" -gt "$tot_free_max" ] && tot_free_max=${v[load_unstalled_max]}
  unset v
done

if [ "$unmeasured" -ne 0 ] || [ "$tot_n" -eq 0 ] || [ "$tot_off" -eq 0 ]; then
  fail "no figure: $unmeasured runs could not be measured"
  finish
fi
echo "FIGURE cmd_decision_cycles_max $tot_max"
echo "FIGURE cmd_decision_cycles_mean $(echo "scale=2; $tot_sum / $tot_n" | bc)"
echo "FIGURE cmd_decision_loads $tot_n"
echo "FIGURE cmd_decision_unstalled_cycles_max $tot_free_max (information only)"
echo "FIGURE cmd_rate $(echo "scale=3; $tot_take / $tot_cyc" | bc)"
echo "FIGURE cmd_rate_offered $(echo "scale=3; $tot_take / $tot_off" | bc)"
if [ "$tot_max" -le "$LIMIT" ]; then
  pass "command to release decision: at most $tot_max cycles over $tot_n loads (limit $LIMIT)"
else
  fail "command to release decision: $tot_max cycles, over the limit of $LIMIT"
fi
finish
