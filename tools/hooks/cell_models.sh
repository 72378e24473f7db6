#!/usr/bin/env bash
# Verilog models of the kit's cells, written from Liberty files by synthesis.
#
#   tools/hooks/cell_models.sh OUT.v LIB...
#
# Exits non-zero when a Liberty file is missing or the models are not written.
set -u
if [ $# -lt 2 ]; then
  echo "usage: tools/hooks/cell_models.sh OUT.v LIB..." >&2
  exit 2
fi
out=$1
shift
libs=()
for lib in "$@"; do
  [ -f "$lib" ] || { echo "missing Liberty file $lib" >&2; exit 1; }
  libs+=(--lib "$lib")
done
gatesyn models "${libs[@]}" -o "$out" || exit 1
[ -s "$out" ]
