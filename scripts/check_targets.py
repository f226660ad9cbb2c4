#!/usr/bin/env python3
"""Sign-off targets of the specification"""

import argparse
import csv
import json
import math
import re
import sys

# Limits of the specification
SLVT_LIMIT = 35.0
TOP_DROP_LIMIT = 2.0
PARTITION_DROP_LIMIT = 1.0
SUMMED_DROP_LIMIT = 3.0
HIT_LATENCY_LIMIT = 12

# Two levels whose drops are added must have been measured at one supply
SUPPLY_TOLERANCE = 0.02

# Flat timing runs by mode and corner
FLAT_RUNS = {(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")}

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(.*\)$", re.S)
DECLARATION = ("module", "input", "output", "inout", "wire", "assign")
DROP_TEXT = re.compile(r"^(?P<share>[-+\d.eE]+) % \(at most [-+\d.eE]+\), (?P<millivolts>[-+\d.eE]+) mV at ")

results = {"passed": 0, "failed": 0}


class Unreadable(Exception):
    pass


def check(name, good, detail=""):
    results["passed" if good else "failed"] += 1
    print(f"{'PASS' if good else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)


def finish():
    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] or not results["passed"] else 0


def pairs(words):
    """LEVEL=PATH arguments in their order"""
    found = []
    for word in words:
        level, separator, path = word.partition("=")
        if not separator or not level or not path:
            raise SystemExit(f"check_targets: expected LEVEL=PATH, got '{word}'")
        found.append((level, path))
    return found


def count_cells(path):
    """Count the cells of a flat netlist by master"""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    masters = {}
    modules = 0
    ends = 0
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            ends += 1
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword == "module":
            modules += 1
        if keyword in DECLARATION:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Unreadable(f"unparsed statement '{' '.join(statement.split())[:60]}'")
        masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    if modules != 1 or ends != 1:
        raise Unreadable(f"{modules} modules and {ends} ends, where the flow writes one flat module")
    return masters


def check_slvt(arguments):
    """SLVT share of the standard cells of each level's final netlist"""
    for level, path in pairs(arguments.netlists):
        print(f"check_targets: {level} cells from {path}", flush=True)
        try:
            masters = count_cells(path)
        except (OSError, Unreadable) as error:
            check(f"slvt {level}", False, f"{path}: {error}")
            continue
        flavours = {"L": 0, "R": 0, "SL": 0}
        physical = 0
        others = {}
        for master, count in masters.items():
            match = STANDARD_CELL.search(master)
            if PHYSICAL_CELL.match(master):
                physical += count
            elif match:
                flavours[match.group(1)] += count
            else:
                others[master] = count
        cells = sum(flavours.values())
        if others:
            print(f"note: {level} leaves out {', '.join(f'{count} {name}' for name, count in sorted(others.items()))}")
        if not cells:
            check(f"slvt {level}", False, "no standard cell found")
            continue
        share = 100.0 * flavours["SL"] / cells
        check(f"slvt {level}", share <= arguments.limit,
              f"{share:.1f}% ({flavours['SL']} SLVT, {flavours['L']} LVT, {flavours['R']} RVT of {cells} cells, "
              f"{physical} tap, fill and decap cells aside), at most {arguments.limit:g}%")


def read_report(path):
    """Worst static drop of each rail in a level's signoff report, as a share and in millivolts"""
    with open(path) as handle:
        report = json.load(handle)
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise Unreadable("the report has no ir check")
    for note in ir.get("notes", []):
        print(f"note: {report.get('name', path)} {note}")
    drops = {}
    for item in ir.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise Unreadable(f"unparsed drop of {rail}: '{item.get('text', '')}'")
        share = float(match.group("share"))
        millivolts = float(match.group("millivolts"))
        if not (math.isfinite(share) and math.isfinite(millivolts)):
            raise Unreadable(f"drop of {rail} is not a number")
        drops[rail] = (share, millivolts)
    if not drops:
        raise Unreadable("the ir check names no rail")
    return report.get("name", ""), drops


def supply_of(share, millivolts):
    return millivolts / (10.0 * share) if share > 0 else None


def check_ir(arguments):
    """Static drop of the top and each partition, and their sum on each rail"""
    levels = {}
    limits = {}
    for role, entries in (("top", [arguments.top]), ("partition", arguments.partitions)):
        for level, path in pairs(entries):
            print(f"check_targets: {level} drop from {path}", flush=True)
            limits[level] = arguments.top_limit if role == "top" else arguments.partition_limit
            try:
                name, drops = read_report(path)
            except (OSError, ValueError, Unreadable) as error:
                check(f"ir {level}", False, f"{path}: {error}")
                continue
            if name != level:
                check(f"ir {level}", False, f"{path} is the report of '{name}'")
                continue
            levels[level] = drops
    top = pairs([arguments.top])[0][0]
    rails = sorted({rail for drops in levels.values() for rail in drops})

    # Hold each level to its own share
    for level, limit in limits.items():
        for rail in rails:
            if level not in levels:
                continue
            if rail not in levels[level]:
                check(f"ir {level} {rail}", False, "no drop given for this rail")
                continue
            share, millivolts = levels[level][rail]
            supply = supply_of(share, millivolts)
            at = f" of {supply:.2f} V" if supply else ""
            check(f"ir {level} {rail}", share <= limit, f"{share:.3f}% ({millivolts:.2f} mV{at}), at most {limit:g}%")

    # Add the top's drop to each partition's on every rail
    for level in limits:
        if level == top:
            continue
        for rail in rails:
            name = f"ir {top} and {level} {rail}"
            if top not in levels or level not in levels:
                check(name, False, "a level's drop is missing")
                continue
            if rail not in levels[top] or rail not in levels[level]:
                check(name, False, "a level gives no drop for this rail")
                continue
            top_share, top_millivolts = levels[top][rail]
            share, millivolts = levels[level][rail]
            supplies = [supply for supply in (supply_of(top_share, top_millivolts), supply_of(share, millivolts)) if supply]
            if len(supplies) == 2 and abs(supplies[0] - supplies[1]) > SUPPLY_TOLERANCE * supplies[0]:
                check(name, False, f"measured at {supplies[0]:.2f} V and {supplies[1]:.2f} V, so the shares cannot be added")
                continue
            total = top_share + share
            check(name, total <= arguments.sum_limit,
                  f"{top_share:.3f}% + {share:.3f}% = {total:.3f}% ({top_millivolts + millivolts:.2f} mV), "
                  f"at most {arguments.sum_limit:g}%")


def check_flat(arguments):
    """Worst setup and hold slack of every flat timing run"""
    seen = set()
    for path in arguments.tables:
        print(f"check_targets: flat timing from {path}", flush=True)
        try:
            with open(path) as handle:
                rows = list(csv.DictReader(handle))
            if len(rows) != 1:
                raise Unreadable(f"{len(rows)} rows, expected one")
            row = rows[0]
            run = (row["mode"], row["corner"])
            setup = float(row["setup_wns_ps"])
            hold = float(row["hold_wns_ps"])
        except (OSError, KeyError, ValueError, TypeError, Unreadable) as error:
            check(f"flat {path}", False, f"unreadable: {error}")
            continue
        name = f"flat {run[0]} {run[1]}"
        if run in seen:
            check(name, False, f"given twice, again in {path}")
            continue
        seen.add(run)
        # The timer reports a slack of about 1e30 where it found no path
        if not all(math.isfinite(value) and abs(value) < 1e9 for value in (setup, hold)):
            check(name, False, f"setup {setup:g} ps, hold {hold:g} ps: no path was timed")
            continue
        check(name, setup >= 0 and hold >= 0,
              f"setup {setup:.1f} ps (TNS {row.get('setup_tns_ps', '?')}), hold {hold:.1f} ps (TNS {row.get('hold_tns_ps', '?')})")
    for mode, corner in sorted(FLAT_RUNS - seen):
        check(f"flat {mode} {corner}", False, "no table given")


def check_latency(arguments):
    """Hit latency that the top's workload run measured"""
    figure = "bench_max_hit_latency_cycles"
    print(f"check_targets: hit latency from {arguments.report}", flush=True)
    try:
        with open(arguments.report) as handle:
            value = json.load(handle)["figures"][figure]
        value = float(value)
    except (OSError, ValueError, KeyError, TypeError) as error:
        check("hit latency", False, f"{arguments.report}: no figure {figure} ({error!r})")
        return
    check("hit latency", value <= arguments.limit,
          f"{value:g} cycles from s_axi_ to m_axi_ AW, at most {arguments.limit} (the table at E10 and two fixed stages)")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    slvt = commands.add_parser("slvt", help="SLVT share of each level's final netlist")
    slvt.add_argument("netlists", nargs="+", metavar="LEVEL=NETLIST")
    slvt.add_argument("--limit", type=float, default=SLVT_LIMIT)
    slvt.set_defaults(run=check_slvt)

    ir = commands.add_parser("ir", help="static drop of each level and of the top and each partition together")
    ir.add_argument("--top", required=True, metavar="LEVEL=REPORT")
    ir.add_argument("--partition", dest="partitions", action="append", required=True, metavar="LEVEL=REPORT")
    ir.add_argument("--top-limit", type=float, default=TOP_DROP_LIMIT)
    ir.add_argument("--partition-limit", type=float, default=PARTITION_DROP_LIMIT)
    ir.add_argument("--sum-limit", type=float, default=SUMMED_DROP_LIMIT)
    ir.set_defaults(run=check_ir)

    flat = commands.add_parser("flat", help="slack of the flat timing runs")
    flat.add_argument("tables", nargs="+", metavar="TABLE")
    flat.set_defaults(run=check_flat)

    latency = commands.add_parser("latency", help="hit latency of the top's workload run")
    latency.add_argument("report")
    latency.add_argument("--limit", type=int, default=HIT_LATENCY_LIMIT)
    latency.set_defaults(run=check_latency)

    arguments = parser.parse_args()
    arguments.run(arguments)
    sys.exit(finish())


if __name__ == "__main__":
    main()
