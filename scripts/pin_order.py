#!/usr/bin/env python3
"""Pin order of a level from its final DEF, and its check against the
floorplan scripts' own tables and rules.

    python3 scripts/pin_order.py lane --def build/lane/6_final.def \
        [--out mdaq_lane.pins] [--header TEXT]
    python3 scripts/pin_order.py top --def build/top/6_final.def \
        --lane-lef build/lane/views/mdaq_lane.lef [--lanes 8] [--out mdaq_top.pins]

The pin-order file lists every signal pin of the DEF: name, direction,
edge (north, south, west, east), layer, order on its edge (from 0: from
the west on the north and south edges, from the north on the west and
east edges) and offset in um (x from the die's west edge on the north and
south edges, y from its south edge on the west and east edges); for a top
port of a lane, also the lane and the partition pin it lines up with.
Supply pins are summed up in the header (net, layers, shapes).

What the check compares with is read from the floorplan scripts, never from
the DEF:

* lane: the partition's pin table (flow/lane/pin_order.tcl, procedure
  mdaq_lane_pins::table, run in tclsh at the die width of the DEF). Every
  pin must be in the table and every table pin in the DEF, on the table's
  edge and layer and at its offset (within 1 nm), so that the order on
  each edge and layer is the table's.
* top: the rules of flow/top/pins.tcl. A port of lane L (bit W*L+i of a
  lane bus of width W, or bit L of a one-bit lane port) must lie on the
  partition pin's edge and layer, at partition L's origin plus the pin's
  offset in the same table (in line with its partition); the partitions
  must lie west to east in lane order. The other ports follow the script's
  lists, read from its text: the request ports (set req [concat [take ...]])
  on the north edge on the script's layer, in list order from the west,
  within their span around the centre of TOP_REGION_ISSUE
  (flow/top/config.tcl); the ports east of the die's west third, where
  doc/plan.rst puts req_, are printed as a note; clk_core at the north centre; the return credits
  (set rcrd ...) on the north edge in list order, the first half west of
  clk_core and the rest east; the west list (set west_list ...) on the west
  edge from the north down in list order, on M4 and M6 in turn. A port
  that no rule places fails the check.

Exit 0 when the order is kept, 1 when a pin breaks it, 2 when the check
cannot run (a missing file, an unparsed DEF line, a rule not found in the
script).
"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

TOL_UM = 0.001
EDGE_TOL_UM = 0.5
LANE_TABLE_SCRIPT = "flow/lane/pin_order.tcl"
TOP_PINS_SCRIPT = "flow/top/pins.tcl"
TOP_CONFIG_SCRIPT = "flow/top/config.tcl"


class CannotCheck(Exception):
    pass


def read_file(path):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CannotCheck(f"missing or empty file: {path}")
    with open(path, encoding="latin-1") as stream:
        return stream.read()


def unescape(name):
    return name.replace("\\", "")


def parse_def(path):
    """Die box, units, signal pins {name: dict}, supply pins, components."""
    text = read_file(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    pins_block = re.search(r"^PINS (\d+)\s*;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and design and pins_block):
        raise CannotCheck(f"{path}: no DESIGN, UNITS, DIEAREA or PINS section")
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(v) for v in die.groups())
    if (x0, y0) != (0, 0):
        raise CannotCheck(f"{path}: the die does not start at the origin")
    statements = [s.strip() for s in pins_block.group(2).split(";") if s.strip()]
    if len(statements) != int(pins_block.group(1)):
        raise CannotCheck(f"{path}: PINS says {pins_block.group(1)} pins, {len(statements)} read")
    signals = {}
    supplies = {}
    for statement in statements:
        words = statement.split()
        if words[0] != "-":
            raise CannotCheck(f"{path}: unparsed pin statement '{statement[:80]}'")
        name = unescape(words[1])
        use = re.search(r"\+ USE (\w+)", statement)
        use = use.group(1) if use else "SIGNAL"
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        layers = re.findall(r"\+ LAYER (\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if use in ("POWER", "GROUND") or "+ SPECIAL" in statement:
            entry = supplies.setdefault(name, {"use": use, "layers": {}})
            for layer, *_ in layers:
                entry["layers"][layer] = entry["layers"].get(layer, 0) + 1
            continue
        place = re.search(r"\+ (FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not place or len(layers) != 1:
            raise CannotCheck(f"{path}: pin {name} has no placement or not one shape")
        if place.group(4) != "N":
            raise CannotCheck(f"{path}: pin {name} has orientation {place.group(4)}; only N is read")
        layer, a, b, c, d = layers[0]
        cx = (int(place.group(2)) + (int(a) + int(c)) / 2) / dbu
        cy = (int(place.group(3)) + (int(b) + int(d)) / 2) / dbu
        signals[name] = {"dir": direction.group(1) if direction else "?", "layer": layer, "x": cx, "y": cy}
    components = {}
    comp_block = re.search(r"^COMPONENTS \d+\s*;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if comp_block:
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                                 comp_block.group(1), re.M):
            components[unescape(match.group(1))] = (match.group(2), int(match.group(3)) / dbu,
                                                    int(match.group(4)) / dbu, match.group(5))
    return {"design": design.group(1), "w": x1 / dbu, "h": y1 / dbu, "signals": signals,
            "supplies": supplies, "components": components}


def edge_of(pin, w, h):
    x, y = pin["x"], pin["y"]
    if y >= h - EDGE_TOL_UM:
        return "north", x
    if y <= EDGE_TOL_UM:
        return "south", x
    if x <= EDGE_TOL_UM:
        return "west", y
    if x >= w - EDGE_TOL_UM:
        return "east", y
    return None, None


def lane_table(width):
    """Rows {name: (edge, layer, x)} and their list order, from the script."""
    if not os.path.isfile(LANE_TABLE_SCRIPT):
        raise CannotCheck(f"missing {LANE_TABLE_SCRIPT} (run from the repository root)")
    script = ("source " + LANE_TABLE_SCRIPT + "\n"
              "foreach row [mdaq_lane_pins::table " + f"{width:.3f}" + "] { puts [join $row] }\n")
    try:
        done = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotCheck(f"tclsh could not run {LANE_TABLE_SCRIPT}: {error}")
    if done.returncode != 0:
        raise CannotCheck(f"{LANE_TABLE_SCRIPT} failed: {done.stderr.strip()[:300]}")
    table = {}
    for line in done.stdout.splitlines():
        words = line.split()
        if len(words) != 4:
            raise CannotCheck(f"unparsed table row '{line}'")
        table[words[0]] = (words[1], words[2], float(words[3]))
    if not table:
        raise CannotCheck(f"{LANE_TABLE_SCRIPT} gave an empty table")
    return table


def order_rows(design, extra=None):
    """Pin-order rows sorted by edge and order; fails on a pin off the edges."""
    rows = []
    faults = []
    for name, pin in design["signals"].items():
        edge, offset = edge_of(pin, design["w"], design["h"])
        if edge is None:
            faults.append(f"{name} at ({pin['x']:.3f}, {pin['y']:.3f}) is on no die edge")
            continue
        rows.append([name, pin["dir"], edge, pin["layer"], None, offset])
    edges = ("north", "south", "west", "east")
    for edge in edges:
        mine = [r for r in rows if r[2] == edge]
        mine.sort(key=lambda r: (-r[5] if edge in ("west", "east") else r[5], r[0]))
        for i, row in enumerate(mine):
            row[4] = i
    rows.sort(key=lambda r: (edges.index(r[2]), r[4]))
    return rows, faults


def write_order(path, header, design, rows, lane_of=None):
    lines = []
    if header:
        lines += [h if h.startswith("#") else "# " + h for h in header.splitlines()]
    lines.append(f"# Pin order of {design['design']}, written by scripts/pin_order.py from the final DEF. Generated file.")
    lines.append(f"# Die {design['w']:.3f} x {design['h']:.3f} um; {len(rows)} signal pins.")
    for net, entry in sorted(design["supplies"].items()):
        layers = ", ".join(f"{layer} {count} shapes" for layer, count in sorted(entry["layers"].items()))
        lines.append(f"# supply pin {net} ({entry['use']}): {layers}")
    lines.append("# order: position on its edge from 0, from the west on north and south, from the north on west and east.")
    lines.append("# offset_um: x from the west die edge (north, south), y from the south die edge (west, east).")
    head = "pin direction edge layer order offset_um"
    if lane_of is not None:
        head += " lane partition_pin"
    lines.append(head)
    for name, direction, edge, layer, order, offset in rows:
        line = f"{name} {direction} {edge} {layer} {order} {offset:.3f}"
        if lane_of is not None:
            lane, pin = lane_of.get(name, ("-", "-"))
            line += f" {lane} {pin}"
        lines.append(line)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def check_lane(design):
    table = lane_table(design["w"])
    faults = []
    for name, (edge, layer, x) in table.items():
        pin = design["signals"].get(name)
        if pin is None:
            faults.append(f"{name}: in the table, not in the DEF")
            continue
        got_edge, offset = edge_of(pin, design["w"], design["h"])
        if got_edge != edge or pin["layer"] != layer or abs(offset - x) > TOL_UM:
            faults.append(f"{name}: DEF {got_edge} {pin['layer']} {offset:.3f}, table {edge} {layer} {x:.3f}")
    for name in design["signals"]:
        if name not in table:
            faults.append(f"{name}: in the DEF, not in the table")
    # The order on each edge and layer, as a sequence.
    groups = {}
    for name, (edge, layer, x) in table.items():
        groups.setdefault((edge, layer), []).append((x, name))
    for (edge, layer), items in sorted(groups.items()):
        want = [n for _, n in sorted(items)]
        got = sorted((edge_of(design["signals"][n], design["w"], design["h"])[1], n)
                     for n in want if n in design["signals"])
        got = [n for _, n in got]
        if got != want:
            first = next((i for i, (a, b) in enumerate(zip(got, want)) if a != b), min(len(got), len(want)))
            faults.append(f"order on {edge} {layer} differs from position {first}: DEF {got[first:first + 2]}, table {want[first:first + 2]}")
    checked = f"{len(table)} table pins of {LANE_TABLE_SCRIPT} at die width {design['w']:.3f} um"
    return checked, faults, None, []


def bit_of(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def lane_lef_size(path):
    text = read_file(path)
    match = re.search(r"^MACRO mdaq_lane\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S)
    if not match:
        raise CannotCheck(f"{path}: no MACRO mdaq_lane with a SIZE")
    return float(match.group(1)), float(match.group(2))


def script_list(text, variable):
    """The [take PATTERN] patterns of 'set VARIABLE [concat ...]' in pins.tcl."""
    match = re.search(rf"^\s*set {variable} \[concat((?:[^\n]*\\\n)*[^\n]*)\]\s*$", text, re.M)
    if not match:
        raise CannotCheck(f"{TOP_PINS_SCRIPT}: no 'set {variable} [concat ...]' list")
    patterns = re.findall(r"\[take ([^\]\s]+)\]", match.group(1))
    if not patterns:
        raise CannotCheck(f"{TOP_PINS_SCRIPT}: the {variable} list has no [take ...] entries")
    return patterns


def expand(patterns, remaining):
    """Names in the order of mdaq_top_bits: each pattern's ports by bit."""
    out = []
    for pattern in patterns:
        got = [n for n in remaining if fnmatch.fnmatchcase(n, pattern) and n not in out]
        got.sort(key=lambda n: (bit_of(n)[1] if bit_of(n)[1] is not None else -1))
        out += got
    return out


def check_top(design, lane_lef, lanes):
    lane_w, lane_h = lane_lef_size(lane_lef)
    table = lane_table(lane_w)
    script = read_file(TOP_PINS_SCRIPT)
    faults = []
    notes = []
    # Partitions, west to east in lane order.
    parts = {}
    for inst, (master, x, y, orient) in design["components"].items():
        if master == "mdaq_lane":
            match = re.search(r"\[(\d+)\]", inst)
            if not match:
                raise CannotCheck(f"partition {inst} has no lane index in its name")
            if orient != "N":
                faults.append(f"partition {inst} has orientation {orient}, the table is for N")
            parts[int(match.group(1))] = (inst, x, y)
    if sorted(parts) != list(range(lanes)):
        raise CannotCheck(f"the DEF has partitions {sorted(parts)}, expected 0 to {lanes - 1}")
    xs = [parts[l][1] for l in range(lanes)]
    if xs != sorted(xs):
        faults.append(f"partitions are not west to east in lane order: origins {xs}")
    widths = {}
    single = {}
    for name in table:
        base, bit = bit_of(name)
        widths[base] = widths.get(base, 0) + 1
        single[base] = bit is None
    lane_of = {}
    lane_count = 0
    for name, pin in design["signals"].items():
        base, bit = bit_of(name)
        if base not in widths or bit is None:
            continue
        width = widths[base]
        if bit >= lanes * width:
            continue
        lane, i = divmod(bit, width)
        lane_pin = base if single[base] else f"{base}[{i}]"
        edge, layer, offset = table[lane_pin]
        inst, ox, oy = parts[lane]
        lane_of[name] = (lane, lane_pin)
        lane_count += 1
        got_edge, got = edge_of(pin, design["w"], design["h"])
        want = ox + offset
        if got_edge != edge or pin["layer"] != layer or abs(got - want) > TOL_UM:
            faults.append(f"{name}: {got_edge} {pin['layer']} {got:.3f}, in line with {inst} pin {lane_pin}:"
                          f" {edge} {layer} {want:.3f}")
        elif not (ox <= got <= ox + lane_w):
            faults.append(f"{name}: at {got:.3f}, outside partition {inst} ({ox:.3f} to {ox + lane_w:.3f})")
    remaining = sorted(n for n in design["signals"] if n not in lane_of)
    req = expand(script_list(script, "req"), remaining)
    rest = [n for n in remaining if n not in req]
    rcrd = expand(script_list(script, "rcrd"), rest)
    rest = [n for n in rest if n not in rcrd]
    west = expand(script_list(script, "west_list"), [n for n in rest if n != "clk_core"])
    rules = {}
    for variable, key in (("req", "req"), ("west", "rcrd")):
        match = re.search(rf"mdaq_top_spread \${variable} (\w+) \{{(\w+)\}}", script)
        if not match:
            raise CannotCheck(f"{TOP_PINS_SCRIPT}: no 'mdaq_top_spread ${variable} EDGE {{LAYER}}' rule")
        rules[key] = match.groups()
    clk = re.search(r"mdaq_top_pin clk_core (\w+) (\w+) ", script)
    alternate = re.search(r'set layer \[expr \{\$i % 2 \? "(\w+)" : "(\w+)"\}\]', script)
    if not clk or not alternate:
        raise CannotCheck(f"{TOP_PINS_SCRIPT}: no clk_core rule or no alternating west layers")
    west_layers = (alternate.group(2), alternate.group(1))

    def place(name):
        return edge_of(design["signals"][name], design["w"], design["h"])

    # Request stream: centred on the issue region (TOP_REGION_ISSUE, a
    # share of the die width), spread over its count times the script's pitch.
    config = read_file(TOP_CONFIG_SCRIPT)
    region = re.search(r"^set TOP_REGION_ISSUE \{([\d.]+) ([\d.]+)\}", config, re.M)
    spread = re.search(r"set req_span \[expr \{\[llength \$req\] \* (\d+) \* ([\d.]+)\}\]", script)
    if not region or not spread:
        raise CannotCheck(f"no TOP_REGION_ISSUE in {TOP_CONFIG_SCRIPT} or no req_span rule in {TOP_PINS_SCRIPT}")
    req_centre = (float(region.group(1)) + float(region.group(2))) / 2 * design["w"]
    req_span = len(req) * int(spread.group(1)) * float(spread.group(2))
    edge, layer = rules["req"]
    for name in req:
        got_edge, offset = place(name)
        if got_edge != edge or design["signals"][name]["layer"] != layer:
            faults.append(f"{name}: {got_edge} {design['signals'][name]['layer']}, rule {edge} {layer}")
        elif abs(offset - req_centre) > req_span / 2 + TOL_UM:
            faults.append(f"{name}: at {offset:.3f}, outside the span {req_centre - req_span / 2:.3f}"
                          f" to {req_centre + req_span / 2:.3f} around the issue region's centre")
    east = [place(n)[1] for n in req if place(n)[1] > design["w"] / 3]
    if east:
        notes.append(f"{len(east)} of {len(req)} request ports lie east of the west third"
                     f" ({design['w'] / 3:.3f} um), up to {max(east):.3f} um: {TOP_PINS_SCRIPT} centres them"
                     f" on TOP_REGION_ISSUE of {TOP_CONFIG_SCRIPT}, while doc/plan.rst places req_ in the west third")
    if [n for _, n in sorted((place(n)[1], n) for n in req)] != req:
        faults.append("request ports are not in the script's order from the west")
    # Core clock and return credits.
    clk_edge, clk_layer = clk.groups()
    clk_x = None
    if "clk_core" not in design["signals"]:
        faults.append("clk_core: not in the DEF")
    else:
        got_edge, clk_x = place("clk_core")
        if got_edge != clk_edge or design["signals"]["clk_core"]["layer"] != clk_layer \
                or abs(clk_x - design["w"] / 2) > 0.1:
            faults.append(f"clk_core: {got_edge} {design['signals']['clk_core']['layer']} {clk_x:.3f},"
                          f" rule {clk_edge} {clk_layer} at the centre {design['w'] / 2:.3f}")
    edge, layer = rules["rcrd"]
    half = len(rcrd) // 2
    for i, name in enumerate(rcrd):
        got_edge, offset = place(name)
        if got_edge != edge or design["signals"][name]["layer"] != layer:
            faults.append(f"{name}: {got_edge} {design['signals'][name]['layer']}, rule {edge} {layer}")
        elif clk_x is not None and (offset > clk_x if i < half else offset < clk_x):
            faults.append(f"{name}: on the wrong side of clk_core")
    if [n for _, n in sorted((place(n)[1], n) for n in rcrd)] != rcrd:
        faults.append("return-credit ports are not in the script's order from the west")
    # West edge, from the north down, layers in turn.
    for i, name in enumerate(west):
        got_edge, offset = place(name)
        want_layer = west_layers[i % 2]
        if got_edge != "west" or design["signals"][name]["layer"] != want_layer:
            faults.append(f"{name}: {got_edge} {design['signals'][name]['layer']}, rule west {want_layer}")
    got = [n for _, n in sorted((-place(n)[1], n) for n in west)]
    if got != west:
        first = next((i for i, (a, b) in enumerate(zip(got, west)) if a != b), 0)
        faults.append(f"west ports are not in the script's order from the north, from position {first}:"
                      f" DEF {got[first:first + 2]}, script {west[first:first + 2]}")
    placed = set(lane_of) | set(req) | set(rcrd) | set(west) | {"clk_core"}
    for name in design["signals"]:
        if name not in placed:
            faults.append(f"{name}: no rule of {TOP_PINS_SCRIPT} places it")
    checked = (f"{lane_count} lane ports in line with {lanes} partitions (table of {LANE_TABLE_SCRIPT} at lane width"
               f" {lane_w:.3f} um), {len(req)} request, {len(rcrd)} return-credit and {len(west)} west ports"
               f" by the lists of {TOP_PINS_SCRIPT}, clk_core")
    return checked, faults, lane_of, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=("lane", "top"))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lane-lef", help="abstract of mdaq_lane (top only)")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--out", help="pin-order file to write")
    parser.add_argument("--header", default="", help="lines to put first in the pin-order file")
    args = parser.parse_args()
    try:
        design = parse_def(args.def_path)
        rows, faults = order_rows(design)
        if args.level == "lane":
            checked, more, lane_of, notes = check_lane(design)
        else:
            if not args.lane_lef:
                raise CannotCheck("the top's check needs --lane-lef")
            checked, more, lane_of, notes = check_top(design, args.lane_lef, args.lanes)
        faults += more
    except CannotCheck as error:
        print(f"pin_order: {args.level}: CANNOT CHECK: {error}")
        if args.out and os.path.exists(args.out):
            os.remove(args.out)
        return 2
    print(f"pin_order: {design['design']} from {args.def_path}: {len(rows)} signal pins;"
          f" checked {checked}")
    for edge in ("north", "south", "west", "east"):
        mine = [r for r in rows if r[2] == edge]
        if mine:
            layers = sorted({r[3] for r in mine})
            print(f"  {edge}: {len(mine)} pins on {', '.join(layers)}")
    for note in notes:
        print(f"  NOTE (not part of the check): {note}")
    if args.out:
        if faults:
            if os.path.exists(args.out):
                os.remove(args.out)
        else:
            write_order(args.out, args.header, design, rows, lane_of if args.level == "top" else None)
            print(f"  pin-order file: {args.out}")
    if faults:
        for fault in faults[:20]:
            print(f"  BROKEN: {fault}")
        if len(faults) > 20:
            print(f"  ... and {len(faults) - 20} more")
        print(f"RESULT pin_order {design['design']}: BROKEN ({len(faults)} faults)")
        return 1
    print(f"RESULT pin_order {design['design']}: KEPT")
    return 0


if __name__ == "__main__":
    sys.exit(main())
