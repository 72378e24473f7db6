"""Reads the cell-level facts that the measurement scripts need from Liberty
files: which cells are flip-flops (an ff group), latches, integrated clock
gates (clock_gating_integrated_cell), buffers and inverters, and the
direction and function of each pin. Timing and power tables are skipped.

The reader splits the text at cell, pin and bus group headers and reads the
simple attributes of each pin from its own part of the text. It reads .lib
and .lib.gz files.
"""

import re

from measure_common import CannotMeasure, read_text

_COMMENT = re.compile(r"/\*.*?\*/", re.S)
_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.M)
_PIN = re.compile(r'\b(pin|bus|bundle)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')
# A simple attribute ends in a semicolon or, in some kit files, at the end
# of its line.
_ATTR = re.compile(r'\b(\w+)\s*:\s*("[^"]*"|[^;\n]*?)\s*(?:;|$)', re.M)
_FF = re.compile(r'\b(ff|ff_bank)\s*\(')
_LATCH = re.compile(r'\b(latch|latch_bank)\s*\(')
_CLOCKED_ON = re.compile(r'\bclocked_on\s*:\s*"?([^";]+)"?\s*;')


class Pin:
    __slots__ = ("name", "direction", "function", "clock", "gate_clock", "gate_out", "gate_enable", "gate_test", "bus")

    def __init__(self, name, bus=False):
        self.name = name
        self.direction = None
        self.function = None
        self.clock = False
        self.gate_clock = False
        self.gate_out = False
        self.gate_enable = False
        self.gate_test = False
        self.bus = bus


class Cell:
    __slots__ = ("name", "library", "area", "is_ff", "is_latch", "is_icg", "is_macro", "pins", "clocked_on")

    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.area = None
        self.is_ff = False
        self.is_latch = False
        self.is_icg = False
        self.is_macro = False
        self.pins = {}
        self.clocked_on = None

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "input"]

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "output"]

    def buffer_kind(self):
        """'buffer' or 'inverter' for a cell with one input and one output
        whose function is that input or its complement; else None."""
        if self.is_ff or self.is_latch or self.is_icg or self.is_macro:
            return None
        ins, outs = self.inputs(), self.outputs()
        if len(ins) != 1 or len(outs) != 1 or not outs[0].function:
            return None
        text = re.sub(r"[\s()]", "", outs[0].function)
        name = ins[0].name
        if text == name:
            return "buffer"
        if text in (f"!{name}", f"{name}'"):
            return "inverter"
        return None

    def clock_pin(self):
        """The pin of a flip-flop's clocked_on expression (one pin name)."""
        if not self.clocked_on:
            return None
        names = re.findall(r"[A-Za-z_]\w*", self.clocked_on)
        if len(names) != 1:
            raise CannotMeasure(f"cell {self.name}: clocked_on \"{self.clocked_on}\" is not one pin")
        return names[0]


def _flag(value):
    return value.strip().strip('"').lower() == "true"


def read_cells(paths, cells=None):
    """{cell name: Cell} from the Liberty files in paths."""
    cells = {} if cells is None else cells
    for path in paths:
        text = _COMMENT.sub(" ", read_text(path))
        found = list(_CELL.finditer(text))
        if not found and "library" not in text[:10000]:
            raise CannotMeasure(f"{path} is not a Liberty file (no library or cell group)")
        for index, match in enumerate(found):
            end = found[index + 1].start() if index + 1 < len(found) else len(text)
            chunk = text[match.end():end]
            cell = Cell(match.group(1), path)
            headers = list(_PIN.finditer(chunk))
            head = chunk[:headers[0].start()] if headers else chunk
            for name, value in _ATTR.findall(head):
                if name == "area":
                    cell.area = float(value.strip('"'))
                elif name == "clock_gating_integrated_cell":
                    cell.is_icg = True
                elif name == "is_macro_cell" and _flag(value):
                    cell.is_macro = True
            cell.is_ff = bool(_FF.search(chunk))
            cell.is_latch = bool(_LATCH.search(chunk)) and not cell.is_icg
            if cell.is_ff:
                clocked = _CLOCKED_ON.search(chunk)
                if not clocked:
                    raise CannotMeasure(f"{path}: cell {cell.name} has an ff group without clocked_on")
                cell.clocked_on = clocked.group(1).strip()
            for pindex, header in enumerate(headers):
                pend = headers[pindex + 1].start() if pindex + 1 < len(headers) else len(chunk)
                kind, names = header.group(1), header.group(2)
                part = chunk[header.end():pend]
                for pin_name in [name.strip() for name in names.split(",")]:
                    pin = cell.pins.get(pin_name) or Pin(pin_name, bus=(kind != "pin"))
                    for name, value in _ATTR.findall(part):
                        value = value.strip()
                        if name == "direction" and pin.direction is None:
                            pin.direction = value.strip('"')
                        elif name == "function" and pin.function is None:
                            pin.function = value.strip('"')
                        elif name == "clock":
                            pin.clock = pin.clock or _flag(value)
                        elif name == "clock_gate_clock_pin":
                            pin.gate_clock = _flag(value)
                        elif name == "clock_gate_out_pin":
                            pin.gate_out = _flag(value)
                        elif name == "clock_gate_enable_pin":
                            pin.gate_enable = _flag(value)
                        elif name == "clock_gate_test_pin":
                            pin.gate_test = _flag(value)
                    cell.pins[pin_name] = pin
            if cell.is_icg and not any(pin.gate_out for pin in cell.pins.values()):
                raise CannotMeasure(f"{path}: clock gate {cell.name} has no clock_gate_out_pin")
            cells[cell.name] = cell
    if not cells:
        raise CannotMeasure("no Liberty cell was read from " + ", ".join(paths))
    return cells
