#!/usr/bin/env python3
"""SPEF with some nets replaced"""

import argparse
import re
import sys

UNITS = {"FF": 1e-15, "PF": 1e-12, "OHM": 1.0, "KOHM": 1e3}


def units(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\*(C_UNIT|R_UNIT)\s+(\S+)\s+(\S+)", line)
            if match:
                found[match.group(1)] = float(match.group(2)) * UNITS[match.group(3).upper()]
            if line.startswith("*D_NET"):
                break
    if set(found) != {"C_UNIT", "R_UNIT"}:
        sys.exit(f"spef_merge: {path} gives no capacitance or resistance unit")
    return found


def nets(path):
    """D_NET sections of a SPEF file without a name map, by plain net name"""
    sections = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                sys.exit(f"spef_merge: {path} has a name map, which replacements may not use")
            if line.startswith("*D_NET"):
                current = line.split()[1].replace("\\", "")
                sections[current] = [line]
            elif current is not None:
                sections[current].append(line)
                if line.startswith("*END"):
                    current = None
    if current is not None:
        sys.exit(f"spef_merge: {path} ends inside net {current}")
    return sections


def scaled(lines, cap_scale, res_scale):
    """Lines of one D_NET section in the base's units"""
    result = []
    part = None
    for line in lines:
        words = line.split()
        if line.startswith("*D_NET"):
            words[2] = f"{float(words[2]) * cap_scale:.6g}"
            line = " ".join(words) + "\n"
        elif line.startswith("*"):
            part = words[0]
        elif words and part in ("*CAP", "*RES"):
            scale = cap_scale if part == "*CAP" else res_scale
            words[-1] = f"{float(words[-1]) * scale:.6g}"
            line = " ".join(words) + "\n"
        result.append(line)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="SPEF whose nets are kept")
    parser.add_argument("replacement", help="SPEF without a name map whose nets replace the base's")
    parser.add_argument("output")
    arguments = parser.parse_args()

    base_units = units(arguments.base)
    new_units = units(arguments.replacement)
    cap_scale = new_units["C_UNIT"] / base_units["C_UNIT"]
    res_scale = new_units["R_UNIT"] / base_units["R_UNIT"]
    replaced = nets(arguments.replacement)
    if not replaced:
        sys.exit(f"spef_merge: no net in {arguments.replacement}")

    # Copy the base without the replaced nets, then append the replacements
    names = {}
    kept = 0
    dropped = 0
    with open(arguments.base) as handle, open(arguments.output, "w") as output:
        section = None
        skip = False
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "net"
                key = line.split()[1]
                skip = names.get(key, key).replace("\\", "") in replaced
                dropped += skip
                kept += not skip
            elif section == "map" and line.startswith("*"):
                words = line.split(None, 1)
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1].strip()
            if section == "net" and skip:
                if line.startswith("*END"):
                    skip = False
                continue
            output.write(line)
        if section != "net" or skip:
            sys.exit(f"spef_merge: {arguments.base} is cut off")
        for lines in replaced.values():
            output.write("\n")
            output.writelines(scaled(lines, cap_scale, res_scale))
    print(f"spef_merge: {kept} nets of {arguments.base} kept, {dropped} replaced, "
          f"{len(replaced) - dropped} added from {arguments.replacement}")


if __name__ == "__main__":
    main()
