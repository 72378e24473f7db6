#!/usr/bin/env bash
# ============================================================================
# figure_failed.sh: checks that a decision run failed on its figure
# ============================================================================
set -u
log=${1:-}
name=${2:-figure_failed}
if [ -z "$log" ] || [ ! -s "$log" ]; then
  echo "$name: FAIL: no output of tests/decision/run_decision.sh (${log:-none})"
  exit 1
fi
limit=4
fig=$(sed -n 's/^FAIL command to release decision: \([0-9][0-9]*\) cycles, over the limit of \([0-9][0-9]*\)$/\1 \2/p' "$log" | tail -n 1)
if [ -z "$fig" ]; then
  echo "$name: FAIL: the run did not fail on the figure"
  exit 1
fi
set -- $fig
if [ "$2" -ne "$limit" ] || [ "$1" -le "$limit" ]; then
  echo "$name: FAIL: the figure line reads $1 cycles against a limit of $2"
  exit 1
fi
other=$(grep '^FAIL ' "$log" | grep -v -E '^FAIL (run [^:]*: )?command to release decision: [0-9]+ cycles, over the limit of [0-9]+')
if [ -n "$other" ]; then
  echo "$name: FAIL: the run also failed on something other than the figure:"
  echo "$other"
  exit 1
fi
echo "$name: PASS: the check fails on the figure, $1 cycles over the limit of $limit"
