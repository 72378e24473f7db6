#!/usr/bin/env bash
# Runs every unit bench script tests/unit/run_*.sh and adds up their
# closing 'N passed, N failed' lines. A script that fails, or that prints no
# such line, counts as a failure: a check that cannot run does not pass.
set -u
cd "$(dirname "$0")/.."
passed=0
failed=0
shopt -s nullglob
scripts=(tests/unit/run_*.sh)
if [ ${#scripts[@]} -eq 0 ]; then
  echo "no unit bench scripts under tests/unit"
  echo "0 passed, 1 failed"
  exit 1
fi
for script in "${scripts[@]}"; do
  log=$(mktemp)
  bash "$script" >"$log" 2>&1
  code=$?
  line=$(grep -E '^([A-Za-z_]+: )?[0-9]+ passed, [0-9]+ failed' "$log" | tail -n 1)
  if [ -z "$line" ]; then
    echo "FAIL $script: no closing 'N passed, N failed' line (exit $code)"
    tail -n 20 "$log"
    failed=$((failed + 1))
  else
    p=$(echo "$line" | grep -oE '[0-9]+ passed' | grep -oE '[0-9]+')
    f=$(echo "$line" | grep -oE '[0-9]+ failed' | grep -oE '[0-9]+')
    passed=$((passed + p))
    failed=$((failed + f))
    if [ "$code" -ne 0 ] && [ "$f" -eq 0 ]; then
      echo "FAIL $script: exit $code with no failed test counted"
      failed=$((failed + 1))
    fi
    echo "$script: $line"
  fi
  rm -f "$log"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
