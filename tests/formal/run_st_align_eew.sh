#!/usr/bin/env bash
# Proof that the store aligner (rtl/mdaq_st_align.sv) never reads d_eew
# while d_valid is 0, with SymbiYosys (tests/formal/st_align_eew.sby), and
# the variants that must fail. With tests/formal/run_stq_eew.sh it makes
# the argument for sign-off's surviving mutants 93 and 96 of
# rtl/mdaq_stq.sv.
#
#   sa_eq                     must end in PASS (k-induction, smtbmc z3)
#   sa_eew_free, sa_mut_nleft must end in FAIL with a counterexample on the
#                             named assertion
#
# The mutant copy (nleft of mdaq_st_align also loaded while d_valid is 0)
# is written into OUT_DIR; rtl/ is only read. Prints one line a task and
# 'N passed, N failed'; exits 1 on any unexpected status (an undecided
# proof, a time-out, an error or a missing tool included).
#
# Environment: OUT_DIR (default build/formal), SA_TIMEOUT (seconds a task,
# default 900).
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${OUT_DIR:-$root/build/formal}
limit=${SA_TIMEOUT:-900}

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
if [ "$missing" = 1 ]; then
  echo "$passed passed, $failed failed"
  exit 1
fi

# The mutant: the enable of nleft widened to the cycles with d_valid at 0;
# each edit must apply exactly once.
mkdir -p "$out/mutants" || exit 1
mut=$out/mutants/st_align_nleft.sv
if ! python3 - "$root/rtl/mdaq_st_align.sv" "$mut" <<'PY'
import sys
text = open(sys.argv[1]).read()
edits = [
    ("module mdaq_st_align (", "module mdaq_st_align_eew_mut ("),
    ("    if (take) begin\n      nleft <= nleft_n;", "    if (take || !d_valid) begin\n      nleft <= nleft_n;"),
]
for old, new in edits:
    n = text.count(old)
    if n != 1:
        raise SystemExit("mutant: %r found %d times, expected once" % (old, n))
    text = text.replace(old, new)
open(sys.argv[2], "w").write(text)
PY
then
  fail_line mutant "the mutant copy could not be written"
  echo "$passed passed, $failed failed"
  exit 1
fi

# task  expected  assertion that must fail (must-fail tasks)
tasks="
sa_eq        PASS -
sa_eew_free  FAIL a_out_eq|a_st_eq
sa_mut_nleft FAIL a_st_eq
"

export SA_RTL="$root/rtl"
export SA_FORMAL="$here"
export SA_MUT="$mut"

while read -r task expect assertion; do
  [ -z "$task" ] && continue
  dir="$out/$task"
  rm -rf "$dir"
  start=$(date +%s)
  timeout "$limit" sby -f -d "$dir" "$here/st_align_eew.sby" "$task" > "$out/$task.log" 2>&1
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
    cex=$(grep -o -E "failed assertion [^ ]* at [^ ]*( step [0-9]*)?" "$out/$task.log" | head -n 3 | tr '\n' ';')
    detail="$detail, expected FAIL: $cex"
    if [ "$status" = FAIL ] && grep -q -E "failed assertion st_align_eew_env\.($assertion) at " "$out/$task.log"; then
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
