# Functions shared by the gate-level runners tests/scan/run_scan_top.sh and
# tests/xprop/run_xprop.sh, sourced from the repository's root.
#
#   gl_pass TEXT, gl_fail TEXT   print a PASS or FAIL line and count it
#   gl_finish                    prints 'N passed, N failed' and exits: 1 on
#                                a failure or when nothing passed
#   gl_inputs OUT LIB_DIR FILE...
#                                every FILE is there and not empty, LIB_DIR
#                                holds the kit's typical Liberty (LVT and
#                                SLVT), the simulator is installed; else
#                                fails and finishes
#   gl_models OUT                writes the cell models OUT/cells.v from that
#                                Liberty (else fails and finishes) and sets
#                                gl_model_files: them, the project's own
#                                cell and macro models, in order

gl_passed=0
gl_failed=0
gl_libs=()
gl_model_files=()

gl_pass() {
  echo "PASS $1"
  gl_passed=$((gl_passed + 1))
}

gl_fail() {
  echo "FAIL $1"
  gl_failed=$((gl_failed + 1))
}

gl_finish() {
  echo "$gl_passed passed, $gl_failed failed"
  [ "$gl_failed" -eq 0 ] && [ "$gl_passed" -gt 0 ]
  exit $?
}

gl_inputs() {
  local out=$1 lib_dir=$2 missing="" f lib
  shift 2
  for f in "$@" tb/models/asap7_cells.sv tb/models/fakeregfile_128x64.sv \
           tests/scan/mdaq_lane_scan_cells.sv tests/scan/mdaq_lane_scan_tap.sv; do
    [ -s "$f" ] || missing="$missing $f"
  done
  gl_libs=()
  for lib in "$lib_dir"/*_LVT_TT_*.lib "$lib_dir"/*_SLVT_TT_*.lib; do
    [ -f "$lib" ] && gl_libs+=("$lib")
  done
  [ ${#gl_libs[@]} -gt 0 ] || missing="$missing $lib_dir/*_TT_*.lib"
  if [ -n "$missing" ]; then
    gl_fail "missing or empty input:$missing"
    gl_finish
  fi
  if ! tools/hooks/sim.sh --check >"$out/sim_check.log" 2>&1; then
    gl_fail "the simulator: $(cat "$out/sim_check.log")"
    gl_finish
  fi
}

gl_models() {
  local out=$1
  if tools/hooks/cell_models.sh "$out/cells.v" "${gl_libs[@]}" >"$out/models.log" 2>&1; then
    gl_pass "cell models from the typical Liberty ($out/cells.v)"
  else
    gl_fail "cell models from the typical Liberty (log $out/models.log)"
    gl_finish
  fi
  gl_model_files=("$out/cells.v" tb/models/asap7_cells.sv tb/models/fakeregfile_128x64.sv
                  tests/scan/mdaq_lane_scan_cells.sv tests/scan/mdaq_lane_scan_tap.sv)
}
