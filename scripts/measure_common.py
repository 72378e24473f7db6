"""Common parts of the project's measurement scripts (scripts/*.py).

Every measurement script prints its figures with their units, compares them
with their limits and exits with one of three codes:

  0  every limit is met
  1  a limit is not met
  2  the figure cannot be measured: a missing file, a line that cannot be
     parsed, a missing report section. Such a case is never reported as a
     pass or as a zero.
"""

import gzip
import os
import re
import sys

MET = 0
NOT_MET = 1
CANNOT_MEASURE = 2


class CannotMeasure(Exception):
    """The input is missing or cannot be read; the script exits with 2."""


def open_text(path):
    """Opens a text file, gzip-compressed if its name ends in .gz."""
    if not os.path.isfile(path):
        raise CannotMeasure(f"missing file: {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, "r", errors="replace")


def read_text(path):
    with open_text(path) as stream:
        return stream.read()


def verdict(name, met):
    """The closing line of a script: one word that a reader or a test can find."""
    word = "MET" if met else "NOT MET"
    print(f"RESULT {name}: {word}")
    return MET if met else NOT_MET


def run(main):
    """Runs main(), turning CannotMeasure and unexpected errors into exit 2."""
    try:
        code = main()
    except CannotMeasure as error:
        print(f"CANNOT MEASURE: {error}")
        sys.exit(CANNOT_MEASURE)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"CANNOT MEASURE: {type(error).__name__}: {error}")
        sys.exit(CANNOT_MEASURE)
    sys.exit(code)


def expand_libs(patterns, corner):
    """Liberty files for one corner: each pattern with {corner} replaced,
    then globbed. A pattern that matches no file cannot be measured."""
    import glob
    found = []
    for pattern in patterns:
        matches = sorted(glob.glob(pattern.replace("{corner}", corner)))
        if not matches:
            raise CannotMeasure(f"no Liberty file matches {pattern.replace('{corner}', corner)}")
        found += [path for path in matches if path not in found]
    return found


# The kit's clock gates (ICG*) carry a CLK to GCLK timing arc that passes
# the falling edge only, under the condition "(ENA) + (!ENA * SE)". Where SE
# is held at 1 (scan_mode in the shift mode), the timer takes that condition
# as always true and disables the unconditioned arc beside it, so no rising
# clock edge passes any clock gate and every register behind one is left
# untimed. The copies that icg_unconditioned writes drop that condition from
# the timing groups of the GCLK pin (the CLK pin's pulse-width check and the
# power groups keep theirs), so that the unconditioned arc stays in force.
ICG_CONDITION = re.compile(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$')
GROUP = re.compile(r"^\s*(cell|pin|timing|internal_power|leakage_power)\s*\(")


def icg_unconditioned(libs, folder):
    """Liberty files for the timer: each file that defines clock gates
    (cells named ICG*) is copied into folder without the condition above in
    their timing groups; the others are returned as they are. A file with
    clock gates and no such condition cannot be measured (the kit is not the
    one this was written for)."""
    os.makedirs(folder, exist_ok=True)
    out = []
    for path in libs:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", encoding="utf-8", errors="replace") as stream:
            lines = stream.read().split("\n")
        cell, pin, group = "", "", ""
        kept, removed, gates = [], 0, 0
        for line in lines:
            found = GROUP.match(line)
            if found:
                group = found.group(1)
                name = re.sub(r'^\s*\w+\s*\(\s*"?|"?\s*\).*$', "", line)
                if group == "cell":
                    cell, pin = name, ""
                    if cell.startswith("ICG"):
                        gates += 1
                elif group == "pin":
                    pin = name
            if cell.startswith("ICG") and pin == "GCLK" and group == "timing" and ICG_CONDITION.match(line):
                removed += 1
                continue
            kept.append(line)
        if gates == 0:
            out.append(path)
            continue
        if removed == 0:
            raise CannotMeasure(f"{path}: {gates} clock gates and no CLK to GCLK condition to drop")
        copy = os.path.join(folder, os.path.basename(path).removesuffix(".gz"))
        with open(copy, "w", encoding="utf-8") as stream:
            stream.write("\n".join(kept))
        print(f"  {os.path.basename(path)}: {gates} clock gates, {removed} timing conditions dropped in {copy}")
        out.append(copy)
    return out


def run_tool(tool, script, env, log):
    """Runs a Tcl script in sta or openroad with the given environment;
    returns its output. The log file keeps the output."""
    import subprocess
    command = [tool, "-no_init", "-threads", "2", "-exit", script]
    environment = dict(os.environ)
    environment.update(env)
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace")
    except FileNotFoundError:
        raise CannotMeasure(f"the tool {tool} is not installed")
    if log:
        os.makedirs(os.path.dirname(os.path.abspath(log)), exist_ok=True)
        with open(log, "w") as stream:
            stream.write(" ".join(f"{key}={value!r}" for key, value in sorted(env.items())) + "\n")
            stream.write(" ".join(command) + "\n" + result.stdout)
    return result.returncode, result.stdout


def spef_mismatch(output):
    """The first SPEF line that names a pin or net the design lacks, if any."""
    import re
    match = re.search(r"^.*\.spef line \d+, .* not found.*$", output, re.M)
    return match.group(0) if match else None
