#!/usr/bin/env python3
"""Memory enables per macro in one bench run, from its VCD.

    python3 scripts/mem_enables.py RUN.vcd --run idle|partial|full
                                   [--clock PATH] [--active ldq0 ...] [--expect N]
                                   [--start TIME]

A macro instance is a scope of the VCD that holds the 1-bit signals ren_in
and wen_in (a fakeregfile_128x64, in an RTL or a gate-level dump). Its
queue is the part of its path named u_ldq0, u_ldq1 or u_stq (rtl/mdaq_lane.sv),
and its lane is the path before that. At each rising edge of the core clock
(--clock, a signal's path or the end of it; default: the signal clk_core
nearest the top of the dump) the script takes the values that ren_in and
wen_in had just before the edge, and counts for each macro the cycles with
ren_in = 1, with wen_in = 1, with either, and with either unknown (x or z).
Edges before --start (a time with its unit, such as 200ns) are left out.

Judgement (requirements, section 3):
  idle     no macro is enabled in any cycle;
  partial  only the macros of the active queues (--active, default ldq0:
           stream 0) are enabled, and they are in some cycle (else the run
           is not a partial load, and nothing can be judged);
  full     every macro is enabled in some cycle; the counts are reported.
An unknown enable counts against idle and against the inactive queues.

The VCD is read as a stream, line by line; a large dump is not held in
memory. Exit 0 when the run meets its rule, 1 when not, 2 when the VCD
cannot be read, has no macro or no clock edge, or --expect does not match
the number of macros found.
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from measure_common import CannotMeasure, open_text, run, verdict  # noqa: E402

QUEUES = ("u_ldq0", "u_ldq1", "u_stq")
_UNITS = {"s": 1e15, "ms": 1e12, "us": 1e9, "ns": 1e6, "ps": 1e3, "fs": 1.0}


class Macro:
    __slots__ = ("path", "lane", "queue", "ren", "wen", "reads", "writes", "either", "unknown")

    def __init__(self, path, ren, wen):
        self.path = path
        self.ren, self.wen = ren, wen
        self.reads = self.writes = self.either = self.unknown = 0
        parts = re.split(r"[./]", path)
        where = [index for index, part in enumerate(parts) if part in QUEUES]
        if where:
            self.queue = parts[where[-1]][2:]
            self.lane = ".".join(parts[:where[-1]]) or "(top)"
        else:
            self.queue = "other"
            self.lane = ".".join(parts[:-1]) or "(top)"


def femtoseconds(text):
    match = re.fullmatch(r"\s*(\d+(?:\.\d*)?)\s*(s|ms|us|ns|ps|fs)\s*", text)
    if not match:
        raise CannotMeasure(f"cannot read the time '{text}' (a number and a unit: s, ms, us, ns, ps, fs)")
    return float(match.group(1)) * _UNITS[match.group(2)]


def read_header(stream, path):
    """({signal path: code}, femtoseconds per VCD time unit)."""
    scopes, signals, timescale = [], {}, None
    words = []
    for line in stream:
        words.extend(line.split())
        while words:
            if words[0] == "$enddefinitions":
                if timescale is None:
                    raise CannotMeasure(f"{path}: no $timescale in the header")
                return signals, timescale
            if not words[0].startswith("$"):
                raise CannotMeasure(f"{path}: unexpected '{words[0]}' in the header")
            if "$end" not in words:
                break
            end = words.index("$end")
            keyword, body = words[0], words[1:end]
            words = words[end + 1:]
            if keyword == "$scope":
                if len(body) < 2:
                    raise CannotMeasure(f"{path}: cannot read '$scope {' '.join(body)}'")
                scopes.append(body[1].lstrip("\\"))
            elif keyword == "$upscope":
                if not scopes:
                    raise CannotMeasure(f"{path}: $upscope without a scope")
                scopes.pop()
            elif keyword == "$var":
                if len(body) < 4:
                    raise CannotMeasure(f"{path}: cannot read '$var {' '.join(body)}'")
                width, code, name = body[1], body[2], body[3].lstrip("\\")
                if width == "1":
                    signals.setdefault(".".join(scopes + [name]), code)
            elif keyword == "$timescale":
                text = "".join(body)
                match = re.fullmatch(r"(1|10|100)(s|ms|us|ns|ps|fs)", text)
                if not match:
                    raise CannotMeasure(f"{path}: cannot read the timescale '{text}'")
                timescale = int(match.group(1)) * _UNITS[match.group(2)]
    raise CannotMeasure(f"{path}: the header has no $enddefinitions")


def find_clock(signals, wanted):
    if wanted:
        found = [name for name in signals if name == wanted or name.endswith("." + wanted)]
        if not found:
            raise CannotMeasure(f"no 1-bit signal {wanted} in the VCD")
    else:
        found = [name for name in signals if name.split(".")[-1] == "clk_core"]
        if not found:
            raise CannotMeasure("no signal clk_core in the VCD; name the core clock with --clock")
    least = min(name.count(".") for name in found)
    nearest = sorted(name for name in found if name.count(".") == least)
    codes = {signals[name] for name in nearest}
    if len(codes) > 1:
        raise CannotMeasure(f"the clock is ambiguous: {', '.join(nearest)}; name one with --clock")
    return nearest[0], signals[nearest[0]]


def count(stream, path, clock, macros, start):
    """Counts enables at each rising clock edge; returns (edges, last time)."""
    watched = collections.defaultdict(list)
    for macro in macros:
        watched[macro.ren].append(macro)
        watched[macro.wen].append(macro)
    value = {code: "x" for code in watched}
    value[clock] = "x"
    before = {}
    rose = False
    edges = 0
    time = 0
    number = 0

    def sample():
        nonlocal edges
        edges += 1
        for macro in macros:
            ren = before.get(macro.ren, value[macro.ren])
            wen = before.get(macro.wen, value[macro.wen])
            if ren == "1":
                macro.reads += 1
            if wen == "1":
                macro.writes += 1
            if ren == "1" or wen == "1":
                macro.either += 1
            elif ren not in "01" or wen not in "01":
                macro.unknown += 1

    comment = False
    for line in stream:
        number += 1
        if comment:
            comment = "$end" not in line
            continue
        if not line or line[0] in " \n\r\t":
            if line.strip():
                raise CannotMeasure(f"{path}, line {number}: cannot read '{line.strip()}'")
            continue
        head = line[0]
        if head in "01xXzZ":
            code = line[1:].strip()
            if code == clock:
                new = head.lower()
                if value[clock] == "0" and new == "1" and time >= start:
                    rose = True
                value[clock] = new
            if code in watched:
                if code not in before:
                    before[code] = value[code]
                value[code] = head.lower()
        elif head == "#":
            if rose:
                sample()
            rose = False
            before.clear()
            try:
                time = int(line[1:])
            except ValueError:
                raise CannotMeasure(f"{path}, line {number}: cannot read the time '{line.strip()}'")
        elif head in "bBrR":
            parts = line.split()
            if len(parts) != 2:
                raise CannotMeasure(f"{path}, line {number}: cannot read '{line.strip()}'")
            code = parts[1]
            if head in "bB" and (code in watched or code == clock):
                bits = parts[0][1:].lower()
                new = bits[-1] if bits else "x"
                if code == clock:
                    if value[clock] == "0" and new == "1" and time >= start:
                        rose = True
                    value[clock] = new
                if code in watched:
                    if code not in before:
                        before[code] = value[code]
                    value[code] = new
        elif head == "$":
            comment = line.startswith("$comment") and "$end" not in line
        else:
            raise CannotMeasure(f"{path}, line {number}: cannot read '{line.strip()}'")
    if rose:
        sample()
    return edges, time


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("vcd", help="VCD of one bench run (.vcd or .vcd.gz)")
    parser.add_argument("--run", required=True, choices=("idle", "partial", "full"))
    parser.add_argument("--clock", help="path of the core clock in the VCD, or its end (default: clk_core nearest the top)")
    parser.add_argument("--active", action="append", help="queue(s) of the active stream in a partial run: ldq0, ldq1, stq (default ldq0)")
    parser.add_argument("--expect", type=int, help="number of macros that the VCD must hold")
    parser.add_argument("--start", default="0ns", help="leave out edges before this time, such as 200ns (default 0ns)")
    args = parser.parse_args()
    active = set(args.active or ["ldq0"])
    if active - {"ldq0", "ldq1", "stq"}:
        raise CannotMeasure(f"--active takes ldq0, ldq1 or stq, not {', '.join(sorted(active - {'ldq0', 'ldq1', 'stq'}))}")

    with open_text(args.vcd) as stream:
        signals, timescale = read_header(stream, args.vcd)
        scopes = collections.defaultdict(dict)
        for name, code in signals.items():
            scope, _, leaf = name.rpartition(".")
            if leaf in ("ren_in", "wen_in"):
                scopes[scope][leaf] = code
        macros = [Macro(scope, pins["ren_in"], pins["wen_in"]) for scope, pins in sorted(scopes.items()) if len(pins) == 2]
        if not macros:
            raise CannotMeasure(f"{args.vcd}: no scope holds both ren_in and wen_in (is the design dumped below its ports?)")
        if args.expect is not None and len(macros) != args.expect:
            raise CannotMeasure(f"{args.vcd}: {len(macros)} macros found, {args.expect} expected")
        clock_name, clock = find_clock(signals, args.clock)
        start = femtoseconds(args.start) / timescale
        edges, last = count(stream, args.vcd, clock, macros, start)
    if edges == 0:
        raise CannotMeasure(f"{args.vcd}: no rising edge of {clock_name} after {args.start}")

    print(f"mem_enables: {args.vcd}, run {args.run}, clock {clock_name}, {edges} rising edges "
          f"from {args.start} to {last * timescale / 1e6:g} ns, {len(macros)} macros")
    print(f"  {'macro':60s} {'queue':>6s} {'ren':>8s} {'wen':>8s} {'either':>8s} {'unknown':>8s}")
    for macro in macros:
        print(f"  {macro.path:60s} {macro.queue:>6s} {macro.reads:8d} {macro.writes:8d} {macro.either:8d} {macro.unknown:8d}")
    by_queue = collections.defaultdict(lambda: [0, 0, 0])
    for macro in macros:
        by_queue[macro.queue][0] += 1
        by_queue[macro.queue][1] += macro.either
        by_queue[macro.queue][2] += macro.unknown
    for queue, (number, either, unknown) in sorted(by_queue.items()):
        print(f"  queue {queue}: {number} macros, {either} enabled macro-cycles, {unknown} unknown, "
              f"{100.0 * either / (number * edges):.2f} % of macro-cycles")

    if args.run == "idle":
        wrong = [macro for macro in macros if macro.either or macro.unknown]
        print(f"idle: {len(wrong)} macros enabled or unknown in some cycle, limit 0")
        for macro in wrong[:20]:
            print(f"  enabled: {macro.path} ({macro.either} cycles, {macro.unknown} unknown)")
        return verdict("mem_enables_idle", not wrong)
    if args.run == "partial":
        wrong = [macro for macro in macros if macro.queue not in active and (macro.either or macro.unknown)]
        used = sum(macro.either for macro in macros if macro.queue in active)
        if used == 0:
            raise CannotMeasure(f"no macro of the active queues ({', '.join(sorted(active))}) is enabled in any cycle: "
                                "the VCD holds no partial load")
        print(f"partial: active queues {', '.join(sorted(active))}: {used} enabled macro-cycles; "
              f"{len(wrong)} macros of other queues enabled or unknown, limit 0")
        for macro in wrong[:20]:
            print(f"  enabled: {macro.path} ({macro.either} cycles, {macro.unknown} unknown)")
        return verdict("mem_enables_partial", not wrong)
    idle = [macro for macro in macros if macro.either == 0]
    print(f"full: {len(macros) - len(idle)} of {len(macros)} macros enabled in some cycle")
    for macro in idle[:20]:
        print(f"  never enabled: {macro.path}")
    return verdict("mem_enables_full", not idle)


if __name__ == "__main__":
    run(main)
