#!/usr/bin/env python3
"""Flat timing across the hierarchy, for the slow and fast corners in each mode.

    python3 scripts/flat_timing.py
        --top-netlist build/signoff/mdaq_top/layout/final.v --top mdaq_top
        --block-netlist build/signoff/mdaq_lane/layout/final.v --block mdaq_lane
        --top-spef 'build/signoff/mdaq_top/parasitics/{corner}.spef'
        --block-spef 'build/signoff/mdaq_lane/parasitics/{corner}.spef'
        --lib 'build/kit/lib/*_{corner}_*.lib' --lib build/kit/lib/fakeregfile_128x64.lib
        --mode func=constraints/mdaq_top/func.sdc --mode shift=constraints/mdaq_top/shift.sdc
        [--corner SS --corner FF] [--top-report build/signoff/mdaq_top/report.json]
        [--top-timing build/signoff/mdaq_top/timing]
        [--max-unannotated 0] [--tool sta] [--jobs 1] [--logs DIR]

For each corner and mode it runs scripts/flat_timing.tcl in its own sta
session (every end's setup and hold slack goes to LOGS/CORNER_MODE.ends.tsv): the top's final netlist linked with the partition's final netlist
(so the partition's paths are timed through its cells, not through its
timing view), the top's SPEF, the partition's SPEF once for each instance
(read_spef -path), the mode's SDC, clocks propagated. It prints worst and
total negative setup and hold slack in ns for each, next to the top's own
figures from sign-off's report.json (setup_slack_MODE_CORNER_ns and
hold_slack_MODE_CORNER_ns) when that report is given and holds them.
The Liberty files with clock gates are read as copies without the gates'
falling-edge condition (measure_common.icg_unconditioned), so that the
registers behind a clock gate are timed in the shift mode too. With
--top-timing, every end that the top's sign-off times (its sta.tsv of the
same mode and corner) must be timed in the flat session as well, or the
measurement fails.

Exit 0 when every worst slack is at least 0, 1 when one is negative, 2 when
a session could not run (a missing file, a SPEF that does not fit, more
unannotated drivers than --max-unannotated, a tool error, an end that
sign-off times left untimed).
"""

import argparse
import concurrent.futures
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from measure_common import (CannotMeasure, expand_libs, icg_unconditioned, read_text, run, run_tool,  # noqa: E402
                            spef_mismatch, verdict)
import flat_compare  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))


def own_figures(path):
    if not path:
        return {}, "no report given"
    if not os.path.isfile(path):
        return {}, f"{path} does not exist yet"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise CannotMeasure(f"{path}: not JSON ({error})")
    figures = dict(report.get("figures") or {})
    for check in (report.get("checks") or {}).values():
        for name, value in (check.get("figures") or {}).items():
            figures.setdefault(name, value.get("value") if isinstance(value, dict) else value)
    return figures, f"{path} (verdict {report.get('verdict', '?')})"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top", default="mdaq_top")
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block", default="mdaq_lane")
    parser.add_argument("--top-spef", required=True, help="SPEF path; {corner} is replaced")
    parser.add_argument("--block-spef", required=True, help="SPEF path; {corner} is replaced")
    parser.add_argument("--lib", action="append", required=True, help="Liberty glob; {corner} is replaced; repeat")
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC; repeat")
    parser.add_argument("--corner", action="append", help="corner name (default SS and FF)")
    parser.add_argument("--top-report", help="the top's sign-off report.json, for its own slack figures")
    parser.add_argument("--top-timing", help="the top's sign-off timing folder (MODE/CORNER/sta.tsv): every end that "
                        "sign-off times must be timed here too")
    parser.add_argument("--max-unannotated", type=int, default=0, help="most drivers left without parasitics (default 0)")
    parser.add_argument("--paths", type=int, default=5, help="worst end points listed per check (default 5)")
    parser.add_argument("--tool", default="sta", choices=("sta", "openroad"))
    parser.add_argument("--jobs", type=int, default=1, help="sessions run at once, two threads each (default 1)")
    parser.add_argument("--logs", default="build/measure/flat_timing", help="folder for the sessions' logs")
    args = parser.parse_args()
    corners = args.corner or ["SS", "FF"]
    modes = []
    for entry in args.mode:
        name, _, sdc = entry.partition("=")
        if not sdc:
            raise CannotMeasure(f"--mode takes NAME=SDC, not '{entry}'")
        modes.append((name, sdc))
    needed = [args.top_netlist, args.block_netlist] + [sdc for _, sdc in modes]
    needed += [pattern.replace("{corner}", corner) for corner in corners for pattern in (args.top_spef, args.block_spef)]
    for path in needed:
        if not os.path.isfile(path):
            raise CannotMeasure(f"missing file: {path}")
    figures, source = own_figures(args.top_report)

    rows, failures, reports, sessions = [], [], [], []
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs))
    for corner in corners:
        libs = icg_unconditioned(expand_libs(args.lib, corner), os.path.join(args.logs, f"libs_{corner}"))
        for mode, sdc in modes:
            env = {"FLAT_LIBS": " ".join(libs), "FLAT_TOP": args.top, "FLAT_TOP_NETLIST": args.top_netlist,
                   "FLAT_BLOCK": args.block, "FLAT_BLOCK_NETLIST": args.block_netlist,
                   "FLAT_TOP_SPEF": args.top_spef.replace("{corner}", corner),
                   "FLAT_BLOCK_SPEF": args.block_spef.replace("{corner}", corner),
                   "FLAT_SDC": sdc, "FLAT_CORNER": corner, "FLAT_MODE": mode, "FLAT_PATHS": str(args.paths),
                   "FLAT_ENDS": os.path.abspath(os.path.join(args.logs, f"{corner}_{mode}.ends.tsv"))}
            log = os.path.join(args.logs, f"{corner}_{mode}.log")
            os.makedirs(args.logs, exist_ok=True)
            sessions.append((corner, mode, log, pool.submit(run_tool, args.tool, os.path.join(HERE, "flat_timing.tcl"),
                                                            env, log)))
    for corner, mode, log, session in sessions:
        code, output = session.result()
        mismatch = spef_mismatch(output)
        found = re.search(r"^flat_timing: corner \S+ mode \S+ setup_wns (\S+) setup_tns (\S+) setup_violations (\d+) "
                          r"hold_wns (\S+) hold_tns (\S+) hold_violations (\d+) blocks (\d+) unannotated (\d+) partial (\d+) "
                          r"open_outputs (\d+) idle_drivers (\d+)$",
                          output, re.M)
        if code != 0 or mismatch or not found:
            error = re.search(r"^flat_timing: ERROR: (.*)$", output, re.M)
            failures.append(f"{corner} {mode}: " + (mismatch or (error.group(1) if error else f"{args.tool} exit {code}, see {log}")))
            continue
        values = found.groups()
        unannotated, partial, open_outputs, idle = int(values[7]), int(values[8]), int(values[9]), int(values[10])
        references = re.findall(r"^flat_timing: reference (\S+) (\S+)$", output, re.M)
        if unannotated + partial > args.max_unannotated:
            failures.append(f"{corner} {mode}: {unannotated} drivers without parasitics and {partial} partly without "
                            f"(most {args.max_unannotated}); see {log}")
            continue
        # Every end that the top's sign-off times must be timed here: an end
        # left untimed (INF) would pass unseen.
        if args.top_timing:
            table = os.path.join(args.top_timing, mode, corner, "sta.tsv")
            try:
                flat_ends = flat_compare.read_flat(os.path.join(args.logs, f"{corner}_{mode}.ends.tsv"))
                signoff_ends = flat_compare.read_signoff(table)
            except flat_compare.Unreadable as error:
                failures.append(f"{corner} {mode}: {error}")
                continue
            untimed = sorted({end for side, index in (("max", 0), ("min", 1)) for end in signoff_ends[side]
                              if end in flat_ends and flat_ends[end][index] is None})
            if untimed:
                failures.append(f"{corner} {mode}: {len(untimed)} ends that sign-off times ({table}) are untimed "
                                f"here, for example {', '.join(untimed[:3])}")
                continue
        rows.append((corner, mode, float(values[0]), float(values[1]), int(values[2]),
                     float(values[3]), float(values[4]), int(values[5]), int(values[6])))
        ends = re.findall(r"^(\S+ \(.*?\)|\S+ \((?:in|out)put\))\s+\S+\s+\S+\s+(-?\d+\.\d+) \((VIOLATED|MET)\)$", output, re.M)
        reports.append((corner, mode, log, ends[:2 * args.paths], references, open_outputs, idle))

    print(f"flat_timing: {args.top_netlist} ({args.top}) with {args.block_netlist} ({args.block}); slack in ns")
    print(f"  the top's own figures: {source}")
    print(f"  {'corner':6s} {'mode':6s} {'copies':>6s} {'setup WNS':>10s} {'TNS':>10s} {'viol':>6s} {'own setup':>10s} "
          f"{'hold WNS':>10s} {'TNS':>10s} {'viol':>6s} {'own hold':>10s}")

    def own(word, mode, corner):
        value = figures.get(f"{word}_slack_{mode}_{corner}_ns")
        return f"{value:10.4f}" if isinstance(value, (int, float)) else f"{'-':>10s}"

    for corner, mode, setup, setup_tns, setup_count, hold, hold_tns, hold_count, copies in rows:
        print(f"  {corner:6s} {mode:6s} {copies:6d} {setup:10.4f} {setup_tns:10.4f} {setup_count:6d} {own('setup', mode, corner)} "
              f"{hold:10.4f} {hold_tns:10.4f} {hold_count:6d} {own('hold', mode, corner)}")
    for corner, mode, log, ends, references, open_outputs, idle in reports:
        for clock, pin in references:
            print(f"  {corner} {mode}: port budgets of {clock} count from {pin} (the top's own registers)")
        if open_outputs:
            print(f"  {corner} {mode}: {open_outputs} output pins on no net, nothing to annotate (listed in {log})")
        if idle:
            print(f"  {corner} {mode}: {idle} drivers of nets with no load, nothing to annotate (listed in {log})")
        print(f"  {corner} {mode}: worst end points, setup then hold, slack in the SDC's time unit (ps for ASAP7); paths in {log}")
        for end, slack, state in ends:
            print(f"    {float(slack):10.3f} {state:8s} {end}")
    if failures:
        raise CannotMeasure("; ".join(failures))
    worst_setup = min(row[2] for row in rows)
    worst_hold = min(row[5] for row in rows)
    print(f"flat_setup_wns = {worst_setup:.4f} ns, flat_hold_wns = {worst_hold:.4f} ns, limit at least 0 ns")
    return verdict("flat_timing", worst_setup >= 0 and worst_hold >= 0)


if __name__ == "__main__":
    run(main)
