#!/usr/bin/env python3
"""Clock net wires compared between two DEF files"""

import argparse
import re


def routed_nets(path, names):
    with open(path) as handle:
        text = handle.read()
    section = text[text.index("\nNETS "):text.index("END NETS")]
    nets = {}
    for block in re.split(r"\n\s+- ", section)[1:]:
        name = block.split()[0].replace("\\", "")
        if name in names:
            nets[name] = shapes(block)
    return nets


def shapes(block):
    # Expand each path into segments and vias, then merge collinear segments, so that two encodings of one wire match
    lines = {}
    vias = set()
    if "+ ROUTED" not in block:
        return frozenset(), frozenset()
    body = block.split("+ ROUTED", 1)[1].split(";")[0]
    for statement in re.split(r"\bNEW\b", body):
        tokens = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|(\S+)", statement)
        layer = None
        x = y = None
        skip = False
        for first, second, word in tokens:
            if word:
                if skip:
                    skip = False
                elif word in ("TAPERRULE", "STYLE", "MASK"):
                    skip = True
                elif word in ("TAPER", "RECT", "VIRTUAL"):
                    pass
                elif layer is None:
                    layer = word
                else:
                    vias.add((word, x, y))
                continue
            next_x = x if first == "*" else int(first)
            next_y = y if second == "*" else int(second)
            if x is not None and (next_x, next_y) != (x, y):
                if next_y == y:
                    lines.setdefault((layer, "h", y), []).append(tuple(sorted((x, next_x))))
                else:
                    lines.setdefault((layer, "v", x), []).append(tuple(sorted((y, next_y))))
            x, y = next_x, next_y
    merged = set()
    for key, spans in lines.items():
        spans.sort()
        low, high = spans[0]
        for start, end in spans[1:]:
            if start <= high:
                high = max(high, end)
            else:
                merged.add((key, low, high))
                low, high = start, end
        merged.add((key, low, high))
    return frozenset(merged), frozenset(vias)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("names", help="file with one clock net a line")
    args = parser.parse_args()
    with open(args.names) as handle:
        names = {line.strip().replace("\\", "") for line in handle if line.strip()}
    print(f"clock: comparing {len(names)} clock nets of {args.before} and {args.after}", flush=True)
    before = routed_nets(args.before, names)
    after = routed_nets(args.after, names)
    changed = sorted(name for name in names if before.get(name) != after.get(name))
    for name in changed:
        print(f"clock: {name} rewired")
    print(f"clock: {len(changed)} of {len(names)} clock nets rewired")


if __name__ == "__main__":
    main()
