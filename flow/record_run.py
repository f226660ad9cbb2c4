#!/usr/bin/env python3
"""Run table entry"""

import argparse
import csv
import os
import re
import subprocess

COLUMNS = ["run", "level", "stage", "wns_ps", "tns_ps", "hold_ps", "overflow", "cell_area_um2",
           "utilization_pct", "cells", "slvt_pct", "commit"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("run")
    parser.add_argument("--build", default=os.environ.get("BUILD", "build"))
    parser.add_argument("--table", default="runs/runs.csv")
    args = parser.parse_args()
    folder = os.path.join(args.build, args.level)

    # Find the last stage that finished
    stages = ["synth", "floorplan", "scan", "pdn", "gplace", "place"]
    done = [stage for stage in stages if os.path.exists(os.path.join(folder, stage, "stamp.json"))]
    row = dict.fromkeys(COLUMNS, "")
    row.update(run=args.run, level=args.level, stage=done[-1] if done else "none")

    # Read the placement figures
    metrics_path = os.path.join(folder, "place", "metrics.txt")
    if "place" in done and os.path.exists(metrics_path):
        metrics = dict(line.split(None, 1) for line in open(metrics_path).read().splitlines())
        row.update(wns_ps=metrics["wns_slow"], tns_ps=metrics["tns_slow"], hold_ps=metrics.get("hold_fast", ""),
                   cell_area_um2=metrics["cell_area"], utilization_pct=metrics["row_utilization_pct"],
                   cells=metrics["cells"], slvt_pct=metrics["slvt_pct"])
    elif "synth" in done:
        stat = open(os.path.join(folder, "synth", "stat.txt")).read()
        row["cells"] = re.search(r"^\s+(\d+)\s+\S+\s+cells$", stat, re.M).group(1)
        row["cell_area_um2"] = "%.1f" % float(re.search(r"Chip area for module .*: ([\d.]+)", stat).group(1))
    log_path = os.path.join(folder, "gplace", "log.txt")
    if "gplace" in done and os.path.exists(log_path):
        overflows = re.findall(r"overflow: ([\d.]+)", open(log_path).read())
        row["overflow"] = overflows[-1] if overflows else ""

    # Name the commit, marking a work tree with changes
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.strip()
    row["commit"] = commit + ("+changes" if changed else "")

    new_table = not os.path.exists(args.table)
    with open(args.table, "a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        if new_table:
            writer.writeheader()
        writer.writerow(row)
    print("record: " + ", ".join(f"{key} {value}" for key, value in row.items() if value))


if __name__ == "__main__":
    main()
