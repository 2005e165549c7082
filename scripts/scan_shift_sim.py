#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py  Scan shift simulation of a stitched netlist
# ============================================================================

import argparse
import os
import re
import resource
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]

SCAN_CELL = re.compile(r"SDF[HL]x\w+_ASAP7_75t_\w+")
FLOP_CELL = re.compile(r"(DFF|SDF)\w+_ASAP7_75t_\w+")
BUFFER_CELL = re.compile(r"(BUF|HB\d)x\w+_ASAP7_75t_\w+")
INVERTER_CELL = re.compile(r"(INV|CKINV)\w+_ASAP7_75t_\w+")
GATE_CELL = re.compile(r"ICGx\w+_ASAP7_75t_\w+")
SYNCHRONIZER_NAME = re.compile(r"(^|/)meta")

# Buffers and inverters passed when tracing a net back to its source. Clock
# trees and hold buffers in routed netlists need far more than the four
# that the scan swap allows.
TRACE_DEPTH = 64


class CheckError(Exception):
    pass


# ============================================================================
# Chain file
# ============================================================================

class Chain:
    def __init__(self, name, scan_in, scan_out, clock, invert, line):
        self.name = name
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.clock = clock
        self.invert = invert
        self.line = line
        self.flops = []
        self.context = None


def parse_bit(text, where):
    if text not in ("0", "1"):
        raise CheckError(f"{where}: expected 0 or 1, found '{text}'")
    return int(text)


# One chain line, then its flop lines from scan_in on. Parities count the
# inversions from scan_in to scan_out, and to each flop's state. The state
# of an SDFH is the inverse of its QN.
def read_chains(path):
    chains = []
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{path}:{number}"
        text = raw.split("#", 1)[0].split()
        if not text:
            continue
        keyword = text[0]
        if keyword == "chain":
            if len(text) != 7 or not text[5].isdigit():
                raise CheckError(f"{where}: unparsed chain line: {raw.strip()}")
            chain = Chain(text[1], text[2], text[3], text[4], parse_bit(text[6], where), number)
            chain.declared = int(text[5])
            chains.append(chain)
        elif keyword == "flop":
            if not chains:
                raise CheckError(f"{where}: flop before any chain")
            if len(text) != 4 or not text[1].isdigit():
                raise CheckError(f"{where}: unparsed flop line: {raw.strip()}")
            chain = chains[-1]
            if int(text[1]) != len(chain.flops):
                raise CheckError(f"{where}: flop position {text[1]}, expected {len(chain.flops)}")
            chain.flops.append((text[3].replace("\\", ""), parse_bit(text[2], where) ^ 1))
        else:
            raise CheckError(f"{where}: unparsed line: {raw.strip()}")
    if not chains:
        raise CheckError(f"{path}: no chains")
    for chain in chains:
        if len(chain.flops) != chain.declared:
            raise CheckError(f"{path}:{chain.line}: chain {chain.name} lists {len(chain.flops)} flops, declares {chain.declared}")
    return chains


# ============================================================================
# Netlist reader
# ============================================================================

IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*"
MODULE = re.compile(r"\bmodule\s+(" + IDENTIFIER + r")\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule", re.S)
COMMENT = re.compile(r"/\*.*?\*/|(?:^|(?<=\s))//[^\n]*", re.S | re.M)
DECLARATION = re.compile(r"(input|output|inout|wire)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)", re.S)
INSTANCE = re.compile(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.\s*(" + IDENTIFIER + r")\s*\(([^()]*)\)")
TERM = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?|(\d*)'[sS]?([bBhHdD])([0-9a-fA-FxXzZ_]+)|(\d+)|([{},])")
ANSI_PORT = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)")


def plain(token):
    return token[1:] if token.startswith("\\") else token


# A scalar named like a bus bit keeps its escape, so that it cannot meet
# the bit of a bus
def net_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name


def bit_range(msb, lsb):
    step = 1 if lsb <= msb else -1
    return list(range(msb, lsb - step, -step))


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.instances = []
        self.assigns = []
        self.drivers = None
        self.root_cache = {}

    def port_bits(self, direction):
        bits = []
        for name in self.port_order:
            port_direction, msb, lsb = self.ports[name]
            if port_direction != direction:
                continue
            if msb is None:
                bits.append(name)
            else:
                bits.extend(f"{name}[{index}]" for index in bit_range(msb, lsb))
        return bits


class Instance:
    def __init__(self, cell, token, pins):
        self.cell = cell
        self.token = token
        self.name = plain(token)
        self.pins = pins


# Expression to a list of net names, most significant bit first.
# Constants become 1'b0, 1'b1 or 1'bx nets.
def expand(text, module, where):
    bits = []
    position = 0
    text = text.strip()
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        match = TERM.match(text, position)
        if not match:
            raise CheckError(f"{where}: unparsed connection '{text}'")
        name, msb, lsb, width, base, digits, number, punctuation = match.groups()
        position = match.end()
        if name:
            name = plain(name)
            if msb is not None and lsb is not None:
                bits.extend(f"{name}[{index}]" for index in bit_range(int(msb), int(lsb)))
            elif msb is not None:
                bits.append(f"{name}[{msb}]")
            elif name in module.vectors:
                high, low = module.vectors[name]
                bits.extend(f"{name}[{index}]" for index in bit_range(high, low))
            else:
                bits.append(net_name(name))
        elif base:
            if base.lower() != "b":
                raise CheckError(f"{where}: only binary constants are read, found '{match.group(0)}'")
            value = digits.replace("_", "").lower()
            size = int(width) if width else len(value)
            value = value.rjust(size, "0")[-size:]
            bits.extend(f"1'b{digit}" for digit in value)
        elif number:
            raise CheckError(f"{where}: unsized constant in '{text}'")
    return bits


def read_netlist_file(path):
    text = COMMENT.sub("", Path(path).read_text())
    modules = {}
    for match in MODULE.finditer(text):
        module = Module(plain(match.group(1)))
        where = f"{path}: module {module.name}"
        statements = match.group(3).split(";")
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout", "wire"):
                declaration = DECLARATION.match(statement)
                kind, msb, lsb, names = declaration.groups()
                for name in names.split(","):
                    name = plain(name.strip())
                    if msb is not None:
                        module.vectors[name] = (int(msb), int(lsb))
                    if kind != "wire":
                        module.ports[name] = (kind, None if msb is None else int(msb), None if lsb is None else int(lsb))
                        module.port_order.append(name)
            elif head == "assign":
                left, _, right = statement[len("assign"):].partition("=")
                left_bits = expand(left, module, where)
                right_bits = expand(right, module, where)
                if len(left_bits) != len(right_bits):
                    raise CheckError(f"{where}: assign of unequal widths: {statement}")
                module.assigns.extend(zip(left_bits, right_bits))
            elif head in ("supply0", "supply1", "tri", "reg", "timeunit", "timeprecision"):
                raise CheckError(f"{where}: unexpected statement: {statement[:80]}")
            else:
                instance = INSTANCE.match(statement)
                if not instance:
                    raise CheckError(f"{where}: unparsed statement: {statement[:80]}")
                cell, token, body = instance.groups()
                pins = {}
                for connection in CONNECTION.finditer(body):
                    pins[plain(connection.group(1))] = expand(connection.group(2), module, where)
                if body.strip() and not pins:
                    raise CheckError(f"{where}: instance {plain(token)} with positional connections")
                module.instances.append(Instance(plain(cell), token, pins))
        if not module.ports:
            raise CheckError(f"{where}: no ports")
        modules[module.name] = module
    if not modules:
        raise CheckError(f"{path}: no module found")
    return modules


# Pin directions of library cells and macro models, by cell name
def read_directions(paths):
    directions = {}
    for path in paths:
        text = COMMENT.sub("", Path(path).read_text())
        for match in MODULE.finditer(text):
            pins = {}
            for port in ANSI_PORT.finditer(match.group(2)):
                direction, msb, lsb, name = port.groups()
                pins[name] = direction
            if not pins:
                for statement in match.group(3).split(";"):
                    declaration = re.match(r"\s*(input|output|inout)\b(?:\s*\[[^\]]*\])?(.*)", statement, re.S)
                    if declaration:
                        for name in declaration.group(2).split(","):
                            pins[name.strip()] = declaration.group(1)
            directions[plain(match.group(1))] = pins
    return directions


# ============================================================================
# Design view
# ============================================================================

class Design:
    def __init__(self, modules, directions, top):
        self.modules = modules
        self.directions = directions
        children = {instance.cell for module in modules.values() for instance in module.instances}
        if top is None:
            roots = [name for name in modules if name not in children]
            if len(roots) != 1:
                raise CheckError(f"top module not clear among {', '.join(sorted(roots))}, give --top")
            top = roots[0]
        if top not in modules:
            raise CheckError(f"no module {top} in the netlists")
        self.top = modules[top]

    def direction(self, cell, pin):
        if cell in self.modules:
            port = self.modules[cell].ports.get(pin)
            return port[0] if port else None
        return self.directions.get(cell, {}).get(pin)

    # Net to (instance, pin, bit) of its driver, or ("port", name) for an
    # input port. An assign makes its right side the driver's net.
    def drivers(self, module):
        if module.drivers is not None:
            return module.drivers
        drivers = {}
        for bit in module.port_bits("input"):
            drivers[bit] = ("port", bit)
        for instance in module.instances:
            for pin, nets in instance.pins.items():
                if self.direction(instance.cell, pin) != "output":
                    continue
                labels = [None] * len(nets)
                if instance.cell in self.modules:
                    _, msb, lsb = self.modules[instance.cell].ports[pin]
                    if msb is not None:
                        labels = bit_range(msb, lsb)
                for label, net in zip(labels, nets):
                    drivers[net] = (instance, pin, label)
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        module.drivers = drivers
        return drivers

    # Source of a net through buffers, inverters and assigns, with the
    # number of inversions passed
    def trace_back(self, module, net):
        drivers = self.drivers(module)
        inversions = 0
        for _ in range(TRACE_DEPTH):
            driver = drivers.get(net)
            if driver is None:
                return None, net, inversions
            if driver[0] == "port":
                return driver, net, inversions
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance = driver[0]
            if BUFFER_CELL.fullmatch(instance.cell):
                net = instance.pins["A"][0]
            elif INVERTER_CELL.fullmatch(instance.cell):
                net = instance.pins["A"][0]
                inversions += 1
            else:
                return driver, net, inversions
        raise CheckError(f"{module.name}: net {net} passes more than {TRACE_DEPTH} buffers")

    # Port that drives a clock pin through buffers and clock gates only
    def clock_source(self, module, net):
        for _ in range(TRACE_DEPTH):
            driver, net, _ = self.trace_back(module, net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            if not GATE_CELL.fullmatch(driver[0].cell):
                return None
            net = driver[0].pins["CLK"][0]
        return None

    # Listed clocks, and every port that reaches a clock pin through
    # buffers and gates
    def clock_ports(self, module, listed):
        ports = set(listed)
        for instance in module.instances:
            if FLOP_CELL.fullmatch(instance.cell) or GATE_CELL.fullmatch(instance.cell):
                source = self.clock_source(module, instance.pins["CLK"][0])
                if source is not None:
                    ports.add(source)
        return frozenset(ports)

    # Clock ports that reach a clock pin, through the clock tree, gates,
    # dividers and muxes. Other inputs of a mux add no clock.
    def clock_roots(self, module, net, clock_ports, depth=0):
        cache = module.root_cache
        key = (clock_ports, net)
        if key in cache:
            return cache[key]
        if depth > 64:
            return frozenset()
        driver, net, _ = self.trace_back(module, net)
        roots = frozenset()
        if driver is None:
            pass
        elif driver[0] == "port":
            if driver[1] in clock_ports:
                roots = frozenset([driver[1]])
        else:
            instance = driver[0]
            if GATE_CELL.fullmatch(instance.cell) or FLOP_CELL.fullmatch(instance.cell):
                roots = self.clock_roots(module, instance.pins["CLK"][0], clock_ports, depth + 1)
            elif instance.cell not in self.modules:
                for pin, nets in instance.pins.items():
                    if self.direction(instance.cell, pin) == "input":
                        for source in nets:
                            roots |= self.clock_roots(module, source, clock_ports, depth + 1)
        cache[key] = roots
        cache[(clock_ports, net)] = roots
        return roots

    # Synchronizer first stage: named */meta*, or a flop whose D comes,
    # through buffers and inverters only, from a flop of another clock.
    # Returns the reason, None when it is not one, or raises when its clocks
    # cannot be found.
    def first_stage(self, module, instance, clock_ports):
        if SYNCHRONIZER_NAME.search(instance.name):
            return "named as a synchronizer stage"
        driver, _, _ = self.trace_back(module, instance.pins["D"][0])
        if driver is None or driver[0] == "port" or not FLOP_CELL.fullmatch(driver[0].cell):
            return None
        source = driver[0]
        own = self.clock_roots(module, instance.pins["CLK"][0], clock_ports)
        other = self.clock_roots(module, source.pins["CLK"][0], clock_ports)
        if not own or not other:
            raise CheckError(f"{module.name}: clock of {instance.name} or of its source {source.name} not found")
        if own.isdisjoint(other):
            return f"D from {source.name} on {'+'.join(sorted(other))}"
        return None


def instance_reference(token):
    return f"{token} " if token.startswith("\\") else token


def scan_flops(module):
    return {instance.name: instance for instance in module.instances if SCAN_CELL.fullmatch(instance.cell)}


# ============================================================================
# Chains through hardened blocks
# ============================================================================

# Pin, bit, and place in the pin's connection list of a bus port bit such
# as scan_in[3], or None
def block_pin(block, text, direction):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", text)
    if not match or match.group(1) not in block.ports:
        return None
    pin, bit = match.group(1), int(match.group(2))
    port_direction, msb, lsb = block.ports[pin]
    if port_direction != direction or msb is None or bit not in bit_range(msb, lsb):
        return None
    return pin, bit, bit_range(msb, lsb).index(bit)


# Each copy of a block takes the block's chains. A chain reaches the top's
# ports through buffers and inverters only, and copy N of a block with C
# chains uses scan ports N*C to N*C+C-1.
def block_chains(design, blocks):
    top = design.top
    chains = []
    problems = []

    out_ends = {}
    for bit in top.port_bits("output"):
        driver, _, inversions = design.trace_back(top, bit)
        if driver is not None and driver[0] not in ("port", "assign"):
            out_ends[(driver[0].name, driver[1], driver[2])] = (bit, inversions)

    for instance in top.instances:
        if instance.cell not in blocks:
            continue
        block = design.modules[instance.cell]
        copy = re.search(r"(\d+)$", instance.name)
        if not copy:
            problems.append(f"{instance.name}: no copy number at the end of the instance name")
            continue
        base = int(copy.group(1)) * len(blocks[instance.cell])
        flops = scan_flops(block)
        for block_chain in blocks[instance.cell]:
            label = f"{instance.name} chain {block_chain.name}"
            in_bit = block_pin(block, block_chain.scan_in, "input")
            out_bit = block_pin(block, block_chain.scan_out, "output")
            if in_bit is None or out_bit is None:
                problems.append(f"{label}: {block_chain.scan_in} or {block_chain.scan_out} is not a scan port bit of {block.name}")
                continue
            wanted_in = f"scan_in[{base + in_bit[1]}]"
            wanted_out = f"scan_out[{base + out_bit[1]}]"

            pin, _, position = in_bit
            nets = instance.pins.get(pin)
            if not nets or position >= len(nets):
                problems.append(f"{label}: pin {pin} not connected")
                continue
            driver, _, in_inversions = design.trace_back(top, nets[position])
            scan_in = driver[1] if driver is not None and driver[0] == "port" else None

            pin, bit, _ = out_bit
            end = out_ends.get((instance.name, pin, bit))
            scan_out, out_inversions = end if end else (None, 0)

            clock_nets = instance.pins.get(block_chain.clock)
            clock = design.clock_source(top, clock_nets[0]) if clock_nets else None

            if scan_in != wanted_in:
                problems.append(f"{label}: starts at {scan_in or 'no input port'}, expected {wanted_in}")
            if scan_out != wanted_out:
                problems.append(f"{label}: ends at {scan_out or 'no output port'}, expected {wanted_out}")
            if clock is None:
                problems.append(f"{label}: {block_chain.clock} pin reached from no port through buffers and gates")
            if scan_in != wanted_in or scan_out != wanted_out or clock is None:
                continue

            chain = Chain(str(base + in_bit[1]), scan_in, scan_out, clock,
                          block_chain.invert ^ (in_inversions % 2) ^ (out_inversions % 2), block_chain.line)
            chain.flops = [(f"{instance.name}/{flop}", parity ^ (in_inversions % 2)) for flop, parity in block_chain.flops]
            chain.context = (block, instance, {f"{instance.name}/{flop}": flops.get(flop) for flop, _ in block_chain.flops})
            chains.append(chain)
    return chains, problems


# ============================================================================
# Consistency of chains and netlist
# ============================================================================

def check_chains(design, chains, blocks):
    top = design.top
    inputs = set(top.port_bits("input"))
    outputs = set(top.port_bits("output"))
    problems = []

    # Every scan flop of the top and of each block copy, by full name
    flop_references = {}
    for name, instance in scan_flops(top).items():
        flop_references[name] = instance_reference(instance.token)
    for instance in top.instances:
        if instance.cell in design.modules:
            child = design.modules[instance.cell]
            child_flops = scan_flops(child)
            if instance.cell not in blocks:
                if child_flops:
                    problems.append(f"{instance.name}: {len(child_flops)} scan flops of {instance.cell}, which has no chain file")
                continue
            for name, flop in child_flops.items():
                flop_references[f"{instance.name}/{name}"] = f"{instance_reference(instance.token)}.{instance_reference(flop.token)}"

    seen_in = {}
    seen_out = {}
    owner = {}
    for chain in chains:
        label = f"chain {chain.name}"
        if chain.scan_in not in inputs:
            problems.append(f"{label}: scan_in {chain.scan_in} is not an input bit")
        if chain.scan_out not in outputs:
            problems.append(f"{label}: scan_out {chain.scan_out} is not an output bit")
        if chain.clock not in top.ports or top.ports[chain.clock][0] != "input" or top.ports[chain.clock][1] is not None:
            problems.append(f"{label}: clock {chain.clock} is not a scalar input")
        for port, seen in ((chain.scan_in, seen_in), (chain.scan_out, seen_out)):
            if port in seen:
                problems.append(f"{label}: {port} also used by chain {seen[port]}")
            seen[port] = chain.name
        for flop, _ in chain.flops:
            if flop not in flop_references:
                problems.append(f"{label}: {flop} is not a scan flop of the netlist")
            if flop in owner:
                problems.append(f"{label}: {flop} also in chain {owner[flop]}")
            owner[flop] = chain.name

    for port in sorted(outputs):
        if port.startswith("scan_out") and port not in seen_out:
            problems.append(f"{port} ends no chain")
    unchained = sorted(set(flop_references) - set(owner))
    for flop in unchained[:20]:
        problems.append(f"scan flop {flop} is in no chain")
    if len(unchained) > 20:
        problems.append(f"{len(unchained) - 20} more scan flops in no chain")

    if problems:
        raise CheckError("\n".join(problems))
    return flop_references


# A chain must not end on a synchronizer's first stage. One inside a chain
# is reported but allowed.
def check_synchronizers(design, chains, clock_ports, block_clock_ports):
    problems = []
    notes = []
    top_flops = scan_flops(design.top)
    for chain in chains:
        if chain.context is None:
            module = design.top
            instances = top_flops
            ports = clock_ports
        else:
            module, _, instances = chain.context
            ports = block_clock_ports[module.name]
        last = len(chain.flops) - 1
        for position, (flop, _) in enumerate(chain.flops):
            instance = instances.get(flop)
            if instance is None:
                raise CheckError(f"chain {chain.name}: {flop} not found for the synchronizer rule")
            if position != last and not SYNCHRONIZER_NAME.search(instance.name):
                continue
            reason = design.first_stage(module, instance, ports)
            if reason and position == last:
                problems.append(f"chain {chain.name} ends on synchronizer first stage {flop} ({reason})")
            elif reason:
                notes.append(f"chain {chain.name} holds synchronizer stage {flop} at position {position}")
    if problems:
        raise CheckError("\n".join(problems))
    return notes


# ============================================================================
# Bench
# ============================================================================

def pattern(seed, length):
    # 16-bit Fibonacci LFSR, distinct start per chain
    state = (0xACE1 ^ (seed * 0x9E37)) & 0xFFFF or 1
    bits = []
    for _ in range(length):
        bits.append(state & 1)
        feedback = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
    return bits


def tie_value(name):
    if name in ("test_mode", "scan_en"):
        return 1
    if re.fullmatch(r"rst\w*_n", name):
        return 1
    return 0


def write_bench(path, top, flop_references, chains, margin):
    lines = []
    add = lines.append
    clocks = []
    for chain in chains:
        if chain.clock not in clocks:
            clocks.append(chain.clock)
    cycles = {}
    for clock in clocks:
        cycles[clock] = max(len(chain.flops) for chain in chains if chain.clock == clock) + margin

    add("`timescale 1ns/1ps")
    add("")
    add("module scan_shift_tb;")
    add("")
    for name in top.port_order:
        direction, msb, lsb = top.ports[name]
        width = "" if msb is None else f"[{msb}:{lsb}] "
        if direction == "input":
            add(f"  logic {width}{name} = '{tie_value(name)};")
        else:
            add(f"  wire {width}{name};")
    add("")
    connections = ",\n".join(f"    .{name} ({name})" for name in top.port_order)
    add(f"  {top.name} dut (\n{connections}\n  );")
    add("")

    for index, chain in enumerate(chains):
        length = cycles[chain.clock]
        stream = "".join(str(bit) for bit in reversed(pattern(index + 1, length)))
        parity = "".join(str(bit) for _, bit in reversed(chain.flops))
        size = len(chain.flops)
        add(f"  localparam logic [{length - 1}:0] STREAM_{index} = {length}'b{stream};")
        add(f"  localparam logic [{size - 1}:0] PARITY_{index} = {size}'b{parity};")
        add(f"  wire [{size - 1}:0] flops_{index};")
        for position, (flop, _) in enumerate(chain.flops):
            add(f"  assign flops_{index}[{position}] = dut.{flop_references[flop]}.QN;")
        add("")
    add("  int mismatches = 0;")
    add("  int compared = 0;")
    add("")
    add("  task automatic compare(input int chain, input int flop, input int cycle, input logic seen, input logic expected);")
    add("    compared++;")
    add("    if (seen !== expected) begin")
    add("      mismatches++;")
    add("      if (mismatches <= 20) begin")
    add("        $display(\"MISMATCH chain %0d flop %0d cycle %0d: %b, expected %b\", chain, flop, cycle, seen, expected);")
    add("      end")
    add("    end")
    add("  endtask")
    add("")
    add("  initial begin")

    # One clock at a time, so that a chain on the wrong clock does not shift.
    # Each cycle checks scan_out and every flop, applies scan_in and raises
    # the clock. Once the chain is full, flop i holds the bit applied i + 1
    # cycles earlier and scan_out the one applied a chain length earlier.
    for clock in clocks:
        group = [index for index, chain in enumerate(chains) if chain.clock == clock]
        add(f"    for (int cycle = 0; cycle <= {cycles[clock]}; cycle++) begin")
        add("      #2;")
        for index in group:
            chain = chains[index]
            length = len(chain.flops)
            add(f"      if (cycle >= {length}) begin")
            add(f"        compare({index}, -1, cycle, {chain.scan_out}, STREAM_{index}[cycle - {length}] ^ 1'b{chain.invert});")
            add(f"        for (int flop = 0; flop < {length}; flop++) begin")
            add(f"          compare({index}, flop, cycle, flops_{index}[flop], STREAM_{index}[cycle - 1 - flop] ^ PARITY_{index}[flop]);")
            add("        end")
            add("      end")
        add(f"      if (cycle < {cycles[clock]}) begin")
        add("        #1;")
        for index in group:
            add(f"        {chains[index].scan_in} = STREAM_{index}[cycle];")
        add(f"        #2 {clock} = 1'b1;")
        add(f"        #5 {clock} = 1'b0;")
        add("      end")
        add("    end")
        add(f"    $display(\"CLOCK {clock} cycles {cycles[clock]}\");")
        add("")
    add("    $display(\"RESULT compared %0d mismatches %0d\", compared, mismatches);")
    add("    if (mismatches == 0 && compared > 0) begin")
    add("      $display(\"SCAN PASS\");")
    add("    end else begin")
    add("      $display(\"SCAN FAIL\");")
    add("    end")
    add("    $finish;")
    add("  end")
    add("")
    add("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")

    # scan_out and every flop, at each check from the cycle the chain fills
    return sum((cycles[chain.clock] + 1 - len(chain.flops)) * (len(chain.flops) + 1) for chain in chains)


# ============================================================================
# Simulation
# ============================================================================

def check_tools():
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    match = re.match(r"Icarus Verilog version (\d+)", version)
    if not match:
        raise CheckError("iverilog version not found")
    # Icarus 12 leaves the kit models' delayed signals undriven
    if int(match.group(1)) < 13:
        raise CheckError(f"iverilog {match.group(1)} found, 13 or later needed")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    models = [Path(flow_home) / "platforms/asap7/verilog/stdcell" / name for name in CELL_FILES]
    for model in models:
        if not model.is_file():
            raise CheckError(f"cell model {model} not found")
    return models


def parse_pairs(pairs, what):
    result = {}
    for pair in pairs:
        name, separator, value = pair.partition("=")
        if not separator or not name or not value:
            raise CheckError(f"{what} '{pair}' is not NAME=VALUE")
        result[name] = value
    return result


def simulate(netlists, chain_file, top, out, margin, block_files=(), clock_aliases=(), libraries=(), time_limit=1800):
    models = check_tools()
    chains = read_chains(chain_file)
    aliases = parse_pairs(clock_aliases, "clock alias")
    blocks = {name: read_chains(path) for name, path in parse_pairs(block_files, "block").items()}
    out.mkdir(parents=True, exist_ok=True)

    # Listings as read, since the flow rewrites them on its next run
    shutil.copyfile(chain_file, out / "chains.txt")
    for name, path in parse_pairs(block_files, "block").items():
        shutil.copyfile(path, out / f"chains_{name}.txt")

    # The kit's Verilog covers RVT only. LVT and SLVT cells have the same
    # function, so each run copy takes the RVT names.
    copies = []
    modules = {}
    for index, netlist in enumerate(netlists):
        copy = out / f"netlist_{index}_rvt.v"
        text = Path(netlist).read_text()
        copy.write_text(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text))
        copies.append(copy)
        for name, module in read_netlist_file(copy).items():
            if name in modules:
                raise CheckError(f"module {name} defined twice in the netlists")
            modules[name] = module
    design = Design(modules, read_directions(models + [Path(path) for path in libraries]), top)

    for name in blocks:
        if name not in modules:
            raise CheckError(f"no netlist given for block {name}")
    for chain in chains:
        chain.clock = aliases.get(chain.clock, chain.clock)
    composed, problems = block_chains(design, blocks)
    if problems:
        raise CheckError("\n".join(problems))
    every_chain = composed + chains
    clock_ports = design.clock_ports(design.top, [chain.clock for chain in every_chain])
    block_clock_ports = {name: design.clock_ports(modules[name], [chain.clock for chain in block])
                         for name, block in blocks.items()}
    flop_references = check_chains(design, every_chain, blocks)
    notes = check_synchronizers(design, every_chain, clock_ports, block_clock_ports)
    for note in notes:
        print(f"note: {note}")

    bench = out / "scan_shift_tb.sv"
    expected = write_bench(bench, design.top, flop_references, every_chain, margin)
    image = out / "scan_shift_tb.vvp"
    started = time.monotonic()
    compile_run = subprocess.run(["nice", "iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image), str(bench)]
                                 + [str(copy) for copy in copies] + [str(path) for path in libraries]
                                 + [str(model) for model in models],
                                 capture_output=True, text=True)
    (out / "compile.log").write_text(compile_run.stdout + compile_run.stderr)
    if compile_run.returncode != 0:
        errors = [line for line in (compile_run.stdout + compile_run.stderr).splitlines() if "sorry:" not in line]
        raise CheckError("compile failed:\n" + "\n".join(errors[:20]))
    compiled = time.monotonic()

    try:
        run = subprocess.run(["nice", "vvp", "-n", str(image)], capture_output=True, text=True, timeout=time_limit)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation ran past {time_limit} s")
    log = run.stdout + run.stderr
    (out / "sim.log").write_text(log)
    if run.returncode != 0:
        raise CheckError(f"vvp stopped with status {run.returncode}")
    finished = time.monotonic()
    memory = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
    print(f"compile {compiled - started:.0f} s, simulation {finished - compiled:.0f} s, peak memory {memory:.0f} MB")
    return judge(log, every_chain, expected)


def judge(log, chains, expected):
    for line in [line for line in log.splitlines() if line.startswith("MISMATCH")][:8]:
        match = re.match(r"MISMATCH chain (\d+) flop (-?\d+) cycle (\d+): (.*)", line)
        if match:
            chain = chains[int(match.group(1))]
            flop = int(match.group(2))
            place = chain.scan_out if flop < 0 else f"flop {flop} {chain.flops[flop][0]}"
            print(f"mismatch in chain {chain.name} at {place}, cycle {match.group(3)}: {match.group(4)}")
        else:
            print(line)
    result = re.findall(r"^RESULT compared (\d+) mismatches (\d+)$", log, re.M)
    if len(result) != 1:
        raise CheckError("no RESULT line in the simulation log")
    compared, mismatches = (int(value) for value in result[0])
    if compared != expected:
        raise CheckError(f"{compared} bits compared, {expected} expected")
    if mismatches or not re.search(r"^SCAN PASS$", log, re.M):
        raise CheckError(f"{mismatches} of {compared} bits differ")
    lengths = [len(chain.flops) for chain in chains]
    return f"{len(chains)} chains, {sum(lengths)} flops, longest {max(lengths)}, {compared} bits compared"


# ============================================================================
# Self-test
# ============================================================================

SMALL = ROOT / "tests/cases/scan_small"
HIERARCHY = ROOT / "tests/cases/scan_hierarchy"

# name, netlists, chain file, blocks, aliases, expected failure (None: pass)
SELF_TEST_RUNS = [
    ("good", [SMALL / "netlist.v"], SMALL / "chains.txt", [], [], None),
    ("broken_chain", [SMALL / "netlist_broken.v"], SMALL / "chains.txt", [], [], "bits differ"),
    ("wrong_polarity", [SMALL / "netlist.v"], SMALL / "chains_inverted.txt", [], [], "bits differ"),
    ("wrong_order", [SMALL / "netlist.v"], SMALL / "chains_order.txt", [], [], "bits differ"),
    ("wrong_clock", [SMALL / "netlist.v"], SMALL / "chains_clock.txt", [], [], "bits differ"),
    ("missing_chain", [SMALL / "netlist.v"], SMALL / "chains_missing.txt", [], [], "ends no chain"),
    ("unparsed_line", [SMALL / "netlist.v"], SMALL / "chains_garbled.txt", [], [], "expected 0 or 1"),
    ("missing_chain_file", [SMALL / "netlist.v"], SMALL / "absent.txt", [], [], "No such file"),
    ("sync_inside", [SMALL / "netlist_sync_inside.v"], SMALL / "chains_sync_inside.txt", [], [], None),
    ("sync_end_named", [SMALL / "netlist_sync_named.v"], SMALL / "chains_sync_named.txt", [], [], "named as a synchronizer"),
    ("sync_end_traced", [SMALL / "netlist_sync_traced.v"], SMALL / "chains_sync.txt", [], [], "D from u_core/count[3]"),
    ("sync_end_unknown_clock", [SMALL / "netlist_sync_unclocked.v"], SMALL / "chains_sync.txt", [], [], "clock of"),
    ("hierarchy", [HIERARCHY / "top.v", HIERARCHY / "block.v"], HIERARCHY / "top_chains.txt",
     [f"scan_block={HIERARCHY / 'block_chains.txt'}"], ["cfg_clk=core_clk"], None),
    ("hierarchy_crossed_ports", [HIERARCHY / "top_crossed.v", HIERARCHY / "block.v"], HIERARCHY / "top_chains.txt",
     [f"scan_block={HIERARCHY / 'block_chains.txt'}"], ["cfg_clk=core_clk"], "expected scan_out[2]"),
    ("hierarchy_gate_closed", [HIERARCHY / "top_gate_closed.v", HIERARCHY / "block.v"], HIERARCHY / "top_chains.txt",
     [f"scan_block={HIERARCHY / 'block_chains.txt'}"], ["cfg_clk=core_clk"], "bits differ"),
    ("hierarchy_no_alias", [HIERARCHY / "top.v", HIERARCHY / "block.v"], HIERARCHY / "top_chains.txt",
     [f"scan_block={HIERARCHY / 'block_chains.txt'}"], [], "clock cfg_clk is not a scalar input"),
    ("hierarchy_block_sync_end", [HIERARCHY / "top.v", HIERARCHY / "block_sync.v"], HIERARCHY / "top_chains.txt",
     [f"scan_block={HIERARCHY / 'block_chains_sync.txt'}"], ["cfg_clk=core_clk"], "ends on synchronizer first stage u_block0/"),
    ("hierarchy_no_block_chains", [HIERARCHY / "top.v", HIERARCHY / "block.v"], HIERARCHY / "top_chains.txt",
     [], ["cfg_clk=core_clk"], "which has no chain file"),
]


# The good cases must pass and every bad one must fail for its own reason
def self_test(out):
    failures = 0
    for name, netlists, chain_file, blocks, aliases, failure in SELF_TEST_RUNS:
        try:
            summary = simulate(netlists, chain_file, None, out / name, 16, blocks, aliases)
            passed = True
        except (CheckError, OSError) as error:
            summary = str(error)
            passed = False
        if failure is None:
            right = passed
        else:
            right = not passed and failure in summary
        verdict = "as expected" if right else "WRONG"
        print(f"{name}: {'pass' if passed else 'fail'} ({summary.splitlines()[0]}), {verdict}")
        failures += not right

    try:
        simulate([SMALL / "netlist.v"], SMALL / "chains.txt", None, out / "time_limit", 16, time_limit=0)
        print("time_limit: pass, WRONG")
        failures += 1
    except CheckError as error:
        right = "ran past" in str(error)
        print(f"time_limit: fail ({error}), {'as expected' if right else 'WRONG'}")
        failures += not right

    saved = os.environ.get("PATH", "")
    os.environ["PATH"] = "/nonexistent"
    try:
        check_tools()
        print("missing_simulator: pass, WRONG")
        failures += 1
    except CheckError as error:
        print(f"missing_simulator: fail ({error}), as expected")
    finally:
        os.environ["PATH"] = saved
    return failures == 0


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("netlists", nargs="*", help="top netlist, then the netlists of its hardened blocks")
    parser.add_argument("--chains", help="chain listing of the top's own chains")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=CHAINS",
                        help="chain listing of a hardened block, applied in each of its copies")
    parser.add_argument("--clock", action="append", default=[], metavar="CLOCK=PORT",
                        help="port that drives a listed clock in shift mode")
    parser.add_argument("--library", action="append", default=[], help="extra simulation model, such as a macro")
    parser.add_argument("--top")
    parser.add_argument("--out", default=str(Path(os.environ.get("BUILD", ROOT / "build")) / "scan_shift"))
    parser.add_argument("--margin", type=int, default=32, help="shift cycles beyond the longest chain")
    parser.add_argument("--time-limit", type=int, default=1800, help="seconds allowed for the simulation")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    if not out.is_absolute():
        out = ROOT / out

    if arguments.self_test:
        if self_test(out / "self_test"):
            print("SCAN_SHIFT PASS (self-test)")
            return 0
        print("SCAN_SHIFT FAIL (self-test)")
        return 1

    if not arguments.netlists or not arguments.chains:
        parser.error("give the netlists and --chains, or --self-test")
    try:
        summary = simulate(arguments.netlists, arguments.chains, arguments.top, out, arguments.margin,
                           arguments.block, arguments.clock, arguments.library, arguments.time_limit)
    except (CheckError, OSError) as error:
        print(f"SCAN_SHIFT FAIL: {error}")
        return 1
    print(f"SCAN_SHIFT PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
