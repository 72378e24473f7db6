#!/usr/bin/env python3
"""Equivalence of a netlist with the RTL of a design, by eqcheck.

    python3 tools/equiv/run_equiv.py --name NAME --design designs/D.json \\
        --netlist NETLIST.v --template tools/equiv/JOB.yaml --work DIR \\
        --lib LIB.lib ... [--hints STAGES_DIR] [--drop-output PORT ...] \\
        [--require-box MODULE ...] [--expect pass|fail] [--swap-first FROM:TO] \\
        [--via SYNTH_NETLIST.v] [--threads N] [--wall S]

Steps, all in DIR (its real path: eqcheck refuses a path through a symbolic
link, and inputs in its own working folder, so the inputs go to DIR/in):
1. gatesyn ref writes the reference from the design's RTL files, with every
   macro of the design's "macros" list that the RTL instantiates as a black
   box (compared at its pins), and the ports of --drop-output left out
   (the scan outputs, which the RTL ties to 0 and layout stitches to the
   chains). Its findings are read: a "stop", or a warning other than "the
   output P is left out" for each removed port, fails the run, as does a
   reference that is not one flat module, a black box that the design does
   not list, or no instance of a --require-box module (at the top: each
   mdaq_lane stays a box, the lane's RTL is not flattened in).
2. A copy of the netlist, with the same ports removed (declared as wires
   instead), goes to DIR/in/net.v. --swap-first FROM:TO replaces the master
   of the first instance of FROM by TO in the copy (a broken netlist, to
   see the check fail).
3. The job file is written from the template (placeholders @GOLDEN@,
   @CANDIDATE@, @COARSE@, @TOP@, @LIBS@, @CLOCKS@, @HINTS@, @OUT@, @THREADS@, @WALL@)
   and eqcheck runs it. With --via, two jobs run one after the other: the
   reference, written with every port, against the synthesized netlist
   SYNTH_NETLIST.v (no scan chains yet, so the scan outputs are compared),
   then a copy of it with the --drop-output ports removed (library cells,
   no hints) against the netlist's copy; the second runs only if the first
   proves.
4. Each verdict is read from eqcheck's exit status and DIR/out/STEP/
   report.json; one line for the whole run goes to DIR/verdict.txt.

With --expect pass (the default) the run passes only on exit 0 with the
verdict EQUIVALENT, every compare point compared, as many boxes compared
at their pins as the reference instantiates, no instance of the reference
dropped, and only the netlist's pinless cells (tap and fill
cells) dropped from it. With --expect fail it passes only on exit 1 with
the verdict NOT-EQUIVALENT (with --via: the first step proves and the
second finds the difference). Any other outcome (2: no answer, 3 to 5: a
refused input or a tool that could not run, a missing or unread report,
a time-out) fails in both cases.
"""

import argparse
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

SYNTH = os.environ.get("SYNTH", "gatesyn")
EQUIV = os.environ.get("EQUIV", "eqcheck")


def fail(msg):
    print("run_equiv: " + msg, file=sys.stderr)
    sys.exit(1)


def sha(path):
    h = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            h.update(block)
    return h.hexdigest()[:12]


def run_timed(cmd, cwd, out_path):
    """Runs cmd with stdout and stderr into out_path; returns (status,
    wall seconds, peak resident memory of the process in MB)."""
    t0 = time.monotonic()
    with open(out_path, "w") as out:
        try:
            proc = subprocess.Popen(cmd, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                                    start_new_session=True)
        except OSError as e:
            fail("%s could not run: %s" % (cmd[0], e))

        # A run that is stopped stops the tool and all that it started.
        def stop(signum, frame):
            os.killpg(proc.pid, signal.SIGTERM)
            fail("stopped by signal %d; %s and its processes ended" % (signum, cmd[0]))
        signal.signal(signal.SIGTERM, stop)
        signal.signal(signal.SIGINT, stop)
        _, status, usage = os.wait4(proc.pid, 0)
    wall = time.monotonic() - t0
    return os.waitstatus_to_exitcode(status), wall, usage.ru_maxrss / 1024.0


def remove_ports(text, ports):
    """Takes each named output port off the module's port list and declares
    it as a wire, so that nothing else in the netlist changes."""
    for port in ports:
        head = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
        if not head:
            fail("no module header in the netlist")
        names = [n.strip() for n in head.group(1).split(",")]
        if port not in names:
            fail("the netlist has no port %s" % port)
        names.remove(port)
        new_head = head.group(0)[: head.start(1) - head.start(0)] + \
            ",\n    ".join(names) + ");"
        text = text[: head.start(0)] + new_head + text[head.end(0):]
        text, n = re.subn(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"\1wire\2" + port + ";", text, count=1, flags=re.M)
        if n != 1:
            fail("no output declaration of %s in the netlist" % port)
    return text


def swap_first(text, spec):
    """Replaces the master of the first instance of FROM by TO; returns the
    new text and the instance's name."""
    old, new = spec.split(":")
    m = re.search(r"^(\s*)" + re.escape(old) + r"(\s+)(\S+)(\s*\()", text, re.M)
    if not m:
        fail("no instance of %s in the netlist" % old)
    text = text[: m.start()] + m.group(1) + new + m.group(2) + m.group(3) + \
        m.group(4) + text[m.end():]
    return text, m.group(3)


def pinless_instances(text):
    """Counts instances written with no connection, such as tap and fill
    cells: these are what eqcheck may drop from the netlist."""
    return len(re.findall(r"^\s*[A-Za-z_][\w$]*\s+\\?\S+\s*\(\s*\)\s*;", text, re.M))


def main():
    ap = argparse.ArgumentParser(description=__doc__,
                                 formatter_class=argparse.RawDescriptionHelpFormatter)
    ap.add_argument("--name", required=True)
    ap.add_argument("--design", required=True)
    ap.add_argument("--netlist", required=True)
    ap.add_argument("--template", required=True)
    ap.add_argument("--work", required=True)
    ap.add_argument("--lib", action="append", required=True)
    ap.add_argument("--hints")
    ap.add_argument("--drop-output", dest="remove_port", action="append", default=[])
    ap.add_argument("--require-box", action="append", default=[])
    ap.add_argument("--expect", choices=["pass", "fail"], default="pass")
    ap.add_argument("--swap-first")
    ap.add_argument("--via")
    ap.add_argument("--threads", type=int, default=4)
    ap.add_argument("--wall", type=int, default=3600)
    args = ap.parse_args()

    root = os.getcwd()
    if len(args.lib) < 2:
        fail("give the cell libraries and the macro's, not %d file" % len(args.lib))
    design = json.load(open(args.design))
    top = design["top"]
    files = [os.path.join(root, f) for f in design["files"]]
    for path in files + [args.netlist, args.template] + args.lib + ([args.via] if args.via else []):
        if not os.path.isfile(path):
            fail("missing input %s" % path)
    if args.hints and not os.path.isdir(args.hints):
        fail("missing hints folder %s" % args.hints)

    work = os.path.realpath(args.work)
    for sub in ("in", "out"):
        shutil.rmtree(os.path.join(work, sub), ignore_errors=True)
        os.makedirs(os.path.join(work, sub))
    verdict_file = os.path.join(work, "verdict.txt")
    if os.path.exists(verdict_file):
        os.remove(verdict_file)
    libs = [os.path.realpath(p) for p in args.lib]

    # 1. The reference.
    macros = design.get("macros") or []
    cmd = [SYNTH, "ref", "--top", top, "--threads", str(args.threads)]
    for lib in libs:
        cmd += ["--lib", lib]
    for m in macros:
        cmd += ["--blackbox", m]
    # With --via the reference keeps every port: the synthesized netlist has
    # no scan chains yet, so its scan outputs are compared too.
    ref_drop = [] if args.via else args.remove_port
    for p in ref_drop:
        cmd += ["--remove-port", p]
    cmd += ["-o", "in/ref.v", "--findings", "out/ref.findings"] + files
    rc, ref_wall, _ = run_timed(cmd, work, os.path.join(work, "out", "ref.log"))
    if rc != 0 or not os.path.isfile(os.path.join(work, "in", "ref.v")):
        fail("the reference was not written (exit %d, %s/out/ref.log)" % (rc, work))
    kinds = {}
    expected = {"the output %s is left out" % p for p in ref_drop}
    seen_removed = set()
    for line in open(os.path.join(work, "out", "ref.findings")):
        kind, _, what = line.strip().partition(" ")
        kinds[kind] = kinds.get(kind, 0) + 1
        if kind == "stop":
            fail("the reference stopped: %s" % what)
        if kind == "warning":
            if what not in expected:
                fail("reference warning: %s (%s/out/ref.findings)" % (what, work))
            seen_removed.add(what)
    if seen_removed != expected:
        fail("ports not removed from the reference: %s" % sorted(expected - seen_removed))
    print("run_equiv: reference findings by kind: %s (out/ref.findings; under golden_x free an x"
          " of the reference must be matched whatever it holds)"
          % ", ".join("%s %d" % kv for kv in sorted(kinds.items())))
    ref_text = open(os.path.join(work, "in", "ref.v")).read()
    if len(re.findall(r"^module\s", ref_text, re.M)) != 1:
        fail("the reference is not one flat module")
    box_text = open(os.path.join(work, "in", "ref.v.boxes")).read()
    for b in re.findall(r"^module\s+\\?([\w$]+)", box_text, re.M):
        if b not in macros:
            fail("the reference has a black box %s that the design does not list" % b)
    box_count = {}
    for m in macros:
        box_count[m] = len(re.findall(r"^\s*" + re.escape(m) + r"\s+\S+\s*\(", ref_text, re.M))
    for m in args.require_box:
        if box_count.get(m, 0) == 0:
            fail("the reference has no instance of %s as a black box" % m)
    boxes_seen = ", ".join("%d %s" % (n, m) for m, n in box_count.items() if n)

    # 2. The netlist's copy.
    text = open(args.netlist).read()
    text = remove_ports(text, args.remove_port)
    swapped = ""
    if args.swap_first:
        text, inst = swap_first(text, args.swap_first)
        swapped = "%s (%s)" % (inst, args.swap_first.replace(":", " -> "))
        print("run_equiv: broken copy: instance %s" % swapped)
    with open(os.path.join(work, "in", "net.v"), "w") as f:
        f.write(text)

    via_text = None
    if args.via:
        shutil.copyfile(args.via, os.path.join(work, "in", "via_all_ports.v"))
        via_text = remove_ports(open(args.via).read(), args.remove_port)
        with open(os.path.join(work, "in", "via.v"), "w") as f:
            f.write(via_text)

    # 3. The jobs and their verdicts.
    hints = "[]"
    if args.hints:
        shutil.copytree(args.hints, os.path.join(work, "in", "stages"))
        hints = "['in/stages']"
    clocks = [c["port"] for c in design["clocks"]]
    template = open(args.template).read()

    def job(tag, golden, coarse, job_hints, candidate="in/net.v"):
        subst = {
            "@GOLDEN@": golden,
            "@CANDIDATE@": "['%s', 'in/ref.v.boxes']" % candidate,
            "@COARSE@": coarse,
            "@TOP@": "'%s'" % top,
            "@LIBS@": "[" + ", ".join("'%s'" % p for p in libs) + "]",
            "@CLOCKS@": "[" + ", ".join("'%s'" % c for c in clocks) + "]",
            "@HINTS@": job_hints,
            "@OUT@": "out/" + tag,
            "@THREADS@": str(args.threads),
            "@WALL@": str(args.wall),
        }
        text = template
        for key, value in subst.items():
            if key not in text:
                fail("the template %s has no %s" % (args.template, key))
            text = text.replace(key, value)
        left = re.findall(r"@[A-Z]+@", text)
        if left:
            fail("placeholders left in the job: %s" % left)
        name = "job_%s.yaml" % tag
        os.makedirs(os.path.join(work, "out", tag))
        with open(os.path.join(work, name), "w") as f:
            f.write(text)
        return name

    ref_in = "['in/ref.v', 'in/ref.v.boxes']"
    if via_text is None:
        steps = [("rtl_net", "reference vs netlist", job("rtl_net", ref_in, "true", hints),
                  args.expect, 0, pinless_instances(text))]
    else:
        steps = [("rtl_via", "reference vs %s" % args.via,
                  job("rtl_via", ref_in, "true", hints, "in/via_all_ports.v"), "pass", 0,
                  pinless_instances(via_text)),
                 ("via_net", "%s vs netlist" % args.via,
                  job("via_net", "['in/via.v', 'in/ref.v.boxes']", "false", "[]"), args.expect,
                  pinless_instances(via_text), pinless_instances(text))]

    parts = []
    ok_all = True
    for tag, what, name, expect, pinless_golden, pinless_net in steps:
        ok, summary, why = check(work, tag, name, expect, sum(box_count.values()),
                                 pinless_golden, pinless_net, boxes_seen)
        parts.append("%s: %s" % (what, summary))
        with open(os.path.join(work, "out", tag, "claim.txt"), "w") as f:
            f.write(why + "\n")
        print("run_equiv: %s: checker's words: %s" % (what, why))
        if not ok:
            ok_all = False
            for l in open(os.path.join(work, "out", tag, "eqcheck.stdout")).read().splitlines()[-12:]:
                print("  " + l[:400])
            break
    line = ("%s: %s (expected %s) %s vs %s [%s, sha256 %s]%s; reference %.1f s; %s"
            % (args.name, "PASS" if ok_all else "FAIL",
               "a proof" if args.expect == "pass" else "a difference",
               args.netlist, args.design, top, sha(args.netlist),
               (" broken at " + swapped) if swapped else "", ref_wall, "; ".join(parts)))
    with open(verdict_file, "w") as f:
        f.write(line + "\n")
    print(line)
    return 0 if ok_all else 1


def check(work, tag, job_name, expect, boxes_expected, pinless_golden, pinless_net, boxes_seen):
    """Runs one job; returns (ok, one-line summary, the checker's claim or
    reason)."""
    out = os.path.join(work, "out", tag)
    rc, wall, rss = run_timed([EQUIV, "--config", job_name], work,
                              os.path.join(out, "eqcheck.stdout"))
    verdict_word = "NO-REPORT"
    why = ""
    points = "no compare points read"
    ok = False
    try:
        rep = json.load(open(os.path.join(out, "report.json")))
        verdict_word = rep["verdict"]
        why = rep.get("claim") or rep.get("why") or ""
        cmp_ = rep["comparison"]
        cnt = rep["counted"]
        rss = max(rss, float(rep["resources"]["peak_rss_mb"]))
        golden = rep["designs"][0]["compare_points"]
        points = ("%d of %d compare points compared (%d outputs, %d pins of boxes, "
                  "%d register inputs of the golden); boxes: %s; registers %d golden, "
                  "%d netlist; instances dropped %d golden, %d netlist"
                  % (cmp_["compare_points_compared"], cmp_["compare_points_comparable"],
                     cnt["outputs_compared"], cnt["box_pins_compared"], golden["sequential_inputs"],
                     boxes_seen or "none", cnt["stores"][0], cnt["stores"][1],
                     cnt["instances_dropped"][0], cnt["instances_dropped"][1]))
        if rep.get("exit_code") != rc:
            fail("the report's exit code %s is not the checker's %d" % (rep.get("exit_code"), rc))
        m = re.search(r"boxes, compared at their pins alone: (\d+)", why)
        boxes_claimed = int(m.group(1)) if m else 0
        if expect == "pass":
            ok = (rc == 0 and verdict_word == "EQUIVALENT"
                  and boxes_claimed == boxes_expected
                  and cmp_["compare_points_comparable"] > 0
                  and cmp_["compare_points_compared"] == cmp_["compare_points_comparable"]
                  and cnt["instances_dropped"][0] <= pinless_golden
                  and cnt["instances_dropped"][1] <= pinless_net)
        else:
            ok = rc == 1 and verdict_word == "NOT-EQUIVALENT"
    except (OSError, ValueError, KeyError, IndexError, TypeError) as e:
        why = "report unread: %s" % e
        ok = False
    summary = ("%s (exit %d), %.1f s, peak %.2f GB, %s"
               % (verdict_word, rc, wall, rss / 1024.0, points))
    return ok, summary, why


if __name__ == "__main__":
    sys.exit(main())
