"""Reads what the measurement scripts need from LEF and DEF files.

LEF: each SITE's size, and each MACRO's CLASS and SIZE.
DEF: UNITS, DIEAREA, ROW statements and the COMPONENTS section (name,
cell, placement status, location, orientation). Other sections are
skipped. Lines are read as a stream, so a large routed DEF is not held in
memory.
"""

import re

from measure_common import CannotMeasure, open_text


class LefMacro:
    __slots__ = ("name", "kind", "width", "height")

    def __init__(self, name):
        self.name = name
        self.kind = None           # the CLASS words, e.g. "CORE", "CORE WELLTAP", "BLOCK"
        self.width = None
        self.height = None


def read_lefs(paths):
    """({macro name: LefMacro}, {site name: (width, height)}) in microns."""
    macros, sites = {}, {}
    for path in paths:
        with open_text(path) as stream:
            current, site = None, None
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    current, site = LefMacro(words[1]), None
                    macros[current.name] = current
                elif words[0] == "SITE" and len(words) > 1 and current is None:
                    site = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if current is not None and words[1] == current.name:
                        current = None
                    elif site is not None and words[1] == site:
                        site = None
                elif words[0] == "CLASS" and current is not None and current.kind is None:
                    current.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    size = (float(words[1]), float(words[3].rstrip(";")))
                    if current is not None:
                        current.width, current.height = size
                    elif site is not None:
                        sites[site] = size
    if not macros:
        raise CannotMeasure("no MACRO was read from the LEF files: " + ", ".join(paths))
    return macros, sites


class Component:
    __slots__ = ("name", "cell", "status", "x", "y", "orient")

    def __init__(self, name, cell, status, x, y, orient):
        self.name, self.cell, self.status, self.x, self.y, self.orient = name, cell, status, x, y, orient


class Def:
    def __init__(self):
        self.design = None
        self.units = None          # database units per micron
        self.die = None            # (x0, y0, x1, y1) in database units, the bounding box
        self.die_points = []
        self.rows = []             # (name, site, x, y, orient, nx, ny, step x, step y)
        self.components = []


_SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS",
             "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "STYLES", "SLOTS", "SCANCHAINS", "PINPROPERTIES"}
_POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def _unescape(name):
    return name.replace("\\", "")


def _component(words, path):
    # - NAME CELL [+ SOURCE ...] [+ PLACED|FIXED|COVER ( x y ) ORIENT | + UNPLACED] ... ;
    if len(words) < 3 or words[0] != "-":
        raise CannotMeasure(f"{path}: cannot read the component '{' '.join(words[:6])}'")
    name, cell = _unescape(words[1]), words[2]
    status, x, y, orient = "UNPLACED", None, None, None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words) and words[index + 1] == "(":
            status = word
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return Component(name, cell, status, x, y, orient)


def read_def(path, components=True):
    """A Def. With components=False the COMPONENTS section is skipped."""
    result = Def()
    section = None
    pending = []
    with open_text(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section == "COMPONENTS":
                if stripped.startswith("END COMPONENTS"):
                    if pending:
                        raise CannotMeasure(f"{path}: the last component has no ';'")
                    section = None
                    continue
                if not components:
                    continue
                pending.extend(stripped.replace(";", " ; ").split())
                while ";" in pending:
                    end = pending.index(";")
                    if pending[:end]:
                        result.components.append(_component(pending[:end], path))
                    pending = pending[end + 1:]
                continue
            if section is not None:
                if stripped.startswith("END " + section):
                    section = None
                continue
            if not stripped:
                continue
            words = stripped.split()
            head = words[0]
            if head == "DESIGN" and len(words) > 1:
                result.design = words[1]
            elif head == "UNITS" and len(words) >= 4:
                result.units = int(words[3])
            elif head == "DIEAREA":
                points = [(int(x), int(y)) for x, y in _POINT.findall(stripped)]
                if len(points) < 2:
                    raise CannotMeasure(f"{path}: cannot read DIEAREA '{stripped}'")
                result.die_points = points
                xs, ys = [x for x, _ in points], [y for _, y in points]
                result.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                match = re.match(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?", stripped)
                if not match:
                    raise CannotMeasure(f"{path}: cannot read '{stripped}'")
                name, site, x, y, orient, nx, ny, sx, sy = match.groups()
                result.rows.append((name, site, int(x), int(y), orient, int(nx or 1), int(ny or 1),
                                    int(sx) if sx else None, int(sy) if sy else None))
            elif head in _SECTIONS and (len(words) == 1 or words[-1] == ";"):
                section = head
    if section is not None:
        raise CannotMeasure(f"{path}: section {section} has no END")
    if result.units is None:
        raise CannotMeasure(f"{path}: no UNITS DISTANCE MICRONS line")
    if result.die is None:
        raise CannotMeasure(f"{path}: no DIEAREA")
    return result


def read_def_components(path):
    """[(name, cell, status, x, y)] of the COMPONENTS section."""
    found = read_def(path)
    return [(item.name, item.cell, item.status, item.x, item.y) for item in found.components]


def placed_box(component, macro, units):
    """(x0, y0, x1, y1) in microns of a placed component, by its orientation."""
    if component.x is None:
        raise CannotMeasure(f"{component.name} is not placed")
    if macro.width is None:
        raise CannotMeasure(f"the LEF gives no SIZE for {macro.name}")
    width, height = macro.width, macro.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = component.x / units, component.y / units
    return (x0, y0, x0 + width, y0 + height)
