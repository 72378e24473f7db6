#!/usr/bin/env python3
"""Cell counts of the top's own logic, from gatesyn's cell report.

    python3 tools/synth/count_cells.py build/top/1_synth.stat > build/top/1_synth.counts

Counts as signoff's size check does (signoff help logic, "size, structure"):
synth_cells is every cell but the partitions (mdaq_lane) and physical
cells; logic_cells leaves out buffers and ties as well (inverters count, as
in signoff's figure of that name). Also gives inverters, registers, clock
gates, SLVT cells and their share. Fails on a report without the table or
without the partitions.
"""

import re
import sys

LANE = "mdaq_lane"
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
TIE = re.compile(r"^TIE(HI|LO)\w*_ASAP7_75t_\w+$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*$")
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")


def main(path):
    counts = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^\s+(\d+)\s+[\d.]+\s+(\S+)\s*$", line)
            # The line 'N AREA cells' is the total; the partitions appear
            # twice (as cell and as module).
            if match and match[2] != "cells":
                counts.setdefault(match[2], int(match[1]))
    if not counts:
        sys.exit(f"count_cells: no cell table in {path}")
    if LANE not in counts:
        sys.exit(f"count_cells: no {LANE} instance in {path}")
    synth = sum(n for cell, n in counts.items() if cell != LANE and not PHYSICAL.match(cell))
    buffers = sum(n for cell, n in counts.items() if BUFFER.match(cell))
    inverters = sum(n for cell, n in counts.items() if INVERTER.match(cell))
    ties = sum(n for cell, n in counts.items() if TIE.match(cell))
    logic = synth - buffers - ties
    flops = sum(n for cell, n in counts.items() if FLOP.match(cell))
    gates = sum(n for cell, n in counts.items() if GATE.match(cell))
    slvt = sum(n for cell, n in counts.items() if cell.endswith("_SL") and cell != LANE)
    print(f"partitions {counts[LANE]}")
    print(f"synth_cells {synth}")
    print(f"buffers {buffers}")
    print(f"inverters {inverters}")
    print(f"ties {ties}")
    print(f"logic_cells {logic}")
    print(f"registers {flops}")
    print(f"clock_gates {gates}")
    print(f"slvt_cells {slvt}")
    print(f"slvt_pct {100.0 * slvt / synth:.1f}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: count_cells.py STAT")
    main(sys.argv[1])
