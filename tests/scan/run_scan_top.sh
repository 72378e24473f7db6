#!/usr/bin/env bash
# Scan flush of the top's five chains (four on clk_core, one on clk_fab;
# doc/interface.rst, section 11) in a gate-level simulation of the top's
# final netlist, with the eight lanes as the lane's final netlist: on the
# netlist, which must pass; on a copy with one link broken and on a copy
# with one core flop on clk_fab, which must fail. The bench is
# tests/scan/mdaq_top_scan_tb.sv. Called by make top-scan-flush (mk/verif.mk).
#
# Environment (defaults in brackets):
#   SCAN_TOP_NETLIST   the top's final netlist [build/top/6_final.v]
#   SCAN_LANE_NETLIST  the lane's final netlist [build/lane/6_final.v]
#   SCAN_KIT_LIB       Liberty folder of the kit [build/kit/lib]
#   OUT_DIR            logs and the broken copy [build/top/scan_flush]
#   SCAN_SEED          the pattern's seed [1]
#   SCAN_THREADS       simulator threads [3]
#   SCAN_BREAK_AT      the scan flop (1-based, in netlist order) whose SI the
#                      broken copy ties low and whose CLK the other copy
#                      moves [1000]
# Prints one line per check and 'N passed, N failed'; exits 1 on a failure
# and when an input is missing or a step cannot run.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
top_netlist=${SCAN_TOP_NETLIST:-build/top/6_final.v}
lane_netlist=${SCAN_LANE_NETLIST:-build/lane/6_final.v}
kit_lib=${SCAN_KIT_LIB:-build/kit/lib}
out=${OUT_DIR:-build/top/scan_flush}
seed=${SCAN_SEED:-1}
threads=${SCAN_THREADS:-3}
break_at=${SCAN_BREAK_AT:-1000}

. tests/xprop/gl_lib.sh || exit 1
mkdir -p "$out" || { echo "cannot create $out"; exit 1; }

# 1. Inputs.
gl_inputs "$out" "$kit_lib" "$top_netlist" "$lane_netlist" tests/scan/mdaq_top_scan_tb.sv
gl_pass "inputs: top $top_netlist, lanes $lane_netlist, Liberty $kit_lib"

# 2. Cell models from the Liberty.
gl_models "$out"

# Scan flops of the top's own module: instances of the SDFH cells in the
# top's netlist (the lanes are instances of mdaq_lane there).
count_flops() {
  grep -cE '^\s*SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' "$1"
}

# flush NAME NETLIST EXPECT [TEXT]: EXPECT is pass or fail; an expected
# failure counts only when the log holds TEXT (the step that must fail).
flush() {
  local name=$1 file=$2 expect=$3 text=${4:-} log=$out/flush_$1.log rc flops start secs
  flops=$(count_flops "$file")
  if [ "${flops:-0}" -le 0 ]; then
    gl_fail "flush $name: no scan flops in $file"
    return
  fi
  start=$(date +%s)
  tools/hooks/sim.sh --threads "$threads" --timescale 1ns/1ps +incdir+tests/common \
    "${gl_model_files[@]}" "$lane_netlist" "$file" tests/scan/mdaq_top_scan_tb.sv --top mdaq_top_scan_tb \
    "+flops=$flops" "+seed=$seed" >"$log" 2>&1
  rc=$?
  secs=$(( $(date +%s) - start ))
  local ran=error
  if [ "$rc" -eq 0 ] && grep -q '^SCAN FLUSH PASS$' "$log" && ! grep -q 'SCAN FLUSH FAIL' "$log"; then
    ran=pass
  elif grep -q 'SCAN FLUSH FAIL' "$log"; then
    ran=fail
    if [ -n "$text" ] && ! grep -q -e "$text" "$log"; then
      ran="fail, but not with '$text'"
    fi
  fi
  if [ "$ran" = "$expect" ]; then
    gl_pass "flush $name: $ran as expected ($flops scan flops, ${secs} s, log $log)"
  else
    gl_fail "flush $name: $ran, expected $expect (exit $rc, ${secs} s, log $log)"
    grep -m 8 -e '^ERROR' -e 'rror' "$log" | sed 's/^/    /'
  fi
  grep -e '^chain ' -e '^clocks:' -e '^scan flush:' -e '^ERROR' "$log" | head -n 30 | sed 's/^/    /'
}

# 3. The final netlist.
flush final "$top_netlist" pass

# 4. A copy with one link broken: the SI pin of one scan flop of the top's
#    netlist is tied low.
broken=$out/6_final_broken_link.v
awk -v at="$break_at" '
  /^[ \t]*SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ / { n++; inside = (n == at); if (inside) name = $2 }
  inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); print "broken link: SI of " name " (scan flop " at ") tied low" > "/dev/stderr"; inside = 0 }
  { print }
' "$top_netlist" >"$broken" 2>"$out/broken_link.txt"
if grep -q 'broken link' "$out/broken_link.txt" && ! cmp -s "$top_netlist" "$broken"; then
  sed 's/^/    /' "$out/broken_link.txt"
  flush broken_link "$broken" fail
else
  gl_fail "flush broken_link: the copy could not be made"
fi

# 5. A copy with one flop on the wrong clock: the same scan flop's CLK is
#    moved to the clock net of the fabric's hreadyout register (clk_fab;
#    u_ahb.ahb_hreadyout up to release 2.1, u_ahb.hreadyout_q from 3.0).
#    Shifted with both clocks in phase, steps 1 to 3 still pass; step 4,
#    with clk_fab stopped, must fail.
wrong=$out/6_final_wrong_clock.v
fab_clk=$(awk '
  /^[ \t]*SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ / { inside = ($2 ~ /^\\u_ahb\.(ahb_hreadyout|hreadyout_q)/) }
  inside && /\.CLK\(/ { match($0, /\.CLK\([^)]*\)/); print substr($0, RSTART + 5, RLENGTH - 6); exit }
' "$top_netlist")
if [ -n "$fab_clk" ]; then
  awk -v at="$break_at" -v clk="$fab_clk" '
    /^[ \t]*SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ / { n++; inside = (n == at); if (inside) name = $2 }
    inside && /\.CLK\(/ { sub(/\.CLK\([^)]*\)/, ".CLK(" clk ")"); print "wrong clock: CLK of " name " (scan flop " at ") moved to " clk > "/dev/stderr"; inside = 0 }
    { print }
  ' "$top_netlist" >"$wrong" 2>"$out/wrong_clock.txt"
fi
if [ -n "$fab_clk" ] && grep -q 'wrong clock' "$out/wrong_clock.txt" && ! cmp -s "$top_netlist" "$wrong"; then
  sed 's/^/    /' "$out/wrong_clock.txt"
  flush wrong_clock "$wrong" fail 'with only its clock running'
else
  gl_fail "flush wrong_clock: the copy could not be made (clk_fab net '${fab_clk}')"
fi

gl_finish
