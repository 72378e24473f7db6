#!/usr/bin/env python3
"""Writes the DEF inputs of tests/scripts/test_pin_order.sh.

    python3 tests/cases/pins/edit_def.py --lane-table 70.848 --out lane_ok.def [EDITS]
    python3 tests/cases/pins/edit_def.py --from build/top/6_final.def --out top_swap.def [EDITS]

--lane-table WIDTH writes a DEF of mdaq_lane (die WIDTH x 141.48 um) whose
signal pins stand where flow/lane/pin_order.tcl puts them (its table, run
in tclsh), 0.15 um inside the north or south edge, as the floorplan places
them. --from DEF copies a DEF (such as a final one). Then the edits, each
on the written pins:

  --swap A B        A and B change places (the swapped-pin case)
  --layer A LAYER   A moves to another layer
  --shift A DX      A moves DX um along its edge
  --drop A          A is left out
  --add A X Y       a pin A is added at (X, Y) um on M3

Exit 2 when a named pin is not in the DEF or the input cannot be read.
"""

import argparse
import re
import subprocess
import sys

DBU = 1000


def lane_def(width):
    script = ("source flow/lane/pin_order.tcl\n"
              "foreach row [mdaq_lane_pins::table " + f"{width:.3f}" + "] { puts [join $row] }\n")
    done = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if done.returncode != 0 or not done.stdout.strip():
        sys.exit(f"edit_def: the pin table could not be read: {done.stderr.strip()[:200]}")
    height = 141.48
    pins = []
    for line in done.stdout.splitlines():
        name, edge, layer, x = line.split()
        y = height - 0.15 if edge == "north" else 0.15
        half_w = 9 if layer == "M3" else 12
        pins.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                    f"      + PORT\n        + LAYER {layer} ( -{half_w} -150 ) ( {half_w} 150 )\n"
                    f"        + FIXED ( {round(float(x) * DBU)} {round(y * DBU)} ) N ;")
    pins.append("    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER\n"
                "      + PORT\n        + LAYER M6 ( -16 -144 ) ( 16 144 )\n        + FIXED ( 16 1000 ) N ;")
    return ("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN mdaq_lane ;\n"
            f"UNITS DISTANCE MICRONS {DBU} ;\nDIEAREA ( 0 0 ) ( {round(width * DBU)} {round(height * DBU)} ) ;\n"
            f"PINS {len(pins)} ;\n" + "\n".join(pins) + "\nEND PINS\nEND DESIGN\n")


def pin_span(text, name):
    escaped = re.escape(name.replace("[", "\\[").replace("]", "\\]"))
    plain = re.escape(name)
    match = re.search(rf"^    - (?:{plain}|{escaped}) \+ NET .*?;\n", text, re.M | re.S)
    if not match:
        sys.exit(f"edit_def: no pin {name} in the DEF")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--lane-table", type=float)
    source.add_argument("--from", dest="from_def")
    parser.add_argument("--out", required=True)
    parser.add_argument("--swap", nargs=2, action="append", default=[])
    parser.add_argument("--layer", nargs=2, action="append", default=[])
    parser.add_argument("--shift", nargs=2, action="append", default=[])
    parser.add_argument("--drop", action="append", default=[])
    parser.add_argument("--add", nargs=3, action="append", default=[])
    args = parser.parse_args()
    if args.lane_table:
        text = lane_def(args.lane_table)
    else:
        try:
            with open(args.from_def, encoding="latin-1") as stream:
                text = stream.read()
        except OSError as error:
            print(f"edit_def: {error}")
            return 2
    fixed = re.compile(r"\+ FIXED \( (-?\d+) (-?\d+) \) N")
    for a, b in args.swap:
        ma = pin_span(text, a)
        mb = pin_span(text, b)
        pa = fixed.search(ma.group(0)).group(0)
        pb = fixed.search(mb.group(0)).group(0)
        la = re.search(r"\+ LAYER .*?\)\s*\(.*?\)", ma.group(0)).group(0)
        lb = re.search(r"\+ LAYER .*?\)\s*\(.*?\)", mb.group(0)).group(0)
        new_a = ma.group(0).replace(pa, pb).replace(la, lb)
        new_b = mb.group(0).replace(pb, pa).replace(lb, la)
        first, second = sorted([(ma, new_a), (mb, new_b)], key=lambda item: item[0].start())
        text = (text[:first[0].start()] + first[1] + text[first[0].end():second[0].start()]
                + second[1] + text[second[0].end():])
    for name, layer in args.layer:
        m = pin_span(text, name)
        text = text[:m.start()] + re.sub(r"\+ LAYER \S+", f"+ LAYER {layer}", m.group(0)) + text[m.end():]
    for name, dx in args.shift:
        m = pin_span(text, name)
        pos = fixed.search(m.group(0))
        x, y = int(pos.group(1)), int(pos.group(2))
        moved = f"+ FIXED ( {x + round(float(dx) * DBU)} {y} ) N"
        text = text[:m.start()] + m.group(0).replace(pos.group(0), moved) + text[m.end():]
    for name in args.drop:
        m = pin_span(text, name)
        text = text[:m.start()] + text[m.end():]
        count = int(re.search(r"^PINS (\d+) ;", text, re.M).group(1))
        text = re.sub(r"^PINS \d+ ;", f"PINS {count - 1} ;", text, count=1, flags=re.M)
    for name, x, y in args.add:
        entry = (f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
                 f"        + LAYER M3 ( -9 -150 ) ( 9 150 )\n        + FIXED ( {round(float(x) * DBU)} {round(float(y) * DBU)} ) N ;\n")
        text = text.replace("END PINS", entry + "END PINS", 1)
        count = int(re.search(r"^PINS (\d+) ;", text, re.M).group(1))
        text = re.sub(r"^PINS \d+ ;", f"PINS {count + 1} ;", text, count=1, flags=re.M)
    with open(args.out, "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
