# Functions for the tests of the measurement scripts (tests/scripts/test_*.sh),
# sourced by tests/unit/run_scripts.sh from the repository's root.
#
#   check NAME CODE PATTERN -- COMMAND ...
#
# runs COMMAND and passes when it exits with CODE and, if PATTERN is not
# empty, its output has a line that matches the extended regular expression
# PATTERN. Prints PASS or FAIL with the name; on a failure, the exit code and
# the output's last lines.

ASAP7_NLDM=${ASAP7_NLDM:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM}
SCRIPTS_OUT=${SCRIPTS_OUT:-build/measure/tests}
mkdir -p "$SCRIPTS_OUT"

check() {
  local name=$1 code=$2 pattern=$3
  shift 3
  if [ "$1" != "--" ]; then
    echo "FAIL $name: the test is written wrongly (no -- before the command)"
    failed=$((failed + 1))
    return
  fi
  shift
  local log="$SCRIPTS_OUT/${name//[^A-Za-z0-9_.-]/_}.log"
  "$@" >"$log" 2>&1
  local got=$?
  if [ "$got" -eq "$code" ] && { [ -z "$pattern" ] || grep -Eq -- "$pattern" "$log"; }; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $got (expected $code)${pattern:+, pattern '$pattern'}; log $log"
    tail -n 8 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}
