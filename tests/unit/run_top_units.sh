#!/usr/bin/env bash
# Unit benches of the top's command and issue path. A run with +fault=N must
# end in TEST FAIL, which shows that its bench's checks can fail. Prints
# 'N passed, N failed'.

set -u

ROOT="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
WORK="${UNIT_BUILD_DIR:-$ROOT/build/top_rtl/units}"
mkdir -p "$WORK"

if ! "$ROOT/tools/hooks/sim.sh" --check; then
  echo "0 passed, 1 failed"
  exit 1
fi

RTL="$ROOT/rtl"
TB="$ROOT/tests/unit"

PKG_FILES="$RTL/mdaq_pkg.sv $TB/mdaq_pkg_tb.sv"
RC_FILES="$RTL/mdaq_pkg.sv $RTL/mdaq_range_check.sv $TB/mdaq_range_check_tb.sv"
CMD_FILES="$RTL/mdaq_pkg.sv $RTL/mdaq_cmd_in.sv $TB/mdaq_cmd_in_tb.sv"
TOP_FILES="$RTL/mdaq_pkg.sv $(ls "$RTL"/mdaq_*.sv | grep -v mdaq_pkg.sv | tr '\n' ' ') $ROOT/tb/models/asap7_cells.sv $ROOT/tb/models/fakeregfile_128x64.sv $TB/mdaq_top_smoke_tb.sv"
ISS_FILES="$RTL/mdaq_pkg.sv $RTL/mdaq_icg.sv $ROOT/tb/models/asap7_cells.sv $RTL/mdaq_issue.sv $RTL/mdaq_req_out.sv $RTL/mdaq_pipe.sv $RTL/mdaq_rcrd.sv $TB/mdaq_issue_path_tb.sv"

passed=0
failed=0

# run NAME EXPECT TOP "FILES" ARGS...
#   EXPECT is pass or fail.
run() {
  local name="$1"
  local expect="$2"
  local top="$3"
  local files="$4"
  shift 4
  local log="$WORK/$name.log"
  local rc
  local verdict
  local start
  start=$(date +%s)
  # shellcheck disable=SC2086
  (cd "$WORK" && timeout 1800 "$ROOT/tools/hooks/sim.sh" $files --top "$top" --threads 1 "$@") >"$log" 2>&1
  rc=$?
  if [ "$rc" -eq 0 ] && grep -q "^TEST PASS $top" "$log" && ! grep -q "TEST FAIL" "$log"; then
    verdict=pass
  elif [ "$rc" -ne 0 ] && grep -q "^TEST FAIL $top: [0-9]* errors" "$log"; then
    verdict=fail
  else
    verdict=broken
  fi
  if [ "$verdict" = "$expect" ]; then
    passed=$((passed + 1))
    echo "PASS $name (bench verdict $verdict, as expected; $(($(date +%s) - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name (bench verdict $verdict, expected $expect, exit $rc; log $log)"
  fi
}

run pkg_lanes pass mdaq_pkg_tb "$PKG_FILES" --seed 1
run pkg_lanes_fault_42 fail mdaq_pkg_tb "$PKG_FILES" --seed 1 +fault=1
run pkg_lanes_fault_last fail mdaq_pkg_tb "$PKG_FILES" --seed 1 +fault=2
run pkg_lanes_fault_run fail mdaq_pkg_tb "$PKG_FILES" --seed 1 +fault=3
run range_check_seed1 pass mdaq_range_check_tb "$RC_FILES" --seed 1
run range_check_seed2 pass mdaq_range_check_tb "$RC_FILES" --seed 2
run range_check_fault_copy2 fail mdaq_range_check_tb "$RC_FILES" --seed 1 +fault=2
run cmd_in_seed1 pass mdaq_cmd_in_tb "$CMD_FILES" --seed 1
run cmd_in_seed2 pass mdaq_cmd_in_tb "$CMD_FILES" --seed 2
run cmd_in_fault_hi fail mdaq_cmd_in_tb "$CMD_FILES" --seed 1 +fault=1
run issue_path_seed1 pass mdaq_issue_path_tb "$ISS_FILES" --seed 1
run issue_path_seed2 pass mdaq_issue_path_tb "$ISS_FILES" --seed 2
run issue_path_fault_delay fail mdaq_issue_path_tb "$ISS_FILES" --seed 1 +fault=1
run top_smoke pass mdaq_top_smoke_tb "$TOP_FILES" --seed 1
run top_smoke_fault_rows fail mdaq_top_smoke_tb "$TOP_FILES" --seed 1 +fault=1

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  exit 1
fi
exit 0
