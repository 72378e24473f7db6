#!/usr/bin/env python3
"""Utilization of a partition, and channel widths and band heights of the top,
from a DEF and the LEF files of its cells.

    python3 scripts/floorplan_figures.py partition --def LANE.def --lef A.lef ... [--max 63] [--min 0]
    python3 scripts/floorplan_figures.py top --def TOP.def --lef A.lef ... [--block mdaq_lane]
                                         [--channel-max 12] [--band-max 12] [--strip-max S]

partition: utilization = (area of the standard cells, taps included, plus
the area of the macros inside the core) / core area. The core is the box
around the DEF's ROW statements; row height is the height of the row's
SITE in the LEF. Fill and decap cells (LEF class CORE SPACER) are left out.
The requirement places the partitions at 63%: the figure passes when it is
at most --max (default 63) and at least --min (default 0).

top: the partition instances (cell --block) are sorted west to east. A
channel is the gap between two neighbours whose spans in y overlap; each
must be at most --channel-max (default 12 um). The south band is the height
from the die's south edge to the lowest partition edge, at most --band-max
(default 12 um). The strip is the height from the highest partition edge to
the die's north edge; it is reported, and checked only when --strip-max is
given. Overlapping partitions fail.

Exit 0 when every limit is met, 1 when one is not, 2 when the input cannot
be read (a missing file, a cell without a LEF size, no partition found).
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lef_def import placed_box, read_def, read_lefs  # noqa: E402
from measure_common import CannotMeasure, run, verdict  # noqa: E402


def core_box(found, sites):
    if not found.rows:
        raise CannotMeasure("the DEF has no ROW statements, so the core is not known")
    units = found.units
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for name, site, x, y, _, nx, ny, sx, sy in found.rows:
        if site not in sites:
            raise CannotMeasure(f"row {name}: the LEF files give no size for site {site}")
        width, height = sites[site]
        row_width = (nx * sx / units) if (sx and nx > 1) else nx * width
        row_height = ((ny - 1) * sy / units + height) if (sy and ny > 1) else height
        x0, y0 = min(x0, x / units), min(y0, y / units)
        x1, y1 = max(x1, x / units + row_width), max(y1, y / units + row_height)
    return x0, y0, x1, y1


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return max(0.0, width) * max(0.0, height)


def macro_of(component, macros):
    macro = macros.get(component.cell)
    if macro is None or macro.width is None:
        raise CannotMeasure(f"the LEF files give no SIZE for cell {component.cell} (instance {component.name})")
    return macro


def partition(args):
    macros, sites = read_lefs(args.lef)
    found = read_def(args.def_file)
    core = core_box(found, sites)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = taps = blocks = 0.0
    counts = {"cells": 0, "taps": 0, "macros": 0, "fill": 0, "unplaced": 0}
    for component in found.components:
        macro = macro_of(component, macros)
        kind = (macro.kind or "").upper()
        if component.status == "UNPLACED":
            counts["unplaced"] += 1
        if kind.startswith("CORE SPACER"):
            counts["fill"] += 1
        elif kind.startswith("CORE WELLTAP"):
            taps += macro.width * macro.height
            counts["taps"] += 1
        elif kind.startswith("BLOCK") or kind.startswith("RING") or kind.startswith("PAD"):
            blocks += overlap(placed_box(component, macro, found.units), core)
            counts["macros"] += 1
        else:
            cells += macro.width * macro.height
            counts["cells"] += 1
    if counts["unplaced"]:
        raise CannotMeasure(f"{counts['unplaced']} components are not placed")
    if counts["cells"] == 0:
        raise CannotMeasure(f"no standard cell found in {args.def_file}")
    share = 100.0 * (cells + taps + blocks) / core_area
    print(f"floorplan_figures partition: {args.def_file} (design {found.design})")
    print(f"  core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um = {core_area:.1f} um2 (box of {len(found.rows)} rows)")
    print(f"  standard cells {counts['cells']}: {cells:.1f} um2; taps {counts['taps']}: {taps:.1f} um2; "
          f"macros {counts['macros']}: {blocks:.1f} um2 inside the core; fill and decap left out: {counts['fill']}")
    print(f"  without taps: {100.0 * (cells + blocks) / core_area:.2f} %")
    print(f"utilization = {share:.2f} %, limit at most {args.max:g} % and at least {args.min:g} %")
    return verdict("utilization", args.min <= share <= args.max)


def top(args):
    macros, sites = read_lefs(args.lef)
    found = read_def(args.def_file)
    units = found.units
    die = tuple(value / units for value in found.die)
    parts = []
    for component in found.components:
        if component.cell == args.block:
            parts.append((component.name, placed_box(component, macro_of(component, macros), units)))
    if not parts:
        raise CannotMeasure(f"no instance of {args.block} in {args.def_file}")
    parts.sort(key=lambda item: item[1][0])
    print(f"floorplan_figures top: {args.def_file} (design {found.design}), {len(parts)} instances of {args.block}")
    print(f"  die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    if len(found.die_points) > 2:
        print("  note: the die is a polygon; its bounding box is used")
    for name, box in parts:
        print(f"  {name}: x {box[0]:.3f} to {box[2]:.3f} um, y {box[1]:.3f} to {box[3]:.3f} um")
    ok = True
    widest = 0.0
    for (name, box), (other, next_box) in zip(parts, parts[1:]):
        if min(box[3], next_box[3]) <= max(box[1], next_box[1]):
            print(f"  {name} and {other} do not face each other (no overlap in y): no channel")
            continue
        gap = next_box[0] - box[2]
        if gap < 0:
            print(f"  {name} and {other} overlap by {-gap:.3f} um")
            ok = False
            continue
        widest = max(widest, gap)
        met = gap <= args.channel_max
        ok &= met
        print(f"  channel {name} | {other}: {gap:.3f} um{'' if met else ' (over the limit)'}")
    west = parts[0][1][0] - die[0]
    east = die[2] - max(box[2] for _, box in parts)
    print(f"  west of the first partition: {west:.3f} um; east of the last: {east:.3f} um (edges, not channels)")
    band = min(box[1] for _, box in parts) - die[1]
    strip = die[3] - max(box[3] for _, box in parts)
    spread = max(box[1] for _, box in parts) - min(box[1] for _, box in parts)
    if spread > 0:
        print(f"  the partitions' south edges differ by {spread:.3f} um")
    if len(parts) > 1:
        print(f"widest_channel = {widest:.3f} um, limit at most {args.channel_max:g} um")
    band_met = band <= args.band_max
    print(f"south_band = {band:.3f} um, limit at most {args.band_max:g} um")
    ok &= band_met
    if args.strip_max is not None:
        print(f"strip_height = {strip:.3f} um, limit at most {args.strip_max:g} um")
        ok &= strip <= args.strip_max
    else:
        print(f"strip_height = {strip:.3f} um (no limit given)")
    return verdict("channels_and_bands", ok)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    sub = parser.add_subparsers(dest="level", required=True)
    one = sub.add_parser("partition", help="utilization of a partition")
    one.add_argument("--def", dest="def_file", required=True)
    one.add_argument("--lef", action="append", required=True, help="LEF file; repeat (technology LEF for the site)")
    one.add_argument("--max", type=float, default=63.0, help="largest utilization in percent (default 63)")
    one.add_argument("--min", type=float, default=0.0, help="least utilization in percent (default 0)")
    two = sub.add_parser("top", help="channels and bands of the top")
    two.add_argument("--def", dest="def_file", required=True)
    two.add_argument("--lef", action="append", required=True, help="LEF file; repeat (the partition's LEF too)")
    two.add_argument("--block", default="mdaq_lane", help="cell name of the partitions (default mdaq_lane)")
    two.add_argument("--channel-max", type=float, default=12.0)
    two.add_argument("--band-max", type=float, default=12.0)
    two.add_argument("--strip-max", type=float)
    args = parser.parse_args()
    return partition(args) if args.level == "partition" else top(args)


if __name__ == "__main__":
    run(main)
