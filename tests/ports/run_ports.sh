#!/usr/bin/env bash
# Builds the top's bench (mdaq_tb) from a source folder at one value of
# LANES and runs the port runs of the bench, or other runs of it.
#
#   tests/ports/run_ports.sh [--expect-fail] SRC LANES OUT [run ...]
#
# SRC is a folder that holds rtl/ and tb/ (the files that the design file
# names under its source folder, build/r3/src/ for release 3.0's). LANES is 4, 6 or 8. The script copies SRC's
# rtl/ and tb/ to OUT, sets 'localparam int LANES = N;' in
# OUT/rtl/mdaq_pkg.sv (it fails if that line is not there), writes a design
# file OUT/design_top.json that lists the given runs, and builds and runs
# the bench with tests/run_bench.sh (BENCH_DESIGN, BENCH_MAP, BENCH_OUT; at
# most 4 threads). The file list comes from designs/mdaq_top_r3.json, or
# from PORTS_DESIGN=FILE; the folder above rtl/ in its first file is the
# one that SRC stands in for.
#
# A run is a name of the bench's +test= plusarg, with ',seed=N' for a seed
# (random,seed=2). With no run given, the six port runs go:
# ret_skip_latency, status_busy_lanes, proto_two_drops, drain_credits_256,
# null_narrow_sew, ahb_after_fab_reset. Each of them prints one line
# '<run>: PASS: ...' or '<run>: FAIL: ...' with the figure it measured, and
# exits 1 on any error.
#
# Prints one line per run. Exits 1 if a run failed, if the build failed or
# if no run ran; else 0.
#
# --expect-fail inverts the verdict run by run: a run counts as expected
# only if it fails by its own check, that is its log holds its own FAIL line
# ('<run>: FAIL:' for a port run, 'BENCH FAIL' for another run). A run that
# passes, crashes or times out without that line, and a build that fails,
# make the script exit 1. In this mode every run gets
# +verilator+error+limit+1000000, so that a failed assertion of the design
# (which otherwise stops the simulation) does not stop the run before its
# own check; the assertion is still printed and the run still fails.
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)

expect_fail=0
if [ "${1:-}" = "--expect-fail" ]; then
  expect_fail=1
  shift
fi
if [ $# -lt 3 ]; then
  echo "usage: tests/ports/run_ports.sh [--expect-fail] SRC LANES OUT [run ...]" >&2
  exit 2
fi
src=$1
lanes=$2
out=$3
shift 3
runs=("$@")
port_runs=(ret_skip_latency status_busy_lanes proto_two_drops drain_credits_256 null_narrow_sew ahb_after_fab_reset)
if [ ${#runs[@]} -eq 0 ]; then
  runs=("${port_runs[@]}")
fi
design=${PORTS_DESIGN:-designs/mdaq_top_r3.json}

case "$lanes" in
  4|6|8) ;;
  *) echo "FAIL: LANES must be 4, 6 or 8, not '$lanes'" >&2; exit 1 ;;
esac
if [ ! -d "$src/rtl" ] || [ ! -d "$src/tb" ]; then
  echo "FAIL: $src holds no rtl/ and tb/" >&2
  exit 1
fi
if [ ! -f "$design" ]; then
  echo "FAIL: no design file $design" >&2
  exit 1
fi
src=$(cd "$src" && pwd)
mkdir -p "$out" || exit 1
out=$(cd "$out" && pwd)
case "$out/" in
  "$src/"*) echo "FAIL: OUT ($out) lies inside SRC ($src)" >&2; exit 1 ;;
esac

# Copy of the sources, with LANES set.
rm -rf "$out/rtl" "$out/tb" "$out/top"
cp -r "$src/rtl" "$src/tb" "$out/" || exit 1
pkg="$out/rtl/mdaq_pkg.sv"
pat='^\([[:space:]]*localparam[[:space:]]\+int[[:space:]]\+LANES[[:space:]]*=[[:space:]]*\)[0-9]\+;'
if ! grep -q "$pat" "$pkg"; then
  echo "FAIL: no line 'localparam int LANES = N;' in $pkg" >&2
  exit 1
fi
sed -i "s/$pat/\1${lanes};/" "$pkg"
if ! grep -q "localparam[[:space:]]\+int[[:space:]]\+LANES[[:space:]]*=[[:space:]]*${lanes};" "$pkg"; then
  echo "FAIL: LANES not set to ${lanes} in $pkg" >&2
  exit 1
fi

# Design file with the selected runs as its plusargs.
if ! python3 - "$design" "$out/design_top.json" "${runs[@]}" <<'EOF'
import json, sys
d = json.load(open(sys.argv[1]))
plus = []
for r in sys.argv[3:]:
    parts = r.split(",")
    name = parts[0]
    if name.startswith("test="):
        name = name[len("test="):]
    p = "+test=" + name
    for extra in parts[1:]:
        p += " +" + extra
    plus.append(p)
d["bench"]["plusargs"] = plus
json.dump(d, open(sys.argv[2], "w"), indent=2)
EOF
then
  echo "FAIL: cannot write $out/design_top.json" >&2
  exit 1
fi

plusargs=""
if [ $expect_fail -eq 1 ]; then
  plusargs="+verilator+error+limit+1000000"
fi
src_prefix=$(python3 -c 'import json, os, sys; f = json.load(open(sys.argv[1]))["files"][0]; print(os.path.dirname(os.path.dirname(f)) + "/")' "$design") || {
  echo "FAIL: no source folder in $design" >&2
  exit 1
}
BENCH_DESIGN="$out/design_top.json" BENCH_MAP="${src_prefix}=$out/" BENCH_OUT="$out" \
  BENCH_THREADS=4 BENCH_PLUSARGS="$plusargs" tests/run_bench.sh top > "$out/run_bench.txt" 2>&1
bench_rc=$?

if ! grep -q '^BUILD top' "$out/run_bench.txt"; then
  echo "FAIL LANES=${lanes}: build, see $out/run_bench.txt"
  grep -m 20 -E '^FAIL|%Error' "$out/run_bench.txt" | sed 's/^/     /'
  exit 1
fi

good=0
bad=0
for r in "${runs[@]}"; do
  parts=(${r//,/ })
  name=${parts[0]#test=}
  rb_name="test=${r#test=}"
  log="$out/top/$(echo "$rb_name" | tr '=,' '__').log"
  line=$(grep -E "^(PASS|FAIL) ${rb_name} " "$out/run_bench.txt" | head -n 1)
  own=""
  if [ -f "$log" ]; then
    own=$(grep -m 1 -E "^${name}: (PASS|FAIL):" "$log")
  fi
  if [ $expect_fail -eq 0 ]; then
    case "$line" in
      PASS*) verdict=PASS; good=$((good + 1)) ;;
      *) verdict=FAIL; bad=$((bad + 1)) ;;
    esac
  else
    # A port run's own check is its FAIL line; another run's are its
    # BENCH FAIL lines.
    is_port=0
    for p in "${port_runs[@]}"; do
      [ "$p" = "$name" ] && is_port=1
    done
    own_fail=0
    if [ -f "$log" ]; then
      if [ $is_port -eq 1 ]; then
        grep -q -E "^${name}: FAIL:" "$log" && own_fail=1
      else
        grep -q '^BENCH FAIL' "$log" && own_fail=1
      fi
    fi
    case "$line" in
      FAIL*)
        if [ $own_fail -eq 1 ]; then
          verdict="FAILS AS EXPECTED"
          good=$((good + 1))
        else
          verdict="FAIL (not by its own check)"
          bad=$((bad + 1))
        fi
        ;;
      PASS*) verdict="FAIL (passed, a failure was expected)"; bad=$((bad + 1)) ;;
      *) verdict="FAIL (did not run)"; bad=$((bad + 1)) ;;
    esac
  fi
  printf '%s LANES=%s %s\n' "$verdict" "$lanes" "$rb_name"
  if [ -n "$own" ]; then
    echo "     $own"
  elif [ -n "$line" ]; then
    echo "     $line"
  fi
  if [ -f "$log" ]; then
    grep -m 3 -E 'Assertion failed|%Fatal|%Error' "$log" | sed 's/^/     /'
  fi
done

echo "LANES=${lanes}: ${good} as expected, ${bad} not (run_bench.sh exit ${bench_rc}; logs in $out/top)"
if [ $((good + bad)) -eq 0 ] || [ $bad -gt 0 ]; then
  exit 1
fi
if [ $expect_fail -eq 0 ] && [ $bench_rc -ne 0 ]; then
  exit 1
fi
exit 0
