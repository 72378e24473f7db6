#!/usr/bin/env python3
"""Cuts a time window out of a VCD, with its times moved to start at 0.

    python3 scripts/vcd_window.py IN.vcd -o OUT.vcd [--from T] [--to T]
                                  [--log RUN.log]

T is a time with its unit (such as 325.3ns) or the name of a FIGURE line of
the bench run's log (--log), whose value is in ns: 'FIGURE steady_from_ns
325.3' gives --from steady_from_ns. Without --from the window starts at the
first time of the dump; without --to it ends at its last time.

The output holds the header of IN with a $comment that names the window, the
value of every signal at the window's start under $dumpvars at time 0, the
changes inside the window with their times less the start, and a last time
mark at the window's end. A reader that takes a dump's length from its first
and last time (OpenSTA's read_vcd) thus sees the window's length. The VCD is
read as a stream, line by line.

Exit 0 when the window is written; 2 when the input is missing or empty, a
line cannot be read, a FIGURE is not in the log, the window is empty or not
inside the dump, or the window holds no value change.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from measure_common import CannotMeasure, open_text, read_text, run  # noqa: E402

_UNITS = {"s": 1e15, "ms": 1e12, "us": 1e9, "ns": 1e6, "ps": 1e3, "fs": 1.0}


def femtoseconds(text, log):
    """A time with its unit, or a FIGURE of the log (in ns), in fs."""
    match = re.fullmatch(r"\s*(\d+(?:\.\d*)?)\s*(s|ms|us|ns|ps|fs)\s*", text)
    if match:
        return float(match.group(1)) * _UNITS[match.group(2)]
    if not re.fullmatch(r"\w+", text):
        raise CannotMeasure(f"cannot read the time '{text}' (a number and a unit, or a FIGURE name)")
    if not log:
        raise CannotMeasure(f"'{text}' is not a time, and no --log names the FIGURE lines")
    found = re.findall(rf"^FIGURE {re.escape(text)} ([-+]?\d+(?:\.\d*)?)\s*$", read_text(log), re.M)
    if not found:
        raise CannotMeasure(f"{log}: no line 'FIGURE {text} VALUE'")
    if len(found) > 1:
        raise CannotMeasure(f"{log}: {len(found)} lines 'FIGURE {text}'")
    return float(found[0]) * _UNITS["ns"]


def read_header(stream, path):
    """(header lines, {code: width}, femtoseconds per VCD time unit)."""
    lines, codes, timescale = [], {}, None
    for line in stream:
        lines.append(line)
        if "$enddefinitions" not in line:
            continue
        text = "".join(lines)
        for keyword, body in re.findall(r"(\$\w+)(.*?)\$end", text, re.S):
            words = body.split()
            if keyword == "$var":
                if len(words) < 4 or not words[1].isdigit():
                    raise CannotMeasure(f"{path}: cannot read '$var {' '.join(words)} $end'")
                codes[words[2]] = int(words[1])
            elif keyword == "$timescale":
                match = re.fullmatch(r"(1|10|100)(s|ms|us|ns|ps|fs)", "".join(words))
                if not match:
                    raise CannotMeasure(f"{path}: cannot read the timescale '{''.join(words)}'")
                timescale = int(match.group(1)) * _UNITS[match.group(2)]
        if timescale is None:
            raise CannotMeasure(f"{path}: no $timescale in the header")
        if not codes:
            raise CannotMeasure(f"{path}: the header declares no signal")
        return lines, codes, timescale
    if not lines:
        raise CannotMeasure(f"{path}: the file is empty")
    raise CannotMeasure(f"{path}: the header has no $enddefinitions")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("vcd", help="VCD of one bench run (.vcd or .vcd.gz)")
    parser.add_argument("-o", "--out", required=True, help="VCD written here")
    parser.add_argument("--from", dest="start", help="start: a time with its unit, or a FIGURE name of --log")
    parser.add_argument("--to", dest="end", help="end: a time with its unit, or a FIGURE name of --log")
    parser.add_argument("--log", help="the bench run's log, for FIGURE names")
    args = parser.parse_args()
    if os.path.abspath(args.out) == os.path.abspath(args.vcd):
        raise CannotMeasure("the output would overwrite the input")

    tmp = args.out + ".part"
    try:
        return cut(args, tmp)
    except BaseException:
        if os.path.exists(tmp):
            os.remove(tmp)
        raise


def cut(args, tmp):
    with open_text(args.vcd) as stream:
        header, codes, timescale = read_header(stream, args.vcd)
        start = None if args.start is None else round(femtoseconds(args.start, args.log) / timescale)
        end = None if args.end is None else round(femtoseconds(args.end, args.log) / timescale)
        if start is not None and end is not None and end <= start:
            raise CannotMeasure(f"the window is empty: --to {args.end} is not after --from {args.start}")
        value = {code: ("x" if width == 1 else "bx") for code, width in codes.items()}
        first = None
        time = None
        opened = False
        changes = 0
        written = None
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(tmp, "w") as out:
            write = out.write
            write(f"$comment written by scripts/vcd_window.py from {args.vcd}: the window from "
                  f"{args.start or 'the first time'} to {args.end or 'the last time'} of the dump, "
                  f"times less its start $end\n")
            out.writelines(header)

            def open_window():
                write(f"#0\n$dumpvars\n")
                for code, text in value.items():
                    write(f"{text}{code}\n" if len(text) == 1 else f"{text} {code}\n")
                write("$end\n")

            number = len(header)
            stop = False
            for line in stream:
                number += 1
                head = line[:1]
                if head == "#":
                    try:
                        now = int(line[1:])
                    except ValueError:
                        raise CannotMeasure(f"{args.vcd}, line {number}: cannot read the time '{line.strip()}'")
                    if time is not None and now < time:
                        raise CannotMeasure(f"{args.vcd}, line {number}: time {now} goes back from {time}")
                    time = now
                    if first is None:
                        first = now
                        if start is None:
                            start = now
                        elif start < now:
                            raise CannotMeasure(f"the window starts at {start * timescale / 1e6:g} ns, "
                                                f"before the dump does ({now * timescale / 1e6:g} ns)")
                    if end is not None and now > end:
                        stop = True
                        break
                    if now > start:
                        if not opened:
                            open_window()
                            opened = True
                        written = now - start
                        write(f"#{written}\n")
                    continue
                if head in "01xXzZ":
                    code = line[1:].strip()
                    if code not in codes:
                        raise CannotMeasure(f"{args.vcd}, line {number}: no signal has the code '{code}'")
                    text = head.lower()
                elif head in "bBrR":
                    parts = line.split()
                    if len(parts) != 2 or parts[1] not in codes:
                        raise CannotMeasure(f"{args.vcd}, line {number}: cannot read '{line.strip()}'")
                    code = parts[1]
                    text = parts[0]
                elif head == "$":
                    if not re.match(r"\$(dumpvars|dumpall|dumpon|dumpoff|end|comment)\b", line):
                        raise CannotMeasure(f"{args.vcd}, line {number}: cannot read '{line.strip()}'")
                    if line.startswith("$comment") and "$end" not in line:
                        for extra in stream:
                            number += 1
                            if "$end" in extra:
                                break
                    continue
                elif not line.strip():
                    continue
                else:
                    raise CannotMeasure(f"{args.vcd}, line {number}: cannot read '{line.strip()}'")
                if time is None:
                    raise CannotMeasure(f"{args.vcd}, line {number}: a value change before the first time mark")
                value[code] = text
                if opened:
                    write(line if head not in "bBrR" else f"{text} {code}\n")
                    changes += 1
            if first is None:
                raise CannotMeasure(f"{args.vcd}: the dump has no time mark after its header")
            if end is None:
                end = time
            elif not stop and time < end:
                raise CannotMeasure(f"the window ends at {end * timescale / 1e6:g} ns, after the dump "
                                    f"does ({time * timescale / 1e6:g} ns)")
            if end <= start:
                raise CannotMeasure(f"the window is empty: from {start * timescale / 1e6:g} ns "
                                    f"to {end * timescale / 1e6:g} ns")
            if not opened:
                open_window()
            if written != end - start:
                write(f"#{end - start}\n")
        if changes == 0:
            raise CannotMeasure(f"{args.vcd}: no value change between {start * timescale / 1e6:g} ns "
                                f"and {end * timescale / 1e6:g} ns")
    os.replace(tmp, args.out)
    print(f"vcd_window: {args.out}: {args.vcd} from {start * timescale / 1e6:g} ns to {end * timescale / 1e6:g} ns "
          f"({(end - start) * timescale / 1e6:g} ns), {len(codes)} signal codes, {changes} value changes in the window")
    return 0


if __name__ == "__main__":
    run(main)
