#!/usr/bin/env bash
# Runs one Tcl script of the layout flow in the router, from the repository
# root, and exits with its status.
#
#   tools/hooks/pnr.sh SCRIPT.tcl
set -u
[ $# -eq 1 ] || { echo "usage: tools/hooks/pnr.sh SCRIPT.tcl" >&2; exit 2; }
exec laypnr -exit "$1"
