#!/usr/bin/env python3
"""Standard-cell power of the idle and partial-load runs against full load.

    python3 scripts/power_ratio.py --full SPEC --idle SPEC --partial SPEC
                                   [--idle-limit 15] [--partial-limit 35]
                                   [--macro PATTERN ...]

SPEC is one power source or a sum of them, comma-separated, each with an
optional count: "build/power/top_idle.rpt,8*build/power/lane_idle.rpt"
adds the top's own cells and eight copies of the lane. A source is one of:

  * a report of scripts/power_run.tcl: its line "power_run: ... stdcell_w W";
  * OpenSTA's report_power text: the Total column, Total row less the Macro
    and Pad rows;
  * sign-off's report.json: power_mw less macro_power_mw and pad_power_mw
    (from "figures", or from the power check's figures);
  * sign-off's power/instances.tsv: the sum of total_w over the instances
    whose cell is not a macro (fakeregfile_* and mdaq_lane, and --macro).

Standard-cell power is total power less the macros, so the 1.8 mW per
macro (an estimate) does not enter the ratios. The figures are idle / full
and partial / full in percent; the limits are at most 15% and at most 35%
(requirements, section 3). Exit 0 when both are met, 1 when one is not, 2
when a source is missing or cannot be read.
"""

import argparse
import fnmatch
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from measure_common import CannotMeasure, read_text, run, verdict  # noqa: E402

DEFAULT_MACROS = ["fakeregfile_*", "mdaq_lane"]
_NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


def from_power_run(text, path):
    match = re.search(rf"^power_run: .*\bstdcell_w ({_NUMBER})", text, re.M)
    if not match:
        raise CannotMeasure(f"{path}: the power_run line has no stdcell_w")
    return float(match.group(1)), "power_run.tcl report"


def from_table(text, path):
    rows = {}
    for line in text.splitlines():
        words = line.split()
        if words and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total") and len(words) >= 5:
            try:
                rows[words[0]] = float(words[4])
            except ValueError:
                raise CannotMeasure(f"{path}: cannot read the row '{line.strip()}'")
    missing = [name for name in ("Total", "Macro", "Pad") if name not in rows]
    if missing:
        raise CannotMeasure(f"{path}: the report_power table has no {', '.join(missing)} row")
    return rows["Total"] - rows["Macro"] - rows["Pad"], "report_power table, Total less Macro and Pad"


def from_json(text, path):
    try:
        report = json.loads(text)
    except json.JSONDecodeError as error:
        raise CannotMeasure(f"{path}: not JSON ({error})")
    figures = dict(report.get("figures") or {})
    check = (report.get("checks") or {}).get("power") or {}
    for name, value in (check.get("figures") or {}).items():
        figures.setdefault(name, value.get("value") if isinstance(value, dict) else value)
    missing = [name for name in ("power_mw", "macro_power_mw", "pad_power_mw") if not isinstance(figures.get(name), (int, float))]
    if missing:
        status = check.get("status", "not run")
        raise CannotMeasure(f"{path}: no figure {', '.join(missing)} (power check: {status})")
    milliwatts = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    return milliwatts / 1e3, "sign-off report.json, power_mw less macro_power_mw and pad_power_mw"


def from_tsv(text, path, macros):
    lines = text.splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"] or "total_w" not in lines[0].split("\t"):
        raise CannotMeasure(f"{path}: not an instances table (header instance, cell, ..., total_w)")
    column = lines[0].split("\t").index("total_w")
    watts, count = 0.0, 0
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) <= column:
            raise CannotMeasure(f"{path}, line {number}: cannot read '{line}'")
        if any(fnmatch.fnmatchcase(fields[1], pattern) for pattern in macros):
            continue
        try:
            watts += float(fields[column])
        except ValueError:
            raise CannotMeasure(f"{path}, line {number}: total_w '{fields[column]}' is not a number")
        count += 1
    if count == 0:
        raise CannotMeasure(f"{path}: no standard-cell instance")
    return watts, f"sign-off instances table, {count} standard-cell instances"


def read_source(path, macros):
    text = read_text(path)
    if path.endswith(".json"):
        return from_json(text, path)
    if path.endswith(".tsv"):
        return from_tsv(text, path, macros)
    if re.search(r"^power_run: ", text, re.M):
        return from_power_run(text, path)
    if re.search(r"^Total\s", text, re.M):
        return from_table(text, path)
    raise CannotMeasure(f"{path}: neither a power_run.tcl report, a report_power table, a report.json nor an instances table")


def read_spec(spec, macros):
    """(watts, [description of each term])."""
    total, words = 0.0, []
    for term in [term.strip() for term in spec.split(",") if term.strip()]:
        match = re.fullmatch(r"(?:(\d+)\s*\*\s*)?(.+)", term)
        count, path = int(match.group(1) or 1), match.group(2)
        watts, kind = read_source(path, macros)
        total += count * watts
        words.append(f"{count} x {watts * 1e3:.4g} mW from {path} ({kind})")
    if not words:
        raise CannotMeasure(f"empty power source '{spec}'")
    return total, words


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--full", required=True, help="full-load (workload) run")
    parser.add_argument("--idle", help="idle run")
    parser.add_argument("--partial", help="partial-load run")
    parser.add_argument("--idle-limit", type=float, default=15.0, help="largest idle share in percent (default 15)")
    parser.add_argument("--partial-limit", type=float, default=35.0, help="largest partial share in percent (default 35)")
    parser.add_argument("--macro", action="append", default=[], help="glob of macro cell names; repeat")
    args = parser.parse_args()
    if not args.idle and not args.partial:
        raise CannotMeasure("give --idle, --partial or both")
    macros = DEFAULT_MACROS + args.macro

    full, words = read_spec(args.full, macros)
    print("power_ratio: standard-cell power (total less macros)")
    print(f"  full load: {full * 1e3:.4g} mW = " + " + ".join(words))
    if full <= 0:
        raise CannotMeasure("the full-load standard-cell power is not above zero")
    ok = True
    for name, spec, limit in (("idle", args.idle, args.idle_limit), ("partial", args.partial, args.partial_limit)):
        if not spec:
            print(f"  {name}: not given, not judged")
            continue
        watts, words = read_spec(spec, macros)
        share = 100.0 * watts / full
        print(f"  {name}: {watts * 1e3:.4g} mW = " + " + ".join(words))
        print(f"{name}_share = {share:.2f} % of full load, limit at most {limit:g} %")
        ok &= share <= limit
    return verdict("power_ratio", ok)


if __name__ == "__main__":
    run(main)
