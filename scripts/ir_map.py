#!/usr/bin/env python3
"""Picture (PNG) of the static IR drop map of one level, both rails.

    python3 scripts/ir_map.py --level mdaq_top --ir-dir build/signoff/mdaq_top/ir \
        --out mdaq_top_ir.png [--def build/signoff/mdaq_top/layout/final.def] \
        [--scale 1.25] [--supply-v 0.63] [--note TEXT]

Reads sign-off's static IR results of the level: IR_DIR/NET.voltage.csv
for VDD and VSS (the voltage at every cell supply pin: instance, terminal,
layer, x, y in um, voltage) and IR_DIR/NET.tcl for the supply voltage that
the solver was given. The drop at a pin is the supply less the voltage
(VDD) or the voltage itself (VSS). Static drop is linear in current, so
the drop at SCALE times the full-load power is SCALE times the solved drop;
the picture and the figures are at SCALE (1.25 by default). The power behind
the drop counts the requirements' 1.8 mW per macro at full access: an
estimate, so the map is an estimate too, and the output says so.

The die (from the DEF's DIEAREA; default IR_DIR/../layout/final.def) is cut
into square bins; each bin shows the largest drop of its pins on one colour
scale from 0 (dark blue) to the level's largest drop (red), with white ticks
on the colour bar at every 1 mV, or every 0.5 mV below 3 mV. Bins without
pins (macros, channels) are grey. Each rail's worst pin is marked with a
white cross. The panels (VDD, VSS) stand side by side for a tall die and
one above the other for a wide one. ImageMagick (convert, font DejaVu-Sans)
writes the titles and the scale's figures into a band under the picture.
The PNG carries NOTE and the figures in a tEXt chunk (Comment).

Prints each rail's pin count, worst drop at full load and at SCALE (mV and
percent of SUPPLY_V, the limit's reference), and where it is. Exit 0 when
the picture is written, 2 when an input is missing or a line cannot be
read, or the picture cannot be written.
"""

import argparse
import csv
import os
import re
import struct
import subprocess
import sys
import zlib

RAILS = ("VDD", "VSS")
GREY = (150, 150, 150)
# Colour scale anchors: dark blue, blue, cyan, yellow, red.
ANCHORS = [(0.0, (20, 20, 110)), (0.25, (30, 90, 220)), (0.5, (40, 200, 210)),
           (0.75, (240, 220, 40)), (1.0, (220, 30, 30))]


class CannotDraw(Exception):
    pass


def colour(share):
    share = min(max(share, 0.0), 1.0)
    for (a, ca), (b, cb) in zip(ANCHORS, ANCHORS[1:]):
        if share <= b:
            t = (share - a) / (b - a)
            return tuple(round(ca[i] + t * (cb[i] - ca[i])) for i in range(3))
    return ANCHORS[-1][1]


def read_supply(path):
    if not os.path.isfile(path):
        raise CannotDraw(f"missing file: {path}")
    with open(path, encoding="latin-1") as stream:
        for line in stream:
            match = re.match(r'\s*set ::so::volts "([\d.]+)"', line)
            if match:
                return float(match.group(1))
    raise CannotDraw(f"{path}: no supply voltage (set ::so::volts)")


def read_die(path):
    if not os.path.isfile(path):
        raise CannotDraw(f"missing file: {path}")
    units = die = None
    with open(path, encoding="latin-1") as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(v) for v in re.findall(r"-?\d+", line)]
            if units and die:
                break
    if not units or not die or len(die) != 4:
        raise CannotDraw(f"{path}: no UNITS or DIEAREA")
    return die[2] / units, die[3] / units


def read_voltages(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CannotDraw(f"missing or empty file: {path}")
    points = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        head = next(reader, None)
        if head != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise CannotDraw(f"{path}: unexpected header {head}")
        for number, row in enumerate(reader, start=2):
            try:
                points.append((row[0], float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                raise CannotDraw(f"{path}: line {number} cannot be read: {row}")
    if not points:
        raise CannotDraw(f"{path}: no voltages")
    return points


def png_bytes(width, height, pixels, note):
    raw = b"".join(b"\x00" + bytes(v for p in pixels[y] for v in p) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    out = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    out += chunk(b"tEXt", b"Comment\x00" + note.encode("latin-1", "replace"))
    out += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--ir-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--supply-v", type=float, default=0.63, help="reference of the percentages (default 0.63 V)")
    parser.add_argument("--bin-um", type=float, help="bin size in um (default: the die's longer side / 1200, at least 0.27)")
    parser.add_argument("--note", default="")
    args = parser.parse_args()
    try:
        def_path = args.def_path or os.path.join(args.ir_dir, os.pardir, "layout", "final.def")
        die_w, die_h = read_die(def_path)
        bin_um = args.bin_um or max(0.27, max(die_w, die_h) / 1200.0)
        cols = int(die_w / bin_um) + 1
        rows = int(die_h / bin_um) + 1
        maps = {}
        lines = [f"ir_map: {args.level}, static drop at {args.scale} x full-load power (sign-off's solved drop times"
                 f" {args.scale}; static drop is linear in current), bins of {bin_um:.3f} um"]
        worst_all = 0.0
        for rail in RAILS:
            supply = read_supply(os.path.join(args.ir_dir, f"{rail}.tcl"))
            points = read_voltages(os.path.join(args.ir_dir, f"{rail}.voltage.csv"))
            grid = [[None] * cols for _ in range(rows)]
            worst = (-1.0, None)
            for inst, x, y, volts in points:
                drop = (supply - volts if rail == "VDD" else volts) * 1e3
                if not (0 <= x <= die_w and 0 <= y <= die_h):
                    raise CannotDraw(f"{rail}: pin of {inst} at ({x}, {y}) is outside the die")
                c, r = int(x / bin_um), int(y / bin_um)
                if grid[r][c] is None or drop > grid[r][c]:
                    grid[r][c] = drop
                if drop > worst[0]:
                    worst = (drop, (inst, x, y))
            maps[rail] = (grid, worst)
            scaled = worst[0] * args.scale
            worst_all = max(worst_all, scaled)
            inst, x, y = worst[1]
            lines.append(f"  {rail}: {len(points)} cell supply pins, solved at {supply} V; worst {worst[0]:.3f} mV"
                         f" at full load, {scaled:.3f} mV at {args.scale} x ({100 * scaled / (args.supply_v * 1e3):.3f} %"
                         f" of {args.supply_v} V), at {inst} ({x:.2f}, {y:.2f}) um")
        if worst_all <= 0:
            raise CannotDraw("every drop is zero; nothing to draw")
        # Panels: side by side for a tall die, one above the other for a wide one.
        gap = 12
        side = die_h >= die_w
        width = 2 * cols + gap if side else cols
        height = rows if side else 2 * rows + gap
        bar_h = 26
        pixels = [[(255, 255, 255)] * width for _ in range(height + gap + bar_h)]
        for k, rail in enumerate(RAILS):
            grid, worst = maps[rail]
            ox = k * (cols + gap) if side else 0
            oy = 0 if side else k * (rows + gap)
            for r in range(rows):
                for c in range(cols):
                    drop = grid[r][c]
                    if drop is None:
                        # A bin between rows of pins takes its neighbours' largest.
                        near = [grid[rr][cc] for rr in (r - 1, r, r + 1) for cc in (c - 1, c, c + 1)
                                if 0 <= rr < rows and 0 <= cc < cols and grid[rr][cc] is not None]
                        drop = max(near) if near else None
                    pixels[oy + rows - 1 - r][ox + c] = GREY if drop is None else colour(drop * args.scale / worst_all)
            inst, x, y = worst[1]
            wc, wr = int(x / bin_um), rows - 1 - int(y / bin_um)
            for d in range(-6, 7):
                for px, py in ((wc + d, wr), (wc, wr + d)):
                    if 0 <= px < cols and 0 <= py < rows:
                        pixels[oy + py][ox + px] = (255, 255, 255)
        # Colour bar with ticks.
        top = height + gap
        step = 1.0 if worst_all >= 3 else 0.5
        for px in range(width):
            value = worst_all * px / max(width - 1, 1)
            for py in range(top, top + bar_h):
                pixels[py][px] = colour(value / worst_all)
        tick = step
        while tick < worst_all:
            px = round(tick / worst_all * (width - 1))
            for py in range(top, top + bar_h // 2):
                pixels[py][px] = (255, 255, 255)
            tick += step
        note = (f"{args.note} Static IR drop map of {args.level}, VDD and VSS, at {args.scale} x full-load power, drawn by"
                f" scripts/ir_map.py from {args.ir_dir}/VDD.voltage.csv and VSS.voltage.csv; colour bar 0 to"
                f" {worst_all:.3f} mV, ticks every {step} mV; macros counted at 1.8 mW each (an estimate).").strip()
        body = png_bytes(width, len(pixels), pixels, note)
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        plain = args.out + ".plain.png"
        with open(plain, "wb") as stream:
            stream.write(body)
        # Titles and the scale's figures in a band under the picture.
        panel_words = ("left: VDD, right: VSS" if side else "top: VDD, bottom: VSS")
        caption = (f"{args.level} static IR drop at {args.scale} x full load\n({panel_words});"
                   f" grey: no cell pins (a dot in grey: a block's supply pin);\n+: worst pin; colour bar 0 to {worst_all:.2f} mV, ticks every {step} mV;"
                   f" macros at 1.8 mW each (estimate)")
        point = 11 if width < 700 else 14
        command = ["convert", plain, "-background", "white", "-font", "DejaVu-Sans", "-pointsize", str(point),
                   "-fill", "black", "-gravity", "southwest", "-splice", f"0x{5 * point}",
                   "-annotate", "+4+4", caption, "-set", "comment", note, "-strip", "-set", "comment", note, args.out]
        try:
            done = subprocess.run(command, capture_output=True, text=True, timeout=120)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CannotDraw(f"ImageMagick could not run: {error}")
        os.remove(plain)
        if done.returncode != 0 or not os.path.isfile(args.out):
            raise CannotDraw(f"ImageMagick failed: {done.stderr.strip()[:300]}")
        with open(args.out, "rb") as stream:
            data = stream.read()
        if b"tEXtcomment" not in data and b"tEXtComment" not in data:
            # -strip can drop the comment; put it back after the header chunk.
            at = data.index(b"IDAT") - 4
            text = b"Comment\x00" + note.encode("latin-1", "replace")
            chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text) & 0xFFFFFFFF)
            with open(args.out, "wb") as stream:
                stream.write(data[:at] + chunk + data[at:])
    except CannotDraw as error:
        print(f"ir_map: {args.level}: CANNOT DRAW: {error}")
        return 2
    lines.append(f"  picture: {args.out} ({os.path.getsize(args.out)} bytes); colour scale 0 to {worst_all:.3f} mV;"
                 " macros counted at 1.8 mW each at full access: an ESTIMATE, so these drops are estimates too")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
