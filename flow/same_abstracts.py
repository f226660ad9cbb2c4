#!/usr/bin/env python3
"""Check that the abstracts a level was floorplanned on are the ones that it is finished on

same_abstracts.py EARLY.lef ... -- FINAL.lef ... compares each early abstract with the final one in the same place
of the list, line by line, leaving out comment lines. The floorplan loads the partitions' abstracts into the
database, so the top's stages after it route against the early ones; a difference in an outline, a pin or a
blockage would leave the routed top wrong against the routed partition. It prints one line for each pair and exits
with status 1 at the first difference, a missing file or an empty abstract.
"""

import sys


def lines(path):
    with open(path) as handle:
        kept = [line.rstrip() for line in handle if not line.lstrip().startswith("#")]
    return [line for line in kept if line]


def main(argv):
    if "--" not in argv:
        sys.exit("usage: same_abstracts.py EARLY.lef ... -- FINAL.lef ...")
    split = argv.index("--")
    early, final = argv[:split], argv[split + 1:]
    if not early or len(early) != len(final):
        sys.exit(f"abstracts: {len(early)} early and {len(final)} final abstracts given")
    status = 0
    for first, second in zip(early, final):
        try:
            a, b = lines(first), lines(second)
        except OSError as error:
            print(f"abstracts: FAIL {error}")
            status = 1
            continue
        if not a or not any(line.startswith("MACRO") for line in a):
            print(f"abstracts: FAIL {first} holds no macro")
            status = 1
            continue
        if first == second:
            print(f"abstracts: {first} is the final abstract")
            continue
        for number, (x, y) in enumerate(zip(a, b), 1):
            if x != y:
                print(f"abstracts: FAIL {first} and {second} differ at content line {number}: '{x.strip()}' against '{y.strip()}'")
                status = 1
                break
        else:
            if len(a) != len(b):
                print(f"abstracts: FAIL {first} has {len(a)} content lines and {second} {len(b)}")
                status = 1
            else:
                print(f"abstracts: {first} is the same as {second} ({len(a)} content lines)")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
