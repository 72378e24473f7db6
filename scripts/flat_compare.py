#!/usr/bin/env python3
"""Compare flat timing with the top's own sign-off, end by end.

    python3 scripts/flat_compare.py
        --flat build/measure/flat_timing/SS_shift.ends.tsv
        --signoff build/signoff/mdaq_top/timing/shift/SS/sta.tsv
        [--threshold 3] [--table OUT.tsv] [--examples 3]

--flat is the end list that scripts/flat_timing.tcl writes (FLAT_ENDS: the
end, its worst setup and its worst hold slack in ps, INF where the end is
untimed); --signoff is sign-off's sta.tsv of the same corner and mode (lines
"slack SIDE ROLE PORT SLACK_NS END START", several for one end when several
path groups end there; the least is kept). Every end that sign-off times is
put in one class for each side (max: setup and recovery, min: hold and
removal):

  same          timed in both, within --threshold ps
  flat_better   timed in both, the flat slack larger by more than the threshold
  flat_worse    timed in both, the flat slack smaller by more than the threshold
  flat_untimed  timed in sign-off, INF in the flat run
  flat_absent   timed in sign-off, not an end of the flat run (a pin of a
                partition's Liberty view, whose paths continue inside the
                partition in the flat run)

and the classes are counted by the kind of end: the port or the cell pin
name (D, SI, RESETN, ...) and the first level of the instance path (u_pipe,
g_lane[N].u_lane, ...). --table writes one line per compared end and side.
The ends that the flat run times and sign-off does not are counted too.

Exit 0 when both files were read, 2 when one is missing, empty or holds a
line that cannot be parsed.
"""

import argparse
import collections
import math
import os
import re
import sys


class Unreadable(Exception):
    pass


def read_flat(path):
    """{end: (setup_ps, hold_ps)}, None for INF."""
    if not os.path.isfile(path):
        raise Unreadable(f"missing file: {path}")
    ends = {}
    with open(path, encoding="utf-8") as stream:
        header = stream.readline()
        if not header.startswith("# end\tsetup slack\thold slack"):
            raise Unreadable(f"{path}:1: not a flat_timing end list (header '{header.strip()}')")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise Unreadable(f"{path}:{number}: expected 3 fields, found {len(fields)}: '{line.strip()}'")
            values = []
            for text in fields[1:]:
                if text == "INF":
                    values.append(None)
                    continue
                try:
                    value = float(text)
                except ValueError:
                    raise Unreadable(f"{path}:{number}: slack '{text}' is no number")
                if math.isnan(value) or abs(value) > 1e20:
                    raise Unreadable(f"{path}:{number}: slack '{text}' out of range")
                values.append(value)
            ends[fields[0]] = tuple(values)
    if not ends:
        raise Unreadable(f"{path}: no ends")
    return ends


SLACK = re.compile(r"^slack\t(max|min)\t([^\t]+)\t([01])\t(-?\d+(?:\.\d+)?)\t([^\t]+)\t([^\t]*)$")


def read_signoff(path):
    """{side: {end: (slack_ps, role, start)}}, the least slack of each end."""
    if not os.path.isfile(path):
        raise Unreadable(f"missing file: {path}")
    ends = {"max": {}, "min": {}}
    finished = False
    with open(path, encoding="utf-8") as stream:
        for number, line in enumerate(stream, start=1):
            line = line.rstrip("\n")
            if line == "end":
                finished = True
                continue
            if not line.startswith("slack\t"):
                continue
            found = SLACK.match(line)
            if not found:
                raise Unreadable(f"{path}:{number}: slack line not understood: '{line}'")
            side, role, _, slack, end, start = found.groups()
            value = float(slack) * 1000.0
            if end not in ends[side] or value < ends[side][end][0]:
                ends[side][end] = (value, role, start)
    if not finished:
        raise Unreadable(f"{path}: no 'end' line, the sign-off session did not finish writing it")
    if not ends["max"] or not ends["min"]:
        raise Unreadable(f"{path}: no setup or no hold slack lines")
    return ends


def kind(end):
    """The end's kind: 'port' or the cell pin, and the first instance level."""
    if "/" not in end:
        return "port", "-"
    instance, pin = end.rsplit("/", 1)
    if instance.startswith("g_lane[") and "/" in instance:
        return f"{pin}", "g_lane[*].u_lane (inside)"
    if re.match(r"^g_lane\[\d+\]\.u_lane$", instance):
        return "partition pin", "g_lane[*].u_lane"
    # The first level of the path: u_pipe, g_ret[*], or a flop or clock
    # gate of the top itself (clockgate$_12 -> clockgate).
    first = re.split(r"[./$]", instance, maxsplit=1)[0]
    first = re.sub(r"\[\d+\]", "[*]", first)
    return pin, first


def classify(flat_value, signoff_value, threshold):
    if flat_value is None:
        return "flat_untimed"
    difference = flat_value - signoff_value
    if difference > threshold:
        return "flat_better"
    if difference < -threshold:
        return "flat_worse"
    return "same"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--flat", required=True, help="FLAT_ENDS file of scripts/flat_timing.tcl")
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of the same corner and mode")
    parser.add_argument("--threshold", type=float, default=3.0, help="ps (default 3)")
    parser.add_argument("--table", help="write one line per compared end and side here")
    parser.add_argument("--examples", type=int, default=2, help="ends shown per class and kind (default 2)")
    args = parser.parse_args()

    flat = read_flat(args.flat)
    signoff = read_signoff(args.signoff)
    rows = []
    for side, index in (("max", 0), ("min", 1)):
        for end, (value, role, start) in signoff[side].items():
            if end not in flat:
                rows.append((side, "flat_absent", end, role, start, None, value))
                continue
            flat_value = flat[end][index]
            rows.append((side, classify(flat_value, value, args.threshold), end, role, start, flat_value, value))
    extra = collections.Counter()
    for end, values in flat.items():
        for side, index in (("max", 0), ("min", 1)):
            if values[index] is not None and end not in signoff[side]:
                extra[(side,) + kind(end)] += 1

    counts = collections.Counter()
    examples = collections.defaultdict(list)
    for side, label, end, role, start, flat_value, value in rows:
        key = (side, label) + kind(end)
        counts[key] += 1
        if label != "same":
            examples[key].append((abs((flat_value if flat_value is not None else value) - value), end, flat_value, value, start))

    print(f"flat_compare: {args.flat} against {args.signoff}; threshold {args.threshold} ps; slack in ps")
    for side in ("max", "min"):
        total = collections.Counter(label for row_side, label, *_ in rows if row_side == side)
        print(f"  {side}: " + ", ".join(f"{label} {total[label]}" for label in
                                         ("same", "flat_better", "flat_worse", "flat_untimed", "flat_absent")))
    print("  side class         count  pin            instance                      examples (end: flat / sign-off, sign-off start)")
    for key in sorted(counts, key=lambda item: (item[0], item[1], -counts[item])):
        side, label, pin, first = key
        if label == "same":
            continue
        shown = sorted(examples[key], reverse=True)[:args.examples]
        text = "; ".join(f"{end}: {'INF' if flat_value is None else f'{flat_value:.1f}'} / {value:.1f}, {start}"
                         for _, end, flat_value, value, start in shown)
        print(f"  {side:4s} {label:12s} {counts[key]:7d}  {pin:14s} {first:29s} {text}")
    for (side, pin, first), number in sorted(extra.items()):
        print(f"  {side:4s} flat_only    {number:7d}  {pin:14s} {first}")
    if args.table:
        with open(args.table, "w", encoding="utf-8") as stream:
            stream.write("# side\tclass\tend\trole\tsign-off start\tflat ps\tsign-off ps\n")
            for side, label, end, role, start, flat_value, value in rows:
                flat_text = "-" if flat_value is None and label == "flat_absent" else \
                    ("INF" if flat_value is None else f"{flat_value:.3f}")
                stream.write(f"{side}\t{label}\t{end}\t{role}\t{start}\t{flat_text}\t{value:.3f}\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as error:
        print(f"flat_compare: CANNOT COMPARE: {error}", file=sys.stderr)
        sys.exit(2)
