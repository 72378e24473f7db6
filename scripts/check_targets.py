#!/usr/bin/env python3
"""Holds a placed level, and the flow settings that made it, to the floorplan
and scan targets of the specification.

    python3 scripts/check_targets.py lane --def build/lane/3_place.def --lef A.lef ... \\
        [--routed-def build/lane/6_final.def] [--settings flow/lane/config.tcl ...]
    python3 scripts/check_targets.py top --def build/top/3_place.def --lef A.lef ... \\
        [--routed-def build/top/6_final.def] [--settings flow/top/config.tcl ...]

The targets (requirements, section 3, "Targets", items "Outline" and
"Clocks"; full scan):

lane (the partition)
  utilization   standard cells with taps, and the macros, over the core box
                of the rows: at most 63% (--util-max) and at least --util-min
                (default 60%, this script's reading of "at 63%"); the flow's
                LANE_UTIL_PLACED_MAX must not exceed 0.63.
  keep-outs     each macro has a placement blockage over its halo (the flow's
                HALO_X and HALO_Y, flow/lane/macros.tcl, both above 0), and no
                standard cell overlaps a macro or its halo.
  pin sides     every signal pin on the north or south edge; ret0_*, ret1_*
                and drn_* (memory) north; exl0_*, exl1_*, exs_* (execution)
                south.
  macros        every macro's signal pins face the partition's vertical
                centre line (orientation from the LEF pin shapes).
  scan          LANE_SCAN_CHAINS chains; each scan_in[i] reaches scan_out[i]
                through scan flops (SI to QN), buffers and inverters alone;
                every flop is a scan flop on exactly one chain.
  layers        LANE_MAX_LAYER at most M6; every pin, supply shape and (with
                --routed-def) every wire and via at most M6.

top
  outline       LANES partitions in one row (equal y), height of a partition
                1.8 to 2.2 times its width, under the strip.
  channels      the gap between neighbouring partitions at most 12 um, and
                the south band at most 12 um; the flow's TOP_CHANNEL and
                TOP_CHANNEL_MAX at most 12.
  keep-outs     no standard cell of the top overlaps a partition or its halo
                (TOP_LANE_HALO, above 0).
  pin sides     ret*, rcrd_*, req_*, drn_* north; exl*, exs_* south; cmd_*,
                ahb_* west. The per-lane bits of ret0_*, ret1_*, drn_*, exl0_*,
                exl1_* and exs_* (LANES equal slices) lie within their
                partition's span in x.
  macros        every partition keeps its north edge up (orientation N or FN).
  scan          the top's own chains: scan_in[P + c] to scan_out[P + c]
                for c < --own-chains (default 5), P = LANES x
                LANE_SCAN_CHAINS (the partition's settings), every flop of the top a scan
                flop on one chain but the synchronizer stages that
                TOP_SYNC_STAGES names; the partitions' chains: each
                scan_in[k], k < P, reaches one partition's scan_in[j] and
                that partition's scan_out[j] reaches scan_out[k], every
                partition chain once.
  layers        TOP_MAX_LAYER at most M7; signal pins and (with --routed-def)
                signal wires at most M7; the supply grid has shapes on M8 and
                M9.

Exit 0 when every target is met, 1 when one is not, 2 when the input cannot
be read (a missing file, a missing setting, a DEF section that is not there
or cannot be parsed). Each target prints one line 'target NAME: MET' or
'target NAME: NOT MET', with the figures, and the last line is
'RESULT targets_LEVEL: MET' or 'NOT MET'.
"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from floorplan_figures import core_box, overlap  # noqa: E402
from lef_def import placed_box, read_def, read_lefs  # noqa: E402
from measure_common import CannotMeasure, open_text, run, verdict  # noqa: E402

# The specification's figures (requirements, section 3, "Targets").
LANE_UTIL_MAX = 63.0
LANE_TOP_LAYER = 6            # partition signals on M1 to M6
TOP_TOP_LAYER = 7             # the top routes to M7
TOP_GRID_LAYERS = (8, 9)      # M8 and M9 carry the grid
CHANNEL_MAX = 12.0            # plain channels at most 12 um
TOP_OWN_CHAINS = 5            # the top's own chains (doc/interface.rst, section 11)
ASPECT = (1.8, 2.2)           # height about twice the width

EDGE_TOLERANCE = 0.5          # um: a pin farther than this from every edge is inside the die

LANE_NORTH = ("ret0_", "ret1_", "drn_")
LANE_SOUTH = ("exl0_", "exl1_", "exs_")
TOP_NORTH = ("ret0_", "ret1_", "rcrd_", "req_", "drn_")
TOP_SOUTH = ("exl0_", "exl1_", "exs_")
TOP_WEST = ("cmd_", "ahb_")
TOP_IN_LINE = ("ret0_", "ret1_", "drn_", "exl0_", "exl1_", "exs_")


def metal(layer):
    """The metal number of a layer name M<n>, or None for another layer."""
    match = re.fullmatch(r"[Mm](?:et(?:al)?)?(\d+)", layer)
    return int(match.group(1)) if match else None


# ---------------------------------------------------------------------------
# Settings of the flow: 'set NAME VALUE' and 'variable NAME VALUE' lines.
# ---------------------------------------------------------------------------

def read_settings(paths):
    found = {}
    for path in paths:
        with open_text(path) as stream:
            for line in stream:
                match = re.match(r"\s*(?:set|variable)\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
                if match:
                    value = match.group(2)
                    if value.startswith("{"):
                        value = value[1:-1].strip()
                    found[match.group(1)] = value
    return found


def setting(settings, name, kind=str):
    if name not in settings:
        raise CannotMeasure(f"the flow's settings do not set {name}")
    try:
        return kind(settings[name])
    except ValueError:
        raise CannotMeasure(f"setting {name} = {settings[name]!r} is not a {kind.__name__}")


# ---------------------------------------------------------------------------
# LEF: cells' size, class, signal pins with direction, and pin shapes; vias.
# ---------------------------------------------------------------------------

class Cell:
    __slots__ = ("name", "kind", "width", "height", "pins", "shapes")

    def __init__(self, name):
        self.name, self.kind, self.width, self.height = name, None, None, None
        self.pins = {}             # signal pin -> INPUT / OUTPUT / INOUT
        self.shapes = {}           # signal pin -> [(x0, y0, x1, y1)] in um at R0


def read_lef(paths):
    cells, vias = {}, {}
    for path in paths:
        with open_text(path) as stream:
            cell = pin = via = None
            use = direction = None
            in_port = False
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                head = words[0]
                if head == "MACRO" and len(words) > 1:
                    cell = Cell(words[1])
                    cells[cell.name] = cell
                    pin = None
                elif head == "VIA" and len(words) > 1 and cell is None:
                    via = words[1]
                    vias[via] = set()
                elif head == "END" and len(words) > 1:
                    if cell is not None and pin is not None and words[1] == pin:
                        if use not in ("POWER", "GROUND"):
                            cell.pins[pin] = direction or "INOUT"
                        else:
                            cell.shapes.pop(pin, None)
                        pin = None
                    elif cell is not None and words[1] == cell.name:
                        cell = None
                    elif via is not None and words[1] == via:
                        via = None
                elif via is not None and head == "LAYER" and len(words) > 1:
                    vias[via].add(words[1])
                elif cell is None:
                    continue
                elif head == "CLASS" and cell.kind is None and pin is None:
                    cell.kind = " ".join(words[1:])
                elif head == "SIZE" and len(words) >= 4 and pin is None:
                    cell.width, cell.height = float(words[1]), float(words[3])
                elif head == "PIN" and len(words) > 1:
                    pin, use, direction, in_port = words[1], None, None, False
                    cell.shapes[pin] = []
                elif pin is not None and head == "DIRECTION":
                    direction = words[1]
                elif pin is not None and head == "USE":
                    use = words[1]
                elif pin is not None and head == "PORT":
                    in_port = True
                elif pin is not None and in_port and head == "RECT" and len(words) >= 5:
                    numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                    if len(numbers) >= 4:
                        x0, y0, x1, y1 = numbers[-4:]
                        cell.shapes[pin].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if not cells:
        raise CannotMeasure("no MACRO was read from the LEF files: " + ", ".join(paths))
    return cells, vias


def cell_of(component, cells):
    cell = cells.get(component.cell)
    if cell is None or cell.width is None:
        raise CannotMeasure(f"the LEF files give no SIZE for cell {component.cell} (instance {component.name})")
    return cell


# ---------------------------------------------------------------------------
# DEF: pins, blockages, nets (connections), supply and signal layers.
# ---------------------------------------------------------------------------

class Pin:
    __slots__ = ("name", "net", "direction", "use", "layers", "x", "y", "box")

    def __init__(self, name):
        self.name, self.net, self.direction, self.use = name, None, None, "SIGNAL"
        self.layers, self.x, self.y, self.box = [], None, None, None


def unescape(name):
    return name.replace("\\", "")


def statements(path, wanted):
    """(section, [words]) for each statement of the DEF sections in wanted;
    raises CannotMeasure when a wanted section is missing or not ended."""
    seen = set()
    section = None
    words = []
    with open_text(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                parts = stripped.split()
                if parts and parts[0] in wanted and (len(parts) == 1 or parts[-1] == ";"):
                    section = parts[0]
                    seen.add(section)
                continue
            if stripped.startswith("END " + section):
                if words:
                    raise CannotMeasure(f"{path}: the last statement of {section} has no ';'")
                section = None
                continue
            tokens = stripped.replace(";", " ; ").split()
            for token in tokens:
                if token == ";":
                    if words:
                        yield section, words
                    words = []
                else:
                    words.append(token)
    if section is not None:
        raise CannotMeasure(f"{path}: section {section} has no END")
    missing = [name for name in wanted if name not in seen and name not in ("BLOCKAGES", "VIAS")]
    if missing:
        raise CannotMeasure(f"{path}: no {' or '.join(missing)} section")


def def_via_layers(words):
    """The layers of one via of a DEF's VIAS section (by LAYERS or RECT)."""
    layers = set()
    for index, word in enumerate(words):
        if word == "LAYERS":
            layers.update(words[index + 1:index + 4])
        elif word in ("RECT", "POLYGON") and index + 1 < len(words):
            layers.add(words[index + 1])
    return layers


def read_def_more(path, need_nets=True):
    """Pins, placement blockages, connections {net: [(inst, pin)]}, layers of
    the supply nets and the DEF's own vias."""
    pins, blockages, nets, supply_layers, vias = [], [], {}, Counter(), {}
    wanted = ["PINS", "SPECIALNETS", "BLOCKAGES", "VIAS"] + (["NETS"] if need_nets else [])
    for section, words in statements(path, wanted):
        if words[0] != "-":
            continue
        if section == "PINS":
            pin = Pin(unescape(words[1]))
            index = 2
            while index < len(words):
                word = words[index]
                if word == "NET" and index + 1 < len(words):
                    pin.net = unescape(words[index + 1])
                elif word == "DIRECTION":
                    pin.direction = words[index + 1]
                elif word == "USE":
                    pin.use = words[index + 1]
                elif word == "LAYER":
                    numbers = [int(w) for w in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", w)]
                    pin.layers.append(words[index + 1])
                    if pin.box is None and len(numbers) >= 4:
                        pin.box = tuple(numbers[:4])
                elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(" and pin.x is None:
                    pin.x, pin.y = int(words[index + 2]), int(words[index + 3])
                index += 1
            pins.append(pin)
        elif section == "BLOCKAGES":
            if "PLACEMENT" in words:
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                if len(numbers) >= 4:
                    x0, y0, x1, y1 = numbers[:4]
                    blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif section == "SPECIALNETS":
            for index, word in enumerate(words[:-1]):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                    supply_layers[words[index + 1]] += 1
                elif word in vias:
                    for layer in vias[word]:
                        supply_layers[layer] += 1
        elif section == "VIAS":
            vias[words[1]] = def_via_layers(words)
        elif section == "NETS":
            name = unescape(words[1])
            connections = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
                index += 4
            nets[name] = connections
    return pins, blockages, nets, supply_layers, vias


def routed_layers(path, vias):
    """Counter of the metal numbers that the signal nets of a routed DEF use,
    wires and vias, and the names of the nets on each layer above M1."""
    found = Counter()
    examples = defaultdict(list)
    table = dict(vias)
    for section, words in statements(path, ["VIAS", "NETS"]):
        if section == "VIAS" and words[0] == "-":
            table[words[1]] = def_via_layers(words)
            continue
        if section != "NETS" or words[0] != "-":
            continue
        used = set()
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and index + 1 < len(words):
                number = metal(words[index + 1])
                if number is not None:
                    used.add(number)
            elif word in table:
                used.update(n for n in (metal(layer) for layer in table[word]) if n is not None)
        for number in used:
            found[number] += 1
            if len(examples[number]) < 3:
                examples[number].append(unescape(words[1]))
    return found, examples


# ---------------------------------------------------------------------------
# Common parts of the checks.
# ---------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.ok = True

    def target(self, name, met, text):
        self.ok &= bool(met)
        print(f"target {name}: {'MET' if met else 'NOT MET'}: {text}")


def pin_side(pin, die, units):
    """north, south, east, west or inside, by the pin's nearest die edge."""
    if pin.x is None:
        return "unplaced"
    x, y = pin.x, pin.y
    if pin.box is not None:
        x += (pin.box[0] + pin.box[2]) / 2.0
        y += (pin.box[1] + pin.box[3]) / 2.0
    distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side = min(distance, key=distance.get)
    return side if distance[side] <= EDGE_TOLERANCE * units else "inside"


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def check_pin_sides(report, pins, die, units, rules, free_sides):
    """rules: [(prefixes, side)]; other signal pins may lie on free_sides."""
    wrong = []
    counts = Counter()
    for pin in pins:
        if pin.use in ("POWER", "GROUND"):
            continue
        side = pin_side(pin, die, units)
        counts[side] += 1
        want = None
        for prefixes, rule_side in rules:
            if pin.name.startswith(prefixes):
                want = (rule_side,)
        if want is None:
            want = free_sides
        if side not in want:
            wrong.append(f"{pin.name} ({side}, wanted {' or '.join(want)})")
    if not counts:
        raise CannotMeasure("the DEF has no signal pin")
    text = ", ".join(f"{side} {count}" for side, count in sorted(counts.items()))
    if wrong:
        text += f"; {len(wrong)} on a wrong side, such as " + "; ".join(wrong[:5])
    report.target("pin_sides", not wrong, text)


def is_flop(cell_name):
    return re.match(r"(S?DFF|SDF|DFF)", cell_name) is not None


def is_scan_flop(cell_name):
    return cell_name.startswith("SDF")


def pass_through(cell):
    """(input pin, output pin) of a buffer, inverter or delay cell, else None."""
    if cell is None or not re.match(r"(BUF|INV|HB\d)", cell.name):
        return None
    inputs = [pin for pin, direction in cell.pins.items() if direction == "INPUT"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "OUTPUT"]
    if len(inputs) == 1 and len(outputs) == 1:
        return inputs[0], outputs[0]
    return None


class Netlist:
    """Connections of the DEF, with each (instance, pin)'s net."""

    def __init__(self, nets, components, cells):
        self.nets = nets
        self.cell = {component.name: cells.get(component.cell) for component in components}
        self.master = {component.name: component.cell for component in components}
        self.net_of = {}
        for net, connections in nets.items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net

    def next_stops(self, net, stop):
        """The (instance, pin) or ('PIN', port) that stop() accepts, reached
        from net through buffers and inverters."""
        found, todo, seen = [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.nets.get(current, []):
                if stop(inst, pin):
                    found.append((inst, pin))
                    continue
                through = pass_through(self.cell.get(inst)) if inst != "PIN" else None
                if through and pin == through[0]:
                    out = self.net_of.get((inst, through[1]))
                    if out is not None:
                        todo.append(out)
        return found


def walk_chain(netlist, start_net, end_port, is_block_pin=None):
    """Walks one chain from a scan input net. Returns (flops, blocks, error)."""
    flops, blocks = [], []

    def stop(inst, pin):
        if inst == "PIN":
            return pin.startswith("scan_out")
        if pin == "SI" and is_scan_flop(netlist.master.get(inst, "")):
            return True
        return is_block_pin is not None and is_block_pin(inst, pin)

    net = start_net
    while True:
        stops = netlist.next_stops(net, stop)
        if len(stops) != 1:
            names = ", ".join(f"{inst}/{pin}" for inst, pin in stops[:4]) or "nothing"
            return flops, blocks, f"after {len(flops)} flops, net {net} reaches {names}"
        inst, pin = stops[0]
        if inst == "PIN":
            if pin != end_port:
                return flops, blocks, f"ends at {pin}, not at {end_port}"
            return flops, blocks, None
        if pin == "SI":
            flops.append(inst)
            out = netlist.net_of.get((inst, "QN")) or netlist.net_of.get((inst, "Q"))
        else:
            blocks.append((inst, pin))
            out = netlist.net_of.get((inst, pin.replace("scan_in", "scan_out")))
        if out is None:
            return flops, blocks, f"the output of {inst} (after {pin}) drives no net"
        if len(flops) > 1000000:
            return flops, blocks, "the chain does not end"
        net = out


def check_layer_settings(report, settings, name, limit):
    layer = setting(settings, name)
    number = metal(layer)
    if number is None:
        raise CannotMeasure(f"setting {name} = {layer} is not a metal layer")
    report.target("layer_setting", number <= limit, f"{name} = {layer}, limit M{limit}")


def check_routed(report, routed_def, vias, limit):
    if routed_def is None:
        print("  note: no --routed-def, so the wires' layers were not read")
        return
    found, examples = routed_layers(routed_def, vias)
    if not found:
        raise CannotMeasure(f"{routed_def}: no routed signal net")
    over = {number: count for number, count in found.items() if number > limit}
    text = "nets by layer: " + ", ".join(f"M{number} {count}" for number, count in sorted(found.items()))
    if over:
        text += "; above M%d: " % limit + "; ".join(
            f"M{number}: {', '.join(examples[number])}" for number in sorted(over))
    report.target("routed_layers", not over, text)


# ---------------------------------------------------------------------------
# The partition.
# ---------------------------------------------------------------------------

def lane(args):
    settings = read_settings(args.settings)
    cells, vias = read_lef(args.lef)
    found = read_def(args.def_file)
    units = found.units
    pins, blockages, nets, supply_layers, _ = read_def_more(args.def_file)
    report = Report()
    print(f"check_targets lane: {args.def_file} (design {found.design}), settings {' '.join(args.settings)}")

    # Utilization, as scripts/floorplan_figures.py reads it.
    sites = read_lefs(args.lef)[1]
    core = core_box(found, sites)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    macros, standard = [], []
    for component in found.components:
        cell = cell_of(component, cells)
        kind = (cell.kind or "").upper()
        if component.status == "UNPLACED":
            raise CannotMeasure(f"{component.name} is not placed")
        if kind.startswith("CORE SPACER"):
            continue
        box = placed_box(component, cell, units)
        if kind.startswith("BLOCK"):
            area += overlap(box, core)
            macros.append((component, cell, box))
        else:
            area += cell.width * cell.height
            standard.append((component, box))
    share = 100.0 * area / core_area
    flow_max = 100.0 * setting(settings, "LANE_UTIL_PLACED_MAX", float)
    report.target("utilization", args.util_min <= share <= LANE_UTIL_MAX and flow_max <= LANE_UTIL_MAX,
                  f"{share:.2f} % of the core ({core_area:.1f} um2), limit at most {LANE_UTIL_MAX:g} % and at "
                  f"least {args.util_min:g} %; flow's LANE_UTIL_PLACED_MAX {flow_max:g} %")

    # Keep-outs around the macros.
    if not macros:
        raise CannotMeasure(f"no macro (LEF class BLOCK) in {args.def_file}")
    halo_x = setting(settings, "HALO_X", float)
    halo_y = setting(settings, "HALO_Y", float)
    problems = []
    if halo_x <= 0 or halo_y <= 0:
        problems.append(f"the flow's halo is {halo_x} x {halo_y} um")
    scaled = [tuple(value / units for value in box) for box in blockages]
    for component, cell, box in macros:
        halo = (max(box[0] - halo_x, core[0]), max(box[1] - halo_y, core[1]),
                min(box[2] + halo_x, core[2]), min(box[3] + halo_y, core[3]))
        covered = sum(overlap(halo, blockage) for blockage in scaled)
        need = (halo[2] - halo[0]) * (halo[3] - halo[1])
        if covered < need - 1e-6:
            problems.append(f"{component.name}: blockages cover {covered:.2f} of {need:.2f} um2 of its halo")
        for other, other_box in standard:
            if overlap(halo, other_box) > 1e-9:
                problems.append(f"{other.name} ({other.cell}) lies in the halo of {component.name}")
                break
    report.target("keep_outs", not problems,
                  f"{len(macros)} macros, halo {halo_x:g} x {halo_y:g} um, {len(blockages)} placement blockages"
                  + ("; " + "; ".join(problems[:5]) if problems else ""))

    # Pin sides.
    check_pin_sides(report, pins, found.die, units, [(LANE_NORTH, "north"), (LANE_SOUTH, "south")],
                    ("north", "south"))

    # Macro orientation: the signal pins face the vertical centre line.
    centre = (found.die[0] + found.die[2]) / 2.0 / units
    wrong = []
    for component, cell, box in macros:
        xs = [(shape[0] + shape[2]) / 2.0 for shapes in cell.shapes.values() for shape in shapes]
        if not xs:
            raise CannotMeasure(f"the LEF of {cell.name} gives no signal pin shape")
        mean = sum(xs) / len(xs)
        if component.orient in ("FN", "S", "W", "FE"):   # mirrored in x, or turned half round
            mean = cell.width - mean
        if component.orient in ("E", "W", "FE", "FW"):
            wrong.append(f"{component.name} is turned ({component.orient})")
            continue
        pins_x = box[0] + mean
        middle = (box[0] + box[2]) / 2.0
        faces = (pins_x - middle) * (centre - middle) > 0
        if not faces:
            wrong.append(f"{component.name} ({component.orient}) has its pins at x {pins_x:.2f} um, away "
                         f"from the centre line at {centre:.2f} um")
    report.target("macro_orientation", not wrong,
                  f"{len(macros)} macros, pins towards x = {centre:.3f} um" + ("; " + "; ".join(wrong[:6]) if wrong else ""))

    # Scan chains.
    chains = setting(settings, "LANE_SCAN_CHAINS", int)
    netlist = Netlist(nets, found.components, cells)
    ports = {pin.name: pin for pin in pins}
    on_chain = Counter()
    problems, lengths = [], []
    for index in range(chains):
        port = f"scan_in[{index}]"
        if port not in ports or ports[port].net is None:
            problems.append(f"no port {port}")
            continue
        flops, _, error = walk_chain(netlist, ports[port].net, f"scan_out[{index}]")
        on_chain.update(flops)
        lengths.append(len(flops))
        if error:
            problems.append(f"chain {index}: {error}")
    extra = sorted(name for name in ports if re.fullmatch(r"scan_in\[(\d+)\]", name) and bit(name) >= chains)
    if extra:
        problems.append(f"ports beyond the flow's {chains} chains: {', '.join(extra[:4])}")
    flops = [component for component in found.components if is_flop(component.cell)]
    plain = [component.name for component in flops if not is_scan_flop(component.cell)]
    missed = [component.name for component in flops if is_scan_flop(component.cell) and on_chain[component.name] == 0]
    twice = [name for name, count in on_chain.items() if count > 1]
    if plain:
        problems.append(f"{len(plain)} flops without scan, such as {', '.join(plain[:3])}")
    if missed:
        problems.append(f"{len(missed)} scan flops on no chain, such as {', '.join(missed[:3])}")
    if twice:
        problems.append(f"{len(twice)} flops on two chains")
    if not flops:
        raise CannotMeasure(f"no flop in {args.def_file}")
    report.target("scan_chains", not problems,
                  f"{chains} chains (LANE_SCAN_CHAINS), {sum(lengths)} of {len(flops)} flops on them, "
                  f"{min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} a chain"
                  + ("; " + "; ".join(problems[:6]) if problems else ""))

    # Routing layers.
    check_layer_settings(report, settings, "LANE_MAX_LAYER", LANE_TOP_LAYER)
    over = sorted({layer for pin in pins for layer in pin.layers if (metal(layer) or 0) > LANE_TOP_LAYER})
    supply_over = sorted(layer for layer in supply_layers if (metal(layer) or 0) > LANE_TOP_LAYER)
    if not supply_layers:
        raise CannotMeasure(f"{args.def_file}: the supply nets have no shapes")
    report.target("pin_and_supply_layers", not over and not supply_over,
                  f"pins on {', '.join(sorted({l for p in pins for l in p.layers}))}; supply on "
                  f"{', '.join(sorted(l for l in supply_layers if metal(l)))}; limit M{LANE_TOP_LAYER}"
                  + (f"; above it: {', '.join(over + supply_over)}" if over or supply_over else ""))
    check_routed(report, args.routed_def, vias, LANE_TOP_LAYER)
    return verdict("targets_lane", report.ok)


# ---------------------------------------------------------------------------
# The top.
# ---------------------------------------------------------------------------

def top(args):
    settings = read_settings(args.settings)
    cells, vias = read_lef(args.lef)
    found = read_def(args.def_file)
    units = found.units
    die = tuple(value / units for value in found.die)
    pins, blockages, nets, supply_layers, _ = read_def_more(args.def_file)
    report = Report()
    lanes = args.lanes
    print(f"check_targets top: {args.def_file} (design {found.design}), {lanes} partitions, "
          f"settings {' '.join(args.settings)}")

    parts = []
    standard = []
    for component in found.components:
        cell = cell_of(component, cells)
        if component.status == "UNPLACED":
            raise CannotMeasure(f"{component.name} is not placed")
        if component.cell == args.block:
            parts.append((component, placed_box(component, cell, units)))
        elif not (cell.kind or "").upper().startswith("CORE SPACER"):
            standard.append((component, placed_box(component, cell, units)))
    if not parts:
        raise CannotMeasure(f"no instance of {args.block} in {args.def_file}")
    parts.sort(key=lambda item: item[1][0])

    # Outline: a row of tall partitions under the strip.
    ys = {round(box[1], 3) for _, box in parts}
    width = parts[0][1][2] - parts[0][1][0]
    height = parts[0][1][3] - parts[0][1][1]
    aspect = height / width
    strip = die[3] - max(box[3] for _, box in parts)
    met = len(parts) == lanes and len(ys) == 1 and ASPECT[0] <= aspect <= ASPECT[1] and strip > 0
    report.target("outline", met,
                  f"{len(parts)} partitions (want {lanes}), south edges at {', '.join(f'{y:.3f}' for y in sorted(ys))} um, "
                  f"{width:.3f} x {height:.3f} um (height {aspect:.2f} times the width, want {ASPECT[0]} to {ASPECT[1]}), "
                  f"strip {strip:.3f} um above them")

    # Channels and the south band.
    gaps = [(b[0] - a[2], pa.name, pb.name) for (pa, a), (pb, b) in zip(parts, parts[1:])]
    band = min(box[1] for _, box in parts) - die[1]
    channel = setting(settings, "TOP_CHANNEL", float)
    channel_max = setting(settings, "TOP_CHANNEL_MAX", float)
    widest = max(gap for gap, _, _ in gaps) if gaps else 0.0
    narrowest = min(gap for gap, _, _ in gaps) if gaps else 0.0
    met = narrowest >= 0 and widest <= CHANNEL_MAX and band <= CHANNEL_MAX and channel <= channel_max <= CHANNEL_MAX
    report.target("channels", met,
                  f"channels {narrowest:.3f} to {widest:.3f} um, south band {band:.3f} um, limit {CHANNEL_MAX:g} um; "
                  f"flow's TOP_CHANNEL {channel:g}, TOP_CHANNEL_MAX {channel_max:g}")

    # Keep-outs around the partitions.
    halo = setting(settings, "TOP_LANE_HALO", float)
    problems = [] if halo > 0 else [f"the flow's TOP_LANE_HALO is {halo}"]
    for part, box in parts:
        kept = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        inside = [component.name for component, cell_box in standard if overlap(kept, cell_box) > 1e-9]
        if inside:
            problems.append(f"{len(inside)} cells in {part.name} or its halo, such as {', '.join(inside[:3])}")
    report.target("keep_outs", not problems, f"halo {halo:g} um around {len(parts)} partitions"
                  + ("; " + "; ".join(problems[:5]) if problems else ""))

    # Pin sides, and each partition's bits in line with it.
    check_pin_sides(report, pins, found.die, units,
                    [(TOP_NORTH, "north"), (TOP_SOUTH, "south"), (TOP_WEST, "west")],
                    ("north", "south", "east", "west"))
    widths = Counter(base(pin.name) for pin in pins if pin.use not in ("POWER", "GROUND"))
    off = []
    checked = 0
    for pin in pins:
        name = base(pin.name)
        if not name.startswith(TOP_IN_LINE) or widths[name] % lanes:
            continue
        slice_width = widths[name] // lanes
        index = bit(pin.name) // slice_width
        x = pin.x / units + ((pin.box[0] + pin.box[2]) / 2.0 / units if pin.box else 0.0)
        box = parts[index][1] if index < len(parts) else None
        checked += 1
        if box is None or not box[0] <= x <= box[2]:
            off.append(f"{pin.name} at x {x:.3f} um, partition {index}"
                       + (f" spans {box[0]:.3f} to {box[2]:.3f}" if box else " missing"))
    if checked == 0:
        raise CannotMeasure("no per-lane port (ret0_*, exl0_*, ...) found")
    report.target("pins_in_line", not off, f"{checked} per-lane port bits, {len(off)} outside their partition's span"
                  + ("; " + "; ".join(off[:4]) if off else ""))

    # The partitions keep their north edge up.
    turned = [f"{part.name} {part.orient}" for part, _ in parts if part.orient not in ("N", "FN")]
    report.target("macro_orientation", not turned,
                  f"{len(parts)} partitions, orientations {', '.join(sorted({p.orient for p, _ in parts}))}"
                  + (f"; turned: {', '.join(turned)}" if turned else ""))

    # Scan chains.
    netlist = Netlist(nets, found.components, cells)
    ports = {pin.name: pin for pin in pins}
    part_names = {part.name for part, _ in parts}
    sync = re.compile(setting(settings, "TOP_SYNC_STAGES"))
    problems, lengths = [], []
    on_chain = Counter()
    used_part_chains = Counter()
    per_part = setting(settings, "LANE_SCAN_CHAINS", int)
    lane_chains = lanes * per_part
    for index in range(lane_chains + args.own_chains):
        port = f"scan_in[{index}]"
        if port not in ports or ports[port].net is None:
            problems.append(f"no port {port}")
            continue
        flops, blocks, error = walk_chain(netlist, ports[port].net, f"scan_out[{index}]",
                                          lambda inst, pin: inst in part_names and pin.startswith("scan_in"))
        if error:
            problems.append(f"chain {index}: {error}")
        if index < lane_chains:
            if flops or len(blocks) != 1:
                problems.append(f"chain {index} passes {len(flops)} top flops and {len(blocks)} partitions "
                                "(want one partition alone)")
            used_part_chains.update(blocks)
        else:
            if blocks:
                problems.append(f"chain {index} passes a partition")
            lengths.append(len(flops))
        on_chain.update(flops)
    twice = [f"{inst}/{pin}" for (inst, pin), count in used_part_chains.items() if count > 1]
    if twice:
        problems.append(f"partition chains used twice: {', '.join(twice[:3])}")
    if len(used_part_chains) != lane_chains:
        problems.append(f"{len(used_part_chains)} partition chains reached, want {lane_chains}")
    flops = [component for component in found.components if is_flop(component.cell)]
    if not flops:
        raise CannotMeasure(f"no flop in {args.def_file}")
    synchronizers = [c.name for c in flops if sync.search(c.name)]
    plain = [c.name for c in flops if not is_scan_flop(c.cell) and not sync.search(c.name)]
    missed = [c.name for c in flops if is_scan_flop(c.cell) and on_chain[c.name] == 0]
    if plain:
        problems.append(f"{len(plain)} flops without scan, such as {', '.join(plain[:3])}")
    if missed:
        problems.append(f"{len(missed)} scan flops on no chain, such as {', '.join(missed[:3])}")
    report.target("scan_chains", not problems,
                  f"{lane_chains} partition chains ({per_part} a partition), {args.own_chains} own chains of "
                  f"{', '.join(str(n) for n in lengths)} flops; {len(synchronizers)} synchronizer stages left out "
                  f"(TOP_SYNC_STAGES)" + ("; " + "; ".join(problems[:6]) if problems else ""))

    # Routing layers.
    check_layer_settings(report, settings, "TOP_MAX_LAYER", TOP_TOP_LAYER)
    signal_pins = [pin for pin in pins if pin.use not in ("POWER", "GROUND")]
    over = sorted({layer for pin in signal_pins for layer in pin.layers if (metal(layer) or 0) > TOP_TOP_LAYER})
    grid = sorted({metal(layer) for layer in supply_layers if metal(layer)})
    missing = [number for number in TOP_GRID_LAYERS if number not in grid]
    report.target("pin_and_supply_layers", not over and not missing,
                  f"signal pins on {', '.join(sorted({l for p in signal_pins for l in p.layers}))}, limit M{TOP_TOP_LAYER}; "
                  f"supply on {', '.join(f'M{n}' for n in grid)}"
                  + (f"; pins above the limit: {', '.join(over)}" if over else "")
                  + (f"; no supply shape on {', '.join(f'M{n}' for n in missing)}" if missing else ""))
    check_routed(report, args.routed_def, vias, TOP_TOP_LAYER)
    return verdict("targets_top", report.ok)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    sub = parser.add_subparsers(dest="level", required=True)
    for name in ("lane", "top"):
        one = sub.add_parser(name)
        one.add_argument("--def", dest="def_file", required=True, help="the placed layout")
        one.add_argument("--lef", action="append", required=True, help="LEF file; repeat")
        one.add_argument("--settings", action="append", required=True, help="a Tcl file of the flow's settings; repeat")
        one.add_argument("--routed-def", help="a routed layout, whose wires are held to the layer limit")
        if name == "lane":
            one.add_argument("--util-min", type=float, default=60.0)
        else:
            one.add_argument("--lanes", type=int, default=8)
            one.add_argument("--block", default="mdaq_lane")
            one.add_argument("--own-chains", type=int, default=TOP_OWN_CHAINS,
                             help="the top's own chains (default %d)" % TOP_OWN_CHAINS)
    args = parser.parse_args()
    return lane(args) if args.level == "lane" else top(args)


if __name__ == "__main__":
    run(main)
