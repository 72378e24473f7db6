"""Reads a structural (gate-level) Verilog netlist: modules, ports, wires,
assign statements and instances with named or ordered connections. It
flattens the hierarchy from a top module into leaf instances (cells that no
module of the netlist defines) whose pins are bound to nets, one net per
bit. Nets joined by assign statements or by module ports are one net.

Anything that is not structural Verilog (always, initial, functions,
generate blocks) stops the reader with CannotMeasure and the line number: a
netlist that cannot be read is never taken as empty.
"""

import bisect
import re

from measure_common import CannotMeasure, read_text

_ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.S)
_TOKEN = re.compile(r"""
    (\\\S+)                                     # 1 escaped identifier
  | ([A-Za-z_][A-Za-z0-9_$]*)                   # 2 identifier or keyword
  | (\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+ | '[01xXzZ] | \d+)   # 3 number
  | ("(?:[^"\\]|\\.)*")                         # 4 string
  | (\S)                                        # 5 punctuation
""", re.X)

_DECLARATIONS = {"input", "output", "inout"}
_NETS = {"wire", "reg", "logic", "tri", "supply0", "supply1", "wand", "wor", "tri0", "tri1", "uwire"}
_SKIPPED = {"parameter", "localparam", "defparam", "timeunit", "timeprecision", "`timescale"}
_REFUSED = {"always", "always_ff", "always_comb", "always_latch", "initial", "function", "task", "generate",
            "for", "if", "case", "begin", "interface", "package", "class"}


def _strip_comments(text):
    """Removes // and /* */ comments, leaving strings and escaped names alone."""
    out = []
    index, size = 0, len(text)
    while index < size:
        char = text[index]
        if char == "\\":
            end = index
            while end < size and not text[end].isspace():
                end += 1
            out.append(text[index:end])
            index = end
        elif char == '"':
            end = index + 1
            while end < size and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            out.append(text[index:end + 1])
            index = end + 1
        elif text.startswith("//", index):
            end = text.find("\n", index)
            index = size if end < 0 else end
        elif text.startswith("/*", index):
            end = text.find("*/", index + 2)
            if end < 0:
                raise CannotMeasure("a /* comment is not closed")
            out.append("\n" * text.count("\n", index, end))
            index = end + 2
        else:
            next_special = min([position for position in (text.find("\\", index), text.find('"', index),
                                                          text.find("/", index)) if position >= 0] or [size])
            if next_special == index:
                out.append(char)
                index += 1
            else:
                out.append(text[index:next_special])
                index = next_special
    return "".join(out)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # port names in order
        self.directions = {}       # port name: input, output, inout
        self.ranges = {}           # net name: (msb, lsb) for vectors
        self.assigns = []          # (lhs bits, rhs bits)
        self.instances = []        # (cell, instance name, connections, line)

    def bits(self, name):
        """The bits of a whole net, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Leaf:
    """One leaf instance of the flattened netlist."""
    __slots__ = ("path", "cell", "pins")

    def __init__(self, path, cell, pins):
        self.path = path
        self.cell = cell
        self.pins = pins           # pin name: [net id, ...], most significant first


class Design:
    """The flattened netlist: leaf instances and the top's ports, on net ids."""

    def __init__(self, top):
        self.top = top
        self.leaves = []
        self.ports = {}            # top port bit name: (direction, net id)
        self.net_names = {}        # net id: one name, for messages
        self.constants = {}        # net id: "0", "1", "x" or "z"


class Netlist:
    def __init__(self, path):
        self.path = path
        self.modules = {}
        text = _strip_comments(_ATTRIBUTE.sub(" ", read_text(path)))
        self.text = text
        self.newlines = [match.start() for match in re.finditer("\n", text)]
        self.tokens = [(match.lastindex, match.group(match.lastindex), match.start()) for match in _TOKEN.finditer(text)]
        self.index = 0
        self._parse()

    # Tokens

    def _line(self, position=None):
        if position is None:
            position = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        return bisect.bisect_left(self.newlines, position) + 1

    def _fail(self, what):
        raise CannotMeasure(f"{self.path}, line {self._line()}: {what}")

    def _peek(self, offset=0):
        at = self.index + offset
        return self.tokens[at][1] if at < len(self.tokens) else None

    def _next(self):
        if self.index >= len(self.tokens):
            self._fail("unexpected end of file")
        token = self.tokens[self.index][1]
        self.index += 1
        return token

    def _expect(self, word):
        token = self._next()
        if token != word:
            self.index -= 1
            self._fail(f"expected '{word}', found '{token}'")

    def _name(self):
        if self.index >= len(self.tokens):
            self._fail("unexpected end of file")
        kind, token, _ = self.tokens[self.index]
        if kind not in (1, 2):
            self._fail(f"expected a name, found '{token}'")
        self.index += 1
        return token[1:] if kind == 1 else token

    def _number(self):
        token = self._next()
        if not token.isdigit():
            self.index -= 1
            self._fail(f"expected a number, found '{token}'")
        return int(token)

    def _skip_to(self, word):
        while self._next() != word:
            pass

    def _skip_group(self, opening, closing):
        depth = 0
        while True:
            token = self._next()
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1
                if depth == 0:
                    return

    # Structure

    def _parse(self):
        while self.index < len(self.tokens):
            token = self._next()
            if token in ("module", "macromodule"):
                self._module()
            elif token == "`":
                # A compiler directive: skip its line.
                line = self._line(self.tokens[self.index - 1][2])
                while self.index < len(self.tokens) and self._line(self.tokens[self.index][2]) == line:
                    self.index += 1
            else:
                self.index -= 1
                self._fail(f"expected 'module', found '{token}'")
        if not self.modules:
            raise CannotMeasure(f"{self.path}: no module found")

    def _range(self):
        self._expect("[")
        msb = self._number()
        self._expect(":")
        lsb = self._number()
        self._expect("]")
        return msb, lsb

    def _module(self):
        module = Module(self._name())
        if module.name in self.modules:
            self._fail(f"module {module.name} is defined twice")
        self.modules[module.name] = module
        if self._peek() == "#":
            self._next()
            self._skip_group("(", ")")
        if self._peek() == "(":
            self._next()
            direction, vector = None, None
            while self._peek() != ")":
                token = self._peek()
                if token in _DECLARATIONS:
                    direction, vector = self._next(), None
                    while self._peek() in _NETS or self._peek() == "signed":
                        self._next()
                    if self._peek() == "[":
                        vector = self._range()
                    continue
                name = self._name()
                module.ports.append(name)
                if direction:
                    module.directions[name] = direction
                    if vector:
                        module.ranges[name] = vector
                if self._peek() == ",":
                    self._next()
            self._next()
        self._expect(";")
        while True:
            token = self._peek()
            if token is None:
                self._fail(f"module {module.name} has no endmodule")
            if token == "endmodule":
                self._next()
                return
            if token in _DECLARATIONS or token in _NETS:
                self._declaration(module)
            elif token == "assign":
                self._next()
                while True:
                    lhs = self._expression(module)
                    self._expect("=")
                    rhs = self._expression(module)
                    module.assigns.append((lhs, rhs))
                    if self._next() == ";":
                        break
            elif token in _SKIPPED:
                self._skip_to(";")
            elif token == "specify":
                self._skip_to("endspecify")
            elif token in _REFUSED:
                self._fail(f"'{token}' is not structural Verilog; this reader takes gate-level netlists only")
            elif token == ";":
                self._next()
            else:
                self._instance(module)

    def _declaration(self, module):
        kind = self._next()
        direction = kind if kind in _DECLARATIONS else None
        constant = {"supply0": "0", "supply1": "1"}.get(kind)
        vector = None
        while self._peek() in _NETS or self._peek() == "signed":
            word = self._next()
            constant = {"supply0": "0", "supply1": "1"}.get(word, constant)
        if self._peek() == "[":
            vector = self._range()
        while True:
            name = self._name()
            if vector:
                module.ranges[name] = vector
            if direction:
                module.directions[name] = direction
            if self._peek() == "[":
                self._fail(f"arrays of nets are not read ({name})")
            if constant:
                module.assigns.append((module.bits(name), [f"'{constant}"] * len(module.bits(name))))
            if self._peek() == "=":
                self._next()
                module.assigns.append((module.bits(name), self._expression(module)))
            token = self._next()
            if token == ";":
                return
            if token != ",":
                self.index -= 1
                self._fail(f"expected ',' or ';' in a declaration, found '{token}'")

    def _constant(self, token):
        match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", token)
        if not match:
            if re.fullmatch(r"'[01xXzZ]", token):
                return [f"'{token[1].lower()}"]
            if token.isdigit():
                return [f"'{bit}" for bit in format(int(token), "032b")]
            self._fail(f"cannot read the number '{token}'")
        width = int(match.group(1)) if match.group(1) else 32
        base = match.group(2).lower()
        digits = match.group(3).replace("_", "").lower().replace("?", "z")
        if base == "d":
            if not digits.isdigit():
                return [f"'{digits[0]}"] * width
            bits = format(int(digits), "b")
        else:
            size = {"b": 1, "o": 3, "h": 4}[base]
            bits = ""
            for digit in digits:
                bits += digit * size if digit in "xz" else format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{size}b")
        if len(bits) < width:
            pad = bits[0] if bits and bits[0] in "xz" else "0"
            bits = pad * (width - len(bits)) + bits
        return [f"'{bit}" for bit in bits[-width:]]

    def _expression(self, module):
        """The bits of one expression, most significant first."""
        token = self._peek()
        if token == "{":
            self._next()
            if self.tokens[self.index][0] == 3 and self._peek(1) == "{":
                count = int(self._next())
                inner = self._expression(module)
                self._expect("}")
                self._expect("}")
                return inner * count
            bits = []
            while True:
                bits += self._expression(module)
                token = self._next()
                if token == "}":
                    return bits
                if token != ",":
                    self.index -= 1
                    self._fail(f"expected ',' or '}}' in a concatenation, found '{token}'")
        kind = self.tokens[self.index][0] if self.index < len(self.tokens) else None
        if kind == 3:
            return self._constant(self._next())
        name = self._name()
        if self._peek() != "[":
            return module.bits(name)
        self._next()
        high = self._number()
        low = high
        if self._peek() == ":":
            self._next()
            low = self._number()
        self._expect("]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def _instance(self, module):
        cell = self._name()
        if self._peek() == "#":
            self._next()
            self._skip_group("(", ")")
        while True:
            line = self._line()
            name = self._name()
            if self._peek() == "[":
                self._fail(f"arrays of instances are not read ({name})")
            self._expect("(")
            connections = {}
            position = 0
            while self._peek() != ")":
                if self._peek() == ".":
                    self._next()
                    pin = self._name()
                    self._expect("(")
                    connections[pin] = [] if self._peek() == ")" else self._expression(module)
                    self._expect(")")
                else:
                    connections[position] = self._expression(module)
                position += 1
                if self._peek() == ",":
                    self._next()
            self._next()
            module.instances.append((cell, name, connections, line))
            token = self._next()
            if token == ";":
                return
            if token != ",":
                self.index -= 1
                self._fail(f"expected ';' after instance {name}, found '{token}'")

    # Flattening

    def tops(self):
        used = {cell for module in self.modules.values() for cell, _, _, _ in module.instances}
        return [name for name in self.modules if name not in used]

    def flatten(self, top=None, pin_order=None):
        """The Design under top (default: the one module that no other uses).

        pin_order: {cell: [pin names]} for leaf cells with ordered
        connections."""
        if top is None:
            tops = self.tops()
            if len(tops) != 1:
                raise CannotMeasure(f"{self.path}: name the top module (--top); candidates: {', '.join(sorted(tops)) or 'none'}")
            top = tops[0]
        if top not in self.modules:
            raise CannotMeasure(f"{self.path}: no module {top}")
        design = Design(top)
        parent = {}

        def find(net):
            root = net
            while parent.setdefault(root, root) != root:
                root = parent[root]
            while parent[net] != root:
                parent[net], net = root, parent[net]
            return root

        def union(first, second):
            first, second = find(first), find(second)
            if first != second:
                if second.startswith("'"):
                    first, second = second, first
                parent[second] = first

        leaves = []

        def elaborate(module, prefix, stack):
            if module.name in stack:
                raise CannotMeasure(f"{self.path}: module {module.name} instantiates itself")
            local = (lambda bit: bit if bit.startswith("'") else prefix + bit)
            for lhs, rhs in module.assigns:
                if len(lhs) != len(rhs):
                    rhs = ([rhs[0]] * (len(lhs) - len(rhs)) + rhs)[-len(lhs):] if rhs else rhs
                for left, right in zip(lhs, rhs):
                    union(local(left), local(right))
            for cell, name, connections, line in module.instances:
                path = prefix + name
                child = self.modules.get(cell)
                if child is not None:
                    for formal, actual in connections.items():
                        if isinstance(formal, int):
                            if formal >= len(child.ports):
                                raise CannotMeasure(f"{self.path}, line {line}: {path} has more connections than {cell} has ports")
                            formal = child.ports[formal]
                        if formal not in child.ports:
                            raise CannotMeasure(f"{self.path}, line {line}: {cell} has no port {formal}")
                        bits = child.bits(formal)
                        if actual and len(actual) != len(bits):
                            raise CannotMeasure(f"{self.path}, line {line}: {path}.{formal} has {len(bits)} bits, connected to {len(actual)}")
                        for inner, outer in zip(bits, actual):
                            union(path + "/" + inner, local(outer))
                    elaborate(child, path + "/", stack | {module.name})
                else:
                    pins = {}
                    for formal, actual in connections.items():
                        if isinstance(formal, int):
                            order = (pin_order or {}).get(cell)
                            if not order or formal >= len(order):
                                raise CannotMeasure(f"{self.path}, line {line}: {path} ({cell}) is connected by position")
                            formal = order[formal]
                        pins[formal] = [local(bit) for bit in actual]
                    leaves.append((path, cell, pins))

        top_module = self.modules[top]
        elaborate(top_module, "", frozenset())
        for name in top_module.ports:
            direction = top_module.directions.get(name)
            if direction is None:
                raise CannotMeasure(f"{self.path}: port {name} of {top} has no direction")
            for bit in top_module.bits(name):
                design.ports[bit] = (direction, find(bit))
        for path, cell, pins in leaves:
            design.leaves.append(Leaf(path, cell, {pin: [find(bit) for bit in bits] for pin, bits in pins.items()}))
        for net in list(parent):
            root = find(net)
            if root.startswith("'"):
                design.constants[root] = root[1]
            design.net_names.setdefault(root, net)
        return design
