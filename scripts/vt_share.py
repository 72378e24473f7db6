#!/usr/bin/env python3
"""Threshold-voltage (Vt) mix of the standard cells of one level.

    python3 scripts/vt_share.py NETLIST.v|LAYOUT.def [--top MODULE]
                                [--limit 28] [--macro PATTERN ...]

Counts the standard-cell instances by the Vt suffix of their ASAP7 names:
_ASAP7_75t_L is LVT, _ASAP7_75t_SL is SLVT, _ASAP7_75t_R is RVT, and
_ASAP7_75t_SRAM the SRAM flavour. Fill, tap and decap cells (FILLER*,
TAPCELL*, DECAP*) are left out. A Verilog netlist is flattened first, so a
module instantiated N times counts N times; a DEF is read from its
COMPONENTS section.

Instances of macros and hardened blocks (by default fakeregfile_* and
mdaq_lane; --macro adds glob patterns) are counted apart and are not cells.
Any other cell name without an ASAP7 suffix cannot be classified, and the
script exits 2.

The figure is SLVT cells over all counted cells, in percent; the limit is
at most 28% (requirements, section 3). Exit 0 when met, 1 when not, 2 when
the input cannot be read.
"""

import argparse
import collections
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lef_def import read_def_components  # noqa: E402
from measure_common import CannotMeasure, run, verdict  # noqa: E402
from verilog_netlist import Netlist  # noqa: E402

_FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
_PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
DEFAULT_MACROS = ["fakeregfile_*", "mdaq_lane"]


def classify(cell_names, macros):
    """(flavour counts, physical-only counts, macro counts, unknown counts)."""
    flavours, physical, blocks, unknown = (collections.Counter() for _ in range(4))
    for cell in cell_names:
        match = _FLAVOUR.search(cell)
        if match:
            if cell.startswith(_PHYSICAL):
                physical[cell] += 1
            else:
                flavours[_NAMES[match.group(1)]] += 1
        elif any(fnmatch.fnmatchcase(cell, pattern) for pattern in macros):
            blocks[cell] += 1
        else:
            unknown[cell] += 1
    return flavours, physical, blocks, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("design", help="gate-level Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--top", help="top module of a netlist (default: the one module that no other instantiates)")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent (default 28)")
    parser.add_argument("--macro", action="append", default=[], help="glob of macro or block cell names; repeat")
    args = parser.parse_args()

    if args.design.endswith((".def", ".def.gz")):
        names = [cell for _, cell, _, _, _ in read_def_components(args.design)]
        what = "DEF components"
    else:
        design = Netlist(args.design).flatten(args.top)
        names = [leaf.cell for leaf in design.leaves]
        what = f"leaf instances under {design.top}"
    flavours, physical, blocks, unknown = classify(names, DEFAULT_MACROS + args.macro)
    print(f"vt_share: {args.design}, {len(names)} {what}")
    if physical:
        print(f"  left out (fill, tap, decap): {sum(physical.values())} ("
              + ", ".join(f"{name} x{count}" for name, count in sorted(physical.items())) + ")")
    if blocks:
        print("  macros and blocks (not cells): " + ", ".join(f"{name} x{count}" for name, count in sorted(blocks.items())))
    if unknown:
        raise CannotMeasure("cells without an ASAP7 Vt suffix: "
                            + ", ".join(f"{name} x{count}" for name, count in sorted(unknown.items())[:10])
                            + " (name macros with --macro)")
    total = sum(flavours.values())
    if total == 0:
        raise CannotMeasure(f"no standard cell found in {args.design}")
    for flavour in ("LVT", "SLVT", "RVT", "SRAM"):
        print(f"  {flavour}: {flavours[flavour]} cells ({100.0 * flavours[flavour] / total:.2f} %)")
    share = 100.0 * flavours["SLVT"] / total
    print(f"slvt_share = {share:.2f} % ({flavours['SLVT']} of {total} cells), limit at most {args.limit:g} %")
    return verdict("slvt_share", share <= args.limit)


if __name__ == "__main__":
    run(main)
