#!/usr/bin/env python3
# Reference-model case generator

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tcu_model as model
from tcu_model import FIXED, INCR, WRAP, Burst

DEFAULT_SEED = 1
REPOSITORY = Path(__file__).resolve().parent.parent
GENERATOR = "model/make_cases.py"

TAG_BASE = 0x12_3456_7840
IMAGE_LINES = 1024
CHK_BASE = 0x0001_0000
CHK_LIMIT = 0x001F_0000
IMAGE_END = IMAGE_LINES * model.LINE_DATA_BYTES
FAR_BASE = 0xC3_0000_0000
BURSTS = 320
BEAT_LIMIT = 20000

MODES = {0x0: 0, 0x1: 1, 0x2: 2, 0x3: 3, 0xA: 2, 0xF: 1}
MASTER_MODE = sum(mode << 2 * master for master, mode in MODES.items())
IDS = [0x01, 0x0C, 0x10, 0x11, 0x16, 0x20, 0x2B, 0x30, 0x3F, 0xA4, 0xF0, 0xF7]
ID_WEIGHTS = [3, 2, 6, 5, 3, 5, 3, 5, 3, 3, 2, 2]

MODIFIABLE_CACHE = [0b0010, 0b0011, 0b0110, 0b0111, 0b1010, 0b1011, 0b1110, 0b1111]
NON_MODIFIABLE_CACHE = [0b0000, 0b0001]


class Region:
    def __init__(self, low, high, tag):
        self.low = low
        self.high = high
        self.tag = tag
        self.traps = []


# Tag image

def build_image(rng):
    storage = model.TagStorage(TAG_BASE, IMAGE_LINES)
    regions = []
    address = 0
    tag = 0
    while address < IMAGE_END:
        # Pick the allocation size, with whole pages now and then
        if address % model.PAGE_BYTES == 0 and rng.random() < 0.12:
            length = model.PAGE_BYTES * rng.choice([1, 1, 2])
        else:
            granules = rng.choices(
                [rng.randint(1, 16), rng.randint(17, 128), rng.randint(129, 512)],
                weights=[3, 3, 4])[0]
            length = granules * model.GRANULE_BYTES
        length = min(length, IMAGE_END - address)

        tag = rng.choice([value for value in range(16) if value != tag])
        region = Region(address, address + length, tag)
        for granule in range(region.low, region.high, model.GRANULE_BYTES):
            storage.set_tag(granule, tag)

        # Plant single bad granules at chunk ends in large allocations
        if length >= 2 * model.CHUNK_BYTES and rng.random() < 0.3:
            chunk = rng.randrange(region.low // model.CHUNK_BYTES + 1,
                                  region.high // model.CHUNK_BYTES)
            edge = rng.choice([model.CHUNK_BYTES - model.GRANULE_BYTES, 0])
            trap = chunk * model.CHUNK_BYTES + edge
            storage.set_tag(trap, other_tag(rng, tag))
            region.traps.append(trap)

        regions.append(region)
        address += length
    return storage, regions


# Burst shapes

def pick_length(rng):
    band = rng.choices([(1, 8), (9, 32), (33, 128), (129, 256)],
                       weights=[50, 30, 15, 5])[0]
    return rng.randint(*band)


def pick_shape(rng):
    kind = rng.choices([INCR, WRAP, FIXED], weights=[6, 2, 2])[0]
    size = rng.choices([0, 1, 2, 3, 4], weights=[1, 1, 1, 1, 6])[0]
    if kind == WRAP:
        beats = rng.choice([2, 4, 8, 16])
    elif kind == FIXED:
        beats = rng.randint(1, 16)
    else:
        beats = pick_length(rng)
    return kind, size, beats


def place(rng, kind, size, beats, low, high):
    """Return (address, beats) of a burst inside [low, high), or None."""
    step = 1 << size
    if kind == WRAP:
        total = step * beats
        first = -(-low // total) * total
        count = (high - first) // total
        if count <= 0:
            return None
        container = first + total * rng.randrange(count)
        return container + step * rng.randrange(beats), beats

    first = -(-low // step) * step
    count = (high - first) // step
    if count <= 0:
        return None
    if rng.random() < 0.4:
        start = first + step * rng.randrange(min(count, 4))
    else:
        start = first + step * rng.randrange(count)
    if kind == INCR:
        page_end = (start // model.PAGE_BYTES + 1) * model.PAGE_BYTES
        beats = min(beats, (min(high, page_end) - start) // step)
    if size > 0 and rng.random() < 0.25:
        start += rng.randrange(step)
    return start, beats


def make_burst(rng, identifier, kind, size, address, beats, ptag):
    write = rng.random() < 0.5
    cache = rng.choice(NON_MODIFIABLE_CACHE if rng.random() < 0.2 else MODIFIABLE_CACHE)
    return Burst(write=write, id=identifier, addr=address, len=beats - 1,
                 size=size, burst=kind, cache=cache, ptag=ptag)


def other_tag(rng, tag):
    return (tag + rng.randint(1, 15)) % 16


# Random scenarios

def random_burst(rng, regions, hot):
    identifier = rng.choices(IDS, weights=ID_WEIGHTS)[0]
    window = [region for region in regions
              if region.low >= CHK_BASE and region.high <= CHK_LIMIT]
    scenario = rng.choices(
        ["pass", "trap", "wrong", "cross", "outside", "far", "edge"],
        weights=[44, 10, 13, 8, 8, 5, 12])[0]

    for _ in range(100):
        kind, size, beats = pick_shape(rng)
        pool = hot if rng.random() < 0.5 else window
        region = rng.choice(pool)
        low, high = region.low, region.high
        ptag = region.tag

        if scenario == "trap":
            region = rng.choice([item for item in window if item.traps])
            trap = region.traps[0]
            span = max(beats << size, model.GRANULE_BYTES)
            low = max(region.low, trap + model.GRANULE_BYTES - span)
            high = min(region.high, trap + span)
            ptag = region.tag
        elif scenario == "wrong":
            ptag = other_tag(rng, region.tag)
        elif scenario == "cross":
            index = regions.index(region)
            if index + 1 >= len(regions):
                continue
            high = regions[index + 1].high
        elif scenario == "outside":
            outside = [item for item in regions
                       if item.high <= CHK_BASE or item.low >= CHK_LIMIT]
            region = rng.choice(outside)
            low, high = region.low, region.high
            ptag = rng.choice([region.tag, other_tag(rng, region.tag)])
        elif scenario == "far":
            low = FAR_BASE + model.PAGE_BYTES * rng.randrange(1 << 16)
            high = low + model.PAGE_BYTES
            ptag = rng.randrange(16)
        elif scenario == "edge":
            page = rng.choice([CHK_BASE - model.PAGE_BYTES, CHK_BASE,
                               CHK_LIMIT - model.PAGE_BYTES, CHK_LIMIT])
            touching = [item for item in regions
                        if item.low < page + model.PAGE_BYTES and item.high > page]
            region = rng.choice(touching)
            low = max(region.low, page)
            high = min(region.high, page + model.PAGE_BYTES)
            ptag = region.tag if rng.random() < 0.6 else other_tag(rng, region.tag)

        placed = place(rng, kind, size, beats, low, high)
        if placed is None:
            continue
        address, beats = placed
        burst = make_burst(rng, identifier, kind, size, address, beats, ptag)
        if model.axi_violation(burst):
            continue
        if scenario == "trap" and trap not in model.granule_addresses(burst):
            continue
        return burst
    raise RuntimeError(f"no legal burst found for scenario {scenario}")


# Directed bursts

def find_spot(regions, length, align, used, before_boundary=None):
    """Return (region, address) of a free stretch inside one allocation and one page."""
    for region in regions:
        if region in used:
            continue
        address = -(-region.low // align) * align
        if before_boundary is not None:
            address = (region.low // model.CHUNK_BYTES + 1) * model.CHUNK_BYTES - before_boundary
        while address + length <= region.high:
            same_page = address // model.PAGE_BYTES == (address + length - 1) // model.PAGE_BYTES
            if address >= region.low and same_page:
                used.add(region)
                return region, address
            address += model.CHUNK_BYTES if before_boundary is not None else align
    raise RuntimeError(f"no allocation holds {length} bytes")


def directed_bursts(rng, regions):
    window = [region for region in regions
              if region.low >= CHK_BASE and region.high <= CHK_LIMIT]
    used = set()
    bursts = []

    # Narrow reads of 256 beats
    for identifier, size in ((0x11, 0), (0x21, 1)):
        region, address = find_spot(window, 256 << size, 1 << size, used)
        bursts.append(Burst(False, identifier, address, 255, size, INCR, 0b0011, region.tag))

    # Non-modifiable reads across a 512-byte boundary
    for length in (1, 15, 16):
        before = 16 * min(length, 2)
        region, address = find_spot(window, 16 * (length + 1), 16, used, before_boundary=before)
        bursts.append(Burst(False, 0x30, address, length, 4, INCR, 0b0000, region.tag))

    # Whole pages, read and write, passing and failing
    for number in range(4):
        region, address = find_spot(window, model.PAGE_BYTES, model.PAGE_BYTES, used)
        ptag = region.tag if number % 2 == 0 else other_tag(rng, region.tag)
        bursts.append(Burst(number < 2, 0x10 + number, address, 255, 4, INCR, 0b0011, ptag))

    # Writes longer than write staging
    for number in range(2):
        region, address = find_spot(window, 200 * 16, 16, used)
        ptag = region.tag if number == 0 else other_tag(rng, region.tag)
        bursts.append(Burst(True, 0x3F, address, 199, 4, INCR, 0b0111, ptag))

    # Chunk-end faults in enforce and log only
    trapped = [region for region in window if region.traps]
    for identifier, region in zip((0x10, 0x20, 0x30, 0xA4), trapped):
        chunk = region.traps[0] & ~(model.CHUNK_BYTES - 1)
        bursts.append(Burst(identifier == 0x20, identifier, chunk, 31, 4, INCR,
                            0b0011, region.tag))

    # WRAP and FIXED of every size
    for size in range(5):
        total = 16 << size
        region, container = find_spot(window, total + 64, total, used)
        bursts.append(Burst(size % 2 == 0, 0x16, container + (3 << size), 15, size,
                            WRAP, 0b0011, region.tag))
        offset = rng.randrange(1 << size)
        bursts.append(Burst(size % 2 == 1, 0x2B, container + total + 32 + offset, 15,
                            size, FIXED, 0b0010, region.tag))

    # Window edges, one page each side
    for page in (CHK_BASE - model.PAGE_BYTES, CHK_BASE,
                 CHK_LIMIT - model.PAGE_BYTES, CHK_LIMIT):
        bursts.append(Burst(False, 0x11, page, 3, 4, INCR, 0b0011, 0xF))
    return bursts


# File output

def pack_burst(outcome, wait):
    burst = outcome.burst
    fields = [
        (0, 1, int(burst.write)),
        (1, 8, burst.id),
        (9, 40, burst.addr),
        (49, 8, burst.len),
        (57, 3, burst.size),
        (60, 2, burst.burst),
        (62, 4, burst.cache),
        (66, 4, burst.ptag),
        (70, 2, outcome.response),
        (72, 1, int(outcome.fault)),
        (73, 8, wait),
    ]
    word = 0
    for low, width, value in fields:
        assert 0 <= value < 1 << width
        word |= value << low
    return word


def write_hex(path, words, digits, seed):
    lines = [f"// generated by {GENERATOR} --seed {seed}"]
    lines += [f"{word:0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")
    print(f"make_cases: wrote {path} ({len(words)} words)")


def failure_kinds(outcome):
    kinds = set()
    for chunk in outcome.chunks:
        granules = chunk.granules()
        failing = [granule for granule in granules if granule in outcome.failing]
        if not failing:
            continue
        if len(failing) == len(granules):
            kinds.add("whole")
        elif len(failing) == 1 and failing[0] % model.CHUNK_BYTES in (0, 496):
            kinds.add("single at chunk end")
        else:
            kinds.add("partial")
    return kinds


def generate(seed):
    rng = random.Random(seed)
    storage, regions = build_image(rng)
    config = model.Config(TAG_BASE, CHK_BASE, CHK_LIMIT, MASTER_MODE)
    print(f"make_cases: seed {seed}, {len(regions)} allocations over {IMAGE_LINES} tag lines")

    # Mix directed bursts into the random stream
    window = [region for region in regions
              if region.low >= CHK_BASE and region.high <= CHK_LIMIT]
    hot = rng.sample(window, 48)
    directed = directed_bursts(rng, regions)
    bursts = [random_burst(rng, regions, hot)
              for _ in range(BURSTS - len(directed))]
    for burst in directed:
        bursts.insert(rng.randrange(len(bursts) + 1), burst)

    # Check every burst and keep the record
    outcomes = [model.check(config, storage, burst) for burst in bursts]
    record = model.FaultRecord()
    for outcome in outcomes:
        if outcome.fault:
            record.log(outcome.fault_entries[0])

    waits = [rng.choices([0, rng.randint(1, 8), rng.randint(20, 200)],
                         weights=[70, 25, 5])[0] for _ in outcomes]
    return config, storage, outcomes, record, waits


def summarize(outcomes, record):
    beats = sum(outcome.burst.beats for outcome in outcomes)
    checked = [outcome for outcome in outcomes if outcome.checked]
    faults = [outcome for outcome in outcomes if outcome.fault]
    kinds = {"single at chunk end": 0, "whole": 0, "partial": 0}
    for outcome in faults:
        for kind in failure_kinds(outcome):
            kinds[kind] += 1
    writes = sum(outcome.burst.write for outcome in outcomes)
    types = [sum(outcome.burst.burst == kind for outcome in outcomes)
             for kind in (FIXED, INCR, WRAP)]
    print(f"make_cases: {len(outcomes)} bursts ({writes} writes), "
          f"FIXED {types[0]}, INCR {types[1]}, WRAP {types[2]}, {beats} beats")
    print(f"make_cases: {len(checked)} checked, {len(checked) - len(faults)} pass, "
          f"{len(faults)} fail ({sum(o.response == model.SLVERR for o in faults)} SLVERR)")
    print("make_cases: failing bursts by chunk failure, "
          + ", ".join(f"{kind} {count}" for kind, count in kinds.items()))
    print(f"make_cases: final COUNT {record.count}")
    return beats


def main():
    parser = argparse.ArgumentParser(description="Write the reference-model case files.")
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases")
    arguments = parser.parse_args()

    config, storage, outcomes, record, waits = generate(arguments.seed)
    beats = summarize(outcomes, record)
    if beats > BEAT_LIMIT or len(outcomes) > 1024:
        sys.exit(f"make_cases: {len(outcomes)} bursts and {beats} beats exceed the bench's limits")

    tag_beats = storage.beats()
    config_words = [
        config.tag_base,
        config.chk_base,
        config.chk_limit,
        config.master_mode,
        len(outcomes),
        record.count,
        len(tag_beats),
        0,
    ]
    arguments.out.mkdir(parents=True, exist_ok=True)
    write_hex(arguments.out / "model_config.hex", config_words, 16, arguments.seed)
    write_hex(arguments.out / "model_tags.hex", tag_beats, 32, arguments.seed)
    write_hex(arguments.out / "model_bursts.hex",
              [pack_burst(outcome, wait) for outcome, wait in zip(outcomes, waits)],
              32, arguments.seed)


if __name__ == "__main__":
    main()
