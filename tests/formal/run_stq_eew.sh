#!/usr/bin/env bash
# Proofs for sign-off's surviving mutants 93 and 96 of rtl/mdaq_stq.sv (the
# load enable of sa_d_eew stuck at 1), with SymbiYosys (tests/formal/
# stq_eew.sby), and the variants that must fail.
#
#   inv, miter            must end in PASS (k-induction, smtbmc z3)
#   inv_yices, miter_yices the same with Yices, run with STQ_YICES=1
#   inv_nobound, inv_wrong, miter_rows, miter_nobypass, miter_eew_all
#                         must end in FAIL with a counterexample on the
#                         named assertion
#
# The mutant copies are written into OUT_DIR by make_stq_mutant.py; rtl/ is
# only read. Prints one line a task and 'N passed, N failed'; exits 1 on any
# unexpected status (an undecided proof, a time-out, an error or a missing
# tool included).
#
# Environment: OUT_DIR (default build/formal), STQ_TIMEOUT (seconds a task,
# default 900), STQ_TASKS (a subset, space separated), STQ_YICES (1 adds the
# Yices tasks).
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${OUT_DIR:-$root/build/formal}
limit=${STQ_TIMEOUT:-900}

passed=0
failed=0

fail_line() {
  printf 'FAIL  %-15s %s\n' "$1" "$2"
  failed=$((failed + 1))
}

missing=0
for tool in sby yosys yosys-smtbmc z3 python3 timeout; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    fail_line "$tool" "tool not found"
    missing=1
  fi
done
if [ "${STQ_YICES:-0}" = 1 ] && ! command -v yices-smt2 > /dev/null 2>&1; then
  fail_line yices-smt2 "tool not found"
  missing=1
fi
if [ "$missing" = 1 ]; then
  echo "$passed passed, $failed failed"
  exit 1
fi

mkdir -p "$out/mutants" || exit 1
# name: edits for make_stq_mutant.py
declare -A edits=(
  [eew]="eew"
  [rows]="eew rows"
  [nobypass]="eew:nobypass"
)
for m in "${!edits[@]}"; do
  # shellcheck disable=SC2086
  if ! python3 "$here/make_stq_mutant.py" "$root/rtl/mdaq_stq.sv" "$out/mutants/$m.sv" \
      mdaq_stq_eew_mut ${edits[$m]}; then
    fail_line "mutant_$m" "make_stq_mutant.py failed"
    echo "$passed passed, $failed failed"
    exit 1
  fi
done

# task  expected  mutant  assertion that must fail (must-fail tasks)
tasks="
inv            PASS eew      -
miter          PASS eew      -
inv_nobound    FAIL eew      a_eew_o
inv_wrong      FAIL eew      a_eew_all_o
miter_rows     FAIL rows     a_out_eq
miter_nobypass FAIL nobypass a_eew_v_eq
miter_eew_all  FAIL eew      a_eew_eq
"
if [ "${STQ_YICES:-0}" = 1 ]; then
  tasks="$tasks
inv_yices      PASS eew      -
miter_yices    PASS eew      -
"
fi

export STQ_RTL="$root/rtl"
export STQ_FORMAL="$here"

while read -r task expect mutant assertion; do
  [ -z "$task" ] && continue
  if [ -n "${STQ_TASKS:-}" ] && ! [[ " $STQ_TASKS " == *" $task "* ]]; then
    continue
  fi
  dir="$out/$task"
  rm -rf "$dir"
  start=$(date +%s)
  STQ_MUT="$out/mutants/$mutant.sv" timeout "$limit" \
    sby -f -d "$dir" "$here/stq_eew.sby" "$task" > "$out/$task.log" 2>&1
  rc=$?
  secs=$(( $(date +%s) - start ))
  status=$(awk 'NR == 1 {print $1}' "$dir/status" 2>/dev/null)
  if [ "$rc" = 124 ]; then
    status="TIMEOUT"
  fi
  [ -z "$status" ] && status="ERROR"
  detail="$status in ${secs} s"
  ok=0
  if [ "$expect" = PASS ]; then
    if [ "$status" = PASS ] && grep -q "successful proof by k-induction" "$out/$task.log"; then
      ok=1
      detail="$detail (k-induction)"
    fi
  else
    # A counterexample from the bounded check, on the named assertion.
    cex=$(grep -o "failed assertion [^ ]* at [^ ]* step [0-9]*" "$out/$task.log" | head -n 3 | tr '\n' ';')
    detail="$detail, expected FAIL: $cex"
    if [ "$status" = FAIL ] && grep -q "failed assertion stq_eew_env\.$assertion at " "$out/$task.log"; then
      ok=1
    fi
  fi
  if [ "$ok" = 1 ]; then
    printf 'ok    %-15s %s\n' "$task" "$detail"
    passed=$((passed + 1))
  else
    fail_line "$task" "$detail (log $out/$task.log)"
  fi
done <<< "$tasks"

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
