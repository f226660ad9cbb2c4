#!/usr/bin/env python3
"""Run table entry"""

import argparse
import csv
import json
import os
import re
import subprocess

COLUMNS = ["run", "level", "stage", "wns_ps", "tns_ps", "hold_ps", "overflow", "drc", "cell_area_um2",
           "utilization_pct", "cells", "slvt_pct", "threads", "minutes", "commit"]
STAGES = ["synth", "floorplan", "scan", "pdn", "gplace", "place", "cts", "grt", "route", "final"]
REPORTED = ["place", "cts", "grt", "route"]


def read_metrics(path):
    metrics = {}
    for line in open(path).read().splitlines():
        key, value = line.split(None, 1)
        metrics[key] = value
    return metrics


def write_row(table, row):
    rows, header = [], []
    if os.path.exists(table):
        with open(table, newline="") as handle:
            reader = csv.DictReader(handle)
            header = reader.fieldnames or []
            rows = list(reader)

    # Widen an older table to the present columns before adding the row
    if header != COLUMNS:
        if header:
            print(f"record: {table} rewritten with the columns {' '.join(COLUMNS)}")
        rows = [{key: old.get(key, "") for key in COLUMNS} for old in rows]
    with open(table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows + [row])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("run")
    parser.add_argument("--build", default=os.environ.get("BUILD", "build"))
    parser.add_argument("--table", default="runs/runs.csv")
    parser.add_argument("--threads", default=os.environ.get("THREADS", ""))
    args = parser.parse_args()
    folder = os.path.join(args.build, args.level)

    # Find the last stage that finished, and the wall time to reach it
    done = [stage for stage in STAGES if os.path.exists(os.path.join(folder, stage, "stamp.json"))]
    row = dict.fromkeys(COLUMNS, "")
    row.update(run=args.run, level=args.level, stage=done[-1] if done else "none")
    minutes = sum(json.load(open(os.path.join(folder, stage, "stamp.json"))).get("minutes", 0) for stage in done)
    row["minutes"] = "%.1f" % minutes
    row["threads"] = args.threads

    # Read the figures of the last stage with reports
    reported = [stage for stage in REPORTED if stage in done]
    if reported:
        metrics = read_metrics(os.path.join(folder, reported[-1], "metrics.txt"))
        holds = [float(value) for key, value in metrics.items() if key.startswith("hold_")]
        row.update(wns_ps=metrics["wns_slow"], tns_ps=metrics["tns_slow"], hold_ps="%.1f" % min(holds),
                   cell_area_um2=metrics["cell_area"], utilization_pct=metrics["row_utilization_pct"],
                   cells=metrics["cells"], slvt_pct=metrics["slvt_pct"])
        if "route" in done:
            row["drc"] = read_metrics(os.path.join(folder, "route", "metrics.txt"))["drc"]
    elif "synth" in done:
        stat = open(os.path.join(folder, "synth", "stat.txt")).read()
        row["cells"] = re.search(r"^\s+(\d+)\s+\S+\s+cells$", stat, re.M).group(1)
        row["cell_area_um2"] = "%.1f" % float(re.search(r"Chip area for module .*: ([\d.]+)", stat).group(1))

    # Take the overflow of global routing, else of global placement
    if "grt" in done:
        row["overflow"] = read_metrics(os.path.join(folder, "grt", "metrics.txt"))["overflow"]
    elif "gplace" in done:
        log_path = os.path.join(folder, "gplace", "log.txt")
        overflows = re.findall(r"overflow: ([\d.]+)", open(log_path).read())
        row["overflow"] = overflows[-1] if overflows else ""

    # Name the commit, marking a work tree with changes
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.strip()
    row["commit"] = commit + ("+changes" if changed else "")

    write_row(args.table, row)
    print("record: " + ", ".join(f"{key} {value}" for key, value in row.items() if value))


if __name__ == "__main__":
    main()
