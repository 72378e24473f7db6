#!/usr/bin/env bash
# Runs the tests of the measurement scripts (scripts/*.py, scripts/*.tcl):
# every tests/scripts/test_*.sh, each a list of 'check' calls
# (tests/scripts/lib.sh) on the inputs of tests/cases. Each script is run on
# a good input, where it must pass, and on bad inputs, where it must fail
# (exit 1) or refuse to measure (exit 2). Prints one line per check and
# 'N passed, N failed'; exits 1 if a check failed.
#
#   tests/unit/run_scripts.sh           from any folder
#   SCRIPTS_OUT=DIR ...                 logs (default build/measure/tests)
#
# The Tcl scripts run in sta with two threads, on the ASAP7 kit's Liberty
# files ($FLOW_HOME/platforms/asap7/lib/NLDM, default /opt/orfs/flow).
set -u
cd "$(dirname "$0")/../.."
passed=0
failed=0
source tests/scripts/lib.sh
shopt -s nullglob
tests=(tests/scripts/test_*.sh)
if [ ${#tests[@]} -eq 0 ]; then
  echo "no tests under tests/scripts"
  echo "0 passed, 1 failed"
  exit 1
fi
for test in "${tests[@]}"; do
  source "$test"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
