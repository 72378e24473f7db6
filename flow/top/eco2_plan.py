#!/usr/bin/env python3
# =============================================================================
# flow/top/eco2_plan.py: logic-cone plan of the top's functional ECO
# =============================================================================
"""How the plan is found is written in runs/eco2_decision_queue.rst."""

import argparse
import random
import re
import sys
from collections import defaultdict, deque

# The inverter that a complement of a net of the start goes through.
INVERTER = "INVx1_ASAP7_75t_L"

# ---------------------------------------------------------------- Liberty


def block_after(text, start):
    """The text of a brace block that opens just before START."""
    depth = 1
    i = start
    while depth:
        c = text[i]
        if c == "{":
            depth += 1
        elif c == "}":
            depth -= 1
        i += 1
    return text[start:i]


def liberty_cells(paths):
    """{cell: {"pins": {pin: (direction, function)}, "kind": comb|flop|icg|tie}}"""
    cells = {}
    for path in paths:
        text = open(path).read()
        for m in re.finditer(r"\n\s*cell\s*\(\s*([^)\s]+)\s*\)\s*\{", text):
            name = m.group(1)
            body = block_after(text, m.end())
            pins = {}
            for p in re.finditer(r"\n\s*pin\s*\(\s*([^)\s]+)\s*\)\s*\{", body):
                pbody = block_after(body, p.end())
                dm = re.search(r"direction\s*:\s*(\w+)", pbody)
                fm = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pbody)
                pins[p.group(1)] = (dm.group(1) if dm else "", fm.group(1) if fm else None)
            if "clock_gating_integrated_cell" in body:
                kind = "icg"
            elif re.search(r"\n\s*(ff|latch)\s*\(", body):
                kind = "flop"
            else:
                kind = "comb"
            cells[name] = {"pins": pins, "kind": kind}
    return cells


def py_function(expr):
    """A Liberty function as a Python expression on pin names (bit vectors)."""
    e = expr.replace("!", "~").replace("*", "&").replace("+", "|")
    e = re.sub(r"\)\s*\(", ") & (", e)
    e = re.sub(r"(\w)\s+(?=[\w(~])", r"\1 & ", e)
    return e


# ---------------------------------------------------------------- Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|[(){},;.\[\]:]|\S")


def norm(name):
    """An identifier without escapes: \\a[1]  -> a[1], a\\[1\\] -> a[1]."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def netlist(path, port_widths_out=None):
    """Flat netlist: ports {bit: dir}, insts {name: (master, {pin_bit: net})}."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    m = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*)\bendmodule", text, flags=re.S)
    body = m.group(2)
    ports = {}
    insts = {}
    assigns = []
    for stmt in body.split(";"):
        s = stmt.strip()
        if not s:
            continue
        w = s.split(None, 1)[0]
        if w in ("input", "output", "inout"):
            rm = re.match(r"(input|output|inout)\s*(?:wire\s*)?(?:\[(\d+):(\d+)\])?\s*(.*)", s, flags=re.S)
            names = [norm(n) for n in rm.group(4).split(",")]
            for n in names:
                if rm.group(2) is not None:
                    hi, lo = int(rm.group(2)), int(rm.group(3))
                    for b in range(min(hi, lo), max(hi, lo) + 1):
                        ports["%s[%d]" % (n, b)] = rm.group(1)
                else:
                    ports[n] = rm.group(1)
            continue
        if w == "wire":
            continue
        if w == "assign":
            am = re.match(r"assign\s+(\S+)\s*=\s*(\S+)", s)
            assigns.append((norm(am.group(1)), norm(am.group(2))))
            continue
        # An instance: MASTER NAME ( .PIN(EXPR), ... )
        im = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", s, flags=re.S)
        if not im:
            raise SystemExit("eco2_plan: cannot read the statement: %s" % s[:120])
        master = im.group(1)
        name = norm(im.group(2))
        pins = {}
        for pm in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", im.group(3)):
            pin, expr = pm.group(1), pm.group(2).strip()
            if not expr:
                continue
            if expr.startswith("{"):
                items = [norm(x) for x in expr[1:-1].split(",")]
                n = len(items)
                for k, it in enumerate(items):
                    pins["%s[%d]" % (pin, n - 1 - k)] = it
            else:
                pins[pin] = norm(expr)
        insts[name] = (master, pins)
    return ports, insts, assigns


# ---------------------------------------------------------------- the model


class Design:
    """A netlist read against the libraries, with drivers, loads and leaves."""

    def __init__(self, path, lib, box_dirs):
        self.ports, self.insts, assigns = netlist(path)
        self.lib = lib
        self.box_dirs = box_dirs
        # Cells without pins that no library times (taps): not logic.
        for name in [n for n, (m, p) in self.insts.items() if not p and m not in lib and m not in box_dirs]:
            del self.insts[name]
        self.alias = {}
        for lhs, rhs in assigns:
            self.alias[lhs] = rhs
        self.driver = {}
        self.loads = defaultdict(list)
        for p, d in self.ports.items():
            if d == "input":
                self.driver[p] = ("PORT", p)
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                net = self.alias.get(net, net)
                pins[pin] = net
                if self.pin_dir(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for p, d in self.ports.items():
            if d == "output":
                self.loads[self.alias.get(p, p)].append(("PORT", p))

    def rename(self, names):
        """Renames instances: {old name: new name}."""
        insts = {}
        for name, v in self.insts.items():
            insts[names.get(name, name)] = v
        self.insts = insts
        for net, (inst, pin) in list(self.driver.items()):
            if inst in names:
                self.driver[net] = (names[inst], pin)
        for net, ls in self.loads.items():
            self.loads[net] = [(names.get(i, i), p) for i, p in ls]

    def kind(self, master):
        if master in self.lib:
            return self.lib[master]["kind"]
        if master in self.box_dirs:
            return "box"
        raise SystemExit("eco2_plan: no library cell or box for %s" % master)

    def pin_dir(self, master, pin):
        if master in self.lib:
            return self.lib[master]["pins"].get(pin, ("", None))[0]
        if master in self.box_dirs:
            d = self.box_dirs[master].get(pin)
            if d is None:
                raise SystemExit("eco2_plan: %s has no pin %s" % (master, pin))
            return d
        raise SystemExit("eco2_plan: no library cell or box for %s" % master)


def leaf_key(d, net):
    """The name that a net's value is known by in both designs, or None."""
    drv = d.driver.get(net)
    if drv is None:
        return None
    inst, pin = drv
    if inst == "PORT":
        return "P:" + pin
    master = d.insts[inst][0]
    k = d.kind(master)
    if k == "flop":
        return "R:%s/%s" % (inst, pin)
    if k == "box":
        return "B:%s/%s" % (inst, pin)
    if k == "icg":
        return "G:%s" % inst
    return None


def simulate(d, leaf_values, width):
    """Values of every net: leaves from leaf_values, the rest evaluated."""
    mask = (1 << width) - 1
    val = {}
    funcs = {}
    order = []
    # Kahn order over combinational cells.
    indeg = {}
    for name, (master, pins) in d.insts.items():
        if d.kind(master) != "comb":
            continue
        ins = [n for p, n in pins.items() if d.pin_dir(master, p) == "input"]
        indeg[name] = 0
        for n in ins:
            drv = d.driver.get(n)
            if drv and drv[0] != "PORT" and d.kind(d.insts[drv[0]][0]) == "comb":
                indeg[name] += 1
    queue = deque(n for n, c in indeg.items() if c == 0)
    users = defaultdict(list)
    for name in indeg:
        master, pins = d.insts[name]
        for p, n in pins.items():
            if d.pin_dir(master, p) == "output":
                for l, lp in d.loads.get(n, []):
                    if l in indeg:
                        users[name].append(l)
    while queue:
        n = queue.popleft()
        order.append(n)
        for u in users[n]:
            indeg[u] -= 1
            if indeg[u] == 0:
                queue.append(u)
    if len(order) != len(indeg):
        raise SystemExit("eco2_plan: a combinational loop in the netlist")
    for net, drv in d.driver.items():
        key = leaf_key(d, net)
        if key is not None:
            if key not in leaf_values:
                leaf_values[key] = random.getrandbits(width)
            val[net] = leaf_values[key]
    for name in order:
        master, pins = d.insts[name]
        for p, n in pins.items():
            if d.pin_dir(master, p) != "output":
                continue
            f = d.lib[master]["pins"][p][1]
            if f is None:
                raise SystemExit("eco2_plan: %s/%s has no function" % (master, p))
            if f.strip() in ("1", "1'b1"):
                val[n] = mask
                continue
            if f.strip() in ("0", "1'b0"):
                val[n] = 0
                continue
            key = (master, p)
            if key not in funcs:
                funcs[key] = compile(py_function(f), master, "eval")
            env = {}
            for q, qn in pins.items():
                if d.pin_dir(master, q) == "input":
                    env[q] = val.get(qn, 0)
            val[n] = eval(funcs[key], {}, env) & mask
    return val


# ---------------------------------------------------------------- proof


def blif_design(d, prefix, leaf_name, out, nets_needed):
    """Writes the logic that drives nets_needed as BLIF gates: each net
    becomes prefix+net, each leaf the shared name leaf_name(net)."""
    import ast
    seen = set()
    counter = [0]

    def sig(net):
        key = leaf_key(d, net)
        if key is not None:
            return leaf_name(key)
        return prefix + net

    def emit_expr(node, env):
        if isinstance(node, ast.Expression):
            return emit_expr(node.body, env)
        if isinstance(node, ast.Name):
            return env[node.id]
        if isinstance(node, ast.Constant):
            counter[0] += 1
            t = "%sk%d" % (prefix, counter[0])
            out.append(".names %s\n%s" % (t, "1" if node.value else ""))
            return t
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            a = emit_expr(node.operand, env)
            counter[0] += 1
            t = "%st%d" % (prefix, counter[0])
            out.append(".names %s %s\n0 1" % (a, t))
            return t
        if isinstance(node, ast.BinOp):
            a = emit_expr(node.left, env)
            b = emit_expr(node.right, env)
            counter[0] += 1
            t = "%st%d" % (prefix, counter[0])
            if isinstance(node.op, ast.BitAnd):
                out.append(".names %s %s %s\n11 1" % (a, b, t))
            elif isinstance(node.op, ast.BitOr):
                out.append(".names %s %s %s\n1- 1\n-1 1" % (a, b, t))
            elif isinstance(node.op, ast.BitXor):
                out.append(".names %s %s %s\n10 1\n01 1" % (a, b, t))
            else:
                raise SystemExit("eco2_plan: operator %s" % node.op)
            return t
        raise SystemExit("eco2_plan: cannot read a function: %s" % ast.dump(node))

    stack = list(nets_needed)
    while stack:
        net = stack.pop()
        if net in seen or leaf_key(d, net) is not None:
            continue
        seen.add(net)
        drv = d.driver.get(net)
        if drv is None:
            counter[0] += 1
            out.append(".names %s\n" % (prefix + net))
            continue
        inst, pin = drv
        master, pins = d.insts[inst]
        f = d.lib[master]["pins"][pin][1]
        env = {}
        for q, qn in pins.items():
            if d.pin_dir(master, q) == "input":
                env[q] = sig(qn)
                stack.append(qn)
        fs = f.strip()
        if fs in ("1", "0"):
            out.append(".names %s\n%s" % (prefix + net, "1" if fs == "1" else ""))
            continue
        t = emit_expr(ast.parse(py_function(f), mode="eval"), env)
        out.append(".names %s %s\n1 1" % (t, prefix + net))
    return sig


def prove_equal(old, new, pairs, to_old_key, workdir):
    """pairs: {point: (old_net, new_net[, inverted])}. Returns the points
    that ABC proves equal, or each other's complement where inverted is
    true (a miter output that its fraiging makes constant 0)."""
    import subprocess
    leaves = set()

    def name_old(key):
        name = "L_" + re.sub(r"[^A-Za-z0-9_]", "_", key) + "_%x" % (hash(key) & 0xffffffff)
        leaves.add(name)
        return name

    def name_new(key):
        ok = to_old_key(key)
        return name_old(ok if ok is not None else "NEW:" + key)

    body = []
    so = blif_design(old, "o_", name_old, body, [v[0] for v in pairs.values()])
    sn = blif_design(new, "n_", name_new, body, [v[1] for v in pairs.values()])
    outs = []
    index = {}
    for i, (k, v) in enumerate(sorted(pairs.items())):
        n, m = v[0], v[1]
        po = "po%d" % i
        index[po] = k
        if len(v) > 2 and v[2]:
            body.append(".names %s %s %s\n11 1\n00 1" % (so(n), sn(m), po))
        else:
            body.append(".names %s %s %s\n10 1\n01 1" % (so(n), sn(m), po))
        outs.append(po)
    blif = workdir + "/miter.blif"
    with open(blif, "w") as f:
        f.write(".model miter\n.inputs %s\n.outputs %s\n" % (" ".join(sorted(leaves)), " ".join(outs)))
        f.write("\n".join(body))
        f.write("\n.end\n")
    res = workdir + "/miter_out.blif"
    cmd = "read_blif %s; strash; fraig -C 100000; fraig -C 1000000; write_blif %s" % (blif, res)
    r = subprocess.run(["yosys-abc", "-c", cmd], capture_output=True, text=True)
    if r.returncode != 0 or "undriven" in (r.stdout + r.stderr).lower() or "error" in (r.stdout + r.stderr).lower():
        raise SystemExit("eco2_plan: the prover failed: %s" % r.stderr[-400:])
    text = open(res).read().replace("\\\n", " ")
    # Outputs driven by a constant-0 cover: ".names po" with no cube.
    proved = set()
    lines = text.split("\n")
    for i, line in enumerate(lines):
        w = line.split()
        if len(w) == 2 and w[0] == ".names" and w[1] in index:
            # A constant 0: no cube, or the cube "0" of an empty input list.
            nxt = lines[i + 1].strip() if i + 1 < len(lines) else ""
            if nxt in ("", "0") or nxt.startswith("."):
                proved.add(index[w[1]])
    return proved


# ---------------------------------------------------------------- clocks


def clock_source(d, net, seen=None):
    """The ICG or port that a clock net comes from, through buffers."""
    while True:
        drv = d.driver.get(net)
        if drv is None:
            return ("none", net)
        inst, pin = drv
        if inst == "PORT":
            return ("port", pin)
        master, pins = d.insts[inst]
        k = d.kind(master)
        if k == "icg":
            return ("icg", inst)
        if k == "comb" and re.match(r"(BUF|INV|HB|CKINV)", master):
            ins = [n for p, n in pins.items() if d.pin_dir(master, p) == "input"]
            net = ins[0]
            continue
        return ("cell", inst)


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--old", required=True, help="netlist of the start layout")
    ap.add_argument("--new", required=True, help="synthesis of the patched RTL")
    ap.add_argument("--old-registers", required=True, help="register record of the start's synthesis")
    ap.add_argument("--new-registers", required=True, help="register record of the patched synthesis")
    ap.add_argument("--lib", action="append", required=True)
    ap.add_argument("--box-lef", action="append", default=[], help="LEF of a black box (pin directions)")
    ap.add_argument("--width", type=int, default=4096)
    ap.add_argument("--rounds", type=int, default=4)
    ap.add_argument("--seed", type=int, default=1)
    ap.add_argument("--out", required=True)
    a = ap.parse_args()
    random.seed(a.seed)

    lib = liberty_cells(a.lib)
    boxes = {}
    for lef in a.box_lef:
        text = open(lef).read()
        for mm in re.finditer(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1", text, flags=re.S):
            dirs = {}
            for pm in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1", mm.group(2), flags=re.S):
                dm = re.search(r"DIRECTION\s+(\w+)", pm.group(2))
                dirs[pm.group(1)] = (dm.group(1).lower() if dm else "input")
            boxes[mm.group(1)] = dirs
    old = Design(a.old, lib, boxes)
    new = Design(a.new, lib, boxes)
    # A register of the RTL keeps the start's instance name where the two
    # syntheses name it differently (the name carries the kind of flop).
    def record(path):
        regs = {}
        for line in open(path):
            if line.startswith("#") or not line.strip():
                continue
            f = line.rstrip("\n").split("\t")
            regs[f[0]] = f[2]
        return regs
    ro = record(a.old_registers)
    rn = record(a.new_registers)
    names = {}
    for rtl, inst in rn.items():
        if rtl in ro and ro[rtl] != inst and ro[rtl] in old.insts:
            names[inst] = ro[rtl]
    new.rename(names)
    print("eco2_plan: %d registers take the start's name for the same RTL register" % len(names))
    print("eco2_plan: start %d cells, patched synthesis %d cells" % (len(old.insts), len(new.insts)))

    # Compare points: register inputs, clock-gate enables, box inputs and
    # output ports; the scan path (SI, SE, scan_out) is not compared.
    def points(d, skip_scan):
        pts = {}
        for name, (master, pins) in d.insts.items():
            k = d.kind(master)
            if k == "flop":
                for p in pins:
                    if d.pin_dir(master, p) == "input" and p not in ("CLK", "SI", "SE"):
                        pts["R:%s/%s" % (name, p)] = pins[p]
            elif k == "icg":
                pts["G:%s/ENA" % name] = pins.get("ENA")
            elif k == "box":
                for p, n in pins.items():
                    if d.pin_dir(master, p) == "input" and not p.startswith("scan_in") \
                            and not p.startswith("clk") and p not in ("scan_en", "scan_mode"):
                        pts["B:%s/%s" % (name, p)] = n
        for p, dr in d.ports.items():
            if dr == "output" and not p.startswith("scan_out"):
                pts["P:" + p] = d.alias.get(p, p)
        return pts

    old_pts = points(old, True)
    new_pts = points(new, False)

    # Clock gates: a gate of the patched synthesis stands for the start's gate
    # of its registers, when all its registers that the start has sit behind
    # one gate there.
    def gate_of(d):
        g = {}
        for name, (master, pins) in d.insts.items():
            if d.kind(master) == "flop":
                g[name] = clock_source(d, pins["CLK"])
        return g

    old_gate = gate_of(old)
    new_gate = gate_of(new)
    new_icgs = [n for n, (m, p) in new.insts.items() if new.kind(m) == "icg"]
    old_icgs = [n for n, (m, p) in old.insts.items() if old.kind(m) == "icg"]
    gate_map = {}
    for g in new_icgs:
        regs = [r for r, s in new_gate.items() if s == ("icg", g)]
        common = [r for r in regs if r in old.insts]
        olds = sorted(set(old_gate[r][1] for r in common if old_gate[r][0] == "icg"))
        if len(olds) == 1:
            gate_map[g] = olds[0]
        elif not common and not regs and not g.startswith("clockgate$") and g in old.insts:
            # A gate of the RTL's own (its name is the RTL's) with no
            # register behind it.
            gate_map[g] = g
        elif not common:
            gate_map[g] = None
        else:
            raise SystemExit("eco2_plan: the gate %s of the patched synthesis gates registers of %d gates"
                             " of the start: %s" % (g, len(olds), " ".join(olds[:5])))
    for r, s in new_gate.items():
        if r in old.insts and s[0] == "icg":
            want = gate_map[s[1]]
            if old_gate[r] != ("icg", want):
                raise SystemExit("eco2_plan: %s moves from gate %s to %s" % (r, old_gate[r], s))
    inv_gate = {}
    for g, o in gate_map.items():
        if o is not None:
            if o in inv_gate:
                raise SystemExit("eco2_plan: gates %s and %s both stand for %s" % (inv_gate[o], g, o))
            inv_gate[o] = g

    # Leaves of the patched synthesis named as the start names them: a gate
    # by its start gate.
    def to_old_key(key):
        if key.startswith("G:"):
            g = key[2:].split("/")[0]
            o = gate_map.get(g)
            return None if o is None else "G:" + o
        return key

    # Simulation: the same random value on each leaf of both designs.
    changed = set()
    old_keys = {}
    for k in old_pts:
        old_keys[k] = k
    for rnd in range(a.rounds):
        leaves = {}
        vo = simulate(old, leaves, a.width)
        # The patched design's leaves take the start's values by name.
        leaves_new = {}
        for net, drv in new.driver.items():
            key = leaf_key(new, net)
            if key is None:
                continue
            ok = to_old_key(key)
            if ok is not None and ok in leaves:
                leaves_new[key] = leaves[ok]
        vn = simulate(new, leaves_new, a.width)
        for k, net in new_pts.items():
            ok = k
            if k.startswith("G:"):
                o = gate_map.get(k[2:].split("/")[0])
                ok = None if o is None else "G:%s/ENA" % o
            if ok is None or ok not in old_pts:
                changed.add(k)
                continue
            if vo.get(old_pts[ok]) != vn.get(net):
                changed.add(k)
    # Points that the simulation found equal are proven equal, or counted
    # as changed.
    pairs = {}
    for k, net in new_pts.items():
        if k in changed:
            continue
        ok = k
        if k.startswith("G:"):
            ok = "G:%s/ENA" % gate_map[k[2:].split("/")[0]]
        pairs[k] = (old_pts[ok], net)
    import os
    os.makedirs(os.path.dirname(os.path.abspath(a.out)), exist_ok=True)
    proved = prove_equal(old, new, pairs, to_old_key, os.path.dirname(os.path.abspath(a.out)))
    unproved = sorted(set(pairs) - proved)
    print("eco2_plan: %d points equal under simulation, %d proven equal, %d not proven (counted as changed)"
          % (len(pairs), len(proved), len(unproved)))
    changed |= set(unproved)
    removed_regs = sorted(r for r in old.insts if old.kind(old.insts[r][0]) == "flop" and r not in new.insts)
    added_regs = sorted(r for r in new.insts if new.kind(new.insts[r][0]) == "flop" and r not in old.insts)
    removed_icgs = sorted(g for g in old_icgs if g not in inv_gate)
    added_icgs = sorted(g for g in new_icgs if gate_map[g] is None)
    print("eco2_plan: %d compare points changed; registers %d removed, %d added; gates %d removed, %d added"
          % (len(changed), len(removed_regs), len(added_regs), len(removed_icgs), len(added_icgs)))
    if any(k.startswith("P:") for k in changed):
        raise SystemExit("eco2_plan: output ports change: %s" % " ".join(k for k in changed if k.startswith("P:")))

    # The cones of the changed points in the patched synthesis, down to the
    # leaves, and down to every net that a net of the start is proven to
    # equal (a cut): their cells are the ECO's new logic.
    def cones(cuts):
        cells = set()
        for k in sorted(changed):
            stack = [new_pts[k]]
            while stack:
                n = stack.pop()
                if leaf_key(new, n) is not None or n in cuts:
                    continue
                drv = new.driver.get(n)
                if drv is None:
                    raise SystemExit("eco2_plan: net %s of the patched synthesis has no driver" % n)
                inst = drv[0]
                if inst in cells:
                    continue
                cells.add(inst)
                master, pins = new.insts[inst]
                for p, pn in pins.items():
                    if new.pin_dir(master, p) == "input":
                        stack.append(pn)
        return cells

    roots = {k: new_pts[k] for k in changed}
    full = cones({})
    # Candidates by simulation signature: plain, sparse and dense rounds.
    sig_old = defaultdict(list)
    sig_new = defaultdict(list)
    for rnd in range(4):
        leaves = {}
        for net in old.driver:
            key = leaf_key(old, net)
            if key is None or key in leaves:
                continue
            if rnd == 2:
                leaves[key] = random.getrandbits(a.width) & random.getrandbits(a.width) & random.getrandbits(a.width)
            elif rnd == 3:
                leaves[key] = random.getrandbits(a.width) | random.getrandbits(a.width) | random.getrandbits(a.width)
            else:
                leaves[key] = random.getrandbits(a.width)
        vo = simulate(old, leaves, a.width)
        leaves_new = {}
        for net in new.driver:
            key = leaf_key(new, net)
            if key is None:
                continue
            ok = to_old_key(key)
            if ok is not None and ok in leaves:
                leaves_new[key] = leaves[ok]
        vn = simulate(new, leaves_new, a.width)
        for net, v in vo.items():
            sig_old[net].append(v)
        for inst in full:
            master, pins = new.insts[inst]
            for p, n in pins.items():
                if new.pin_dir(master, p) == "output":
                    sig_new[n].append(vn.get(n))
    by_sig = defaultdict(list)
    for net, vals in sig_old.items():
        drv = old.driver.get(net)
        if drv is None:
            continue
        by_sig[tuple(vals)].append(net)

    def rank(net):
        # Prefer a net driven by logic over one behind a buffer of the layout.
        inst, pin = old.driver[net]
        if inst == "PORT":
            return (2, net)
        master = old.insts[inst][0]
        late = inst.startswith(("hold", "rebuffer", "split", "input", "output", "wire", "load_slew", "max_length"))
        return (1 if late or master.startswith(("BUF", "HB")) else 0, net)

    # A net of the start equal to a new net, else one equal to its
    # complement (the new net is then that net through a new inverter).
    wmask = (1 << a.width) - 1
    cand = {}
    for n, vals in sig_new.items():
        olds = by_sig.get(tuple(vals))
        if olds:
            cand[n] = (sorted(olds, key=rank)[0], False)
            continue
        olds = by_sig.get(tuple(wmask ^ v for v in vals))
        if olds:
            cand[n] = (sorted(olds, key=rank)[0], True)
    proved = prove_equal(old, new, {n: (o, n, inv) for n, (o, inv) in cand.items()}, to_old_key,
                         os.path.dirname(os.path.abspath(a.out)))
    cuts = {n: cand[n][0] for n in proved if not cand[n][1]}
    inv_cuts = {n: cand[n][0] for n in proved if cand[n][1]}
    cone = cones(dict(cuts, **inv_cuts))
    # The inverted cuts that the new logic reads get their inverter.
    read = set(roots.values())
    for inst in cone:
        master, pins = new.insts[inst]
        for p, pn in pins.items():
            if new.pin_dir(master, p) == "input":
                read.add(pn)
    inv_cuts = {n: o for n, o in inv_cuts.items() if n in read}
    print("eco2_plan: cones of %d cells; %d of their nets match a net of the start or its complement by"
          " simulation, %d proven (%d complements read); %d cells remain new"
          % (len(full), len(cand), len(cuts) + len(proved) - len(cuts), len(inv_cuts), len(cone)))

    # A net of the patched synthesis as the layout will find it.
    def net_ref(n):
        if n in inv_cuts:
            return "new {%s}" % n
        if n in cuts:
            inst, pin = old.driver[cuts[n]]
            if inst == "PORT":
                return "port {%s}" % pin
            return "pin {%s} %s" % (inst, pin)
        key = leaf_key(new, n)
        if key is None:
            return "new {%s}" % n
        if key.startswith("P:"):
            return "port {%s}" % key[2:]
        if key.startswith("R:"):
            inst, pin = key[2:].split("/")
            if inst in old.insts:
                return "pin {%s} %s" % (inst, pin)
            return "pin {eco2:%s} %s" % (inst, pin)
        if key.startswith("B:"):
            inst, pin = key[2:].split("/")
            return "pin {%s} {%s}" % (inst, pin)
        raise SystemExit("eco2_plan: a gated clock %s feeds logic" % n)

    # Estimate of the start's cells that the edit leaves without load: the
    # removed registers and gates, then, in rounds, every logic cell whose
    # loads are all gone (a changed point's pin leaves its old net).
    gone_pins = set()
    for k in changed:
        kind, rest = k.split(":", 1)
        if kind == "R":
            inst, pin = rest.split("/")
            if inst in old.insts:
                gone_pins.add((inst, pin))
        elif kind == "G":
            o = gate_map.get(rest.split("/")[0])
            if o is not None:
                gone_pins.add((o, "ENA"))
        elif kind == "B":
            inst, pin = rest.split("/")
            gone_pins.add((inst, pin))
    dead = set(removed_regs) | set(removed_icgs)
    # Nets of the start that the new logic reads stay loaded.
    kept_nets = set(cuts.values()) | set(inv_cuts.values())
    while True:
        more = []
        for name, (master, pins) in old.insts.items():
            if name in dead or old.kind(master) != "comb":
                continue
            outs = [n for p, n in pins.items() if old.pin_dir(master, p) == "output"]
            live_load = False
            for n in outs:
                if n in kept_nets or any(l[0] == "PORT" for l in old.loads.get(n, [])):
                    live_load = True
                for l in old.loads.get(n, []):
                    if l[0] != "PORT" and l[0] not in dead and l not in gone_pins:
                        live_load = True
            if outs and not live_load:
                more.append(name)
        if not more:
            break
        dead.update(more)
    print("eco2_plan: estimate of the start's cells left without load: %d (%d registers, %d gates, %d logic)"
          % (len(dead), len(removed_regs), len(removed_icgs), len(dead) - len(removed_regs) - len(removed_icgs)))

    with open(a.out, "w") as f:
        f.write("# Generated by flow/top/eco2_plan.py from %s and %s; do not edit.\n" % (a.old, a.new))
        f.write("set eco2_estimate_removed %d\n" % len(dead))
        f.write("set eco2_changed_points %d\n" % len(changed))
        f.write("set eco2_remove_registers {\n")
        for r in removed_regs:
            f.write("  {%s}\n" % r)
        f.write("}\nset eco2_remove_gates {\n")
        for g in removed_icgs:
            f.write("  {%s}\n" % g)
        f.write("}\n")
        # New cells: the cone's logic, new registers and new gates.
        f.write("set eco2_cells {\n")
        for inst in sorted(cone | set(added_regs) | set(added_icgs)):
            f.write("  {{%s} %s}\n" % (inst, new.insts[inst][0]))
        for n in sorted(inv_cuts):
            f.write("  {{inv_%s} %s}\n" % (n, INVERTER))
        f.write("}\n")
        # Pins of the new cells and the nets they join (clock pins apart).
        f.write("set eco2_pins {\n")
        for inst in sorted(cone | set(added_regs) | set(added_icgs)):
            master, pins = new.insts[inst]
            for p, n in sorted(pins.items()):
                if new.kind(master) in ("flop", "icg") and p in ("CLK",):
                    continue
                if new.kind(master) == "icg" and p == "SE":
                    continue
                if new.pin_dir(master, p) == "output":
                    f.write("  {{%s} %s out {%s}}\n" % (inst, p, n))
                else:
                    f.write("  {{%s} %s in {%s}}\n" % (inst, p, net_ref(n)))
        for n, o in sorted(inv_cuts.items()):
            inst, pin = old.driver[o]
            src = ("port {%s}" % pin) if inst == "PORT" else ("pin {%s} %s" % (inst, pin))
            f.write("  {{inv_%s} A in {%s}}\n" % (n, src))
            f.write("  {{inv_%s} Y out {%s}}\n" % (n, n))
        f.write("}\n")
        # The clock of each new register and gate: a gate of the start, a new
        # gate, or a port.
        f.write("set eco2_clocks {\n")
        for inst in sorted(set(added_regs) | set(added_icgs)):
            s = clock_source(new, new.insts[inst][1]["CLK"])
            if s[0] == "icg":
                o = gate_map.get(s[1])
                if o is None:
                    f.write("  {{%s} newgate {%s}}\n" % (inst, s[1]))
                else:
                    f.write("  {{%s} gate {%s}}\n" % (inst, o))
            elif s[0] == "port":
                f.write("  {{%s} port {%s}}\n" % (inst, s[1]))
            else:
                raise SystemExit("eco2_plan: the clock of %s comes from %s" % (inst, s))
        f.write("}\n")
        # Changed points of the start: the pin that takes the new cone's net.
        f.write("set eco2_points {\n")
        for k in sorted(changed):
            net = roots[k]
            kind, rest = k.split(":", 1)
            if kind == "R":
                inst, pin = rest.split("/")
                if inst not in old.insts:
                    continue
                f.write("  {{%s} %s {%s}}\n" % (inst, pin, net_ref(net)))
            elif kind == "G":
                g = rest.split("/")[0]
                o = gate_map.get(g)
                if o is None:
                    continue
                f.write("  {{%s} ENA {%s}}\n" % (o, net_ref(net)))
            elif kind == "B":
                inst, pin = rest.split("/")
                f.write("  {{%s} {%s} {%s}}\n" % (inst, pin, net_ref(net)))
        f.write("}\n")
    print("eco2_plan: %d new cells (%d logic, %d inverters of complements, %d registers, %d gates); plan in %s"
          % (len(cone) + len(inv_cuts) + len(added_regs) + len(added_icgs), len(cone), len(inv_cuts),
             len(added_regs), len(added_icgs), a.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
