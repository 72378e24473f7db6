#!/usr/bin/env python3
"""Run one flow stage only when the content of its inputs has changed.

    python3 flow/common/stage.py --name NAME --stamp FILE --log FILE \\
        --in FILE... --out FILE... -- COMMAND ARGS...

The stamp holds a SHA-256 over the command line and the content of every
input file (not their dates). The stage is skipped when the stamp matches
and every output exists. Otherwise the command runs with its output copied
to the log; the stamp is written only when the command ends with 0 and
every output exists, and removed before the run, so a stage that failed or
was stopped runs again next time.

Exit status: the command's, or 1 when an input is missing or an output is
missing after a run that ended with 0.
"""

import argparse
import hashlib
import os
import subprocess
import sys


def digest(command, inputs):
    h = hashlib.sha256()
    h.update("\0".join(command).encode())
    for path in inputs:
        h.update(b"\0" + path.encode() + b"\0")
        with open(path, "rb") as f:
            for block in iter(lambda: f.read(1 << 20), b""):
                h.update(block)
    return h.hexdigest()


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--name", required=True)
    ap.add_argument("--stamp", required=True)
    ap.add_argument("--log", required=True)
    ap.add_argument("--in", dest="inputs", nargs="*", default=[])
    ap.add_argument("--out", dest="outputs", nargs="+", required=True)
    ap.add_argument("command", nargs=argparse.REMAINDER)
    args = ap.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        print("stage %s: no command" % args.name, file=sys.stderr)
        return 1
    missing = [p for p in args.inputs if not os.path.isfile(p)]
    if missing:
        print("stage %s: missing input %s" % (args.name, " ".join(missing)),
              file=sys.stderr)
        return 1
    want = digest(command, args.inputs)
    have = ""
    if os.path.isfile(args.stamp):
        have = open(args.stamp).read().strip()
    if have == want and all(os.path.isfile(p) for p in args.outputs):
        print("stage %s: up to date (%s)" % (args.name, want[:12]))
        return 0
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    for d in {os.path.dirname(p) for p in [args.stamp, args.log] + args.outputs}:
        if d:
            os.makedirs(d, exist_ok=True)
    print("stage %s: running, log %s" % (args.name, args.log))
    with open(args.log, "w") as log:
        proc = subprocess.Popen(command, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
        for line in proc.stdout:
            log.write(line)
            log.flush()
        rc = proc.wait()
    if rc != 0:
        print("stage %s: failed with exit status %d (see %s)" %
              (args.name, rc, args.log), file=sys.stderr)
        return rc
    lost = [p for p in args.outputs if not os.path.isfile(p)]
    if lost:
        print("stage %s: ended with 0 but did not write %s" %
              (args.name, " ".join(lost)), file=sys.stderr)
        return 1
    with open(args.stamp, "w") as f:
        f.write(want + "\n")
    print("stage %s: done" % args.name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
