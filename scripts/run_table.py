#!/usr/bin/env python3
"""One row of the table of layout runs (runs/runs.csv), read from the
reports of one build folder of the lane or the top."""

import argparse
import csv
import datetime
import io
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from measure_common import CannotMeasure, read_text, run  # noqa: E402

COLUMNS = [
    "level", "date", "commit", "stage", "setup_wns_ps", "setup_tns_ps",
    "hold_wns_ps", "grt_overflow_edges", "drc_count", "die_area_um2", "source",
]

# Each level's stages in flow order, with the report that shows a stage
# finished. The figures of a stage are read from the reports named below.
STAGES = {
    "lane": [
        ("floorplan", "reports/2_floorplan.txt"),
        ("place", "reports/3_place.summary"),
        ("cts", "reports/4_cts.summary"),
        ("route", "reports/5_route.summary"),
        ("eco", "reports/5_eco.timing"),
        ("final", "reports/6_final.summary"),
    ],
    "top": [
        ("floorplan", "2_floorplan.geometry.tcl"),
        ("place", "reports/3_place.summary"),
        ("cts", "reports/4_cts.summary"),
        ("grt", "reports/5_1_grt.summary"),
        ("route", "reports/5_2_route.summary"),
        ("eco", "reports/5_4_eco.summary"),
        ("final", "reports/6_final_SS_func.summary"),
    ],
}

# The global route's congestion report after the last global route of the
# level, and the router's DRC report of each routed stage.
CONGESTION = {"lane": "reports/5_route.congestion.rpt",
              "top": "reports/5_1_grt.congestion_final.rpt"}
DRC = {
    "lane": {"route": "reports/5_route.drc.rpt", "eco": "reports/5_eco.drc.rpt",
             "final": "reports/6_final.drc.rpt"},
    "top": {"route": "reports/5_2_route.drc.rpt", "eco": "reports/5_4_eco.drc.rpt",
            "final": "reports/6_final.drc.rpt"},
}
CORNERS = ("SS", "TT", "FF")
NOT_REACHED = "not reached"


def key_values(path):
    """The 'key value' lines of a report, as a dict of strings."""
    values = {}
    for line in read_text(path).splitlines():
        parts = line.split(None, 1)
        if len(parts) == 2:
            values[parts[0]] = parts[1].strip()
    return values


def number(values, key, path):
    if key not in values:
        raise CannotMeasure(f"{path} has no {key}")
    text = values[key].split()[0]
    try:
        return float(text)
    except ValueError:
        raise CannotMeasure(f"{path}: {key} is '{values[key]}', not a number")


def stage_reached(build, level):
    """The last stage whose report exists and is not older than the report of
    the stage before it. A report older than its predecessor's is left from an
    earlier run in the same folder (a rebuild in progress), so it does not
    count."""
    reached = None
    previous_time = None
    for stage, report in STAGES[level]:
        path = os.path.join(build, report)
        if not os.path.isfile(path):
            break
        mtime = os.path.getmtime(path)
        if previous_time is not None and mtime < previous_time:
            break
        reached = (stage, path)
        previous_time = mtime
    if reached is None:
        raise CannotMeasure(f"{build}: no {level} floorplan report ({STAGES[level][0][1]})")
    return reached


def slacks_lane(path):
    values = key_values(path)
    return (number(values, "setup_wns_ps", path), number(values, "setup_tns_ps", path),
            number(values, "hold_wns_ps", path))


def slacks_top(build, stage, path):
    """Worst setup slack, the most negative setup TNS and the worst hold slack
    over the corners of the stage's summary; at the final stage, over the
    func summaries of every corner."""
    if stage == "place":
        values = key_values(path)
        return (number(values, "setup_wns_ps", path), number(values, "setup_tns_ps", path),
                number(values, "hold_wns_ps", path))
    setups, tnss, holds = [], [], []
    for corner in CORNERS:
        if stage == "final":
            summary = os.path.join(build, f"reports/6_final_{corner}_func.summary")
            values = key_values(summary)
            prefix = "func_"
        else:
            summary = path
            values = key_values(summary)
            prefix = corner.lower() + "_"
        setups.append(number(values, prefix + "setup_wns_ps", summary))
        tnss.append(number(values, prefix + "setup_tns_ps", summary))
        holds.append(number(values, prefix + "hold_wns_ps", summary))
    return min(setups), min(tnss), min(holds)


def marker_count(path):
    """Markers ('violation type:' lines) of a router or checker report. An
    empty report counts 0: the checker writes one when it finds nothing. A
    missing report cannot be counted."""
    text = read_text(path)
    markers = len(re.findall(r"^\s*violation type:", text, re.M))
    if text.strip() and markers == 0:
        raise CannotMeasure(f"{path} holds text but no marker line")
    return markers


def die_area(build, level):
    if level == "lane":
        path = os.path.join(build, "reports/2_floorplan.txt")
        values = key_values(path)
        if "die_um" not in values:
            raise CannotMeasure(f"{path} has no die_um")
        match = re.fullmatch(r"([\d.]+)\s*x\s*([\d.]+)", values["die_um"])
        if not match:
            raise CannotMeasure(f"{path}: die_um is '{values['die_um']}'")
        return float(match.group(1)) * float(match.group(2))
    path = os.path.join(build, "2_floorplan.geometry.tcl")
    sizes = {}
    for line in read_text(path).splitlines():
        match = re.match(r"set\s+TOP_G_(die_w|die_h)\s+([\d.]+)\s*$", line)
        if match:
            sizes[match.group(1)] = float(match.group(2))
    for key in ("die_w", "die_h"):
        if key not in sizes:
            raise CannotMeasure(f"{path} has no TOP_G_{key}")
    return sizes["die_w"] * sizes["die_h"]


def row(build, level, commit, source):
    if not os.path.isdir(build):
        raise CannotMeasure(f"missing build folder: {build}")
    stage, path = stage_reached(build, level)
    date = datetime.datetime.fromtimestamp(
        os.path.getmtime(path), datetime.timezone.utc).strftime("%Y-%m-%d %H:%M")
    result = {"level": "mdaq_" + level, "date": date, "commit": commit,
              "stage": stage, "source": source,
              "die_area_um2": f"{die_area(build, level):.1f}"}
    if stage == "floorplan":
        for key in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps"):
            result[key] = NOT_REACHED
    else:
        if level == "lane":
            setup, tns, hold = slacks_lane(path)
        else:
            setup, tns, hold = slacks_top(build, stage, path)
        result.update(setup_wns_ps=f"{setup:.1f}", setup_tns_ps=f"{tns:.1f}",
                      hold_wns_ps=f"{hold:.1f}")
    routed = [name for name, _ in STAGES[level]]
    first_grt = "route" if level == "lane" else "grt"
    if routed.index(stage) >= routed.index(first_grt):
        result["grt_overflow_edges"] = str(marker_count(os.path.join(build, CONGESTION[level])))
    else:
        result["grt_overflow_edges"] = NOT_REACHED
    if stage in DRC[level]:
        result["drc_count"] = str(marker_count(os.path.join(build, DRC[level][stage])))
    else:
        result["drc_count"] = NOT_REACHED
    return result


def write_csv(path, new):
    """Adds the row to the table, in place of a row of the same level, date
    and commit."""
    rows = []
    if os.path.exists(path):
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream)
            if reader.fieldnames != COLUMNS:
                raise CannotMeasure(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
            rows = [r for r in reader
                    if (r["level"], r["date"], r["commit"]) != (new["level"], new["date"], new["commit"])]
    rows.append(new)
    rows.sort(key=lambda r: (r["date"], r["level"]))
    with open(path, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="build folder of one level")
    parser.add_argument("--level", required=True, choices=sorted(STAGES))
    parser.add_argument("--commit", required=True,
                        help="commit of the files the build ran on (the folder does not record it)")
    parser.add_argument("--source", required=True, help="what the folder is, for the source column")
    parser.add_argument("--csv", help="table to add the row to")
    args = parser.parse_args()
    if not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
        raise CannotMeasure(f"'{args.commit}' is not a commit id")
    new = row(args.build, args.level, args.commit, args.source)
    out = io.StringIO()
    writer = csv.DictWriter(out, fieldnames=COLUMNS, lineterminator="\n")
    writer.writerow(new)
    print(out.getvalue(), end="")
    if args.csv:
        write_csv(args.csv, new)
        print(f"run_table: row written to {args.csv}")
    return 0


if __name__ == "__main__":
    run(main)
