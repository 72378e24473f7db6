#!/bin/bash
# =============================================================================
# models/run_models.sh: runs one Murphi model configuration with rumur
# =============================================================================
#
#   models/run_models.sh OUTDIR NAME MODEL EXPECT [CONST=VALUE ...]
#
# MODEL is models/range_check.m or models/messages.m. Each CONST=VALUE
# replaces the value of a constant declared as "  CONST : 0;" (or 1) in the
# model; the variant is written to OUTDIR/NAME.m, translated by rumur into
# C (4 threads, or MODEL_THREADS; 1 for a broken-rule variant), compiled with
# -O2 -mcx16 and run with a time limit of MODEL_TIMEOUT seconds (300 if unset).
# EXPECT is "pass" (the run must end with "No error found") or the text of
# the error that the run must report (a broken-rule variant). The script
# prints one line "MODEL NAME: states S, rules R, T s, VERDICT" and exits 0
# only when the outcome is the expected one; any other outcome (a different
# error, a time-out, a missing tool, an unparsed summary) fails.
set -u
set -o pipefail

out=$1
name=$2
model=$3
expect=$4
shift 4

for tool in rumur gcc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "MODEL $name: FAIL, $tool not found (apt-get install rumur gcc)"
    exit 1
  fi
done

mkdir -p "$out"
src="$out/$name.m"
cp "$model" "$src"
for kv in "$@"; do
  key=${kv%%=*}
  val=${kv#*=}
  if ! grep -Eq "^  $key : [0-9]+;" "$src"; then
    echo "MODEL $name: FAIL, constant $key not found in $model"
    exit 1
  fi
  sed -i -E "s/^  $key : [0-9]+;/  $key : $val;/" "$src"
done

# The deadlock check is meaningful only for the message model (the pipeline
# model has a clock rule that is always enabled).
dl=stuck
case "$model" in
  *range_check.m) dl=off ;;
esac

# A broken-rule variant runs on one thread, so that the search, its first
# error and its trace are the same in every run (the shortest trace).
threads=${MODEL_THREADS:-4}
if [ "$expect" != "pass" ]; then
  threads=1
fi

log="$out/$name.log"
if ! rumur --threads "$threads" --deadlock-detection "$dl" --output "$out/$name.c" "$src" >"$out/$name.rumur.log" 2>&1; then
  echo "MODEL $name: FAIL, rumur could not translate $src (see $out/$name.rumur.log)"
  exit 1
fi
if ! gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >"$out/$name.gcc.log" 2>&1; then
  echo "MODEL $name: FAIL, gcc could not compile $out/$name.c (see $out/$name.gcc.log)"
  exit 1
fi
limit=${MODEL_TIMEOUT:-300}
start=$(date +%s.%N)
timeout "$limit" "$out/$name" >"$log" 2>&1
rc=$?
end=$(date +%s.%N)
secs=$(printf "%.1f" "$(echo "$end - $start" | bc)")

summary=$(grep -E "^[[:space:]]+[0-9]+ states, [0-9]+ rules fired" "$log" | tail -1)
if [ "$rc" -eq 124 ]; then
  echo "MODEL $name: FAIL, time-out after $limit s"
  exit 1
fi
if [ -z "$summary" ]; then
  echo "MODEL $name: FAIL, no state summary in $log (exit code $rc)"
  exit 1
fi
states=$(echo "$summary" | awk '{print $1}')
rules=$(echo "$summary" | awk '{print $3}')
err=$(grep -A2 "error trace for the error" "$log" | sed -n 3p | sed -E 's/^[[:space:]]+//')

if [ "$expect" = "pass" ]; then
  if [ "$rc" -eq 0 ] && grep -q "No error found" "$log"; then
    echo "MODEL $name: states $states, rules $rules, ${secs} s, no error found"
    exit 0
  fi
  echo "MODEL $name: FAIL, states $states, ${secs} s: $err (trace in $log)"
  exit 1
fi

if [ "$rc" -ne 0 ] && echo "$err" | grep -qF "$expect"; then
  echo "MODEL $name: states $states, ${secs} s, fails as expected: $err"
  exit 0
fi
if [ "$rc" -eq 0 ]; then
  echo "MODEL $name: FAIL, expected the error \"$expect\" but no error was found"
else
  echo "MODEL $name: FAIL, expected the error \"$expect\" but got: $err"
fi
exit 1
