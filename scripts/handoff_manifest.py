#!/usr/bin/env python3
"""List and check the hand-off views of one level (make handoff-views).

    python3 scripts/handoff_manifest.py --level mdaq_top --dir build/handoff/mdaq_top \
        --commit abc1234 --inputs "..." [--merged-gds mdaq_lane --merged-count 8]

Checks that every view of the level is there and not empty: LEVEL.gds,
LEVEL.lef, LEVEL.v, LEVEL_{SS,TT,FF}.lib, LEVEL_{SS,TT,FF}.spef and
LEVEL_{func,shift}.sdc; that each Liberty file names the cell LEVEL, the
LEF has a MACRO LEVEL with a SIZE, the netlist a module LEVEL, each SPEF
the *DESIGN LEVEL, and each SDC a create_clock. With --merged-gds CELL, the
GDS is read (KLayout's Python module, as $PYTHON_EXE has it) and must hold
CELL with shapes of its own and COUNT placements of it under LEVEL: the
top's GDS then carries the partitions' layout, not empty boxes. Writes
DIR/MANIFEST.txt (file, bytes, MD5, what was checked) and prints it.
Exit 0 when every check passes, 1 when one fails, 2 when a file is missing.
"""

import argparse
import hashlib
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def head(path, size=1 << 16):
    with open(path, "rb") as stream:
        return stream.read(size).decode("latin-1")


def grep(path, pattern):
    regex = re.compile(pattern, re.M)
    with open(path, "r", encoding="latin-1") as stream:
        for line in stream:
            if regex.search(line):
                return True
    return False


def empty_cells(path, names):
    """Words on which of the named cells the GDS holds as empty cells."""
    try:
        import klayout.db as kdb
    except ImportError:
        return None
    layout = kdb.Layout()
    layout.read(path)
    words = []
    for name in names:
        cell = layout.cell(name)
        if cell is None:
            words.append(f"no cell {name}")
        elif cell.child_instances() == 0 and all(cell.shapes(l).size() == 0 for l in layout.layer_indexes()):
            words.append(f"{name} is an empty cell")
        else:
            words.append(f"{name} has a layout")
    return "; ".join(words)


def check_gds(path, top, cell, count):
    try:
        import klayout.db as kdb
    except ImportError:
        return False, "the KLayout Python module is not available (run with $PYTHON_EXE)"
    layout = kdb.Layout()
    layout.read(path)
    top_cell = layout.cell(top)
    sub = layout.cell(cell)
    if top_cell is None:
        return False, f"no cell {top} in the GDS"
    if sub is None:
        return False, f"no cell {cell} in the GDS"
    own = sum(sub.shapes(layer).size() for layer in layout.layer_indexes())
    children = sub.child_instances()
    box = sub.bbox()
    placed = sum(1 for inst in top_cell.each_inst() if inst.cell_index == sub.cell_index())
    if own == 0 and children == 0:
        return False, f"cell {cell} has no shapes and no instances (an empty box)"
    if placed != count:
        return False, f"{placed} placements of {cell} under {top}, expected {count}"
    dbu = layout.dbu
    return True, (f"{cell} placed {placed} times under {top}; it holds {own} shapes and {children} cell"
                  f" instances, {box.width() * dbu:.3f} x {box.height() * dbu:.3f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--inputs", required=True)
    parser.add_argument("--merged-gds", help="cell that the GDS must hold with its shapes")
    parser.add_argument("--merged-count", type=int, default=1)
    parser.add_argument("--report-empty", action="append", default=[],
                        help="cell whose GDS content is reported (not judged), such as fakeregfile_128x64")
    args = parser.parse_args()
    level = args.level
    files = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    files += [f"{level}_{c}.lib" for c in CORNERS]
    files += [f"{level}_{c}.spef" for c in CORNERS]
    files += [f"{level}_{m}.sdc" for m in MODES]
    rows = []
    failed = []
    missing = []
    for name in files:
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            missing.append(name)
            continue
        what = ""
        ok = True
        if name.endswith(".lib"):
            ok = grep(path, rf'^\s*cell\s*\(\s*"?{level}"?\s*\)')
            what = f"cell ({level})"
        elif name.endswith(".lef"):
            text = head(path, 1 << 20)
            ok = bool(re.search(rf"^MACRO {level}\b", text, re.M)) and "SIZE" in text
            what = f"MACRO {level} with SIZE"
        elif name.endswith(".v"):
            ok = grep(path, rf"^\s*module\s+{level}\b")
            what = f"module {level}"
        elif name.endswith(".spef"):
            ok = bool(re.search(rf'^\*DESIGN "?{level}"?', head(path), re.M))
            what = f"*DESIGN {level}"
        elif name.endswith(".sdc"):
            ok = grep(path, r"^create_clock ")
            what = "create_clock"
        elif name.endswith(".gds") and args.merged_gds:
            ok, what = check_gds(path, level, args.merged_gds, args.merged_count)
        elif name.endswith(".gds"):
            what = "present"
        if name.endswith(".gds") and args.report_empty:
            found = empty_cells(path, args.report_empty)
            if found is None:
                ok, what = False, "the KLayout Python module is not available (run with $PYTHON_EXE)"
            else:
                what += f"; {found}"
        rows.append((name, os.path.getsize(path), md5(path), ("ok: " if ok else "FAILED: ") + what))
        if not ok:
            failed.append(f"{name}: {what}")
    lines = [f"# Views of {level}, listed and checked by scripts/handoff_manifest.py (make handoff-views). Generated file.",
             f"# Checkout at commit {args.commit}; inputs: {args.inputs}.",
             f"{'file':28s} {'bytes':>12s}  {'md5':32s}  check"]
    lines += [f"{n:28s} {s:12d}  {h}  {w}" for n, s, h, w in rows]
    for name in missing:
        lines.append(f"{name:28s} {'missing':>12s}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.dir, "MANIFEST.txt"), "w") as stream:
        stream.write(text)
    sys.stdout.write(text)
    if missing:
        print(f"RESULT handoff_views {level}: CANNOT BUILD, missing {', '.join(missing)}")
        return 2
    if failed:
        print(f"RESULT handoff_views {level}: FAILED: {'; '.join(failed)}")
        return 1
    print(f"RESULT handoff_views {level}: {len(rows)} views written and checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
