#!/usr/bin/env bash
# Unknowns (X or Z) on the control outputs after each reset, in a short
# four-state gate-level simulation of one level's final netlist; called by
# make lane-xprop and make top-xprop (mk/verif.mk).
#
#   tests/xprop/run_xprop.sh lane|top
#
# lane  the lane's final netlist alone, bench
#       tests/xprop/mdaq_lane_xprop_tb.sv: rst_core_n for 32 cycles.
# top   the top's final netlist with its eight lanes as the lane's final
#       netlist, bench tests/xprop/mdaq_top_xprop_tb.sv, one run for each of
#       the core, fabric and both resets.
# Each run starts four-state (every flop, latch and macro word X); the
# benches say what they check and when. Then the seen-to-fail runs, which
# must fail:
#   lane  a copy of the netlist in which the flop that drives exs_ready has
#         its D input tied to X (tests/xprop/break_flop.py);
#   top   a copy in which the flop that drives cmd_ready has its D input
#         tied to X, run with the core reset; and the fabric reset on the
#         unchanged netlist with +fab_settle=1, which checks hreadyout and
#         hresp one clk_fab cycle earlier than the reset pipeline sets them.
#
# Environment (defaults in brackets):
#   XPROP_LANE_NETLIST  the lane's final netlist [build/lane/6_final.v]
#   XPROP_TOP_NETLIST   the top's final netlist [build/top/6_final.v]
#   XPROP_KIT_LIB       Liberty folder of the kit [build/kit/lib]
#   OUT_DIR             logs and the broken copies [build/LEVEL/xprop]
#   XPROP_THREADS       simulator threads [3]
# Prints one line per check and 'N passed, N failed'; exits 1 on a failure
# and when an input is missing or a run cannot be made.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
level=${1:-}
case "$level" in lane|top) ;; *) echo "usage: tests/xprop/run_xprop.sh lane|top" >&2; exit 2 ;; esac
lane_netlist=${XPROP_LANE_NETLIST:-build/lane/6_final.v}
top_netlist=${XPROP_TOP_NETLIST:-build/top/6_final.v}
kit_lib=${XPROP_KIT_LIB:-build/kit/lib}
out=${OUT_DIR:-build/$level/xprop}
threads=${XPROP_THREADS:-3}

. tests/xprop/gl_lib.sh || exit 1
mkdir -p "$out" || { echo "cannot create $out"; exit 1; }

# 1. Inputs.
if [ "$level" = lane ]; then
  netlist=$lane_netlist
  tb=mdaq_lane_xprop_tb
  inputs=("$lane_netlist")
else
  netlist=$top_netlist
  tb=mdaq_top_xprop_tb
  inputs=("$top_netlist" "$lane_netlist")
fi
gl_inputs "$out" "$kit_lib" "${inputs[@]}" "tests/xprop/$tb.sv"
gl_pass "inputs: ${inputs[*]}, Liberty $kit_lib"

# 2. Cell models from the Liberty.
gl_models "$out"

# run NAME EXPECT LANE_FILE TOP_FILE PLUSARGS...: EXPECT is pass or fail.
# TOP_FILE is - at the lane level.
run() {
  local name=$1 expect=$2 lane_file=$3 top_file=$4 log=$out/$1.log rc start secs
  shift 4
  local files=("$lane_file")
  [ "$top_file" = - ] || files+=("$top_file")
  start=$(date +%s)
  tools/hooks/sim.sh --threads "$threads" --timescale 1ns/1ps +incdir+tests/common ${GL_DEFINES:-} \
    "${gl_model_files[@]}" "${files[@]}" "tests/xprop/$tb.sv" --top "$tb" "$@" >"$log" 2>&1
  rc=$?
  secs=$(( $(date +%s) - start ))
  local ran=error
  if [ "$rc" -eq 0 ] && grep -q '^XPROP PASS$' "$log" && ! grep -q -e 'XPROP FAIL' -e '^FAIL ' "$log"; then
    ran=pass
  elif [ "$rc" -ne 0 ] && grep -q 'XPROP FAIL' "$log" && grep -q '^FAIL ' "$log"; then
    ran=fail
  fi
  if [ "$ran" = "$expect" ]; then
    gl_pass "$name: $ran as expected (${secs} s, log $log)"
  else
    gl_fail "$name: $ran, expected $expect (exit $rc, ${secs} s, log $log)"
    grep -m 8 -i -e 'error' "$log" | sed 's/^/    /'
  fi
  grep -e '^PASS ' -e '^FAIL ' -e '^ERROR' -e '^xprop ' "$log" | head -n 12 | sed 's/^/    /'
}

# break PORT COPY: the copy with PORT's flop's D tied to X.
break_copy() {
  if python3 tests/xprop/break_flop.py "$netlist" "$1" "$2" >"$2.txt" 2>&1 && ! cmp -s "$netlist" "$2"; then
    sed 's/^/    /' "$2.txt"
    return 0
  fi
  gl_fail "the copy with the flop of $1 tied to X could not be made: $(tail -n 1 "$2.txt")"
  return 1
}

if [ "$level" = lane ]; then
  # 3. The final netlist.
  run final pass "$lane_netlist" -
  # 4. Seen to fail: exs_ready's flop with D tied to X.
  broken=$out/6_final_exs_ready_x.v
  if break_copy exs_ready "$broken"; then
    run broken_exs_ready fail "$broken" -
  fi
else
  # 3. The final netlist, each reset.
  for mode in core fab both; do
    run "final_$mode" pass "$lane_netlist" "$top_netlist" "+reset=$mode"
  done
  # 4. Seen to fail: cmd_ready's flop with D tied to X, core reset.
  broken=$out/6_final_cmd_ready_x.v
  if break_copy cmd_ready "$broken"; then
    run broken_cmd_ready_core fail "$lane_netlist" "$broken" +reset=core
  fi
  # 5. Seen to fail: the fabric reset checked one clk_fab cycle too early.
  run early_fab_check fail "$lane_netlist" "$top_netlist" +reset=fab +fab_settle=1
fi

gl_finish
