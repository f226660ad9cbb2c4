#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, which provides the database module
    sys.exit(subprocess.call(["openroad", "-python", "-exit", *sys.argv]))

# Targets of the specification for each level
TARGETS = {
    "tcu_slice": {
        "utilization": 52,
        "supply_layer": "M5",
        "chains": {0: "clk_core", 1: "clk_core"},
    },
    "tcu_order": {
        "utilization": 54,
        "supply_layer": "M6",
        "chains": {0: "clk_core", 1: "clk_core", 2: "clk_core", 3: "clk_core"},
    },
    "tcu_top": {
        "utilization": None,
        "supply_layer": "M9",
        "chains": {12: "clk_core", 13: "clk_core", 14: "clk_core", 15: "clk_ring"},
    },
}
# Top level: partition orientations, widest plain channel, south strip, u_order's offset east of centre and power
# straps
PARTITIONS = {"u_slice0": "R0", "u_slice1": "R0", "u_slice2": "MX", "u_slice3": "MX", "u_order": "R0"}
CHANNEL_LIMIT = 10.0
STRIP_MIN = 8.0
ORDER_OFFSET = 11.88
EDGE_TOLERANCE = 0.5
BUMP_PITCH = 50.0
TAG_FETCH_OFFSET = 25.0
# Ordering partition: each fill port's flops lie within this distance of the port's edge
FILL_BANK_REACH = 20.0
FILL_PORTS = {"top": ("fill_slot", "fill_data", "fill_error", "fill_last"),
              "bottom": ("fill_south_slot", "fill_south_data", "fill_south_error", "fill_south_last")}
UTILIZATION_TOLERANCE = 1.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

results = {"passed": 0, "failed": 0}


def check(name, good, detail=""):
    results["passed" if good else "failed"] += 1
    print(f"{'PASS' if good else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def slice_field(name, width):
    """Slice number of one bit of a packed four-slice bus"""
    match = re.search(r"\[(\d+)\]$", name)
    return (int(match.group(1)) if match else 0) // (width // 4)


def expected_side(level, name, widths):
    base = re.sub(r"\[\d+\]$", "", name)
    if level == "tcu_slice":
        return "bottom"
    if level == "tcu_order":
        if base.startswith("wd_"):
            return "bottom"
        if base.startswith(("al_", "fe_", "rd_", "cfg_", "flt_")):
            return "left"
        if base.startswith(("naw_", "nw_", "nb_", "nar_", "nr_")):
            return "right"
        if base.startswith("tf_"):
            return "left"
        if base.startswith(("res_", "mq_", "fill_valid", "fill_credit")):
            return "top" if slice_field(name, widths[base]) < 2 else "bottom"
        if base.startswith("fill_south_"):
            return "bottom"
        if base.startswith("fill_"):
            return "top"
        return "bottom"
    if base.startswith("s_axi_"):
        return "left"
    if base.startswith("m_axi_"):
        return "right"
    if base.startswith("tf_axi_"):
        return "top"
    return "bottom"


def pin_box(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    return boxes[0] if boxes else None


def side_of(box, die):
    distances = {
        "left": box.xMin() - die.xMin(),
        "right": die.xMax() - box.xMax(),
        "bottom": box.yMin() - die.yMin(),
        "top": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def check_settings(level, settings, limits):
    target = TARGETS[level]
    if target["utilization"] is not None:
        value = float(settings.get("FLOORPLAN_UTILIZATION", "nan"))
        check("settings utilization", value == target["utilization"],
              f"FLOORPLAN_UTILIZATION {value:g}, target {target['utilization']}")
    top_layer = settings.get("ROUTING_LAYERS", "").split()[-1:]
    check("settings routing layers", top_layer == [limits["routing"]["top_layer"]],
          f"ROUTING_LAYERS ends at {' '.join(top_layer)}, limit {limits['routing']['top_layer']}")
    words = settings.get("SCAN_CHAINS", "").split()
    chains = {int(index): domain for index, domain in zip(words[0::2], words[1::2])}
    check("settings scan chains", chains == target["chains"], f"{chains}")


def rect(shape):
    box = shape.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def row_utilization(block):
    """Cell area of the netlist over the rows, taps and memories aside"""
    rows = [row.getBBox() for row in block.getRows()]
    row_area = sum(microns(block, box.dx()) * microns(block, box.dy()) for box in rows)
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or inst.getSourceType() == "DIST":
            continue
        cell_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return 100 * cell_area / row_area if row_area else 0.0, row_area


def check_start(level, path):
    """Utilization that the floorplan was sized for, with scan flops in and before any repair"""
    target = TARGETS[level]["utilization"]
    if target is None:
        return
    if not os.path.exists(path):
        check("row utilization", False, f"{path} not found")
        return
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    utilization, row_area = row_utilization(database.getChip().getBlock())
    check("row utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
          f"{utilization:.1f}% of {row_area:.0f} um2 of rows at the start of placement, target {target}%")


def check_rows(level, block, halo, legal):
    rows = [rect(row) for row in block.getRows()]
    utilization, row_area = row_utilization(block)
    print(f"note: {utilization:.1f}% of the rows are used after repair")

    # Keep rows and cells out of each macro's halo
    keep = int(round(halo * block.getDbUnitsPerMicron())) - 1
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = rect(inst)
        zone = (box[0] - keep, box[1] - keep, box[2] + keep, box[3] + keep)
        crossing = [row for row in rows if overlap(row, zone)]
        intruders = [other.getName() for other in block.getInsts()
                     if legal and not other.getMaster().isBlock() and other.isPlaced()
                     and overlap(rect(other), zone)]
        check(f"keep-out {inst.getName()}", not crossing and not intruders,
              f"{len(crossing)} rows and {len(intruders)} cells within {halo} um")


def check_macros(level, block):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if level == "tcu_slice":
        lines = {m.getName().replace("\\", ""): m for m in macros if m.getMaster().getName() == "fakeram_256x128"}
        atags = [m for m in macros if m.getMaster().getName() == "fakeram7_64x28"]
        west = next(m for name, m in lines.items() if "[0]" in name)
        east = next(m for name, m in lines.items() if "[1]" in name)
        check("macro way 0 lines", west.getOrient() == "MY" and west.getBBox().xMin() == core.xMin(),
              f"{west.getOrient()} at x {microns(block, west.getBBox().xMin()):.2f}, west core edge, pins east")
        check("macro way 1 lines", east.getOrient() == "R0" and east.getBBox().xMax() == core.xMax(),
              f"{east.getOrient()} at x {microns(block, east.getBBox().xMax()):.2f}, east core edge, pins west")
        for atag in atags:
            way = 0 if "[0]" in atag.getName().replace("\\", "") else 1
            inside = west.getBBox().xMax() < atag.getBBox().xMin() and atag.getBBox().xMax() < east.getBBox().xMin()
            orient = "MY" if way == 0 else "R0"
            check(f"macro way {way} address tags", inside and atag.getOrient() == orient,
                  f"{atag.getOrient()} between the line memories")
    elif level == "tcu_order":
        width = core.dx()
        for inst in macros:
            box = inst.getBBox()
            if inst.getName().startswith("u_write."):
                good = box.xMax() <= core.xMin() + width // 4 and inst.getOrient() == "MY"
                where = "west end, pins east"
            else:
                good = box.xMin() >= core.xMax() - width // 4 and inst.getOrient() == "R0"
                where = "east end, pins west"
            check(f"macro {inst.getName()}", good, f"{inst.getOrient()}, {where}")
    elif level == "tcu_top":
        check_partitions(block)
    for inst in macros:
        check(f"macro {inst.getName()} placed", inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
              or inst.isFixed(), inst.getPlacementStatus())


def box_of(block, name):
    inst = block.findInst(name)
    if inst is None:
        return None
    box = inst.getBBox()
    return [microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def check_partitions(block):
    core = block.getCoreArea()
    left, bottom, right, top = [microns(block, value) for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]
    boxes = {}
    for name, orient in PARTITIONS.items():
        inst = block.findInst(name)
        if inst is None or not inst.getMaster().isBlock():
            check(f"partition {name}", False, "not a placed block")
            continue
        boxes[name] = box_of(block, name)
        check(f"partition {name} orientation", inst.getOrient() == orient, f"{inst.getOrient()}, target {orient}")
    if len(boxes) < len(PARTITIONS):
        return

    # Slices at the corners of the core, the south pair above the strip
    near = lambda value, edge: abs(value - edge) <= EDGE_TOLERANCE
    corners = {
        "u_slice0": near(boxes["u_slice0"][0], left) and near(boxes["u_slice0"][3], top),
        "u_slice1": near(boxes["u_slice1"][2], right) and near(boxes["u_slice1"][3], top),
        "u_slice2": near(boxes["u_slice2"][0], left),
        "u_slice3": near(boxes["u_slice3"][2], right),
    }
    for name, good in corners.items():
        check(f"partition {name} place", good,
              f"at {boxes[name][0]:.2f} {boxes[name][1]:.2f}, core {left:.2f} {bottom:.2f} {right:.2f} {top:.2f}")
    strip = min(boxes["u_slice2"][1], boxes["u_slice3"][1]) - bottom
    check("south strip", strip >= STRIP_MIN, f"{strip:.2f} um under the south slices, at least {STRIP_MIN:g}")

    # u_order east of centre, midway between the slice rows
    order = boxes["u_order"]
    offset = (order[0] + order[2]) / 2 - (left + right) / 2
    north_channel = min(boxes["u_slice0"][1], boxes["u_slice1"][1]) - order[3]
    south_channel = order[1] - max(boxes["u_slice2"][3], boxes["u_slice3"][3])
    check("partition u_order place", abs(offset - ORDER_OFFSET) <= EDGE_TOLERANCE
          and abs(north_channel - south_channel) <= EDGE_TOLERANCE,
          f"centre {offset:+.2f} um from the core centre, target {ORDER_OFFSET:+g}, "
          f"channels {north_channel:.2f} and {south_channel:.2f} um")

    # Plain channels between neighbouring partitions
    gaps = {
        "u_slice0 to u_slice1": boxes["u_slice1"][0] - boxes["u_slice0"][2],
        "u_slice2 to u_slice3": boxes["u_slice3"][0] - boxes["u_slice2"][2],
        "u_order to the north slices": min(boxes["u_slice0"][1], boxes["u_slice1"][1]) - order[3],
        "u_order to the south slices": order[1] - max(boxes["u_slice2"][3], boxes["u_slice3"][3]),
    }
    for name, gap in gaps.items():
        check(f"channel {name}", 0 < gap <= CHANNEL_LIMIT, f"{gap:.2f} um, at most {CHANNEL_LIMIT:g}")


def check_straps(block):
    """M8 straps across and M9 straps up the whole die, close enough for every bump of each rail

    pdngen clears M8 over u_order to stack vias from its M6 pins to M9, so an M8 strap may stop at its edges.
    """
    die = block.getDieArea()
    order = block.findInst("u_order").getBBox()
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        pieces = {"M8": {}, "M9": {}}
        for wire in (net.getSWires() if net else []):
            for box in wire.getWires():
                if box.isVia() or box.getTechLayer().getName() not in pieces:
                    continue
                if box.getTechLayer().getName() == "M8":
                    pieces["M8"].setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))
                else:
                    pieces["M9"].setdefault(box.xMin(), []).append((box.yMin(), box.yMax()))
        for layer, rows in pieces.items():
            length = die.dx() if layer == "M8" else die.dy()
            starts = []
            for start, spans in rows.items():
                covered = sum(high - low for low, high in spans)
                if layer == "M8" and order.yMin() <= start <= order.yMax():
                    covered += order.getDX()
                if covered >= 0.95 * length:
                    starts.append(microns(block, start))
            starts.sort()
            widest = max((later - earlier for earlier, later in zip(starts, starts[1:])), default=float("inf"))
            check(f"grid {net_name} {layer}", len(starts) >= 2 and widest <= BUMP_PITCH,
                  f"{len(starts)} straps across the die, widest gap {widest:.1f} um, at most {BUMP_PITCH:g}")


def pin_stretches(block, die):
    """Top pins along their stretch of edge"""
    middle = microns(block, (die.xMin() + die.xMax()) / 2)
    boxes = {name: box_of(block, name) for name in PARTITIONS}
    order_tag_fetch = [microns(block, (box.xMin() + box.xMax()) / 2)
                       for iterm in block.findInst("u_order").getITerms()
                       if iterm.getMTerm().getName().startswith("tf_")
                       for box in [iterm.getBBox()]]
    row_low = max(boxes["u_slice2"][3], boxes["u_slice3"][3])
    row_high = min(boxes["u_slice0"][1], boxes["u_slice1"][1])
    slice0 = boxes["u_slice0"]
    groups = {"west and east ports along row 2": [], "tag fetch over u_slice0": [],
              "south ports in the east half": []}
    tag_fetch = []
    for bterm in block.getBTerms():
        box = pin_box(bterm)
        if box is None or bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        x = microns(block, (box.xMin() + box.xMax()) / 2)
        y = microns(block, (box.yMin() + box.yMax()) / 2)
        if name.startswith(("s_axi_", "m_axi_")):
            if not row_low <= y <= row_high:
                groups["west and east ports along row 2"].append(name)
        elif name.startswith("tf_axi_"):
            tag_fetch.append(x)
            if not slice0[0] <= x <= slice0[2]:
                groups["tag fetch over u_slice0"].append(name)
        elif x < middle:
            groups["south ports in the east half"].append(name)
    for group, wrong in groups.items():
        check(f"pin stretch {group}", not wrong, f"{len(wrong)} outside {' '.join(wrong[:5])}")
    if tag_fetch and order_tag_fetch:
        offset = sum(tag_fetch) / len(tag_fetch) - sum(order_tag_fetch) / len(order_tag_fetch)
        check("pin stretch tag fetch above u_order's tf_ pins", abs(offset) <= TAG_FETCH_OFFSET,
              f"mean x {offset:+.1f} um from u_order's tf_ pins")
    else:
        check("pin stretch tag fetch above u_order's tf_ pins", False, "no tf_ pins found")
    order_bus_stretches(block, boxes)


def order_bus_stretches(block, boxes):
    """u_order's slice buses over or next to their slices, and its tf_ pins level with the tag-fetch fence"""
    order = block.findInst("u_order")
    widths = {}
    for iterm in order.getITerms():
        base = re.sub(r"\[\d+\]$", "", iterm.getMTerm().getName())
        widths[base] = widths.get(base, 0) + 1
    wrong = {slice_number: [] for slice_number in range(4)}
    tag_fetch_y = []
    for iterm in order.getITerms():
        name = iterm.getMTerm().getName()
        base = re.sub(r"\[\d+\]$", "", name)
        box = iterm.getBBox()
        if base.startswith("tf_"):
            tag_fetch_y.append(microns(block, (box.yMin() + box.yMax()) / 2))
        if not base.startswith(("res_", "mq_", "fill_valid", "fill_credit")):
            continue
        slice_number = slice_field(name, widths[base])
        x = microns(block, (box.xMin() + box.xMax()) / 2)
        left, _, right, _ = boxes[f"u_slice{slice_number}"]
        if not left - CHANNEL_LIMIT <= x <= right + CHANNEL_LIMIT:
            wrong[slice_number].append(f"{name} at x {x:.1f}")
    for slice_number, names in wrong.items():
        left, _, right, _ = boxes[f"u_slice{slice_number}"]
        check(f"pin stretch u_order's slice {slice_number} buses at u_slice{slice_number}", not names,
              f"{len(names)} outside x {left - CHANNEL_LIMIT:.1f} to {right + CHANNEL_LIMIT:.1f} {' '.join(names[:3])}")

    region = block.findRegion("tag_fetch")
    fences = list(region.getBoundaries()) if region else []
    if not fences or not tag_fetch_y:
        check("pin stretch u_order's tf_ pins level with the tag-fetch fence", False,
              f"{len(fences)} fence boxes and {len(tag_fetch_y)} tf_ pins found")
        return
    centre = microns(block, (fences[0].yMin() + fences[0].yMax()) / 2)
    offset = sum(tag_fetch_y) / len(tag_fetch_y) - centre
    check("pin stretch u_order's tf_ pins level with the tag-fetch fence", abs(offset) <= TAG_FETCH_OFFSET,
          f"mean y {offset:+.1f} um from the fence's centre")


def check_pins(level, block, limits):
    die = block.getDieArea()
    top_layer = limits["routing"]["top_layer"]
    widths = {}
    for bterm in block.getBTerms():
        base = re.sub(r"\[\d+\]$", "", bterm.getName())
        widths[base] = widths.get(base, 0) + 1
    wrong_side = []
    too_high = []
    supply = []
    for bterm in block.getBTerms():
        box = pin_box(bterm)
        if box is None:
            wrong_side.append(f"{bterm.getName()} unplaced")
            continue
        layer = box.getTechLayer().getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply.append(layer)
            continue
        if LAYERS.index(layer) > LAYERS.index(top_layer):
            too_high.append(bterm.getName())
        side = side_of(box, die)
        if side != expected_side(level, bterm.getName(), widths):
            wrong_side.append(f"{bterm.getName()} on {side}")
    check("pin sides", not wrong_side, f"{len(wrong_side)} misplaced {' '.join(wrong_side[:5])}")
    if level == "tcu_top":
        pin_stretches(block, die)
    check("pin layers", not too_high, f"{len(too_high)} above {top_layer}")
    expected = TARGETS[level]["supply_layer"]
    check("supply pin layer", supply and set(supply) == {expected}, f"{sorted(set(supply))}, target {expected}")


def fill_driver(bterm):
    """Flop behind an output pin, through buffers and inverters, or the reason that none was found"""
    net = bterm.getNet()
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None, "undriven"
        inst = drivers[0].getInst()
        master = inst.getMaster()
        if master.isSequential():
            return inst, ""
        if not re.match(r"(BUF|INV|HB)", master.getName()):
            return None, f"driven by {master.getName()}"
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None
                  and iterm.getNet().getSigType() == "SIGNAL"]
        net = inputs[0].getNet() if inputs else None
    return None, "unconnected"


def clock_gate(flop):
    """Clock gate that clocks a flop, through the tree's buffers"""
    iterm = flop.findITerm("CLK")
    net = iterm.getNet() if iterm else None
    while net is not None:
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if inst.getMaster().getName().startswith("ICG"):
            return inst.getName()
        if not re.match(r"(BUF|INV|CKINV|HB)", inst.getMaster().getName()):
            return None
        net = inst.findITerm("A").getNet()
    return None


def check_fill_banks(block):
    """Each fill port driven by its own bank of flops, behind its own clock gates, near its own edge

    A bank that shares its flops or its clock gate with the other port hangs on one clock subtree that spans the
    block's height.
    """
    die = block.getDieArea()
    owners = {}
    gates = {}
    banks = {}
    for side, buses in FILL_PORTS.items():
        pins = [bterm for bterm in block.getBTerms() if re.sub(r"\[\d+\]$", "", bterm.getName()) in buses]
        flops = {}
        problems = []
        for bterm in pins:
            flop, reason = fill_driver(bterm)
            if flop is None:
                problems.append(f"{bterm.getName()} {reason}")
                continue
            flops[flop.getName()] = flop
            owners.setdefault(flop.getName(), set()).add(side)
            gate = clock_gate(flop)
            if gate is not None:
                gates.setdefault(gate, set()).add(side)
        banks[side] = (pins, flops, problems)

    for side, (pins, flops, problems) in banks.items():
        edge = "north" if side == "top" else "south"
        shared = [name for name in flops if len(owners[name]) > 1]
        reach = []
        for flop in flops.values():
            box = flop.getBBox()
            y = (box.yMin() + box.yMax()) / 2
            reach.append(microns(block, die.yMax() - y if side == "top" else y - die.yMin()))
        farthest = max(reach, default=float("inf"))
        far = sum(1 for distance in reach if distance > FILL_BANK_REACH)
        own_gates = {gate for flop in flops.values() for gate in [clock_gate(flop)] if gate is not None}
        shared_gates = [gate for gate in own_gates if len(gates[gate]) > 1]
        detail = (f"{len(pins)} pins from {len(flops)} flops, {len(shared)} shared with the other port, "
                  f"{len(own_gates)} clock gates, {len(shared_gates)} shared, {far} flops beyond "
                  f"{FILL_BANK_REACH:g} um of the {edge} edge (farthest {farthest:.1f} um)")
        if problems:
            detail += f", {len(problems)} without a flop: {' '.join(problems[:3])}"
        check(f"fill bank {edge}", pins and not problems and not shared and not shared_gates and not far, detail)


def clock_port(net, cache):
    start = net
    while net.getName() not in cache:
        bterms = list(net.getBTerms())
        if bterms:
            cache[net.getName()] = bterms[0].getName()
            break
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A"
        net = inst.findITerm(pin).getNet()
        if net is None:
            return None
    cache[start.getName()] = cache[net.getName()]
    return cache[net.getName()]


def shift_loads(net, flops):
    """Scan flops whose shift input the net reaches, through buffers, and the ports that it reaches"""
    loads = []
    ports = [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if iterm.getMTerm().getName() == "SI" and inst.getName() in flops:
            loads.append(inst)
        elif iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", master):
            output = next(term for term in inst.getITerms() if term.isOutputSignal())
            if output.getNet() is not None:
                more_loads, more_ports = shift_loads(output.getNet(), flops)
                loads += more_loads
                ports += more_ports
    return loads, ports


def data_follower(inst):
    """Flop whose data input the output reaches through buffers and inverters alone"""
    nets = [inst.findITerm("QN").getNet()]
    while nets:
        net = nets.pop()
        if net is None:
            continue
        for iterm in net.getITerms():
            load = iterm.getInst()
            master = load.getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "D":
                return load
            if iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", master):
                nets += [term.getNet() for term in load.getITerms() if term.isOutputSignal()]
    return None


def check_chains(level, block):
    target = TARGETS[level]["chains"]
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    cache = {}
    seen = set()
    for index, domain in target.items():
        port_in = block.findBTerm(f"scan_in[{index}]")
        port_out = block.findBTerm(f"scan_out[{index}]")
        if port_in is None or port_out is None:
            check(f"chain {index}", False, "scan ports missing")
            continue
        net = port_in.getNet()
        chain = []
        problems = []
        while True:
            loads, ports = shift_loads(net, flops)
            if not loads:
                break
            if len(loads) > 1:
                problems.append(f"{net.getName()} feeds {len(loads)} shift inputs")
                break
            inst = loads[0]
            if inst.getName() in seen:
                problems.append(f"{inst.getName()} reached twice")
                break
            seen.add(inst.getName())
            chain.append(inst)
            net = inst.findITerm("QN").getNet()
        if not chain:
            check(f"chain {index}", False, "no flop behind scan_in")
            continue
        if port_out.getName() not in ports:
            problems.append("last flop does not drive scan_out")
        clocks = {clock_port(inst.findITerm("CLK").getNet(), cache) for inst in chain}
        if clocks != {domain}:
            problems.append(f"clocks {sorted(str(c) for c in clocks)}")
        for position, inst in enumerate(chain):
            if re.search(r"\.stage1(\\?\[\d+\\?\])?_reg$", inst.getName()):
                second = data_follower(inst)
                if position + 1 == len(chain) or second is None or chain[position + 1].getName() != second.getName():
                    problems.append(f"{inst.getName()} is not followed by its second stage")
        check(f"chain {index} ({domain})", not problems, f"{len(chain)} flops {' '.join(problems[:3])}")
    unchained = sorted(set(flops) - seen)
    check("every scan flop in a chain", not unchained, f"{len(unchained)} left out {' '.join(unchained[:3])}")


def check_fill_banks_in_def(path):
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(lef_dir, name) for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef")]
    missing = [name for name in [*lefs, path] if not os.path.exists(name)]
    if missing:
        check("fill bank inputs", False, f"not found: {' '.join(missing)}")
        return
    database = odb.dbDatabase.create()
    odb.read_lef(database, lefs[0])
    odb.read_lef(database, lefs[1])
    chip = odb.read_def(database.getTech(), path)
    if chip is None:
        check("fill bank inputs", False, f"{path} unreadable")
        return
    check_fill_banks(chip.getBlock())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed or routed database of the level")
    source.add_argument("--def", dest="def_file", help="check the fill banks of this DEF, read with the platform's LEF")
    parser.add_argument("--start", help="database at the start of placement, by default the scan stage's")
    parser.add_argument("--settings", help="level settings file, by default flow/LEVEL.mk")
    parser.add_argument("--global-placement", action="store_true",
                        help="cells are placed globally only, so only rows are held to the keep-outs")
    args = parser.parse_args()

    if args.def_file:
        print(f"check_floorplan: {args.level} fill banks from {args.def_file}", flush=True)
        check_fill_banks_in_def(args.def_file)
        print(f"{results['passed']} passed, {results['failed']} failed")
        sys.exit(1 if results["failed"] or not results["passed"] else 0)

    settings = read_settings(["flow/flow.mk", args.settings or f"flow/{args.level}.mk"])
    with open(f"signoff/{args.level}.limits.toml", "rb") as handle:
        limits = tomllib.load(handle)
    print(f"check_floorplan: {args.level} from {args.odb}", flush=True)
    check_settings(args.level, settings, limits)
    start = args.start or os.path.join(os.path.dirname(os.path.dirname(args.odb)), "scan", "scan.odb")
    check_start(args.level, start)

    if not os.path.exists(args.odb):
        check("database", False, f"{args.odb} not found")
    else:
        database = odb.dbDatabase.create()
        odb.read_db(database, args.odb)
        block = database.getChip().getBlock()
        check_rows(args.level, block, float(settings["FLOORPLAN_MACRO_HALO"]), not args.global_placement)
        check_macros(args.level, block)
        check_pins(args.level, block, limits)
        if args.level == "tcu_order":
            check_fill_banks(block)
        if args.level == "tcu_top":
            check_straps(block)
        check_chains(args.level, block)

    print(f"{results['passed']} passed, {results['failed']} failed")
    sys.exit(1 if results["failed"] else 0)


if __name__ == "__main__":
    main()
