#!/usr/bin/env python3
"""Plan of ECO 1 on the partition, from the patched RTL's synthesis.

    python3 flow/lane/eco1_plan.py --old-registers OLD.tsv \\
        --new-registers NEW.tsv --netlist NEW.v --out PLAN.tcl

OLD.tsv and NEW.tsv are the register records of the release synthesis and
of the patched RTL's synthesis (first column: the RTL register, third: the
instance). NEW.v is the patched synthesis netlist. The ECO that this plan
serves inserts a register stage: every register that the patched synthesis
has and the release has not must be a copy of one release register, its D
input driven from that register's QN through inverters and buffers only,
and that register's QN must drive nothing else in the patched netlist but
the new register's input. Then the release register's former loads belong
to the new register. Any other shape of change, or a register that the
release has and the patched synthesis drops, fails with exit 1: the layout
script (flow/lane/eco1.tcl) makes this one shape of change only.

PLAN.tcl sets eco1_plan to a list of {NEW_INSTANCE SOURCE_INSTANCE
INVERSIONS}, with instance names as the layout holds them: the synthesis
names without the escaping backslash, and with each bus bracket escaped by
a backslash, as the database writes a name read from an escaped Verilog
identifier (u_ctl.amt_sdq_q\[0\]$_SDFF_PP0_), so that the DEF and the
parasitics do not read the bracket as a bus index. Generated file: it says
so.
"""

import argparse
import re
import sys


def registers(path):
    regs = {}
    with open(path) as f:
        for line in f:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            regs[fields[0]] = fields[2]
    return regs


CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s+\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\(([^)]*)\)\s*,?\s*$")


def netlist(path):
    """Instances as {name: (cell, {pin: net})}; loads as {net: [(inst, pin)]}."""
    insts = {}
    loads = {}
    name = None
    with open(path) as f:
        for line in f:
            m = CELL.match(line)
            if m and m.group(1) not in ("module", "input", "output", "wire"):
                name = m.group(2).lstrip("\\")
                insts[name] = (m.group(1), {})
                continue
            if name is None:
                continue
            p = PIN.match(line)
            if p:
                insts[name][1][p.group(1)] = p.group(2).strip()
            elif line.strip().startswith(");"):
                name = None
    drivers = {}
    for inst, (cell, pins) in insts.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    return insts, drivers, loads


def layout_name(name):
    """The name as the layout database holds it: bus brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--old-registers", required=True)
    ap.add_argument("--new-registers", required=True)
    ap.add_argument("--netlist", required=True)
    ap.add_argument("--out", required=True)
    a = ap.parse_args()

    old = registers(a.old_registers)
    new = registers(a.new_registers)
    dropped = sorted(set(old) - set(new))
    if dropped:
        print("eco1_plan: the patched synthesis drops registers: %s" % " ".join(dropped))
        return 1
    added = sorted(set(new) - set(old))
    if not added:
        print("eco1_plan: the patched synthesis adds no register")
        return 1
    insts, drivers, loads = netlist(a.netlist)
    by_instance = {inst: rtl for rtl, inst in new.items()}
    plan = []
    for rtl in added:
        inst = new[rtl]
        if inst not in insts:
            print("eco1_plan: %s (%s) is not in %s" % (inst, rtl, a.netlist))
            return 1
        net = insts[inst][1].get("D")
        inversions = 0
        chain = []
        while True:
            drv = drivers.get(net)
            if drv is None:
                print("eco1_plan: the D input of %s has no driver" % inst)
                return 1
            cell = insts[drv[0]][0]
            if drv[0] in by_instance:
                source = drv[0]
                break
            if re.match(r"^(INV|BUF|HB)", cell):
                if cell.startswith("INV"):
                    inversions += 1
                chain.append(drv[0])
                net = insts[drv[0]][1]["A"]
                continue
            print("eco1_plan: the D input of %s comes from %s (%s), not from a register"
                  " through inverters and buffers" % (inst, drv[0], cell))
            return 1
        if by_instance[source] in added:
            print("eco1_plan: %s copies %s, which is new too" % (inst, source))
            return 1
        # The source's output drives the new register's cone and nothing else.
        out_net = insts[source][1]["QN"]
        others = [l for l in loads.get(out_net, []) if l[0] not in chain]
        if others:
            print("eco1_plan: %s still drives %s in the patched netlist"
                  % (source, ", ".join("%s/%s" % l for l in others[:5])))
            return 1
        plan.append((inst, source, inversions))
        print("eco1_plan: %s copies %s through %d inverters" % (inst, source, inversions))

    with open(a.out, "w") as f:
        f.write("# Generated by flow/lane/eco1_plan.py from %s, %s and %s.\n"
                % (a.old_registers, a.new_registers, a.netlist))
        f.write("set eco1_plan {\n")
        for inst, source, inversions in plan:
            f.write("  {{%s} {%s} %d}\n" % (layout_name(inst), layout_name(source), inversions))
        f.write("}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
