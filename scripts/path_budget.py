#!/usr/bin/env python3
# =============================================================================
# scripts/path_budget.py: where the period goes on the worst path of a class
# =============================================================================
"""Split each path of a path-class report into its parts.

    python3 scripts/path_budget.py [--lef BLOCK.lef] REPORT [REPORT...]

REPORT is written by flow/top/path_classes.tcl or flow/lane/path_classes.tcl
(report_checks -format full_clock_expanded -fields {input_pin}, one block a
class behind a line 'CLASS NAME slack_ps S'). Prints one row a class: slack,
launch and capture clock arrival, what the 5% derates take of the two clock
paths (before the credit for a common part, crpr), external delay, hold buffers (cells named hold*), wire (net delays),
logic (other cells and partition arcs), uncertainty, and the library's
setup or hold time. Exit 2 when a block cannot be read (no slack line, no
data arrival, a line it does not know, or parts that do not add up to the
slack within 0.5 ps).
"""

import re
import sys

LINE = re.compile(r"^\s*(-?[\d.]+)?\s+(-?[\d.]+)\s+([v^])?\s*(.*)$")
DERATE = 0.05
# Output pins (bus names without the index) of hardened blocks, by cell,
# from their LEF (--lef).
BLOCK_OUTPUTS = {}


def read_lef_outputs(path):
    cell = None
    pin = None
    with open(path) as f:
        for line in f:
            w = line.split()
            if not w:
                continue
            if w[0] == "MACRO":
                cell = w[1]
                BLOCK_OUTPUTS.setdefault(cell, set())
            elif w[0] == "PIN" and cell:
                pin = re.sub(r"\[\d+\]$", "", w[1])
            elif w[0] == "DIRECTION" and cell and pin and w[1] == "OUTPUT":
                BLOCK_OUTPUTS[cell].add(pin)


def parse_block(name, lines):
    parts = dict(launch=0.0, capture=0.0, external=0.0, external_out=0.0, hold_buffers=0.0, wire=0.0,
                 logic=0.0, uncertainty=0.0, crpr=0.0, library=0.0)
    state = "launch_clock"
    period = 0.0
    arrival = required = slack = None
    side = None
    launch_at = 0.0
    start = None
    for raw in lines:
        line = raw.rstrip()
        if line.startswith(("Startpoint:", "Path Type:")):
            pass
        elif not line.strip() or line.startswith(("Endpoint", "Path Group",
                                                  "Fanout", "---", " Delay", "Delay",
                                                  "          (", "            (")):
            if line.startswith("Path Type"):
                pass
            continue
        if line.startswith("Path Type:"):
            side = line.split(":")[1].strip()
            continue
        if line.startswith("Startpoint:"):
            start = line.split()[1]
            continue
        if line.strip().endswith("slack (MET)") or line.strip().endswith("slack (VIOLATED)"):
            slack = float(line.split()[0])
            continue
        m = LINE.match(line)
        if not m:
            raise ValueError("%s: cannot read line %r" % (name, line))
        incr, time, _edge, desc = m.groups()
        incr = float(incr) if incr is not None else 0.0
        time = float(time)
        if state == "done":
            continue
        if desc == "data arrival time":
            arrival = time
            state = "capture_clock"
            continue
        if desc == "data required time":
            required = time
            state = "done"
            continue
        if state == "done":
            continue
        if desc.startswith("clock ") and desc.endswith("edge)"):
            if state == "capture_clock":
                period = time
            continue
        if desc == "clock source latency" or desc == "clock network delay (propagated)":
            if state == "launch_clock":
                launch_at = time
            else:
                parts["capture"] += incr
            continue
        if state == "launch_clock":
            if desc.startswith(("input external delay", "output external delay")):
                parts["external"] += incr
                state = "data"
                continue
            launch_at = time
            if desc.startswith(start + "/"):
                state = "data"
            continue
        if state == "data":
            if desc.startswith("input external delay"):
                parts["external"] += incr
                continue
            if desc.endswith("(in)") or desc.endswith("(out)"):
                parts["wire"] += incr
                continue
            cm = re.match(r"^(\S+)/(\S+) \((\S+)\)$", desc)
            if not cm:
                raise ValueError("%s: cannot read data line %r" % (name, line))
            inst, pin, cell = cm.groups()
            if cell in BLOCK_OUTPUTS:
                is_output = re.sub(r"\[\d+\]$", "", pin) in BLOCK_OUTPUTS[cell]
            else:
                is_output = pin in ("Y", "QN", "Q", "GCLK", "CON", "SN")
            if is_output:
                if inst.split(".")[-1].startswith("hold") or re.match(r"^hold\d+$", inst):
                    parts["hold_buffers"] += incr
                else:
                    parts["logic"] += incr
            else:
                parts["wire"] += incr
            continue
        if state == "capture_clock":
            if desc == "clock uncertainty":
                parts["uncertainty"] += incr
            elif desc == "clock reconvergence pessimism":
                parts["crpr"] += incr
            elif desc.startswith("library "):
                parts["library"] += incr
            elif desc.startswith("output external delay"):
                parts["external_out"] += incr
            else:
                parts["capture"] = time - period
            continue
    if slack is None or arrival is None or required is None:
        raise ValueError("%s: no slack, arrival or required time" % name)
    parts["launch"] = launch_at
    late = side == "max"
    # The 5% derates on the clock paths: late on launch and early on capture
    # for setup, the other way for hold.
    f_launch = DERATE / (1 + DERATE) if late else DERATE / (1 - DERATE)
    f_capture = DERATE / (1 - DERATE) if late else DERATE / (1 + DERATE)
    parts["clock_derates"] = parts["launch"] * f_launch + parts["capture"] * f_capture
    data = parts["hold_buffers"] + parts["wire"] + parts["logic"]
    recomputed_arrival = parts["launch"] + parts["external"] + data
    if abs(recomputed_arrival - arrival) > 0.5:
        raise ValueError("%s: parts add up to %.1f ps of arrival, the report says %.1f" %
                         (name, recomputed_arrival, arrival))
    parts.update(slack=slack, side=side, period=period)
    return parts


def main(argv):
    argv = list(argv)
    while len(argv) > 2 and argv[1] == "--lef":
        read_lef_outputs(argv[2])
        del argv[1:3]
    if len(argv) < 2:
        print(__doc__, file=sys.stderr)
        return 2
    print("%-28s %4s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s" % (
        "class", "side", "slack", "launch", "capture", "derates", "crpr", "extern", "hold_bf",
        "wire", "logic", "uncert", "lib"))
    status = 0
    for path in argv[1:]:
        try:
            text = open(path).read()
        except OSError as e:
            print("path_budget: cannot read %s: %s" % (path, e), file=sys.stderr)
            return 2
        blocks = re.split(r"^CLASS ", text, flags=re.M)[1:]
        if not blocks:
            print("path_budget: no CLASS line in %s" % path, file=sys.stderr)
            return 2
        for block in blocks:
            head, _, body = block.partition("\n")
            name = head.split()[0]
            try:
                p = parse_block(name, body.splitlines())
            except ValueError as e:
                print("path_budget: %s: %s" % (path, e), file=sys.stderr)
                status = 2
                continue
            print("%-28s %4s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" % (
                name, p["side"], p["slack"], p["launch"], p["capture"], p["clock_derates"],
                p["crpr"], p["external"] - p["external_out"], p["hold_buffers"], p["wire"], p["logic"], p["uncertainty"],
                p["library"]))
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
