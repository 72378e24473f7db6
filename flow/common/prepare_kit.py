#!/usr/bin/env python3
"""Prepare the run-time copies of the ASAP7 kit files that the flows read.

Both flows (mdaq_lane and mdaq_top) call this script before synthesis. It
writes outside the repository, under build/kit/ by default:

* lib/: the kit's ASAP7 7.5-track Liberty files of the LVT and SLVT
  flavours at the SS, TT and FF corners, gunzipped where the kit ships
  them compressed (the SEQ files are shipped plain and are copied).
* lib/fakeregfile_128x64.lib: a copy of the kit's macro Liberty with every
  internal_power group and the cell_leakage_power attribute removed. The
  kit's figure of 1.345 pJ per clock edge would give 7.3 mW per macro at
  full access; the requirements fix 1.8 mW per macro, which sign-off adds
  per instance (power.macro_mw in signoff/mdaq_lane.limits.toml). The copy
  says so in its header. Timing arcs and pins are unchanged.
* kit.tcl: Tcl variables that list the files by corner, for the synthesis
  and layout scripts (KIT_LIB_SS, KIT_LIB_TT, KIT_LIB_FF, KIT_MACRO_LIB,
  KIT_TECH_LEF, KIT_CELL_LEF, KIT_MACRO_LEF, KIT_DIR).
* kit.stamp: a SHA-256 of this script and of every kit file read. A second
  call with the same content rewrites nothing.

The script fails (exit 1) when a kit file is missing or when the macro copy
still holds power data after filtering.

Usage: python3 flow/common/prepare_kit.py [--out build/kit] [--platform DIR]
       python3 flow/common/prepare_kit.py --self-test
"""

import argparse
import gzip
import hashlib
import os
import re
import sys

FLAVOURS = ("LVT", "SLVT")
CORNERS = ("SS", "TT", "FF")
# Cell groups of the 7.5-track library and the date code of each file name.
GROUPS = (
    ("AO", "211120", True),
    ("INVBUF", "220122", True),
    ("OA", "211120", True),
    ("SEQ", "220123", False),
    ("SIMPLE", "211120", True),
)
MACRO = "fakeregfile_128x64"
TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEF = {"LVT": "asap7sc7p5t_28_L_1x_220121a.lef",
            "SLVT": "asap7sc7p5t_28_SL_1x_220121a.lef"}

HEADER = """/*
 * Run-time copy of the ASAP7 kit's {name}.lib, written by
 * flow/common/prepare_kit.py of the Madagascar-DAQ repository.
 * Changed from the kit's file: every internal_power group and the
 * cell_leakage_power attribute are removed, so that this view gives the
 * macro no internal or leakage power. The requirements fix the macro's
 * power at 1.8 mW per instance at full access (an estimate); sign-off adds
 * that figure per instance (power.macro_mw). Timing arcs, pins and areas
 * are the kit's. Do not commit this file.
 */
"""


def sha256_file(path):
    h = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            h.update(block)
    return h.hexdigest()


def strip_groups(text, group_name):
    """Remove every Liberty group 'group_name ( ... ) { ... }' from text."""
    pattern = re.compile(r"\b" + re.escape(group_name) + r"\s*\([^)]*\)\s*\{")
    out = []
    pos = 0
    removed = 0
    while True:
        m = pattern.search(text, pos)
        if m is None:
            out.append(text[pos:])
            break
        # Keep the text before the group, without the group's own indent.
        start = text.rfind("\n", 0, m.start()) + 1
        if text[start:m.start()].strip():
            start = m.start()
        out.append(text[pos:start])
        depth = 1
        i = m.end()
        while depth > 0:
            if i >= len(text):
                raise ValueError("unbalanced braces in group " + group_name)
            if text[i] == "{":
                depth += 1
            elif text[i] == "}":
                depth -= 1
            i += 1
        # Drop the rest of the closing line.
        end = text.find("\n", i)
        pos = len(text) if end < 0 else end + 1
        removed += 1
    return "".join(out), removed


def macro_copy(src_text, name):
    text, n_int = strip_groups(src_text, "internal_power")
    text, n_leak = strip_groups(text, "leakage_power")
    text, n_attr = re.subn(r"^[ \t]*cell_leakage_power\s*:[^;]*;[ \t]*\n", "",
                           text, flags=re.M)
    if n_int == 0:
        raise ValueError("no internal_power group found in " + name)
    for word in (r"\binternal_power\s*\(", r"\bleakage_power\s*\(",
                 r"^\s*cell_leakage_power\s*:", r"\brise_power\s*\(",
                 r"\bfall_power\s*\("):
        if re.search(word, text, flags=re.M):
            raise ValueError("power data left in the copy: " + word)
    return HEADER.format(name=name) + text, (n_int, n_leak, n_attr)


def self_test():
    """Check the power filter on a small input, and that it fails on a bad one."""
    good = ("library(x) {\n  leakage_power_unit : \"1uW\";\n"
            "  cell(m) {\n    pin(a) {\n      direction : input;\n"
            "      internal_power() {\n        when : \"(b)\";\n"
            "        rise_power(t) { values (\"1, 1\"); }\n"
            "        fall_power(t) { values (\"1, 1\"); }\n      }\n"
            "      timing() { related_pin : \"c\"; }\n    }\n"
            "    cell_leakage_power : 12.5;\n  }\n}\n")
    copy, counts = macro_copy(good, "m")
    assert counts == (1, 0, 1), counts
    assert "timing() { related_pin" in copy
    assert "direction : input;" in copy
    assert "rise_power" not in copy and "12.5" not in copy
    # A file without power groups is not the kit's macro view: it must fail.
    try:
        macro_copy("library(x) { cell(m) { pin(a) { } } }\n", "m")
    except ValueError:
        pass
    else:
        raise AssertionError("a view without internal_power was accepted")
    # Unbalanced braces must fail, not be cut silently.
    try:
        macro_copy("library(x) { internal_power() { rise_power(t) {\n", "m")
    except ValueError:
        pass
    else:
        raise AssertionError("unbalanced braces were accepted")
    print("prepare_kit: self-test passed (3 cases)")
    return 0


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--self-test", action="store_true")
    ap.add_argument("--out", default="build/kit")
    ap.add_argument("--platform",
                    default=os.path.join(os.environ.get(
                        "FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = ap.parse_args()
    if args.self_test:
        return self_test()

    libdir = os.path.join(args.platform, "lib", "NLDM")
    lefdir = os.path.join(args.platform, "lef")
    sources = []  # (source path, output name, gzipped)
    for flav in FLAVOURS:
        for corner in CORNERS:
            for group, date, gz in GROUPS:
                base = "asap7sc7p5t_%s_%s_%s_nldm_%s.lib" % (
                    group, flav, corner, date)
                src = os.path.join(libdir, base + (".gz" if gz else ""))
                sources.append((src, base, gz))
    macro_src = os.path.join(libdir, MACRO + ".lib")
    lefs = [os.path.join(lefdir, TECH_LEF)]
    lefs += [os.path.join(lefdir, CELL_LEF[f]) for f in FLAVOURS]
    lefs.append(os.path.join(lefdir, MACRO + ".lef"))

    missing = [p for p in [s[0] for s in sources] + [macro_src] + lefs
               if not os.path.isfile(p)]
    if missing:
        for p in missing:
            print("prepare_kit: missing kit file " + p, file=sys.stderr)
        return 1

    h = hashlib.sha256()
    h.update(open(__file__, "rb").read())
    for p in [s[0] for s in sources] + [macro_src] + lefs:
        h.update(p.encode())
        h.update(sha256_file(p).encode())
    digest = h.hexdigest()
    # Paths are written as given (relative to the caller's folder, the
    # repository root), so that a copy of the repository writes its own.
    out = os.path.normpath(args.out)
    stamp = os.path.join(out, "kit.stamp")
    if os.path.isfile(stamp) and open(stamp).read().strip() == digest:
        print("prepare_kit: %s is up to date (%s)" % (out, digest[:12]))
        return 0

    os.makedirs(os.path.join(out, "lib"), exist_ok=True)
    by_corner = {c: [] for c in CORNERS}
    for src, base, gz in sources:
        dst = os.path.join(out, "lib", base)
        opener = gzip.open if gz else open
        with opener(src, "rb") as fi, open(dst + ".tmp", "wb") as fo:
            fo.write(fi.read())
        os.replace(dst + ".tmp", dst)
        corner = base.split("_")[3]
        by_corner[corner].append(dst)

    text = open(macro_src).read()
    copy, counts = macro_copy(text, MACRO)
    macro_dst = os.path.join(out, "lib", MACRO + ".lib")
    with open(macro_dst + ".tmp", "w") as f:
        f.write(copy)
    os.replace(macro_dst + ".tmp", macro_dst)

    with open(os.path.join(out, "kit.tcl.tmp"), "w") as f:
        f.write("# Written by flow/common/prepare_kit.py; do not edit.\n")
        f.write("set KIT_DIR {%s}\n" % out)
        for c in CORNERS:
            f.write("set KIT_LIB_%s [list \\\n" % c)
            for p in by_corner[c]:
                f.write("  {%s} \\\n" % p)
            f.write("]\n")
        f.write("set KIT_MACRO_LIB {%s}\n" % macro_dst)
        f.write("set KIT_TECH_LEF {%s}\n" % lefs[0])
        f.write("set KIT_CELL_LEF [list {%s} {%s}]\n" % (lefs[1], lefs[2]))
        f.write("set KIT_MACRO_LEF {%s}\n" % lefs[3])
        f.write("set KIT_PLATFORM {%s}\n" % os.path.abspath(args.platform))
    os.replace(os.path.join(out, "kit.tcl.tmp"), os.path.join(out, "kit.tcl"))
    with open(stamp, "w") as f:
        f.write(digest + "\n")
    print("prepare_kit: wrote %d cell Liberty files and %s to %s "
          "(removed %d internal_power groups, %d leakage_power groups, "
          "%d cell_leakage_power lines)" % (
              len(sources), os.path.basename(macro_dst), out, *counts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
