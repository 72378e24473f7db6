#!/usr/bin/env bash
# The ports of a module as JSON, read from its RTL by synthesis.
#
#   tools/hooks/ports.sh TOP OUT.json RTL_FILE...
#
# Synthesis may print a line before the JSON; only the JSON is kept.
set -u
if [ $# -lt 3 ]; then
  echo "usage: tools/hooks/ports.sh TOP OUT.json RTL_FILE..." >&2
  exit 2
fi
top=$1
out=$2
shift 2
gatesyn ports --top "$top" -o "$out.raw" "$@" || exit 1
sed -n '/^[[:space:]]*[{[]/,$p' "$out.raw" >"$out" && rm -f "$out.raw"
[ -s "$out" ]
