#!/usr/bin/env python3
"""Reads the router's own findings from the flow's reports, and fails on any
that the pending lists do not name.

    python3 scripts/check_flow.py --name mdaq_lane --pending signoff/pending --pending tb/pending \\
        --drc build/lane/reports/5_route.drc.rpt --drc build/lane/reports/6_final.drc.rpt \\
        [--counts build/top/reports/6_final.counts]

--drc FILE     a report of the detailed router's check: one 'violation type:'
               line a marker; an empty file has none. Each marker is a
               router DRC violation (pending key NAME:router_drc).
--counts FILE  'KEY N' lines of the final stage; router_violations and
               wiring_faults must be 0 (pending keys NAME:router_drc and
               NAME:wiring_faults), and both must be present.

A pending list has one row a line, 'KEY reason', the key NAME:CHECK or
NAME:CHECK:ITEM with * allowed in NAME and ITEM; lines starting with # and
empty lines are skipped. A finding is waived, and printed as pending, when a
row's NAME and CHECK match it. A pending file that does not exist holds no
rows; one that is given but cannot be read cannot be measured.

Exit 0 when nothing is found or all that is found is pending, 1 when a
finding is not pending, 2 when a report is missing or a line cannot be read.
"""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from measure_common import CannotMeasure, read_text, run, verdict  # noqa: E402


def read_pending(paths):
    rows = []
    for path in paths:
        if not os.path.exists(path):
            print(f"  pending list {path}: not present, no rows")
            continue
        for line in read_text(path).splitlines():
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            key = stripped.split()[0]
            parts = key.split(":")
            if len(parts) < 2:
                continue
            rows.append((parts[0], parts[1], parts[2] if len(parts) > 2 else "*", key))
    return rows


def pending(rows, name, check):
    for row_name, row_check, _, key in rows:
        if fnmatch.fnmatchcase(name, row_name) and row_check == check:
            return key
    return None


def drc_markers(path):
    text = read_text(path)
    markers = re.findall(r"^\s*violation type:\s*(.*)$", text, re.M)
    if text.strip() and not markers:
        raise CannotMeasure(f"{path}: not empty, but no 'violation type:' line was read")
    return markers


def counts(path):
    found = {}
    for line in read_text(path).splitlines():
        match = re.match(r"^(\w+)\s+(\d+)\b", line.strip())
        if match:
            found[match.group(1)] = int(match.group(2))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--name", required=True, help="the design's name in the pending lists")
    parser.add_argument("--pending", action="append", default=[])
    parser.add_argument("--drc", action="append", default=[])
    parser.add_argument("--counts", action="append", default=[])
    args = parser.parse_args()
    if not args.drc and not args.counts:
        raise CannotMeasure("no report given")
    rows = read_pending(args.pending)
    findings = []           # (check, text)
    for path in args.drc:
        markers = drc_markers(path)
        kinds = {}
        for kind in markers:
            kinds[kind] = kinds.get(kind, 0) + 1
        print(f"  {path}: {len(markers)} router DRC markers"
              + (" (" + ", ".join(f"{k}: {n}" for k, n in sorted(kinds.items())) + ")" if kinds else ""))
        if markers:
            findings.append(("router_drc", f"{len(markers)} markers in {path}"))
    for path in args.counts:
        found = counts(path)
        for key, check in (("router_violations", "router_drc"), ("wiring_faults", "wiring_faults")):
            if key not in found:
                raise CannotMeasure(f"{path}: no '{key} N' line")
            print(f"  {path}: {key} {found[key]}")
            if found[key]:
                findings.append((check, f"{key} {found[key]} in {path}"))
    failed = False
    for check, text in findings:
        key = pending(rows, args.name, check)
        if key:
            print(f"pending ({key}): {args.name}:{check}: {text}")
        else:
            print(f"FAIL {args.name}:{check}: {text}")
            failed = True
    waived = len(findings) - sum(1 for check, _ in findings if not pending(rows, args.name, check))
    print(f"{args.name}: {len(findings)} findings, {waived} of them pending")
    return verdict(f"flow_reports_{args.name}", not failed)


if __name__ == "__main__":
    run(main)
