#!/usr/bin/env python3
"""Power by group of each level and run, from scripts/power_run.tcl reports.

    python3 scripts/power_groups.py --lanes 8 --macros lane=6 --macros top=0 \
        --report lane:idle=build/handoff/power/lane_idle.rpt ... \
        [--macro-mw 1.8]

Each report holds OpenSTA's report_power table; its rows Clock (the clock
tree: buffers, inverters and clock gates), Sequential (registers),
Combinational (logic) and Macro are printed apart, in mW, for each level
and run, and for the whole design (the top's own cells plus LANES copies of
the lane). The macro row is what the macro's Liberty gives:
fakeregfile_128x64 has no power data, so it reads 0. The table then adds
the macros at full access as the requirements fix it, MACRO_MW per macro
(1.8 mW): an estimate, marked so on every line where it enters.
Exit 0 when every report is read, 2 when one is missing or a row cannot be
read.
"""

import argparse
import os
import re
import sys

GROUPS = ("Clock", "Sequential", "Combinational", "Macro")
RUNS = ("idle", "partial", "workload")
_NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


def read_table(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ValueError(f"missing or empty report: {path}")
    rows = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] in GROUPS + ("Total",) and len(words) >= 5:
                if not re.fullmatch(_NUMBER, words[4]):
                    raise ValueError(f"{path}: cannot read the row '{line.strip()}'")
                rows[words[0]] = float(words[4]) * 1e3
    missing = [g for g in GROUPS + ("Total",) if g not in rows]
    if missing:
        raise ValueError(f"{path}: no row {', '.join(missing)} in the report_power table")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", action="append", required=True, help="LEVEL:RUN=path")
    parser.add_argument("--macros", action="append", required=True, help="LEVEL=number of macros of the level's own")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--macro-mw", type=float, default=1.8)
    args = parser.parse_args()
    tables = {}
    try:
        for spec in args.report:
            key, _, path = spec.partition("=")
            level, _, run = key.partition(":")
            if not path or run not in RUNS:
                raise ValueError(f"bad --report {spec}")
            tables[(level, run)] = (read_table(path), path)
        macros = {}
        for spec in args.macros:
            level, _, count = spec.partition("=")
            macros[level] = int(count)
    except ValueError as error:
        print(f"power_groups: CANNOT MEASURE: {error}")
        return 2
    levels = sorted({level for level, _ in tables})
    for level in levels:
        for run in RUNS:
            if (level, run) not in tables:
                print(f"power_groups: CANNOT MEASURE: no report for {level} {run}")
                return 2
    print("power_groups: power by group at TT, mW (report_power of scripts/power_run.tcl)")
    print(f"  {'level':8s} {'run':9s} {'clock':>8s} {'register':>9s} {'logic':>8s} {'macro*':>7s} {'cells':>8s}  source")
    design = {run: dict.fromkeys(GROUPS + ("Total",), 0.0) for run in RUNS}
    for level in levels:
        factor = args.lanes if level == "lane" else 1
        for run in RUNS:
            rows, path = tables[(level, run)]
            cells = rows["Total"] - rows["Macro"]
            print(f"  {level:8s} {run:9s} {rows['Clock']:8.3f} {rows['Sequential']:9.3f} {rows['Combinational']:8.3f}"
                  f" {rows['Macro']:7.3f} {cells:8.3f}  {path}")
            for group in GROUPS + ("Total",):
                design[run][group] += factor * rows[group]
    for run in RUNS:
        rows = design[run]
        print(f"  {'design':8s} {run:9s} {rows['Clock']:8.3f} {rows['Sequential']:9.3f} {rows['Combinational']:8.3f}"
              f" {rows['Macro']:7.3f} {rows['Total'] - rows['Macro']:8.3f}  top + {args.lanes} x lane")
    print("  * macro: the Liberty of fakeregfile_128x64 has no power data, so the row reads 0.")
    total_macros = sum(count * (args.lanes if level == "lane" else 1) for level, count in macros.items())
    for level in levels:
        count = macros.get(level, 0)
        if count:
            print(f"  macros of {level} at full access: {count} x {args.macro_mw} mW = {count * args.macro_mw:.2f} mW"
                  " (ESTIMATE: the requirements' 1.8 mW per macro, not measured)")
    cells = design["workload"]["Total"] - design["workload"]["Macro"]
    print(f"  design at full load: standard cells {cells:.2f} mW + {total_macros} macros x {args.macro_mw} mW ="
          f" {cells + total_macros * args.macro_mw:.2f} mW (the macro part is an ESTIMATE)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
