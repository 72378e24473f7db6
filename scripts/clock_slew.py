#!/usr/bin/env python3
"""Clock-network slew of a routed design at each corner and mode.

    python3 scripts/clock_slew.py --netlist final.v --top mdaq_lane
        --spef 'build/signoff/mdaq_lane/parasitics/{corner}.spef'
        --lib 'build/kit/lib/*_{corner}_*.lib' --lib build/kit/lib/fakeregfile_128x64.lib
        --mode func=constraints/mdaq_lane/func.sdc --mode shift=constraints/mdaq_lane/shift.sdc
        [--corner SS --corner TT --corner FF] [--limit 60] [--worst 10] [--tool sta] [--logs DIR]

For each corner and mode it runs scripts/clock_slew.tcl in its own sta
session: the corner's Liberty files (each --lib pattern with {corner}
replaced), the netlist, the corner's SPEF and the mode's SDC, clocks
propagated. The Tcl script reads the slew at every pin of the clock network
(ports, buffers, inverters, clock gates, muxes, register and macro clock
pins) and takes each pin's limit from the SDC's set_max_transition
-clock_path on its clock, else from --limit (in the SDC's time unit: ps for
ASAP7). This script prints one row per corner and mode, then the worst pins
of each, and every pin over its limit.

Exit 0 when no pin is over its limit, 1 when one is, 2 when a session could
not measure (a missing file, no limit, a SPEF that does not fit the netlist,
a tool error).
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from measure_common import CannotMeasure, expand_libs, icg_unconditioned, run, run_tool, spef_mismatch, verdict  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--netlist", required=True, help="final Verilog netlist")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--spef", required=True, help="SPEF path; {corner} is replaced by the corner's name")
    parser.add_argument("--lib", action="append", required=True, help="Liberty glob; {corner} is replaced; repeat")
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC; repeat")
    parser.add_argument("--corner", action="append", help="corner name (default SS, TT, FF)")
    parser.add_argument("--limit", help="slew limit in the SDC's time unit where the SDC sets none")
    parser.add_argument("--worst", type=int, default=10, help="worst pins printed per corner and mode (default 10)")
    parser.add_argument("--tool", default="sta", choices=("sta", "openroad"))
    parser.add_argument("--logs", default="build/measure/clock_slew", help="folder for the sessions' logs")
    args = parser.parse_args()
    corners = args.corner or ["SS", "TT", "FF"]
    modes = []
    for entry in args.mode:
        name, _, sdc = entry.partition("=")
        if not sdc:
            raise CannotMeasure(f"--mode takes NAME=SDC, not '{entry}'")
        modes.append((name, sdc))
    for path in [args.netlist] + [sdc for _, sdc in modes] + [args.spef.replace("{corner}", corner) for corner in corners]:
        if not os.path.isfile(path):
            raise CannotMeasure(f"missing file: {path}")

    rows, details, failures = [], [], []
    for corner in corners:
        # Clock gates pass the rising edge in the shift mode too (see
        # measure_common.icg_unconditioned).
        libs = icg_unconditioned(expand_libs(args.lib, corner), os.path.join(args.logs, f"libs_{corner}"))
        for mode, sdc in modes:
            env = {"SLEW_LIBS": " ".join(libs), "SLEW_VERILOG": args.netlist, "SLEW_TOP": args.top,
                   "SLEW_SPEF": args.spef.replace("{corner}", corner), "SLEW_SDC": sdc,
                   "SLEW_CORNER": corner, "SLEW_MODE": mode, "SLEW_WORST": str(args.worst)}
            if args.limit:
                env["SLEW_LIMIT"] = args.limit
            log = os.path.join(args.logs, f"{corner}_{mode}.log")
            code, output = run_tool(args.tool, os.path.join(HERE, "clock_slew.tcl"), env, log)
            mismatch = spef_mismatch(output)
            summary = re.search(r"^clock_slew: corner \S+ mode \S+ pins (\d+) over (\d+) worst (\S+) limit_sdc (\S+) limit_given (\S+)$",
                                output, re.M)
            if code != 0 or mismatch or not summary:
                error = re.search(r"^clock_slew: ERROR: (.*)$", output, re.M)
                failures.append(f"{corner} {mode}: " + (mismatch or (error.group(1) if error else f"{args.tool} exit {code}, see {log}")))
                continue
            pins, over, worst, limit_sdc, limit_given = summary.groups()
            top = re.findall(r"^clock_slew_pin: (\S+) (\S+) (\S+) (\S+) (.*)$", output, re.M)
            overs = re.findall(r"^clock_slew_over: (\S+) (\S+) (\S+) (\S+) (.*)$", output, re.M)
            if len(overs) != int(over) or not top:
                failures.append(f"{corner} {mode}: the session's output is incomplete, see {log}")
                continue
            rows.append((corner, mode, int(pins), int(over), float(worst), top[0]))
            details.append((corner, mode, limit_sdc, limit_given, top, overs))

    print(f"clock_slew: {args.netlist} (top {args.top}), slews in the SDC's time unit (ps for ASAP7)")
    print(f"  {'corner':6s} {'mode':6s} {'pins':>7s} {'over':>5s} {'worst':>9s} {'limit':>7s}  worst pin")
    for corner, mode, pins, over, worst, (slew, limit, kind, cell, pin) in rows:
        print(f"  {corner:6s} {mode:6s} {pins:7d} {over:5d} {worst:9.3f} {limit:>7s}  {pin} ({kind}, {cell})")
    for corner, mode, limit_sdc, limit_given, top, overs in details:
        print(f"  {corner} {mode}: limits from the SDC: {limit_sdc}; given: {limit_given}; worst {len(top)} pins:")
        for slew, limit, kind, cell, pin in top:
            print(f"    {float(slew):9.3f} (limit {limit}) {pin} ({kind}, {cell})")
        for slew, limit, kind, cell, pin in overs[:50]:
            print(f"    over: {float(slew):9.3f} (limit {limit}) {pin} ({kind}, {cell})")
        if len(overs) > 50:
            print(f"    and {len(overs) - 50} more pins over the limit")
    if failures:
        raise CannotMeasure("; ".join(failures))
    total = sum(over for _, _, _, over, _, _ in rows)
    print(f"clock_pins_over_limit = {total} (of {sum(pins for _, _, pins, _, _, _ in rows)} pin measurements "
          f"over {len(rows)} corner-mode pairs), limit 0")
    return verdict("clock_slew", total == 0)


if __name__ == "__main__":
    run(main)
