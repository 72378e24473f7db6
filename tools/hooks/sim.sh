#!/usr/bin/env bash
# The simulator's command line behind the project's own options, for the
# unit benches, the scan flushes and the activity runs.
#
#   tools/hooks/sim.sh --check                 exits 1 when the simulator is missing
#   tools/hooks/sim.sh [options] FILES... [+plusargs]
#
# Options: --threads N (compile and run), --timescale T, --top MODULE,
# --seed N, --random-start SEED (two-state values from SEED in the modules
# named by --random-module), --random-module MODULE (repeatable).
# Everything else (files, +plusargs) is passed through. Exits with the
# simulator's status: 1 on $error, a failed assertion or a $fatal.
set -u
sim=poppy
if [ "${1:-}" = "--check" ]; then
  if command -v "$sim" >/dev/null 2>&1; then
    exit 0
  fi
  echo "simulator not found ($sim, tools/README.rst)"
  exit 1
fi
args=(sim)
while [ $# -gt 0 ]; do
  case "$1" in
    --threads) args+=(--threads "$2" --build-threads "$2"); shift 2 ;;
    --timescale) args+=(--timescale "$2"); shift 2 ;;
    --top) args+=(--top "$2"); shift 2 ;;
    --seed) args+=(--seed "$2"); shift 2 ;;
    --random-start) args+=("--two-state=random:$2"); shift 2 ;;
    --random-module) args+=(--two-state-module "$2"); shift 2 ;;
    *) args+=("$1"); shift ;;
  esac
done
exec "$sim" "${args[@]}"
