#!/usr/bin/env python3
"""Judges a trial of the ECO stage from the summary that flow/lane/eco.tcl
writes (make lane-eco-trial):

    python3 flow/lane/eco_judge.py build/lane/eco_trial/eco.summary

The trial passes when the input had violations before the ECO (setup slack
under 0, hold slack under the margin, or a broken slew, capacitance or
fanout limit), the stage changed cells, and the design timed on parasitics
extracted afresh has none. Exit 0 on a pass, 1 on a fail, 2 when the
summary cannot be read.
"""

import re
import sys

KEYS = ("setup_wns_ss_ps", "hold_wns_ff_ps", "setup_ends_under_0",
        "hold_ends_under_margin", "slew_violations", "cap_violations",
        "fanout_violations")


def figures(line):
    found = dict(re.findall(r"(\w+) (-?[0-9.]+)", line))
    missing = [k for k in KEYS if k not in found]
    if missing:
        raise ValueError("missing " + ", ".join(missing))
    return {k: float(found[k]) for k in KEYS}


def violations(fig, margin):
    out = []
    if fig["setup_wns_ss_ps"] < 0:
        out.append("setup %.1f ps" % fig["setup_wns_ss_ps"])
    if fig["hold_wns_ff_ps"] < margin:
        out.append("hold %.1f ps (margin %.1f)" % (fig["hold_wns_ff_ps"], margin))
    for key in ("slew_violations", "cap_violations", "fanout_violations"):
        if fig[key] > 0:
            out.append("%s %d" % (key, fig[key]))
    return out


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    try:
        lines = dict(line.split(" ", 1) for line in open(sys.argv[1]).read().splitlines() if " " in line)
        margin = float(lines["hold_margin_ps"])
        before = figures(lines["before"])
        after = figures(lines["after_extracted"])
        changed = sum(int(lines.get(k, "0")) for k in ("cells_added", "cells_removed", "cells_resized"))
    except (OSError, KeyError, ValueError) as err:
        print("eco_judge: CANNOT JUDGE: %s" % err)
        return 2
    bad_before = violations(before, margin)
    bad_after = violations(after, margin)
    print("eco_judge: before: %s" % ("; ".join(bad_before) or "no violation"))
    print("eco_judge: after: %s" % ("; ".join(bad_after) or "no violation"))
    print("eco_judge: %d cells added, removed or resized" % changed)
    if not bad_before:
        print("eco_judge: FAIL: the input had no violation, so the trial shows nothing")
        return 1
    if changed == 0:
        print("eco_judge: FAIL: the stage changed no cell")
        return 1
    if bad_after:
        print("eco_judge: FAIL: violations are left after the ECO")
        return 1
    print("eco_judge: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
