#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py  Scan shift simulation of a stitched netlist
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PERIOD_NS = 10
TIME_LIMIT_S = 1800

CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]

SCAN_CELL = re.compile(r"SDF[HL]x\w+_ASAP7_75t_\w+")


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
# Netlist
# ============================================================================

# Ports and scan flop instances of the top module. The netlist is expected
# flat, as the flow writes it from its database.
def read_netlist(path, top):
    text = Path(path).read_text()
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\\\S+|\w+)\s*(.*?)^\s*endmodule", text, re.S | re.M):
        modules[match.group(1)] = match.group(2)
    if not modules:
        raise CheckError(f"{path}: no module found")
    if top is None:
        if len(modules) != 1:
            raise CheckError(f"{path}: several modules, give --top")
        top = next(iter(modules))
    if top not in modules:
        raise CheckError(f"{path}: no module {top}")
    body = modules[top]

    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for match in declaration.finditer(body):
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if msb is None:
                ports[name] = (direction, None, None)
            else:
                ports[name] = (direction, int(msb), int(lsb))
    if not ports:
        raise CheckError(f"{path}: no ports in {top}")

    scan_flops = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    for match in instance.finditer(body):
        cell, name = match.groups()
        if SCAN_CELL.fullmatch(cell):
            scan_flops[name.replace("\\", "")] = name
    return top, ports, scan_flops


def port_bits(ports, direction):
    bits = []
    for name, (port_direction, msb, lsb) in ports.items():
        if port_direction != direction:
            continue
        if msb is None:
            bits.append(name)
        else:
            step = 1 if lsb <= msb else -1
            bits.extend(f"{name}[{index}]" for index in range(lsb, msb + step, step))
    return bits


# ============================================================================
# Consistency of chains and netlist
# ============================================================================

def check_chains(chains, ports, scan_flops):
    inputs = set(port_bits(ports, "input"))
    outputs = set(port_bits(ports, "output"))
    problems = []

    seen_in = {}
    seen_out = {}
    owner = {}
    for chain in chains:
        label = f"chain {chain.name}"
        if chain.scan_in not in inputs:
            problems.append(f"{label}: scan_in {chain.scan_in} is not an input bit")
        if chain.scan_out not in outputs:
            problems.append(f"{label}: scan_out {chain.scan_out} is not an output bit")
        if chain.clock not in ports or ports[chain.clock][0] != "input" or ports[chain.clock][1] is not None:
            problems.append(f"{label}: clock {chain.clock} is not a scalar input")
        for port, seen in ((chain.scan_in, seen_in), (chain.scan_out, seen_out)):
            if port in seen:
                problems.append(f"{label}: {port} also used by chain {seen[port]}")
            seen[port] = chain.name
        for flop, _ in chain.flops:
            if flop not in scan_flops:
                problems.append(f"{label}: {flop} is not a scan flop of the netlist")
            if flop in owner:
                problems.append(f"{label}: {flop} also in chain {owner[flop]}")
            owner[flop] = chain.name

    for port in sorted(port_bits(ports, "output")):
        if port.startswith("scan_out") and port not in seen_out:
            problems.append(f"{port} ends no chain")
    unchained = sorted(set(scan_flops) - set(owner))
    for flop in unchained[:20]:
        problems.append(f"scan flop {flop} is in no chain")
    if len(unchained) > 20:
        problems.append(f"{len(unchained) - 20} more scan flops in no chain")

    if problems:
        raise CheckError("\n".join(problems))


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


def port_reference(bit):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
    if match:
        return f"{match.group(1)}[{match.group(2)}]"
    return bit


def instance_reference(token):
    if token.startswith("\\"):
        return f"dut.{token} "
    return f"dut.{token}"


def tie_value(name):
    if name in ("test_mode", "scan_en"):
        return 1
    if re.fullmatch(r"rst\w*_n", name):
        return 1
    return 0


def write_bench(path, top, ports, scan_flops, chains, margin):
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
    for name, (direction, msb, lsb) in ports.items():
        width = "" if msb is None else f"[{msb}:{lsb}] "
        if direction == "input":
            add(f"  logic {width}{name} = '{tie_value(name)};")
        else:
            add(f"  wire {width}{name};")
    add("")
    connections = ",\n".join(f"    .{name} ({name})" for name in ports)
    add(f"  {top} dut (\n{connections}\n  );")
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
            add(f"  assign flops_{index}[{position}] = {instance_reference(scan_flops[flop])}.QN;")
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


def simulate(netlist, chain_file, top, out, margin):
    models = check_tools()
    chains = read_chains(chain_file)
    out.mkdir(parents=True, exist_ok=True)

    # The kit's Verilog covers RVT only; LVT and SLVT cells have the same
    # function, so the run copy takes the RVT names.
    copy = out / "netlist_rvt.v"
    text = Path(netlist).read_text()
    copy.write_text(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text))

    top, ports, scan_flops = read_netlist(copy, top)
    check_chains(chains, ports, scan_flops)

    bench = out / "scan_shift_tb.sv"
    expected = write_bench(bench, top, ports, scan_flops, chains, margin)
    image = out / "scan_shift_tb.vvp"
    compile_run = subprocess.run(["nice", "iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image),
                                  str(bench), str(copy)] + [str(model) for model in models],
                                 capture_output=True, text=True)
    (out / "compile.log").write_text(compile_run.stdout + compile_run.stderr)
    if compile_run.returncode != 0:
        errors = [line for line in (compile_run.stdout + compile_run.stderr).splitlines() if "sorry:" not in line]
        raise CheckError("compile failed:\n" + "\n".join(errors[:20]))

    try:
        run = subprocess.run(["nice", "vvp", "-n", str(image)], capture_output=True, text=True, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation ran past {TIME_LIMIT_S} s")
    log = run.stdout + run.stderr
    (out / "sim.log").write_text(log)
    if run.returncode != 0:
        raise CheckError(f"vvp stopped with status {run.returncode}")
    return judge(log, chains, expected)


def judge(log, chains, expected):
    for line in log.splitlines():
        match = re.match(r"MISMATCH chain (\d+) flop (-?\d+) cycle (\d+): (.*)", line)
        if match:
            chain = chains[int(match.group(1))]
            flop = int(match.group(2))
            place = chain.scan_out if flop < 0 else f"flop {flop} {chain.flops[flop][0]}"
            print(f"mismatch in chain {chain.name} at {place}, cycle {match.group(3)}: {match.group(4)}")
        elif line.startswith("MISMATCH"):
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

# The good case must pass and every bad one must fail
def self_test(out):
    cases = ROOT / "tests/cases/scan_small"
    runs = [
        ("good", "netlist.v", "chains.txt", True),
        ("broken_chain", "netlist_broken.v", "chains.txt", False),
        ("wrong_polarity", "netlist.v", "chains_inverted.txt", False),
        ("wrong_order", "netlist.v", "chains_order.txt", False),
        ("wrong_clock", "netlist.v", "chains_clock.txt", False),
        ("missing_chain", "netlist.v", "chains_missing.txt", False),
        ("unparsed_line", "netlist.v", "chains_garbled.txt", False),
        ("missing_chain_file", "netlist.v", "absent.txt", False),
    ]
    failures = 0
    for name, netlist, chain_file, should_pass in runs:
        try:
            summary = simulate(cases / netlist, cases / chain_file, None, out / name, 16)
            passed = True
        except (CheckError, OSError) as error:
            summary = str(error).splitlines()[0]
            passed = False
        verdict = "as expected" if passed == should_pass else "WRONG"
        print(f"{name}: {'pass' if passed else 'fail'} ({summary}), {verdict}")
        failures += passed != should_pass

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
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("chains", nargs="?")
    parser.add_argument("--top")
    parser.add_argument("--out", default=str(Path(os.environ.get("BUILD", ROOT / "build")) / "scan_shift"))
    parser.add_argument("--margin", type=int, default=32)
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

    if not arguments.netlist or not arguments.chains:
        parser.error("give a netlist and a chain file, or --self-test")
    try:
        summary = simulate(arguments.netlist, arguments.chains, arguments.top, out, arguments.margin)
    except (CheckError, OSError) as error:
        print(f"SCAN_SHIFT FAIL: {error}")
        return 1
    print(f"SCAN_SHIFT PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
