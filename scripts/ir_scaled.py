#!/usr/bin/env python3
"""Static IR drop at 1.25 times full-load power, summed over the levels.

    python3 scripts/ir_scaled.py --level mdaq_lane=build/signoff/mdaq_lane/report.json
                                 --level mdaq_top=build/signoff/mdaq_top/report.json
                                 [--scale 1.25] [--supply-v 0.63] [--limit-pct 3]
                                 [--macro-mw 1.8]

Sign-off's ir check gives, for each supply net of a level, the worst static
drop at the level's measured full-load power: the items drop/NET of
checks.ir in report.json, whose text reads "P % (at most L), D mV at ...",
and the figures ir_drop_pct and ir_drop_mv (the worst net). Static drop is
linear in current, so at 1.25 times the power each drop is 1.25 times as
large. The drops of the levels add (the top feeds the partitions' pins), so
for each rail the script adds the scaled drops of all levels and compares
the sum with 3% of 0.63 V = 18.9 mV (requirements, section 3).

When a report has figures but no drop/NET items, its worst drop stands for
every rail, and the output says so. The power behind the drop counts 1.8 mW
per fakeregfile_128x64 at full access: an estimate from the requirements,
marked as such in the output.

Exit 0 when every rail's sum is within the limit, 1 when one is not, 2 when
a report is missing, its ir check did not run, or a figure cannot be read.
"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from measure_common import CannotMeasure, read_text, run, verdict  # noqa: E402

_NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


def figure(report, name):
    value = (report.get("figures") or {}).get(name)
    if value is None:
        value = (((report.get("checks") or {}).get("ir") or {}).get("figures") or {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    return value if isinstance(value, (int, float)) and not isinstance(value, bool) else None


def read_level(path):
    """(drops {rail: mV}, words about the source)."""
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise CannotMeasure(f"{path}: not JSON ({error})")
    check = (report.get("checks") or {}).get("ir")
    if check is None:
        raise CannotMeasure(f"{path}: the ir check did not run (not in checks; not_run: {report.get('not_run', '?')})")
    drops = {}
    for item in check.get("items") or []:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        if item.get("status") == "error":
            raise CannotMeasure(f"{path}: {name} could not be measured: {item.get('text')}")
        match = re.search(rf"({_NUMBER}) mV", item.get("text", ""))
        if not match:
            raise CannotMeasure(f"{path}: cannot read the drop in '{item.get('text')}'")
        drops[name[len("drop/"):]] = float(match.group(1))
    worst_mv = figure(report, "ir_drop_mv")
    words = f"verdict {report.get('verdict', '?')}, ir check {check.get('status', '?')}"
    if drops:
        if worst_mv is not None:
            # The item texts have three digits; the figure is the worst net in full.
            worst = max(drops, key=drops.get)
            if abs(drops[worst] - worst_mv) <= 0.006 * max(worst_mv, 1e-9) + 0.0051:
                drops[worst] = worst_mv
        return drops, words
    if worst_mv is None:
        raise CannotMeasure(f"{path}: the ir check has neither drop/NET items nor the figure ir_drop_mv (status {check.get('status')})")
    return {"*": worst_mv}, words + "; no per-net items, so the worst drop stands for every rail"


def macro_note(path):
    report = json.loads(read_text(path))
    power = (report.get("checks") or {}).get("power") or {}
    value = (power.get("figures") or {}).get("macro_power_mw") or (report.get("figures") or {}).get("macro_power_mw")
    if isinstance(value, dict):
        value = value.get("value")
    return f"{value:.4g} mW of macros in its power" if isinstance(value, (int, float)) else "macro power not in the report"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--level", action="append", required=True, help="NAME=path/to/report.json; repeat for each level")
    parser.add_argument("--scale", type=float, default=1.25, help="power factor (default 1.25)")
    parser.add_argument("--supply-v", type=float, default=0.63, help="supply in volts (default 0.63)")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="largest summed drop in percent of the supply (default 3)")
    parser.add_argument("--macro-mw", type=float, default=1.8, help="the macro power assumed by sign-off, in mW (default 1.8)")
    args = parser.parse_args()

    levels = []
    for entry in args.level:
        name, _, path = entry.partition("=")
        if not path:
            raise CannotMeasure(f"--level takes NAME=PATH, not '{entry}'")
        drops, words = read_level(path)
        levels.append((name, path, drops, words))
    rails = sorted({rail for _, _, drops, _ in levels for rail in drops if rail != "*"})
    if not rails:
        rails = ["*"]
    limit_mv = args.limit_pct / 100.0 * args.supply_v * 1e3
    print(f"ir_scaled: static drop at {args.scale:g} x full-load power (static drop is linear in current)")
    for name, path, drops, words in levels:
        missing = [rail for rail in rails if rail not in drops and "*" not in drops]
        if missing:
            raise CannotMeasure(f"{path}: no drop for {', '.join(missing)}")
        print(f"  {name}: {path} ({words}; {macro_note(path)})")
        for rail in rails:
            measured = drops.get(rail, drops.get("*"))
            print(f"    {rail if rail != '*' else 'worst rail'}: {measured:.4g} mV at full load, "
                  f"{args.scale * measured:.4g} mV at {args.scale:g} x ({100.0 * args.scale * measured / (args.supply_v * 1e3):.3f} % of {args.supply_v:g} V)")
    ok = True
    for rail in rails:
        total = sum(args.scale * drops.get(rail, drops.get("*")) for _, _, drops, _ in levels)
        share = 100.0 * total / (args.supply_v * 1e3)
        label = rail if rail != "*" else "worst rail"
        parts = " + ".join(f"{args.scale * drops.get(rail, drops.get('*')):.4g}" for _, _, drops, _ in levels)
        print(f"ir_drop_{label} = {total:.4g} mV ({parts}) = {share:.3f} % of {args.supply_v:g} V, limit at most {args.limit_pct:g} % ({limit_mv:.4g} mV)")
        ok &= share <= args.limit_pct
    print(f"  note: the power counts {args.macro_mw:g} mW per fakeregfile_128x64 at full access; that figure is an estimate "
          "(requirements), so these drops are estimates too")
    return verdict("ir_drop_scaled", ok)


if __name__ == "__main__":
    run(main)
