#!/usr/bin/env bash
# Scan tests of the final lane: the flush of its eight chains in a
# gate-level simulation, on the netlist and on a copy with one link broken,
# and the clock gates' test pins on the database, with one gate broken.
# SCAN_LANE_NETLIST and SCAN_LANE_ODB name another final netlist and
# database [build/lane/6_final.v, build/lane/6_final.odb].
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
out=${OUT_DIR:-build/lane/scan}
seed=${SCAN_SEED:-1}
netlist=${SCAN_LANE_NETLIST:-build/lane/6_final.v}
odb=${SCAN_LANE_ODB:-build/lane/6_final.odb}
threads=4

passed=0
failed=0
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
  [ "$failed" -eq 0 ]
  exit $?
}

mkdir -p "$out" || exit 1

# 1. The final lane.
if [ "${SCAN_NO_BUILD:-0}" != "1" ]; then
  if make --no-print-directory lane-final >"$out/build.log" 2>&1; then
    pass "build of the final lane (make lane-final)"
  else
    fail "build of the final lane (make lane-final; log $out/build.log)"
    finish
  fi
fi
for f in "$netlist" "$odb" build/kit/kit.stamp; do
  if [ ! -f "$f" ]; then
    fail "missing input $f"
    finish
  fi
done

# 2. Cell models from the Liberty.
if tools/hooks/cell_models.sh "$out/cells.v" build/kit/lib/*_LVT_TT_*.lib build/kit/lib/*_SLVT_TT_*.lib >"$out/models.log" 2>&1; then
  pass "cell models from the Liberty ($out/cells.v)"
else
  fail "cell models from the Liberty (log $out/models.log)"
  finish
fi
models=("$out/cells.v" tb/models/asap7_cells.sv tb/models/fakeregfile_128x64.sv
        tests/scan/mdaq_lane_scan_cells.sv tests/scan/mdaq_lane_scan_tap.sv)

# Scan flops in a netlist: instances of the SDFH cells.
count_flops() {
  grep -cE '^\s*SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' "$1"
}

# flush NAME NETLIST EXPECT: EXPECT is pass or fail.
flush() {
  local name=$1 file=$2 expect=$3 log=$out/flush_$1.log rc flops
  flops=$(count_flops "$file")
  tools/hooks/sim.sh --threads $threads --timescale 1ns/1ps +incdir+tests/common ${GL_DEFINES:-} \
    "${models[@]}" "$file" tests/scan/mdaq_lane_scan_tb.sv --top mdaq_lane_scan_tb \
    "+flops=$flops" "+seed=$seed" >"$log" 2>&1
  rc=$?
  local ran=fail
  if [ "$rc" -eq 0 ] && grep -q '^SCAN FLUSH PASS$' "$log" && ! grep -q 'SCAN FLUSH FAIL' "$log"; then
    ran=pass
  elif grep -q 'SCAN FLUSH FAIL' "$log"; then
    ran=fail
  else
    ran=error
  fi
  if [ "$ran" = "$expect" ]; then
    pass "flush $name: $ran as expected ($flops scan flops, log $log)"
  else
    fail "flush $name: $ran, expected $expect (exit $rc, log $log)"
    grep -m 8 -e '^ERROR' -e 'rror' "$log" | sed 's/^/    /'
  fi
  grep -e '^chain ' -e '^scan flush:' "$log" | sed 's/^/    /'
}

# 3. The final netlist.
flush final "$netlist" pass

# 4. A copy with one link broken: the SI pin of the 1000th scan flop of the
#    netlist is tied low.
broken=$out/6_final_broken_link.v
awk '
  /^[ \t]*SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ / { n++; inside = (n == 1000) }
  inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); print "// broken link" > "/dev/stderr"; inside = 0 }
  { print }
' "$netlist" >"$broken" 2>"$out/broken_link.txt"
if grep -q 'broken link' "$out/broken_link.txt" && ! cmp -s "$netlist" "$broken"; then
  flush broken_link "$broken" fail
else
  fail "flush broken_link: the copy could not be made"
fi

# 5. and 6. The clock gates' test pins.
gates() {
  local name=$1 expect=$2 break=$3 log=$out/gates_$1.log rc
  env SCAN_ODB="$odb" SCAN_GATES_REPORT="$out/gates_$name.txt" SCAN_BREAK_GATE="$break" \
    MDAQ_THREADS=$threads tools/hooks/pnr.sh tests/scan/check_gates.tcl >"$log" 2>&1
  rc=$?
  local ran=error
  if [ "$rc" -eq 0 ] && grep -q 'mdaq_lane_scan: SE on scan_mode' "$log"; then
    ran=pass
  elif grep -q 'do not take scan_mode on SE' "$log"; then
    ran=fail
  fi
  if [ "$ran" = "$expect" ]; then
    pass "clock-gate test pins $name: $ran as expected (log $log)"
  else
    fail "clock-gate test pins $name: $ran, expected $expect (exit $rc, log $log)"
  fi
  grep 'mdaq_lane_scan: SE on scan_mode' "$log" | sed 's/^/    /'
}
gates final pass 0
gates broken_gate fail 1

finish
