#!/usr/bin/env python3
"""Write a copy of rtl/mdaq_stq.sv in which the load enable c_en of the
named sa_d_ registers is stuck at 1 (sign-off's mutants 93 and 96 for
sa_d_eew alone), under another module name. The copy goes to a build
folder; rtl/ is only read. Every edit must match exactly once, or the
script stops with an error.

usage: make_stq_mutant.py SRC OUT MODULE FIELD[:nobypass] [...]
  FIELD: first, rows, off, eew, cnt or null
  FIELD:nobypass drops instead the register's load from the intake, so that
  a push into an empty FIFO leaves the old value (a mutant that changes
  sa_d_FIELD while sa_d_valid is 1; for the must-fail checks)
"""
import sys


def replace_once(text, old, new, what):
    n = text.count(old)
    if n != 1:
        sys.exit(f"make_stq_mutant: {what}: expected 1 match, found {n}")
    return text.replace(old, new)


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    src, out, module, fields = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(src) as f:
        text = f.read()
    text = replace_once(text, "module mdaq_stq (", f"module {module} (", "module header")
    blocks = []
    for item in fields:
        field, _, mode = item.partition(":")
        if mode == "nobypass":
            text = replace_once(text, f"        sa_d_{field} <= a_{field};\n", "",
                                f"bypass load of sa_d_{field}")
            continue
        if mode:
            sys.exit(f"make_stq_mutant: unknown mode {mode}")
        # Take the register out of the c_en block...
        text = replace_once(text, f"        sa_d_{field} <= a_{field};\n", "",
                            f"bypass load of sa_d_{field}")
        text = replace_once(text, f"        sa_d_{field} <= f_{field}[ap_n[3:0]];\n", "",
                            f"FIFO load of sa_d_{field}")
        # ...and load it at every edge of gclk, with the same data.
        blocks.append(
            "  always_ff @(posedge gclk) begin\n"
            "    if (c_bypass) begin\n"
            f"      sa_d_{field} <= a_{field};\n"
            "    end else begin\n"
            f"      sa_d_{field} <= f_{field}[ap_n[3:0]];\n"
            "    end\n"
            "  end\n\n")
    anchor = "  // ---------------------------------------------------------------------\n  // Drain head.\n"
    if blocks:
        text = replace_once(text, anchor, "".join(blocks) + anchor, "insertion point")
    header = (f"// Written by tests/formal/make_stq_mutant.py from {src}; edits: {' '.join(fields)}\n"
              "// (FIELD: c_en stuck at 1 for sa_d_FIELD; FIELD:nobypass: no load from the intake)\n")
    text = header + text
    with open(out, "w") as f:
        f.write(text)


if __name__ == "__main__":
    main()
