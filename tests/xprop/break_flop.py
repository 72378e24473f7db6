#!/usr/bin/env python3
"""Writes a copy of a gate-level netlist in which the flop that drives one
output port has its D input tied to X, for the seen-to-fail runs of
tests/xprop/run_xprop.sh.

    tests/xprop/break_flop.py NETLIST PORT OUT

PORT is an output of the netlist's first module (a bit as NAME[i]). The
driver of the port's net is followed back through buffers, inverters and
delay cells (BUF*, INV*, HB*, CKINV*, on pin A) to a flop (a cell with a D
pin); that flop's D connection becomes 1'bx. Prints the path. Exits 1 when
the port, its driver or a flop at the end of it is not found, or the copy is
not written.
"""
import re
import sys

OUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PASS_CELLS = ("BUF", "INV", "HB", "CKINV")


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().splitlines()[2].strip(), file=sys.stderr)
        return 2
    netlist, port, out = sys.argv[1:]
    text = open(netlist).read()
    start = text.find("module ")
    end = text.find("endmodule", start)
    if start < 0 or end < 0:
        print(f"no module in {netlist}")
        return 1
    body = text[start:end]
    # Instances: CELL NAME ( .PIN(NET), ... );  NAME may be escaped.
    inst_re = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    pin_re = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
    driver = {}
    insts = {}
    for m in inst_re.finditer(body):
        cell, name, conns = m.group(1), m.group(2), m.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for p in pin_re.finditer(conns):
            pins[p.group(1)] = (p.group(2).strip(), p.start(2) + m.start(3) + start, p.end(2) + m.start(3) + start)
        insts[name] = (cell, pins)
        for pin, (net, _, _) in pins.items():
            if pin in OUT_PINS:
                driver[net] = (name, pin)
    assigns = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", body, re.M))
    net = port
    path = [port]
    for _ in range(64):
        if net in assigns and net not in driver:
            net = assigns[net]
            path.append(net)
            continue
        if net not in driver:
            print(f"no driver of net {net} (from {port})")
            return 1
        name, pin = driver[net]
        cell, pins = insts[name]
        path.append(f"{name} ({cell}.{pin})")
        if "D" in pins and "CLK" in pins:
            d_net, d0, d1 = pins["D"]
            new = text[:d0] + "1'bx" + text[d1:]
            with open(out, "w") as f:
                f.write(new)
            print(f"{port}: " + " <- ".join(path) + f"; D ({d_net}) tied to 1'bx in {out}")
            return 0
        if cell.startswith(PASS_CELLS) and "A" in pins:
            net = pins["A"][0]
            path.append(net)
            continue
        print(f"{port}: " + " <- ".join(path) + f": {cell} is no buffer, inverter or flop")
        return 1
    print(f"{port}: no flop within 64 steps")
    return 1


if __name__ == "__main__":
    sys.exit(main())
