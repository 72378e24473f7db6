#!/usr/bin/env python3
"""Clock-gated share of flip-flops in a gate-level netlist.

    python3 scripts/gate_share.py --netlist NETLIST.v --lib A.lib [--lib B.lib ...]
                                  [--top MODULE] [--limit 92] [--show 10]

Liberty tells which cells are flip-flops (an ff group), which are
integrated clock gates (clock_gating_integrated_cell, whose output pin is
the clock_gate_out_pin) and which are buffers or inverters (one input, one
output, function A or !A). From each flip-flop's clock pin (the pin of its
clocked_on expression) the script walks back through buffers and inverters,
and through module ports of a hierarchical netlist, to the net's driver:

  * the output of a clock gate: the flop is behind a gate; the walk goes on
    from the gate's clock input to count how many gates are in series;
  * a port of the top module: the flop is not behind a gate;
  * any other cell, or no driver: the flop is not behind a gate, and the
    driver is listed.

Every flip-flop counts, those of synchronizers too. The figure is the
flops behind at least one gate over all flops, in percent; the limit is
at least 92% (requirements, section 3). A cell that is neither in the
Liberty files nor a module of the netlist (a hardened block without its
view) is listed; if a flop's clock comes from one, the share cannot be
measured (exit 2).

Exit 0 when the share meets the limit, 1 when it does not, 2 when it cannot
be measured.
"""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from liberty_cells import read_cells  # noqa: E402
from measure_common import CannotMeasure, run, verdict  # noqa: E402
from verilog_netlist import Netlist  # noqa: E402


def trace(design, cells):
    """{flop path: (gates in series, what the walk ended on)}."""
    drivers = {}
    unknown = collections.Counter()
    for leaf in design.leaves:
        cell = cells.get(leaf.cell)
        if cell is None:
            unknown[leaf.cell] += 1
            continue
        for pin_name, nets in leaf.pins.items():
            pin = cell.pins.get(pin_name)
            if pin is None:
                raise CannotMeasure(f"{leaf.path}: cell {leaf.cell} has no pin {pin_name} in Liberty")
            if pin.direction in ("output", "inout"):
                for net in nets:
                    if net in drivers and pin.direction == "output" and drivers[net][0] != "port":
                        raise CannotMeasure(f"net {design.net_names.get(net, net)} has two drivers: "
                                            f"{drivers[net][1].path} and {leaf.path}")
                    drivers[net] = ("cell", leaf, pin_name)
    for bit, (direction, net) in design.ports.items():
        if direction in ("input", "inout"):
            drivers[net] = ("port", bit, None)
    black_box_nets = set()
    for leaf in design.leaves:
        if leaf.cell in unknown:
            for nets in leaf.pins.values():
                black_box_nets.update(nets)

    def walk(net):
        gates, seen = 0, set()
        while True:
            if net in seen:
                return gates, "a loop of buffers"
            seen.add(net)
            if net in design.constants:
                return gates, f"the constant {design.constants[net]}"
            found = drivers.get(net)
            if found is None:
                if net in black_box_nets:
                    raise CannotMeasure(f"the clock net {design.net_names.get(net, net)} is driven by no known cell, "
                                        f"only by a cell without Liberty ({', '.join(sorted(unknown))}); give its Liberty with --lib")
                return gates, f"no driver (net {design.net_names.get(net, net)})"
            kind, source, pin_name = found
            if kind == "port":
                return gates, f"port {source}"
            cell = cells[source.cell]
            if cell.is_icg and cell.pins[pin_name].gate_out:
                gates += 1
                clock_pins = [pin.name for pin in cell.pins.values() if pin.gate_clock]
                if len(clock_pins) != 1 or not source.pins.get(clock_pins[0]):
                    return gates, f"clock gate {source.path} with its clock pin unconnected"
                net = source.pins[clock_pins[0]][0]
                continue
            if cell.buffer_kind():
                inputs = cell.inputs()
                nets = source.pins.get(inputs[0].name)
                if not nets:
                    return gates, f"{source.cell} {source.path} with its input unconnected"
                net = nets[0]
                continue
            return gates, f"cell {source.cell} ({source.path})"

    result = {}
    for leaf in design.leaves:
        cell = cells.get(leaf.cell)
        if cell is None or not cell.is_ff:
            continue
        clock = cell.clock_pin()
        nets = leaf.pins.get(clock)
        if not nets:
            result[leaf.path] = (0, f"clock pin {clock} unconnected")
            continue
        result[leaf.path] = walk(nets[0])
    return result, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--netlist", required=True, help="gate-level Verilog netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file (.lib or .lib.gz); repeat")
    parser.add_argument("--top", help="top module (default: the one module that no other instantiates)")
    parser.add_argument("--limit", type=float, default=92.0, help="least gated share in percent (default 92)")
    parser.add_argument("--show", type=int, default=10, help="ungated flops listed per source (default 10)")
    args = parser.parse_args()

    cells = read_cells(args.lib)
    netlist = Netlist(args.netlist)
    design = netlist.flatten(args.top)
    result, unknown = trace(design, cells)

    print(f"gate_share: netlist {args.netlist}, top {design.top}, {len(design.leaves)} leaf instances")
    print(f"  Liberty: {len(args.lib)} files, {len(cells)} cells")
    if unknown:
        print("  cells without Liberty (not counted): " + ", ".join(f"{name} x{count}" for name, count in sorted(unknown.items())))
    icgs = sum(1 for leaf in design.leaves if leaf.cell in cells and cells[leaf.cell].is_icg)
    latches = sum(1 for leaf in design.leaves if leaf.cell in cells and cells[leaf.cell].is_latch)
    print(f"  clock gates: {icgs}; latches (not counted as flops): {latches}")
    total = len(result)
    if total == 0:
        raise CannotMeasure(f"no flip-flop found in {args.netlist} (is the Liberty right?)")
    gated = sum(1 for gates, _ in result.values() if gates > 0)
    depth = collections.Counter(gates for gates, _ in result.values())
    print(f"  flops: {total}; behind at least one clock gate: {gated}; not behind a gate: {total - gated}")
    print("  gates in series before the flop: " + ", ".join(f"{count}: {depth[count]} flops" for count in sorted(depth)))
    ungated = collections.defaultdict(list)
    for path, (gates, source) in sorted(result.items()):
        if gates == 0:
            ungated[source].append(path)
    for source, paths in sorted(ungated.items(), key=lambda item: -len(item[1])):
        shown = ", ".join(paths[:args.show]) + (f" and {len(paths) - args.show} more" if len(paths) > args.show else "")
        print(f"  not gated, clock from {source}: {len(paths)} flops: {shown}")
    share = 100.0 * gated / total
    print(f"gated_flop_share = {share:.2f} % ({gated} of {total} flops), limit at least {args.limit:g} %")
    return verdict("gated_flop_share", share >= args.limit)


if __name__ == "__main__":
    run(main)
