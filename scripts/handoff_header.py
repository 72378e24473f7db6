#!/usr/bin/env python3
"""First lines of a hand-off excerpt: the make target, the script that made
it, the commit of the checkout, the inputs and the date.

    python3 scripts/handoff_header.py --target handoff-ir --commit abc1234 \
        --inputs "signed-off build of ..." --script scripts/ir_map.py

Called by the recipes of mk/handoff.mk; prints comment lines starting with
'# '. Exit 2 when an argument is missing or empty.
"""

import argparse
import datetime
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--target", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--inputs", required=True)
    parser.add_argument("--script", required=True)
    args = parser.parse_args()
    for name in ("target", "commit", "inputs", "script"):
        if not getattr(args, name).strip():
            print(f"handoff_header: --{name} is empty", file=sys.stderr)
            return 2
    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    print(f"# Generated file: make {args.target} (mk/handoff.mk), {now}, checkout at commit {args.commit}.")
    print(f"# Made by {args.script}.")
    print(f"# Inputs: {args.inputs}.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
