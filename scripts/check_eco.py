#!/usr/bin/env python3
"""Late change targets"""

import argparse
import re
import sys

# Limits of the specification
NOC_BUDGET_PCT = 65.0
BUDGET_TOLERANCE_PCT = 0.1
DISTURBANCE_LIMIT_PCT = 4.0

# The top's own standard cells, without fillers, taps and ties
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
EXCLUDED_CELL = re.compile(r"^(FILLER|TAPCELL|TIEHI|TIELO)")

DELAY = re.compile(r"^set_(input|output)_delay\s+(?P<value>[-+\d.eE]+)\s+(?P<options>.*)\[get_ports \{(?P<port>[^}]+)\}\]\s*$")
CLOCK = re.compile(r"^create_clock\s+-name\s+(?P<name>\S+)\s+-period\s+(?P<period>[-+\d.eE]+)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# DEF orientations as transforms of a pin shape's offsets
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

# Cell pins that drive a net, and the pins that carry no data through a flop or a clock gate
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
FLOP_DATA = {"D"}
PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")

# The tag-fetch channels: ports of the top and pins of u_order at either end
CHANNELS = {
    "AR": {"ports": ("tf_axi_arvalid", "tf_axi_araddr", "tf_axi_arid[0]", "tf_axi_arid[1]"),
           "pins": ("tf_arvalid", "tf_araddr", "tf_arid")},
    "R": {"ports": ("tf_axi_rvalid", "tf_axi_rdata", "tf_axi_rresp", "tf_axi_rlast", "tf_axi_rid[0]", "tf_axi_rid[1]"),
          "pins": ("tf_rvalid", "tf_rdata", "tf_rresp", "tf_rlast", "tf_rid")},
}

results = {"passed": 0, "failed": 0}


class Unreadable(Exception):
    pass


def check(name, good, detail=""):
    results["passed" if good else "failed"] += 1
    print(f"{'PASS' if good else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)


def finish():
    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] or not results["passed"] else 0


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip()]


def read_def(path):
    """Die, pins and components of a DEF file"""
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*END DESIGN\b", text, re.M):
        raise Unreadable(f"{path}: no END DESIGN, the file is cut off")
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M)
    if not die:
        raise Unreadable(f"{path}: no DIEAREA")
    corners = [(int(x), int(y)) for x, y in POINT.findall(die.group(1))]
    if len(corners) != 2:
        raise Unreadable(f"{path}: DIEAREA is not a rectangle")
    die = (*corners[0], *corners[1])

    pins = {}
    for entry in section(text, "PINS", path):
        words = entry.split()
        if words[0] != "-":
            raise Unreadable(f"{path}: unparsed pin '{entry[:60]}'")
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        shapes = []
        for port in re.split(r"\+\s*PORT\b", entry)[1:] or [entry]:
            layer = re.search(r"\+\s*LAYER\s+(\S+)\s+(\(.*?\))\s*(\(.*?\))", port)
            placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+(\(.*?\))\s+(\w+)", port)
            if not layer or not placed:
                continue
            (low_x, low_y), (high_x, high_y) = [tuple(map(int, point)) for point in POINT.findall(layer.group(2) + layer.group(3))]
            origin_x, origin_y = map(int, POINT.findall(placed.group(2))[0])
            turn = ORIENTATIONS[placed.group(3)]
            xs, ys = zip(*(turn(x, y) for x, y in ((low_x, low_y), (high_x, high_y))))
            shapes.append((layer.group(1), origin_x + min(xs), origin_y + min(ys), origin_x + max(xs), origin_y + max(ys)))
        pins[words[1]] = {"direction": direction.group(1) if direction else "", "shapes": shapes}

    components = {}
    for entry in section(text, "COMPONENTS", path):
        words = entry.split()
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: unparsed component '{entry[:60]}'")
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        place = (int(placed.group(2)), int(placed.group(3)), placed.group(4)) if placed else None
        components[words[1]] = (words[2], place)
    return die, pins, components


def written_sdc(path):
    """Clock periods and the -max port delays of an SDC as write_sdc gives it"""
    periods = {}
    delays = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            clock = CLOCK.match(line)
            if clock:
                periods[clock.group("name")] = float(clock.group("period"))
                continue
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            delay = DELAY.match(line)
            if not delay:
                raise Unreadable(f"{path}:{number}: unparsed '{line[:80]}'")
            if "-max" not in delay.group("options").split() and "-min" in delay.group("options").split():
                continue
            on = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", delay.group("options"))
            if not on:
                raise Unreadable(f"{path}:{number}: delay without a clock")
            kind = "input" if line.startswith("set_input") else "output"
            delays.setdefault((delay.group("port"), kind), []).append((on.group(1), float(delay.group("value"))))
    if not periods:
        raise Unreadable(f"{path}: no create_clock")
    return periods, delays


def check_budget(arguments):
    """Every NoC port's -max delay as a share of its clock's period"""
    try:
        die, pins, components = read_def(arguments.def_file)
    except (OSError, Unreadable) as error:
        check("noc budget", False, f"no port list ({error})")
        return
    ports = {name: pin["direction"] for name, pin in pins.items() if name.startswith(arguments.prefix)}
    if not ports:
        check("noc budget", False, f"no {arguments.prefix} port in {arguments.def_file}")
        return
    for path in arguments.sdc:
        print(f"check_eco: {arguments.prefix} delays in {path}", flush=True)
        try:
            periods, delays = written_sdc(path)
        except (OSError, Unreadable) as error:
            check(f"noc budget {path}", False, f"unreadable ({error})")
            continue
        wrong = []
        for port, direction in sorted(ports.items()):
            kind = {"INPUT": "input", "OUTPUT": "output"}.get(direction)
            if kind is None:
                wrong.append(f"{port} has direction '{direction}'")
                continue
            found = delays.get((port.replace("\\", ""), kind), [])
            if not found:
                wrong.append(f"{port} has no {kind} delay")
                continue
            for clock, value in found:
                if clock != arguments.clock or clock not in periods:
                    wrong.append(f"{port} is timed on {clock}")
                    continue
                share = 100.0 * value / periods[clock]
                if abs(share - arguments.budget) > BUDGET_TOLERANCE_PCT:
                    wrong.append(f"{port} {kind} {share:.1f}%")
        check(f"noc budget {path}", not wrong,
              f"{len(ports)} {arguments.prefix} ports at {arguments.budget:g}% of their clock's period"
              if not wrong else f"{len(wrong)} of {len(ports)} ports off {arguments.budget:g}%: {'; '.join(wrong[:4])}")


def check_pins(arguments):
    """Tag-fetch pins on the west half of the south edge, in the base's order and spacing"""
    print(f"check_eco: {arguments.prefix} pins in {arguments.def_file}", flush=True)
    try:
        die, pins, components = read_def(arguments.def_file)
        base = read_def(arguments.base)[1] if arguments.base else None
    except (OSError, Unreadable) as error:
        check("tag-fetch pins", False, f"unreadable ({error})")
        return
    left, bottom, right, top = die
    middle = (left + right) / 2
    chosen = {name: pin for name, pin in pins.items() if name.startswith(arguments.prefix)}
    if not chosen:
        check("tag-fetch pins", False, f"no {arguments.prefix} pin")
        return
    wrong = []
    for name, pin in sorted(chosen.items()):
        if not pin["shapes"]:
            wrong.append(f"{name} unplaced")
            continue
        for layer, low_x, low_y, high_x, high_y in pin["shapes"]:
            if low_y != bottom or high_x > middle or low_x < left:
                wrong.append(f"{name} at ({(low_x + high_x) / 2000:.3f}, {(low_y + high_y) / 2000:.3f}) um")
                break
    check("tag-fetch pins on the west half of the south edge", not wrong,
          f"{len(chosen)} pins" if not wrong else f"{len(wrong)} of {len(chosen)} elsewhere: {'; '.join(wrong[:4])}")
    if base is None:
        return

    # Compare the order and spacing along the edge with the base's
    def along(found):
        return sorted((shapes[0][1], name) for name, pin in found.items()
                      if name.startswith(arguments.prefix) for shapes in [pin["shapes"]] if shapes)
    new = along(chosen)
    old = along(base)
    same_order = [name for _, name in new] == [name for _, name in old]
    check("tag-fetch pin order", same_order and len(new) == len(old),
          f"{len(new)} pins, base {len(old)}" + ("" if same_order else ", order differs"))
    if same_order and new:
        offsets = {x - old_x for (x, _), (old_x, _) in zip(new, old)}
        check("tag-fetch pin spacing", len(offsets) == 1,
              f"shifted by {min(offsets) / 1000:.3f} um" if len(offsets) == 1 else f"{len(offsets)} different shifts")


def own_cells(components):
    return {name: cell for name, cell in components.items()
            if STANDARD_CELL.search(cell[0]) and not EXCLUDED_CELL.match(cell[0])}


def check_count(arguments):
    """Cells added, removed, resized or moved from the base to the ECO"""
    print(f"check_eco: disturbance from {arguments.base} to {arguments.def_file}", flush=True)
    try:
        base = own_cells(read_def(arguments.base)[2])
        eco = own_cells(read_def(arguments.def_file)[2])
    except (OSError, Unreadable) as error:
        check("disturbance", False, f"unreadable ({error})")
        return
    if not base:
        check("disturbance", False, f"no standard cell in {arguments.base}")
        return
    unplaced = [name for name, (master, place) in eco.items() if place is None]
    check("eco cells placed", not unplaced, f"{len(unplaced)} unplaced" + "".join(f" {name}" for name in unplaced[:4]))
    added = [name for name in eco if name not in base]
    removed = [name for name in base if name not in eco]
    resized = [name for name in base if name in eco and eco[name][0] != base[name][0]]
    moved = [name for name in base if name in eco and eco[name][0] == base[name][0] and eco[name][1] != base[name][1]]
    count = len(added) + len(removed) + len(resized) + len(moved)
    share = 100.0 * count / len(base)
    print(f"check_eco: {len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved "
          f"of {len(base)} base cells", flush=True)
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            print(f"check_eco: {label} {' '.join(sorted(names)[:8])}", flush=True)
    check("disturbance", share <= arguments.limit,
          f"{count} cells, {share:.2f}% of {len(base)}, at most {arguments.limit:g}%")


def routed_clock_nets(path):
    """Wire shapes of each routed clock net of a DEF file, as merged segments and vias"""
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*END DESIGN\b", text, re.M):
        raise Unreadable(f"{path}: no END DESIGN, the file is cut off")
    found = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS\b", text, re.S | re.M)
    if not found:
        raise Unreadable(f"{path}: no NETS section")
    nets = {}
    for entry in re.split(r"\n\s*-\s+", found.group(1))[1:]:
        if not re.search(r"\+\s*USE\s+CLOCK\b", entry) or "+ ROUTED" not in entry:
            continue
        name = entry.split()[0].replace("\\", "")
        body = re.split(r"\+\s*ROUTED\b", entry, 1)[1]
        body = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY)\b|;", body, 1)[0]
        nets[name] = wire_shapes(body)
    return nets


def wire_shapes(body):
    """Segments merged along each track, and vias, so that two encodings of one wire compare equal"""
    spans = {}
    vias = set()
    for statement in re.split(r"\bNEW\b", body):
        layer = None
        x = y = None
        skip = False
        for first, second, word in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|(\S+)", statement):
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
                    spans.setdefault((layer, "h", y), []).append(tuple(sorted((x, next_x))))
                else:
                    spans.setdefault((layer, "v", x), []).append(tuple(sorted((y, next_y))))
            x, y = next_x, next_y
    merged = set()
    for key, pieces in spans.items():
        pieces.sort()
        low, high = pieces[0]
        for start, end in pieces[1:]:
            if start <= high:
                high = max(high, end)
            else:
                merged.add((key, low, high))
                low, high = start, end
        merged.add((key, low, high))
    return frozenset(merged), frozenset(vias)


def check_clock(arguments):
    """Wires of the base's clock nets, unchanged in the ECO"""
    print(f"check_eco: clock wires from {arguments.base} to {arguments.def_file}", flush=True)
    try:
        base = routed_clock_nets(arguments.base)
        eco = routed_clock_nets(arguments.def_file)
    except (OSError, Unreadable) as error:
        check("clock wires", False, f"unreadable ({error})")
        return
    if not base:
        check("clock wires", False, f"no routed clock net in {arguments.base}")
        return
    rewired = sorted(name for name in base if eco.get(name) != base[name])
    for name in rewired[:8]:
        print(f"check_eco: clock net {name} rewired", flush=True)
    check("clock wires", not rewired, f"{len(rewired)} of {len(base)} clock nets rewired")


def net_names(expression):
    """Nets of a connection, one for each bit that it names"""
    expression = expression.strip().strip("{}")
    names = []
    for word in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+", expression):
        names.append(word[1:] if word.startswith("\\") else word)
    return names


def read_netlist(path):
    """Cells of the top module with their connections, and u_order's pins"""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if "endmodule" not in text:
        raise Unreadable(f"{path}: no endmodule, the file is cut off")
    cells = []
    order = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("module", "input", "output", "inout", "wire", "endmodule"):
            continue
        if statement.startswith("assign"):
            left, _, right = statement[len("assign"):].partition("=")
            for target, source in zip(net_names(left), net_names(right)):
                cells.append(("assign", {"A": [source]}, {"Y": [target]}))
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            continue
        master, name, body = match.groups()
        pins = {pin: net_names(nets) for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        if master == "tcu_order":
            order = pins
            continue
        inputs = {pin: nets for pin, nets in pins.items() if pin not in OUTPUT_PINS}
        outputs = {pin: nets for pin, nets in pins.items() if pin in OUTPUT_PINS}
        cells.append((master, inputs, outputs))
    if not cells or not order:
        raise Unreadable(f"{path}: no cells, or no u_order instance")
    return cells, order


def channel_stages(cells, order, channel, forward):
    """Fewest registers between each port bit of a channel and u_order, as {bit: stages}"""
    ends = {net for pin in CHANNELS[channel]["pins"] for net in order.get(pin, [])}
    if not ends:
        raise Unreadable(f"u_order has no pin {' '.join(CHANNELS[channel]['pins'])}")
    steps = {}
    constants = set()
    for master, inputs, outputs in cells:
        if master.startswith(("TIEHI", "TIELO")):
            constants.update(net for nets in outputs.values() for net in nets)
        flop = bool(FLOP.match(master))
        if master.startswith("ICG"):
            continue
        sources = [net for pin, nets in inputs.items() if not flop or pin in FLOP_DATA for net in nets]
        targets = [net for nets in outputs.values() for net in nets]
        constants.update(net for net in sources if re.match(r"\d+'", net))
        for source in sources:
            for target in targets:
                if forward:
                    steps.setdefault(source, []).append((target, int(flop)))
                else:
                    steps.setdefault(target, []).append((source, int(flop)))
    found = {}
    for port in CHANNELS[channel]["ports"]:
        bits = [net for net in steps if net == port or PORT_BIT.match(net) and PORT_BIT.match(net).group(1) == port]
        for bit in bits:
            best = {bit: 0}
            queue = [bit]
            while queue:
                net = queue.pop(0)
                for following, cost in steps.get(net, []):
                    if following not in best or best[net] + cost < best[following]:
                        best[following] = best[net] + cost
                        queue.append(following)
            reached = [best[net] for net in ends if net in best]
            leaves = {net for net in best if net not in steps}
            if not reached and leaves and leaves <= constants:
                continue
            found[bit] = min(reached) if reached else None
    return found


def check_latency(arguments):
    """Registers on the tag-fetch channels of the base and ECO netlists"""
    depth = {}
    for label, path in (("base", arguments.base), ("eco", arguments.netlist)):
        print(f"check_eco: tag-fetch registers in the {label} netlist {path}", flush=True)
        try:
            cells, order = read_netlist(path)
            for channel in CHANNELS:
                stages = channel_stages(cells, order, channel, forward=channel == "R")
                unreached = sorted(bit for bit, count in stages.items() if count is None)
                if not stages or unreached:
                    raise Unreadable(f"{channel}: {len(unreached)} of {len(stages)} port bits reach no u_order pin "
                                     f"{' '.join(unreached[:3])}")
                depth[label, channel] = (min(stages.values()), max(stages.values()))
                print(f"check_eco: {label} {channel} {len(stages)} port bits, {depth[label, channel][0]} to "
                      f"{depth[label, channel][1]} registers", flush=True)
        except (OSError, Unreadable) as error:
            check("tag-fetch latency", False, f"{label} unreadable ({error})")
            return
    added = sum(depth["eco", channel][1] - depth["base", channel][1] for channel in CHANNELS)
    check("tag-fetch latency", 0 <= added <= arguments.limit and depth["eco", "R"] == depth["base", "R"],
          f"{added:+d} cycle{'' if abs(added) == 1 else 's'} on the round trip (AR {depth['base', 'AR'][1]} to {depth['eco', 'AR'][1]}, "
          f"R {depth['base', 'R'][1]} to {depth['eco', 'R'][1]}), at most {arguments.limit}, none on R")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    budget = commands.add_parser("budget", help="NoC port delays in the SDCs as the timer wrote them")
    budget.add_argument("def_file", metavar="DEF", help="the ECO's DEF, for the list of ports")
    budget.add_argument("sdc", nargs="+", metavar="SDC")
    budget.add_argument("--prefix", default="m_axi_")
    budget.add_argument("--budget", type=float, default=NOC_BUDGET_PCT)
    budget.add_argument("--clock", default="clk_core")
    budget.set_defaults(run=check_budget)

    pins = commands.add_parser("pins", help="tag-fetch pins of the ECO's DEF")
    pins.add_argument("def_file", metavar="DEF")
    pins.add_argument("--base", metavar="DEF", help="the base's DEF, for the order and spacing")
    pins.add_argument("--prefix", default="tf_axi_")
    pins.set_defaults(run=check_pins)

    count = commands.add_parser("count", help="cells disturbed from the base's DEF to the ECO's")
    count.add_argument("base", metavar="BASE_DEF")
    count.add_argument("def_file", metavar="DEF")
    count.add_argument("--limit", type=float, default=DISTURBANCE_LIMIT_PCT)
    count.set_defaults(run=check_count)

    clock = commands.add_parser("clock", help="wires of the clock nets, base's DEF against the ECO's")
    clock.add_argument("base", metavar="BASE_DEF")
    clock.add_argument("def_file", metavar="DEF")
    clock.set_defaults(run=check_clock)

    latency = commands.add_parser("latency", help="registers on the tag-fetch channels, base against ECO")
    latency.add_argument("base", metavar="BASE_NETLIST")
    latency.add_argument("netlist", metavar="NETLIST")
    latency.add_argument("--limit", type=int, default=1)
    latency.set_defaults(run=check_latency)

    arguments = parser.parse_args()
    arguments.run(arguments)
    sys.exit(finish())


if __name__ == "__main__":
    main()
