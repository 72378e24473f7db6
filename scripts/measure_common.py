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
