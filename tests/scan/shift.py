#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
TESTBENCH = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
SIMULATION_LIMIT = 600

# Chains of each level in the specification, by clock port or by the partition pin they pass through
CHAINS = {
    "tcu_slice": {0: "clk_core", 1: "clk_core"},
    "tcu_order": {0: "clk_core", 1: "clk_core", 2: "clk_core", 3: "clk_core"},
    "tcu_top": {
        **{index: ("u_slice%d" % (index // 2), index % 2) for index in range(8)},
        **{index: ("u_order", index - 8) for index in range(8, 12)},
        12: "clk_core",
        13: "clk_core",
        14: "clk_core",
        15: "clk_ring",
    },
}
PARTITIONS = ("tcu_slice", "tcu_order")
PARTITION_RTL = {name: os.path.join(ROOT, "rtl", name[len("tcu_"):], f"{name}.sv") for name in PARTITIONS}

# Liberty of every threshold voltage, read for the cell functions alone
LIBERTY_GROUPS = ("AO_211120.lib.gz", "INVBUF_220122.lib.gz", "OA_211120.lib.gz", "SIMPLE_211120.lib.gz", "SEQ_220123.lib")
THRESHOLDS = ("LVT", "RVT", "SLVT")

# SRAM models, from the kit where it has a usable one
MACRO_MODELS = {
    "fakeram_256x128": os.path.join(PLATFORM, "verilog", "fakeram_256x128.v"),
    "fakeram7_64x28": os.path.join(ROOT, "rtl", "models", "fakeram7_64x28.sv"),
    "fakeregfile_128x64": os.path.join(ROOT, "rtl", "models", "fakeregfile_128x64.sv"),
}

SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
CLOCK_GATE = re.compile(r"^ICGx")
FIRST_STAGE = re.compile(r"\.stage1(\[\d+\])?_reg$")

# The latch is open while CLK is low, so GCLK gets whole pulses
CLOCK_GATE_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=\#])
""", re.S | re.X)


class ScanError(Exception):
    pass


def say(text):
    print(f"scan: {text}", flush=True)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.wires = {}
        self.instances = []


class Instance:
    def __init__(self, master, name, line):
        self.master = master
        self.name = name
        self.line = line
        self.pins = []

    def connections(self):
        for pin, bits in self.pins:
            for index, net in bits:
                yield pin, index, net


def tokenize(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ScanError(f"{path}:{line}: cannot read '{text[position:match.start()][:40]}'")
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind in ("space", "comment"):
            line += value.count("\n")
            continue
        tokens.append((kind, value, line))
    if position != len(text):
        raise ScanError(f"{path}:{line}: cannot read '{text[position:position + 40]}'")
    return tokens


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            return ("end", "", -1)
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise ScanError(f"{self.path}: file ends inside a statement")
        if expected is not None and token[1] != expected:
            raise ScanError(f"{self.path}:{token[2]}: unparsed line, expected '{expected}' at '{token[1]}'")
        self.position += 1
        return token

    def identifier(self):
        kind, value, line = self.take()
        if kind not in ("name", "escaped"):
            raise ScanError(f"{self.path}:{line}: unparsed line, expected a name at '{value}'")
        return value

    def number(self):
        kind, value, line = self.take()
        if kind != "number" or not value.isdigit():
            raise ScanError(f"{self.path}:{line}: unparsed line, expected an index at '{value}'")
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            self.take("module")
            module = Module(self.identifier())
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            self.body(module)
            modules[module.name] = module
        return modules

    def body(self, module):
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return
            if value in ("input", "output", "inout"):
                self.take()
                bits = self.range()
                for name in self.names():
                    module.direction[name] = value
                    module.ranges[name] = bits
            elif value == "wire":
                self.take()
                bits = self.range()
                for name in self.names():
                    module.wires[name] = bits
            elif value == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise ScanError(f"{self.path}:{line}: assign of {len(source)} bits to {len(target)}")
                for left, right in zip(target, source):
                    instance = Instance("assign", f"assign {left}", line)
                    instance.pins = [("A", [(None, right)]), ("Y", [(None, left)])]
                    module.instances.append(instance)
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise ScanError(f"{self.path}:{line}: unparsed line at '{value}'")

    def names(self):
        names = [self.identifier()]
        while self.peek()[1] == ",":
            self.take(",")
            names.append(self.identifier())
        self.take(";")
        return names

    def instance(self, module):
        line = self.peek()[2]
        master = self.identifier()
        if self.peek()[1] == "#":
            raise ScanError(f"{self.path}:{line}: unparsed line, parameters on {master}")
        instance = Instance(master, self.identifier(), line)
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            grouped = self.peek()[1] == "{"
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if len(bits) == 1 and not grouped:
                instance.pins.append((pin, [(None, bits[0])]))
            else:
                instance.pins.append((pin, list(zip(range(len(bits) - 1, -1, -1), bits))))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self, module):
        """Expand an expression into net bits, most significant first"""
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            match = re.match(r"^(\d+)'[bB]([01]+)$", value)
            if not match or int(match.group(1)) != len(match.group(2)):
                raise ScanError(f"{self.path}:{line}: unparsed constant {value}")
            return [f"1'b{bit}" for bit in match.group(2)]
        name = self.identifier()
        separator = " " if name.startswith("\\") else ""
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
            self.take("]")
        else:
            bits = module.ranges.get(name) or module.wires.get(name)
            if not bits:
                return [name]
            high, low = bits
        step = -1 if high >= low else 1
        return [f"{name}{separator}[{index}]" for index in range(high, low + step, step)]


def net_text(net):
    return net + " " if net.startswith("\\") and " " not in net else net


def net_base(net):
    return re.sub(r" \[\d+\]$" if net.startswith("\\") else r"\[\d+\]$", "", net)


def read_directions(path):
    """Read the pin directions of every module in a model file"""
    with open(path) as handle:
        text = handle.read()
    directions = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        pins = {}
        for port in re.finditer(r"\b(input|output|inout)\s+(?:(?:logic|wire|reg)\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2)):
            pins[port.group(2)] = port.group(1)
        directions[match.group(1)] = pins
    return directions


class Design:
    """Index the drivers and loads of every net of one module"""

    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        self.driver = {}
        self.loads = {}
        for name in module.ports:
            for net in self.port_bits(name):
                if module.direction[name] == "input":
                    self.driver[net] = ("port", net)
                else:
                    self.loads.setdefault(net, []).append(("port", net))
        for instance in module.instances:
            pins = directions.get(instance.master)
            if pins is None:
                raise ScanError(f"no model gives the pins of {instance.master} ({instance.name})")
            for pin, index, net in instance.connections():
                if pin not in pins:
                    raise ScanError(f"{instance.master} has no pin {pin} ({instance.name})")
                if net.startswith("1'b"):
                    continue
                if pins[pin] == "output":
                    if net in self.driver:
                        raise ScanError(f"net {net} has two drivers")
                    self.driver[net] = (instance, pin if index is None else f"{pin}[{index}]")
                else:
                    self.loads.setdefault(net, []).append((instance, pin if index is None else f"{pin}[{index}]"))

    def port_bits(self, name):
        bits = self.module.ranges.get(name)
        if not bits:
            return [name]
        high, low = bits
        return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]


def pin_net(instance, pin):
    for name, index, net in instance.connections():
        if (name if index is None else f"{name}[{index}]") == pin:
            return net
    return None


def is_partition(instance):
    return instance.master in PARTITIONS


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.clocks = set()
        self.through = []
        self.problems = []
        self.length = 0


def trace_back(design, net, allow_inverters):
    """Find the port that drives a net through buffers, clock gates and, if allowed, inverters"""
    inversions = 0
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        if net.startswith("1'b"):
            return net, inversions
        driver = design.driver.get(net)
        if driver is None:
            return None, inversions
        source, pin = driver
        if source == "port":
            return net, inversions
        master = source.master
        if source.master == "assign" or BUFFER.match(master):
            net = pin_net(source, "A")
        elif INVERTER.match(master) and allow_inverters:
            net = pin_net(source, "A")
            inversions += 1
        elif CLOCK_GATE.match(master) and pin == "GCLK":
            net = pin_net(source, "CLK")
        else:
            return f"{master} {source.name}", inversions
    return None, inversions


def sources_of(design, net):
    """List the nets that drive a net through buffers and inverters"""
    nets = []
    while net is not None and net not in nets:
        nets.append(net)
        driver = design.driver.get(net)
        if driver is None or driver[0] == "port":
            break
        source = driver[0]
        if source.master == "assign" or BUFFER.match(source.master) or INVERTER.match(source.master):
            net = pin_net(source, "A")
        else:
            break
    return nets


def next_link(design, net):
    """Find the scan loads that a net reaches through buffers and inverters, with the inversions on the way"""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in design.loads.get(net, []):
            if load == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inversions))
            elif SCAN_FLOP.match(load.master) and pin == "SI":
                found.append((load, pin, inversions))
            elif is_partition(load) and pin.startswith("scan_in["):
                found.append((load, pin, inversions))
            elif load.master == "assign" or (BUFFER.match(load.master) and pin == "A"):
                queue.append((pin_net(load, "Y"), inversions))
            elif INVERTER.match(load.master) and pin == "A":
                queue.append((pin_net(load, "Y"), inversions + 1))
    return found


def trace_chains(level, design, partition_chains):
    """Follow every chain of a level from scan_in to scan_out"""
    expected = CHAINS[level]
    chains = {}
    owner = {}
    passed = set()
    for index, target in sorted(expected.items()):
        chain = Chain(index)
        chains[index] = chain
        start = f"scan_in[{index}]"
        if design.driver.get(start) != ("port", start):
            chain.problems.append(f"no port {start}")
            continue
        net = start
        while True:
            links = next_link(design, net)
            if len(links) != 1:
                where = f"after {chain.flops[-1].name}" if chain.flops else f"from {start}"
                if not links:
                    chain.problems.append(f"ends {where} at net {net} without reaching scan_out")
                else:
                    names = ", ".join(link[0].name if link[0] != "port" else link[1] for link in links[:3])
                    chain.problems.append(f"branches {where} to {names}")
                break
            load, pin, inversions = links[0]
            chain.inversions += inversions
            if load == "port":
                if pin != f"scan_out[{index}]":
                    chain.problems.append(f"reaches {pin}")
                break
            if is_partition(load):
                bit = int(pin[len("scan_in["):-1])
                if target != (load.name, bit):
                    chain.problems.append(f"enters {load.name} {pin}, the specification puts it in {target}")
                inner = partition_chains.get(load.master, {}).get(bit)
                if (load, bit) in passed:
                    chain.problems.append(f"passes {load.name} {pin} again")
                    break
                passed.add((load, bit))
                clock_pins = [name for name, _, _ in load.connections() if name.startswith("clk")]
                if inner is not None:
                    chain.length += inner.length
                    chain.inversions += inner.inversions
                    chain.through.append(f"{load.name} ({inner.length} flops)")
                    clock_pins = sorted(inner.clocks)
                    if inner.problems:
                        chain.problems.append(f"{load.name} chain {bit} is broken")
                else:
                    chain.through.append(f"{load.name} (black box)")
                for clock_pin in clock_pins:
                    port, _ = trace_back(design, pin_net(load, clock_pin), False)
                    chain.clocks.add(port)
                net = pin_net(load, f"scan_out[{bit}]")
                if net is None:
                    chain.problems.append(f"{load.name} scan_out[{bit}] is open")
                    break
                continue
            if load in owner:
                chain.problems.append(f"reaches {load.name} again, already on chain {owner[load]}")
                break
            owner[load] = index
            chain.flops.append(load)
            chain.length += 1
            chain.inversions += 1
            port, _ = trace_back(design, pin_net(load, "CLK"), False)
            chain.clocks.add(port)
            net = pin_net(load, "QN")
            if net is None:
                chain.problems.append(f"{load.name} QN is open")
                break
        if isinstance(target, str) and chain.clocks and chain.clocks != {target}:
            chain.problems.append(f"clocked by {', '.join(sorted(map(str, chain.clocks)))}, the specification gives {target}")
        if isinstance(target, tuple) and not chain.through:
            chain.problems.append(f"does not pass through {target[0]}")
        if isinstance(target, tuple) and chain.flops:
            chain.problems.append(f"holds {len(chain.flops)} flops of the top, first {chain.flops[0].name}")
        if len(chain.clocks) > 1:
            chain.problems.append("mixes clocks")
    return chains, owner


def check_structure(level, design, chains, owner):
    """Check scan enables, flops left off the chains and synchronizer first stages"""
    problems = []
    flops = [instance for instance in design.module.instances if SCAN_FLOP.match(instance.master)]
    plain = [instance for instance in design.module.instances if PLAIN_FLOP.match(instance.master)]
    gates = [instance for instance in design.module.instances if CLOCK_GATE.match(instance.master)]
    if plain:
        problems.append(f"{len(plain)} flops have no scan input, first {plain[0].name} ({plain[0].master})")
    left_out = [flop for flop in flops if flop not in owner]
    if left_out:
        problems.append(f"{len(left_out)} scan flops are on no chain, first {left_out[0].name}")

    # Every scan flop and clock gate must take SE from scan_en
    for kind, cells in (("scan flops", flops), ("clock gates", gates)):
        wrong = []
        for cell in cells:
            port, inversions = trace_back(design, pin_net(cell, "SE"), True)
            if port != "scan_en" or inversions % 2:
                wrong.append(cell)
        if wrong:
            problems.append(f"{len(wrong)} {kind} do not take SE from scan_en, first {wrong[0].name}")
        say(f"{level}: SE of {len(cells) - len(wrong)} of {len(cells)} {kind} comes from scan_en")

    # A first stage must be followed by its own second stage
    first_stages = [flop for flop in flops if FIRST_STAGE.search(flop.name)]
    before = len(problems)
    for flop in first_stages:
        chain = chains.get(owner.get(flop))
        if chain is None:
            continue
        position = chain.flops.index(flop)
        if position + 1 == len(chain.flops):
            problems.append(f"chain {chain.index} ends on synchronizer first stage {flop.name}")
            continue
        second = chain.flops[position + 1]
        if pin_net(flop, "QN") not in sources_of(design, pin_net(second, "D")):
            problems.append(f"synchronizer first stage {flop.name} is followed by {second.name}, not its second stage")
    say(f"{level}: {len(first_stages)} synchronizer first stages, {len(problems) - before} misplaced")
    return problems


def write_netlist(path, modules, keep):
    """Write modules, keeping only the instances and pins in keep"""
    with open(path, "w") as handle:
        for module in modules:
            kept = keep.get(module.name) if keep else None
            handle.write(f"module {module.name} ({', '.join(net_text(port) for port in module.ports)});\n")
            for name in module.ports:
                bits = module.ranges.get(name)
                width = f"[{bits[0]}:{bits[1]}] " if bits else ""
                handle.write(f"  {module.direction[name]} {width}{net_text(name)};\n")
            declared = set(module.ports)
            for instance in module.instances:
                pins = kept.get(instance) if kept is not None else {pin: None for pin, _ in instance.pins}
                if pins is None:
                    continue
                for pin, bits in instance.pins:
                    if pin not in pins:
                        continue
                    for _, net in bits:
                        base = net_base(net)
                        if base in declared or net.startswith("1'b"):
                            continue
                        declared.add(base)
                        width = module.wires.get(base)
                        if width is None and base != net:
                            raise ScanError(f"{module.name}: {base} is not declared")
                        handle.write(f"  wire {f'[{width[0]}:{width[1]}] ' if width else ''}{net_text(base)};\n")
            for instance in module.instances:
                pins = kept.get(instance) if kept is not None else {pin: None for pin, _ in instance.pins}
                if pins is None:
                    continue
                name = instance.name
                # Verilator rejects an instance named like a net, as the flow names some split buffers
                if name in declared or name in module.wires:
                    name += "_cell"
                if instance.master == "assign":
                    handle.write(f"  assign {net_text(pin_net(instance, 'Y'))} = {net_text(pin_net(instance, 'A'))};\n")
                    continue
                connections = []
                for pin, bits in instance.pins:
                    if pin not in pins:
                        continue
                    nets = [pins[pin]] * len(bits) if pins[pin] else [net for _, net in bits]
                    if not nets:
                        text = ""
                    elif len(nets) == 1:
                        text = net_text(nets[0])
                    else:
                        text = "{" + ", ".join(net_text(net) for net in nets) + "}"
                    connections.append(f".{pin}({text})")
                handle.write(f"  {instance.master} {net_text(name)} ({', '.join(connections)});\n")
            handle.write("endmodule\n\n")


def shift_cone(design, partition_inputs):
    """Collect the instances and pins that can reach a scan_out port while scan_en is high"""
    keep = {}
    used_inputs = set()
    queue = [f"scan_out[{index}]" for index in range(len(design.port_bits("scan_out")))]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None:
            continue
        source, _ = driver
        if source == "port":
            used_inputs.add(net)
            continue
        if source in keep:
            continue
        master = source.master
        pins = {}
        for pin, bits in source.pins:
            direction = design.directions[master][pin]
            if direction == "output":
                pins[pin] = None
            elif SCAN_FLOP.match(master) and pin == "D":
                pins[pin] = "1'b0"
            elif CLOCK_GATE.match(master) and pin == "ENA":
                pins[pin] = "1'b0"
            elif is_partition(source) and pin not in partition_inputs[master]:
                continue
            else:
                pins[pin] = None
                queue.extend(net for _, net in bits)
        keep[source] = pins
    return keep, used_inputs


def generate_models(build, masters):
    """Write cell models from the Liberty functions, and add the clock gate and physical cells"""
    cells = os.path.join(build, "cells.v")
    liberty = []
    for threshold in THRESHOLDS:
        for group in LIBERTY_GROUPS:
            kind, release = group.split("_", 1)
            path = os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{kind}_{threshold}_SS_nldm_{release}")
            if not os.path.isfile(path):
                raise ScanError(f"missing Liberty {path}")
            liberty.append(path)
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty)
    result = subprocess.run(["yosys", "-q", "-p", f"{script} opt_clean; write_verilog -noattr {cells}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise ScanError(f"yosys could not read the Liberty: {result.stderr.strip()[:300]}")
    directions = read_directions(cells)

    # Add what Liberty leaves out
    own = os.path.join(build, "own_cells.v")
    files = [cells, own]
    with open(own, "w") as handle:
        handle.write("// Generated by tests/scan/shift.py: clock gate and physical cell models\n\n")
        for master, connected in sorted(masters.items()):
            if master in directions or master in PARTITIONS or master == "assign":
                continue
            if CLOCK_GATE.match(master):
                handle.write(CLOCK_GATE_MODEL.format(name=master) + "\n")
            elif master in MACRO_MODELS:
                if not os.path.isfile(MACRO_MODELS[master]):
                    raise ScanError(f"missing model {MACRO_MODELS[master]}")
                files.append(MACRO_MODELS[master])
            elif not connected:
                handle.write(f"module {master};\nendmodule\n\n")
            else:
                raise ScanError(f"no model for cell {master}")
    for path in files[1:]:
        directions.update(read_directions(path))
    return files, directions


def black_box(instances):
    """Write a partition stand-in whose chains are wires, with the pins that the top connects"""
    master = instances[0].master
    source = PARTITION_RTL[master]
    if not os.path.isfile(source):
        raise ScanError(f"missing {source}, which gives the pins of {master}")
    directions = read_directions(source).get(master, {})
    widths = {}
    for instance in instances:
        for pin, bits in instance.pins:
            if pin not in directions:
                raise ScanError(f"{instance.name} connects {pin}, which {source} does not declare")
            widths[pin] = max(widths.get(pin, 1), len(bits))
    lines = [f"// Generated by tests/scan/shift.py: {master} as a black box", f"module {master} ({', '.join(widths)});"]
    for pin, width in widths.items():
        lines.append(f"  {directions[pin]} {f'[{width - 1}:0] ' if width > 1 else ''}{pin};")
    for pin in widths:
        if directions[pin] == "output" and pin != "scan_out":
            lines.append(f"  assign {pin} = '0;")
    lines.append("  assign scan_out = scan_in;")
    lines.append("endmodule\n")
    return "\n".join(lines), directions


def write_odb_netlist(odb, path):
    if not os.path.isfile(odb):
        raise ScanError(f"missing database {odb}")
    script = path + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {{{odb}}}\nwrite_verilog {{{path}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(path):
        raise ScanError(f"openroad could not write {path}: {(result.stdout + result.stderr)[-300:]}")


def cut_link(source, target, flop):
    """Copy a netlist with the shift input of one flop tied low"""
    with open(source) as handle:
        lines = handle.readlines()
    for number in range(flop.line - 1, min(flop.line + 12, len(lines))):
        if ".SI(" in lines[number]:
            lines[number] = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", lines[number])
            break
    else:
        raise ScanError(f"no SI pin found for {flop.name}")
    with open(target, "w") as handle:
        handle.writelines(lines)


def report_chains(level, chains):
    for chain in chains.values():
        through = f" through {', '.join(chain.through)}" if chain.through else ""
        clocks = ", ".join(sorted(str(clock) for clock in chain.clocks)) or "no clock"
        state = "broken" if chain.problems else "ok"
        say(f"{level} chain {chain.index}: {chain.length} flops ({len(chain.flops)} of its own){through}, "
            f"{clocks}, {'inverting' if chain.inversions % 2 else 'not inverting'}, {state}")


class Check:
    """Hold the netlists of one run, their chains and what failed"""

    def __init__(self, level, netlist, partition_files, build):
        self.level = level
        self.build = build
        self.partition_files = partition_files
        self.failures = []

        say(f"reading {netlist}")
        self.modules = Parser(netlist).modules()
        if level not in self.modules:
            raise ScanError(f"{netlist} holds no module {level}")
        for name, path in partition_files.items():
            say(f"reading {path}")
            modules = Parser(path).modules()
            if name not in modules:
                raise ScanError(f"{path} holds no module {name}")
            self.modules[name] = modules[name]
        self.order = list(partition_files) + [level]
        self.masters = {}
        for name in self.order:
            for instance in self.modules[name].instances:
                connected = any(True for _ in instance.connections())
                self.masters[instance.master] = self.masters.get(instance.master, False) or connected
        count = sum(len(self.modules[name].instances) for name in self.order)
        say(f"{count} instances of {len(self.masters)} masters")

    def trace(self, model_directions):
        self.directions = dict(model_directions)
        self.directions["assign"] = {"A": "input", "Y": "output"}
        self.partition_chains = {}
        self.designs = {}
        for name in self.partition_files:
            self.directions[name] = {port: self.modules[name].direction[port] for port in self.modules[name].ports}

        # Partitions without a netlist become wires from scan_in to scan_out
        top = self.modules[self.level]
        self.stand_ins = []
        for partition in PARTITIONS:
            users = [instance for instance in top.instances if instance.master == partition]
            if users and partition not in self.partition_files:
                text, pins = black_box(users)
                self.stand_ins.append(text)
                self.directions[partition] = pins
                say(f"{partition} is a black box: its chains are taken as wires from scan_in to scan_out")

        # Trace each module, partitions first
        for name in self.order:
            say(f"tracing the chains of {name}")
            design = Design(self.modules[name], self.directions)
            chains, owner = trace_chains(name, design, self.partition_chains)
            problems = check_structure(name, design, chains, owner)
            report_chains(name, chains)
            self.failures += [f"{name}: {problem}" for problem in problems]
            self.failures += [f"{name} chain {chain.index}: {problem}"
                              for chain in chains.values() for problem in chain.problems]
            self.partition_chains[name] = chains
            self.designs[name] = design
        self.chains = self.partition_chains[self.level]

    def write_simulation(self, full):
        """Write the netlist to simulate, the black boxes and the wrapper around the level"""
        keep = None
        if not full:
            keep = {}
            inputs = {name: {"scan_in"} for name in PARTITIONS}
            cells = 0
            for name in self.order:
                cone, used = shift_cone(self.designs[name], inputs)
                keep[name] = cone
                inputs[name] = {net_base(net) for net in used}
                cells += len(cone)
            say(f"shift cone: {cells} instances kept, D of every scan flop and ENA of every clock gate tied low")
        netlist = os.path.join(self.build, f"{self.level}.shift.v")
        write_netlist(netlist, [self.modules[name] for name in self.order], keep)
        files = [netlist]
        if self.stand_ins:
            stand_ins = os.path.join(self.build, "black_boxes.v")
            with open(stand_ins, "w") as handle:
                handle.write("\n".join(self.stand_ins))
            files.append(stand_ins)

        top = self.modules[self.level]
        width = len(self.designs[self.level].port_bits("scan_out"))
        connections = []
        for port in top.ports:
            if port.startswith("clk"):
                connections.append(f".{port}(clk)")
            elif port in ("scan_en", "scan_in", "scan_out"):
                connections.append(f".{port}({port})")
            elif top.direction[port] == "input":
                connections.append(f".{port}('0)")
        wrapper = os.path.join(self.build, "scan_dut.sv")
        with open(wrapper, "w") as handle:
            handle.write("// Generated by tests/scan/shift.py: clocks, scan_en and the chains of "
                         f"{self.level}, other inputs low\n\n")
            handle.write(f"module scan_dut (\n  input  logic clk,\n  input  logic scan_en,\n"
                         f"  input  logic [{width - 1}:0] scan_in,\n  output logic [{width - 1}:0] scan_out\n);\n\n")
            handle.write(f"  {self.level} u_level (\n    " + ",\n    ".join(connections) + "\n  );\n\nendmodule\n")
        files.append(wrapper)
        return files, width


def simulate(check, model_files, lengths, full, seed):
    files, width = check.write_simulation(full)
    build = check.build
    objects = os.path.join(build, "obj")
    shutil.rmtree(objects, ignore_errors=True)

    # Build with Verilator
    say(f"building the simulation with Verilator in {objects}")
    start = time.monotonic()
    command = ["verilator", "--binary", "--timing", "-j", "2", "--Mdir", objects, "--top-module", "scan_shift_tb",
               f"-GCHAINS={width}", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN", "-fno-dfg", "-CFLAGS", "-O0",
               *model_files, *files, TESTBENCH]
    log = os.path.join(build, "verilator.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    binary = os.path.join(objects, "Vscan_shift_tb")
    if result.returncode != 0 or not os.path.isfile(binary):
        with open(log) as handle:
            errors = [line.rstrip() for line in handle if line.startswith("%Error")]
        raise ScanError(f"Verilator build failed, see {log}: {' '.join(errors[:3])}")
    say(f"build took {time.monotonic() - start:.0f} s")

    # Shift every chain
    plusargs = [f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
    for index in range(width):
        length, inversions = lengths.get(index, (-1, 0))
        plusargs += [f"+length{index}={length}", f"+invert{index}={inversions % 2}"]
    plusargs.append(f"+longest={max(length for length, _ in lengths.values()) if lengths else 0}")
    say(f"simulating {width} chains, one thread")
    start = time.monotonic()
    bench = subprocess.Popen([binary, *plusargs], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=build)
    watchdog = threading.Timer(SIMULATION_LIMIT, bench.kill)
    watchdog.start()
    lines = []
    for line in bench.stdout:
        line = line.rstrip()
        lines.append(line)
        print(line, flush=True)
    bench.wait()
    watchdog.cancel()
    if bench.returncode < 0:
        raise ScanError(f"simulation stopped after {SIMULATION_LIMIT} s")
    say(f"simulation took {time.monotonic() - start:.0f} s")

    # Read each chain's line and the verdict
    measured = {}
    for line in lines:
        match = re.match(r"^scan_tb: chain (\d+) length (-?\d+) netlist (-?\d+) inverting (\d) netlist (\d) "
                         r"mismatches (\d+) (ok|FAIL)$", line)
        if match:
            measured[int(match.group(1))] = match.groups()[1:]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    passed = verdicts == ["BENCH PASS"] and bench.returncode == 0 and len(measured) == width
    return passed, measured


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a level's netlist")
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="Verilog netlist of the level, as the flow writes it")
    source.add_argument("--odb", help="database of the level, written to Verilog with OpenROAD")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=PATH",
                        help="netlist or database of a partition, so that top chains run through it")
    parser.add_argument("--build", help="work folder, by default $BUILD/scan_sim/LEVEL")
    parser.add_argument("--full", action="store_true", help="simulate every cell, not only the shift cone")
    parser.add_argument("--cut-link", action="store_true",
                        help="check a copy with the shift input of one flop tied low, which must fail")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state")
    args = parser.parse_args()

    started = time.monotonic()
    build = os.path.abspath(args.build or os.path.join(os.environ.get("BUILD", os.path.join(ROOT, "build")),
                                                       "scan_sim", args.level))
    os.makedirs(build, exist_ok=True)
    for tool in ("yosys", "verilator", "openroad"):
        if shutil.which(tool) is None:
            raise ScanError(f"{tool} not found")

    # Find or write the netlists of the level and its partitions
    netlist = args.netlist
    if args.odb:
        netlist = os.path.join(build, f"{args.level}.v")
        say(f"writing {netlist} from {args.odb}")
        write_odb_netlist(args.odb, netlist)
    if not os.path.isfile(netlist):
        raise ScanError(f"missing netlist {netlist}")
    partition_files = {}
    for item in args.partition:
        name, _, path = item.partition("=")
        if args.level != "tcu_top" or name not in PARTITIONS:
            raise ScanError(f"--partition {item}: only tcu_slice and tcu_order, and only for tcu_top")
        if path.endswith(".odb"):
            written = os.path.join(build, f"{name}.v")
            say(f"writing {written} from {path}")
            write_odb_netlist(path, written)
            path = written
        if not os.path.isfile(path):
            raise ScanError(f"missing netlist {path}")
        partition_files[name] = path

    check = Check(args.level, netlist, partition_files, build)
    say("writing cell models from Liberty")
    model_files, directions = generate_models(build, check.masters)
    check.trace(directions)
    lengths = {index: (chain.length, chain.inversions) if not chain.problems else (-1, 0)
               for index, chain in check.chains.items()}

    # Cut one link in a copy, and check the copy against the lengths of the original
    if args.cut_link:
        intact = [chain for _, chain in sorted(check.chains.items()) if not chain.problems and len(chain.flops) > 2]
        if not intact:
            raise ScanError("no intact chain of the level's own flops to cut")
        chain = intact[0]
        flop = chain.flops[len(chain.flops) // 2]
        copy = os.path.join(build, f"{args.level}.cut.v")
        cut_link(netlist, copy, flop)
        say(f"cut chain {chain.index} at the shift input of {flop.name}, copy in {copy}")
        check = Check(args.level, copy, partition_files, build)
        check.trace(directions)

    passed, measured = simulate(check, model_files, lengths, args.full, args.seed)

    # Print each chain and the verdict
    say(f"{'chain':>5} {'clock':>9} {'netlist':>8} {'shifted':>8} {'inverting':>9}  result")
    for index, chain in sorted(check.chains.items()):
        shifted = measured.get(index, ("-",) * 6)
        clocks = ",".join(sorted(str(clock) for clock in chain.clocks)) or "-"
        good = not chain.problems and shifted[-1] == "ok"
        say(f"{index:>5} {clocks:>9} {chain.length:>8} {shifted[0]:>8} {shifted[2]:>9}  {'ok' if good else 'FAIL'}")
    failures = list(check.failures)
    if not passed:
        failures.append("the shift simulation failed")
    for failure in failures:
        say(f"FAIL {failure}")
    flops = sum(len(chain.flops) for chain in check.chains.values())
    elapsed = time.monotonic() - started
    if failures:
        print(f"SCAN FAIL {args.level}: {len(failures)} problems, {elapsed:.0f} s", flush=True)
        return 1
    print(f"SCAN PASS {args.level}: {len(check.chains)} chains, {flops} own flops, {elapsed:.0f} s", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ScanError as error:
        say(f"FAIL {error}")
        print("SCAN FAIL", flush=True)
        sys.exit(2)
