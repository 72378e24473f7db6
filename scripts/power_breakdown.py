#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py: standard-cell power by group, from instance tables
# =============================================================================
"""Power of each instance group, from the tables of scripts/power_run.tcl
(POWER_INSTANCES) and, for the hold pads' path classes, scripts/hold_pads.tcl.

    python3 scripts/power_breakdown.py \\
        --table "R2.0 lane=build/power/r20/lane_workload.tsv" \\
        --pads "R2.0 lane=build/power/r20/lane_pads.tsv" ... [--classes 12]

Groups (each instance in the first that takes it):
  clock buffers  an instance with an output pin that carries a clock, not a gate
  clock gates    such an instance whose cell is an ICG
  registers      flops and latches (their clock pins' internal power included)
  hold pads      instances named hold<N> (the hold repair's)
  repair         instances named rebuffer, split, wire, max_cap, max_length,
                 load_slew or clone <N> (setup and design repair)
  port buffers   instances named input<N> or output<N>
  logic          every other cell with power
Macros and hardened blocks (fakeregfile_*, mdaq_lane) are left out, as are
physical cells without power. Leakage is summed apart by threshold voltage
(the cell name's suffix: _L LVT, _SL SLVT, _R RVT). With --pads, the hold
pads' power and count are also given by path class (start and end).
Each table's figures are in mW. Exits 2 when a table cannot be read.
"""

import argparse
import collections
import re
import sys

GROUPS = ("clock buffers", "clock gates", "registers", "hold pads", "repair", "port buffers", "logic")
MACROS = re.compile(r"^(fakeregfile_|mdaq_lane$)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
REPAIR = re.compile(r"^(rebuffer|split|wire|max_cap|max_length|load_slew|clone)\d+$")
PORT = re.compile(r"^(input|output)\d+$")
PAD = re.compile(r"^hold\d+$")
VT = (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"))


def cannot_read(error):
    print(f"power_breakdown: CANNOT READ: {error}", file=sys.stderr)
    sys.exit(2)


def leaf_name(instance):
    return re.split(r"[/.]", instance)[-1]


def group_of(instance, cell, clock):
    leaf = leaf_name(instance)
    if clock:
        return "clock gates" if cell.startswith("ICG") else "clock buffers"
    if REGISTER.match(cell):
        return "registers"
    if PAD.match(leaf):
        return "hold pads"
    if REPAIR.match(leaf):
        return "repair"
    if PORT.match(leaf):
        return "port buffers"
    return "logic"


def vt_of(cell):
    for suffix, name in VT:
        if re.search(suffix + r"$", cell):
            return name
    return "other"


def read_table(path):
    power = collections.defaultdict(float)
    count = collections.Counter()
    leakage = collections.defaultdict(float)
    by_instance = {}
    try:
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header[:3] != ["instance", "cell", "clock"] or "total_w" not in header:
                raise ValueError(f"{path}: not a table of scripts/power_run.tcl (header {header})")
            index = {name: header.index(name) for name in ("leakage_w", "total_w")}
            for number, line in enumerate(stream, 2):
                words = line.rstrip("\n").split("\t")
                if len(words) != len(header):
                    raise ValueError(f"{path}, line {number}: {len(words)} fields, {len(header)} expected")
                instance, cell, clock = words[0], words[1], words[2] == "1"
                total = float(words[index["total_w"]]) * 1e3
                leak = float(words[index["leakage_w"]]) * 1e3
                if MACROS.match(cell):
                    continue
                group = group_of(instance, cell, clock)
                if total == 0.0 and group == "logic":
                    continue
                power[group] += total
                count[group] += 1
                leakage[vt_of(cell)] += leak
                by_instance[instance] = total
    except (OSError, ValueError) as error:
        cannot_read(error)
    return power, count, leakage, by_instance


def read_pads(path):
    rows = []
    try:
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header != ["pad", "master", "start", "end"]:
                raise ValueError(f"{path}: not a table of scripts/hold_pads.tcl (header {header})")
            for number, line in enumerate(stream, 2):
                words = line.rstrip("\n").split("\t")
                if len(words) != 4:
                    raise ValueError(f"{path}, line {number}: {len(words)} fields, 4 expected")
                rows.append(words)
    except (OSError, ValueError) as error:
        cannot_read(error)
    return rows


def pair(text):
    label, _, path = text.partition("=")
    if not label or not path:
        raise argparse.ArgumentTypeError(f"expected LABEL=FILE, got '{text}'")
    return label, path


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--table", action="append", type=pair, required=True, help="LABEL=instance table")
    parser.add_argument("--pads", action="append", type=pair, default=[], help="LABEL=hold pad table")
    parser.add_argument("--classes", type=int, default=12, help="path classes of hold pads to list")
    args = parser.parse_args()

    tables = [(label, read_table(path)) for label, path in args.table]
    labels = [label for label, _ in tables]
    width = max(14, *(len(label) + 2 for label in labels))
    print("power_breakdown: standard-cell power by group, mW (count of instances in brackets)")
    print(f"  {'group':<16}" + "".join(f"{label:>{width + 9}}" for label in labels))
    for group in GROUPS:
        cells = "".join(f"{data[0][group]:>{width}.3f} ({data[1][group]:>6})" for _, data in tables)
        print(f"  {group:<16}{cells}")
    totals = "".join(f"{sum(data[0].values()):>{width}.3f} ({sum(data[1].values()):>6})" for _, data in tables)
    print(f"  {'total':<16}{totals}")
    for vt in ("LVT", "SLVT", "RVT", "other"):
        if any(data[2][vt] for _, data in tables):
            cells = "".join(f"{data[2][vt]:>{width}.4f}{'':9}" for _, data in tables)
            print(f"  {'leakage ' + vt:<16}{cells}")

    for label, path in args.pads:
        rows = read_pads(path)
        match = [data for name, data in tables if name == label]
        if not match:
            cannot_read(f"--pads {label} has no --table of that label")
        by_instance = match[0][3]
        classes = collections.defaultdict(lambda: [0, 0.0])
        missing = 0
        for pad, _master, start, end in rows:
            key = f"{start} -> {end}"
            classes[key][0] += 1
            if pad not in by_instance:
                missing += 1
                continue
            classes[key][1] += by_instance[pad]
        if missing:
            cannot_read(f"{missing} pads of {path} are not in the table of {label}")
        print(f"hold pads of {label} by path class ({len(rows)} pads, {sum(v[1] for v in classes.values()):.3f} mW):")
        ranked = sorted(classes.items(), key=lambda item: -item[1][1])
        for key, (count, watts) in ranked[:args.classes]:
            print(f"  {count:>6} {watts:>8.3f} mW  {key}")
        rest = ranked[args.classes:]
        if rest:
            print(f"  {sum(v[0] for _, v in rest):>6} {sum(v[1] for _, v in rest):>8.3f} mW  ({len(rest)} other classes)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
