#!/usr/bin/env bash
# Both system benches with the store release check of ECO 1
# (eco/eco1/bench.patch, mdaq_tb_sdq_rel; runs/eco1_store_release.rst).
#
#   tests/eco1/run_eco1_bench.sh pass  SRC OUT
#   tests/eco1/run_eco1_bench.sh fails SRC OUT
#
# SRC holds rtl/ and tb/ as make eco1-src (both patches) or make
# eco1-src-check (the released RTL with bench.patch) writes them; the file
# lists are those of designs/mdaq_lane_eco1.json and mdaq_top_eco1.json,
# with build/eco1/src/ replaced by SRC/. The lane's bench holds the check
# itself. The top's bench is built with tests/eco1/mdaq_top_sdq_rel.sv,
# which binds the check to every lane partition: sign-off's design check
# refuses that bind, so the design file does not name it.
#
# pass:  every run of both benches must pass (tests/run_bench.sh).
# fails: each level's bench must fail, and every failed run must fail on
#        the check's own message alone: a line "SDQ release check: lane L,
#        clk_core edge N (T ns): rel_rows_sdq has ..." (or rel_desc_sdq),
#        followed only by the simulator's stop at that line. A run that
#        fails on any other line, without the message, or by a time-out,
#        a build that fails, or a level whose runs all pass, fails it.
#        Runs without stores (idle, partial, vload256) cannot fail on the
#        check and are listed as passed.
# Prints one verdict line per level and the first error lines of each
# failed run; exits 1 where the mode's condition is not met. Builds and
# logs in OUT/LEVEL.
set -u
cd "$(dirname "$0")/../.."

if [ $# -ne 3 ] || { [ "$1" != pass ] && [ "$1" != fails ]; }; then
  echo "usage: tests/eco1/run_eco1_bench.sh pass|fails SRC OUT" >&2
  exit 2
fi
mode=$1
src=${2%/}
out=${3%/}
for d in "$src/rtl" "$src/tb"; do
  if [ ! -d "$d" ]; then
    echo "FAIL: $d is missing (make eco1-src or eco1-src-check first)"
    exit 1
  fi
done
mkdir -p "$out"

check_re='SDQ release check: lane [0-7], clk_core edge [0-9]+ \([0-9.]+ ns\): rel_(rows|desc)_sdq has '
stop_re='^%Error: [^ ]*mdaq_tb_sdq_rel\.sv:[0-9]+: Verilog \$stop$'
err_re='BENCH FAIL|%Error|Assertion failed|%Fatal|BENCH PASS'
bad=0

for level in lane top; do
  extra=""
  if [ "$level" = top ]; then
    extra="build/eco1/src/tb/mdaq_tb_sdq_rel.sv tests/eco1/mdaq_top_sdq_rel.sv"
  fi
  BENCH_DESIGN="designs/mdaq_{level}_eco1.json" BENCH_MAP="build/eco1/src/=$src/" \
    BENCH_EXTRA_FILES="$extra" BENCH_OUT="$out" \
    bash tests/run_bench.sh "$level" > "$out/$level.txt" 2>&1
  rc=$?
  cat "$out/$level.txt"

  if [ "$mode" = pass ]; then
    if [ $rc -eq 0 ]; then
      echo "ECO1 PASS $level: every run passed on $src"
    else
      echo "ECO1 FAIL $level: the bench failed on $src (exit $rc)"
      bad=1
    fi
    continue
  fi

  # fails: the build, then each run's verdict and log.
  if ! grep -q "^BUILD $level: " "$out/$level.txt"; then
    echo "ECO1 FAIL $level: the bench did not build"
    bad=1
    continue
  fi
  n_fail=0
  n_pass=0
  level_bad=0
  failed_names=""
  while read -r verdict name rest; do
    case "$verdict" in
      PASS)
        n_pass=$((n_pass + 1))
        ;;
      FAIL)
        n_fail=$((n_fail + 1))
        failed_names="$failed_names $name"
        log=$(echo "$rest" | grep -o 'see [^ ]*\.log' | cut -d' ' -f2)
        if [ -z "$log" ] || [ ! -f "$log" ]; then
          echo "ECO1 FAIL $level: run $name failed with no log ($rest)"
          level_bad=1
          continue
        fi
        # Every error line must be the check's message or the stop after it.
        n_msg=$(grep -E "$err_re" "$log" | grep -c -E "$check_re")
        n_other=$(grep -E "$err_re" "$log" | grep -v -E "$check_re" | grep -c -v -E "$stop_re")
        if [ "$n_msg" -eq 0 ] || [ "$n_other" -ne 0 ]; then
          echo "ECO1 FAIL $level: run $name failed on other lines ($n_msg check lines, $n_other others):"
          grep -E "$err_re" "$log" | grep -v -E "$check_re" | grep -v -E "$stop_re" | head -n 5 | sed 's/^/     /'
          level_bad=1
        fi
        ;;
      *)
        ;;
    esac
  done < <(grep -E '^(PASS|FAIL) ' "$out/$level.txt")
  if grep -q -E "^FAIL $level: " "$out/$level.txt"; then
    echo "ECO1 FAIL $level: $(grep -m 1 -E "^FAIL $level: " "$out/$level.txt")"
    level_bad=1
  fi
  if [ $n_fail -eq 0 ]; then
    echo "ECO1 FAIL $level: no run failed ($n_pass passed); the check did not catch the release RTL"
    level_bad=1
  fi
  if [ $level_bad -eq 0 ]; then
    echo "ECO1 PASS $level: $n_fail runs failed on the store release check alone (${failed_names# }), $n_pass passed"
  else
    bad=1
  fi
done

if [ $bad -ne 0 ]; then
  echo "ECO1 $mode: FAIL"
  exit 1
fi
echo "ECO1 $mode: PASS"
