#!/usr/bin/env python3
"""Keeps the nets named in a list from a SPEF file: the header, name map and
ports stay whole, and of the *D_NET sections only those of the listed nets.
Used by the top's ECO stage (flow/top/eco.tcl) to lay OpenRCX's parasitics
of the clock nets over the router's own.

    spef_keep_nets.py IN.spef NETS.txt OUT.spef

NETS.txt holds one net name a line, as the timer prints it (no escapes).
Exits 1 when a listed net has no *D_NET section in IN.spef, or when the
file has no *NAME_MAP or no *D_NET at all."""

import sys


def unescape(name):
    return name.replace("\\", "")


def main(argv):
    if len(argv) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    src, listing, dst = argv[1:]
    with open(listing) as f:
        wanted = {line.strip() for line in f if line.strip()}
    if not wanted:
        print("spef_keep_nets: the net list is empty", file=sys.stderr)
        return 1
    index = {}
    found = set()
    kept = 0
    seen_map = False
    seen_dnet = False
    with open(src) as f, open(dst, "w") as out:
        in_map = False
        keep = True
        for line in f:
            if line.startswith("*NAME_MAP"):
                in_map = True
                seen_map = True
                out.write(line)
                continue
            if in_map:
                parts = line.split()
                if len(parts) == 2 and parts[0].startswith("*") and parts[0][1:].isdigit():
                    index[parts[0]] = unescape(parts[1])
                    out.write(line)
                    continue
                if not line.strip():
                    out.write(line)
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                seen_dnet = True
                ref = line.split()[1]
                name = index.get(ref, unescape(ref))
                keep = name in wanted
                if keep:
                    found.add(name)
                    kept += 1
            if keep:
                out.write(line)
            if line.startswith("*END"):
                keep = False
    if not seen_map or not seen_dnet:
        print(f"spef_keep_nets: {src} has no *NAME_MAP or no *D_NET", file=sys.stderr)
        return 1
    missing = sorted(wanted - found)
    if missing:
        print(f"spef_keep_nets: {len(missing)} listed nets have no *D_NET in {src}, "
              f"first {missing[:5]}", file=sys.stderr)
        return 1
    print(f"spef_keep_nets: {kept} of {len(wanted)} nets kept in {dst}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
