#!/usr/bin/env python3
# ============================================================================
# scan_flush.py  --  scan chain trace and flush simulation
# ============================================================================

# Run as: python3 scripts/scan_flush.py LEVEL NETLIST [BLOCK_NETLIST...] --out FOLDER
# The first netlist holds LEVEL, the others the blocks that it instantiates.
# Prints one line a chain and exits 1 on any failure.

import argparse
import os
import re
import signal
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent

# ----------------------------------------------------------------------------
# Chains by level
# ----------------------------------------------------------------------------

CLOCKS = {
    "ddc_tile": ["clk"] * 4,
    "ddc_top":  ["clk"] * 35 + ["pclk"],
}
BENCH_CLOCKS = ["clk", "pclk"]
BENCH_CYCLES = 65536
SCAN_ENABLE = "scan_enable"

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
MACRO_MODELS = ["sim/fakeregfile_128x64.sv", "sim/fakeram_256x64.sv"]
THRESHOLDS = ["R", "L", "SL"]
PROBLEMS_SHOWN = 20

BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"SDFH\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


def tokenize(text, path):
    found = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            value = value[1:] if SIMPLE_NAME.match(value[1:]) else value
            kind = "name"
        if kind != "space":
            found.append((kind, value, line))
        line += value.count("\n") if kind == "space" else 0
        position = match.end()
    return found


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "").lower()
    step = {"b": 1, "o": 3, "h": 4}.get(base)
    if step is None:
        bits = bin(int(digits))[2:]
    else:
        bits = "".join(digit * step if digit in "xz" else bin(int(digit, 16))[2:].zfill(step) for digit in digits)
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        kind, value, line = self.tokens[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}:{line}: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def line(self):
        return self.tokens[min(self.index, len(self.tokens) - 1)][2]

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def expression(self, module):
        """Bits of an expression, most significant first."""
        value = self.peek()
        if value == "{":
            self.take("{")
            if re.fullmatch(r"\d+", self.peek() or "") and self.tokens[self.index + 1][1] == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if value == ")":
            return []
        kind = self.tokens[self.index][0]
        name = self.take()
        if kind == "constant":
            return constant_bits(name)
        if kind == "number":
            return constant_bits(f"32'd{name}")
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return [f"{name}[{bit}]" for bit in spread(msb, lsb)]
            self.take("]")
            return [f"{name}[{msb}]"]
        if name in module.ranges:
            return [f"{name}[{bit}]" for bit in spread(*module.ranges[name])]
        return [name]


def spread(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def read_netlist(path):
    """Modules of a structural netlist, by name."""
    reader = Reader(tokenize(Path(path).read_text(), path), path)
    modules = {}
    while reader.peek() is not None:
        reader.take("module")
        module = Module(reader.take())
        reader.take("(")
        while reader.peek() != ")":
            module.ports.append(reader.take())
            if reader.peek() == ",":
                reader.take(",")
        reader.take(")")
        reader.take(";")
        while reader.peek() != "endmodule":
            statement(reader, module)
        reader.take("endmodule")
        modules[module.name] = module
    return modules


def statement(reader, module):
    keyword = reader.peek()
    if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
        reader.take()
        bounds = reader.range()
        while True:
            name = reader.take()
            if bounds is not None:
                module.ranges[name] = bounds
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            if reader.peek() != ",":
                break
            reader.take(",")
        reader.take(";")
        return
    if keyword == "assign":
        reader.take()
        target = reader.expression(module)
        reader.take("=")
        source = reader.expression(module)
        reader.take(";")
        if len(target) != len(source):
            raise NetlistError(f"{reader.path}:{reader.line()}: assign of unequal widths")
        module.assigns.extend(zip(target, source))
        return
    cell = reader.take()
    if reader.peek() == "#":
        depth = 0
        while True:
            value = reader.take()
            depth += value == "("
            depth -= value == ")"
            if value == ")" and depth == 0:
                break
    name = reader.take()
    reader.take("(")
    connections = {}
    while reader.peek() != ")":
        reader.take(".")
        pin = reader.take()
        reader.take("(")
        connections[pin] = reader.expression(module)
        reader.take(")")
        if reader.peek() == ",":
            reader.take(",")
    reader.take(")")
    reader.take(";")
    module.instances[name] = (cell, connections)


# ----------------------------------------------------------------------------
# Cell and macro pins
# ----------------------------------------------------------------------------

def model_pins(path):
    """Pin directions and ranges of every module in a behavioural model."""
    found = {}
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    declaration = re.compile(r"(input|output|inout)?\s*(?:wire|reg|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*$")
    for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule", text, re.DOTALL):
        pins = {}
        direction = None
        for piece in (match.group(2) or "").split(","):
            parts = declaration.match(piece.strip())
            if parts and (parts.group(1) or direction):
                direction = parts.group(1) or direction
                limits = (int(parts.group(2)), int(parts.group(3))) if parts.group(2) else None
                pins[parts.group(4)] = (direction, limits)
        for kind, rest in re.findall(r"\b(input|output|inout)\b([^;]*);", match.group(3)):
            bounds = re.match(r"\s*(?:wire|reg|logic)?\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", rest)
            limits = (int(bounds.group(1)), int(bounds.group(2))) if bounds else None
            names = rest[bounds.end():] if bounds else rest
            for name in re.findall(r"\w+", names):
                if name not in ("wire", "reg", "logic"):
                    pins[name] = (kind, limits)
        found[match.group(1)] = pins
    return found


def library_pins(models):
    pins = {}
    for path in models:
        for name, ports in model_pins(path).items():
            if name.endswith("_ASAP7_75t_R"):
                for threshold in THRESHOLDS:
                    pins[name[:-1] + threshold] = ports
            else:
                pins[name] = ports
    return pins


def module_pins(module):
    return {name: (module.directions[name], module.ranges.get(name)) for name in module.ports}


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Graph:
    """Drivers of every net and the net on every instance pin bit."""

    def __init__(self, module, pins_of):
        self.module = module
        self.cells = {}
        self.pins = {}
        self.drivers = defaultdict(list)
        for name in module.ports:
            if module.directions.get(name) == "input":
                for bit in bits_of(name, module.ranges.get(name)):
                    self.drivers[bit].append(("port", bit, None))
        for instance, (cell, connections) in module.instances.items():
            ports = pins_of.get(cell)
            if ports is None:
                raise NetlistError(f"{module.name}: no model for {cell} ({instance})")
            self.cells[instance] = cell
            nets = {}
            for pin, bits in connections.items():
                if pin not in ports:
                    raise NetlistError(f"{module.name}: {cell} has no pin {pin} ({instance})")
                direction, limits = ports[pin]
                names = bits_of(pin, limits)
                if bits and len(bits) != len(names):
                    raise NetlistError(f"{module.name}: {instance}.{pin} takes {len(names)} bits, given {len(bits)}")
                for pin_bit, net in zip(names, bits):
                    nets[pin_bit] = net
                    if direction == "output":
                        self.drivers[net].append(("pin", instance, pin_bit))
            self.pins[instance] = nets
        for target, source in module.assigns:
            self.drivers[target].append(("assign", source, None))

    def trace(self, net, through_gates=False):
        """Follow a net back through buffers, inverters and, for clocks, clock
        gates. Returns the kind and name of what drives it and the inversions."""
        inversions = 0
        seen = set()
        while True:
            if net.startswith("1'b"):
                return ("constant", net, inversions)
            if net in seen:
                return ("loop", net, inversions)
            seen.add(net)
            found = self.drivers.get(net, [])
            if not found:
                return ("undriven", net, inversions)
            if len(found) > 1:
                return ("multiple", net, inversions)
            kind, name, pin = found[0]
            if kind == "port":
                return ("port", name, inversions)
            if kind == "assign":
                net = name
                continue
            cell = self.cells[name]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += 1 if INVERTER.match(cell) else 0
                net = self.pins[name].get("A", "")
                continue
            if through_gates and CLOCK_GATE.match(cell) and pin == "GCLK":
                net = self.pins[name].get("CLK", "")
                continue
            return ("pin", (name, pin), inversions)


def bits_of(name, limits):
    return [f"{name}[{bit}]" for bit in spread(*limits)] if limits else [name]


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

class Chain:
    def __init__(self, index, clock):
        self.index = index
        self.expected_clock = clock
        self.length = 0
        self.inversions = 0
        self.clocks = set()
        self.blocks = []
        self.intact = False
        self.problems = []
        self.checked = None
        self.errors = None


class Element:
    """A scan flip-flop, or one chain of a block instance."""

    def __init__(self, instance, scan_in, scan_out, length, inversions, clock_pin, enable_pin, label, block):
        self.instance = instance
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.length = length
        self.inversions = inversions
        self.clock_pin = clock_pin
        self.enable_pin = enable_pin
        self.label = label
        self.block = block


def describe(graph, found):
    kind, name, inversions = found
    if kind == "pin":
        return f"{name[0]}.{name[1]} ({graph.cells[name[0]]})"
    return f"{kind} {name}"


def trace_level(level, modules, pins_of, traced):
    """Chains of one module, with the chains of its blocks traced first."""
    module = modules[level]
    graph = Graph(module, pins_of)
    problems = []

    elements = {}
    for instance, cell in graph.cells.items():
        if SCAN_FLOP.match(cell):
            elements[(instance, "SI")] = Element(instance, "SI", "QN", 1, 1, "CLK", "SE", instance, False)
        elif cell in modules:
            if cell not in traced:
                traced[cell] = trace_level(cell, modules, pins_of, traced)
            for chain in traced[cell]["chains"]:
                clock = chain.clocks.copy().pop() if len(chain.clocks) == 1 else None
                elements[(instance, f"scan_in[{chain.index}]")] = Element(
                    instance, f"scan_in[{chain.index}]", f"scan_out[{chain.index}]",
                    chain.length, chain.inversions, clock, SCAN_ENABLE, f"{instance}.{chain.index}", True)

    # Each element's scan input traced back to a scan input port or to the
    # scan output of another element
    outputs = {(element.instance, element.scan_out): element for element in elements.values()}
    followers = defaultdict(list)
    count = len(CLOCKS[level])
    if module.ranges.get("scan_in") != (count - 1, 0) or module.ranges.get("scan_out") != (count - 1, 0):
        problems.append(f"scan_in and scan_out are not {count} bits wide")
    sinks = [(key, graph.pins[key[0]].get(key[1])) for key in elements]
    sinks += [(("port", f"scan_out[{index}]"), f"scan_out[{index}]") for index in range(count)]
    open_pins = []
    for key, net in sinks:
        if net is None:
            open_pins.append(f"{key[0]}.{key[1]}")
            continue
        found = graph.trace(net)
        kind, name, inversions = found
        if kind == "port" and name.startswith("scan_in["):
            followers[("port", name)].append((key, inversions))
        elif kind == "pin" and name in outputs:
            followers[name].append((key, inversions))
        else:
            followers[("other", describe(graph, found))].append((key, inversions))

    # Walk each chain from its scan input
    chains = []
    used = set()
    for index in range(count):
        chain = Chain(index, CLOCKS[level][index])
        chains.append(chain)
        source = ("port", f"scan_in[{index}]")
        while True:
            following = followers.get(source, [])
            where = f"{source[0]}.{source[1]}" if source[0] != "port" else source[1]
            if not following:
                chain.problems.append(f"broken at {where}, {chain.length} flip-flops in")
                break
            if len(following) > 1:
                names = ", ".join(f"{key[0]}.{key[1]}" for key, _ in following[:3])
                chain.problems.append(f"broken, {where} forks to {names}")
                break
            key, inversions = following[0]
            chain.inversions += inversions
            if key[0] == "port":
                if key[1] != f"scan_out[{index}]":
                    chain.problems.append(f"broken, ends at {key[1]}")
                elif chain.length == 0:
                    chain.problems.append("holds no flip-flop")
                else:
                    chain.intact = True
                break
            if key in used:
                chain.problems.append(f"broken, loops at {key[0]}")
                break
            used.add(key)
            element = elements[key]
            chain.length += element.length
            chain.inversions += element.inversions
            if element.block:
                chain.blocks.append(element.label)

            clock_net = graph.pins[element.instance].get(element.clock_pin) if element.clock_pin else None
            clock = graph.trace(clock_net, through_gates=True) if clock_net else ("open", element.clock_pin, 0)
            if clock[0] == "port":
                chain.clocks.add(clock[1] if clock[2] % 2 == 0 else f"~{clock[1]}")
            else:
                chain.clocks.add(f"{element.label}:{describe(graph, clock)}")

            enable_net = graph.pins[element.instance].get(element.enable_pin)
            enable = graph.trace(enable_net) if enable_net else ("open", element.enable_pin, 0)
            if enable[0] != "port" or enable[1] != SCAN_ENABLE or enable[2] % 2:
                chain.problems.append(f"{element.label} {element.enable_pin} on {describe(graph, enable)}")
            source = (element.instance, element.scan_out)

        if len(chain.clocks) > 1 or (chain.clocks and chain.expected_clock not in chain.clocks):
            shown = ", ".join(sorted(chain.clocks)[:3])
            chain.problems.append(f"clocked by {shown}, not {chain.expected_clock} alone")

    # Chains must cover every scan element, and clock gates open in shift
    if open_pins:
        problems.append(f"{len(open_pins)} scan inputs open ({', '.join(open_pins[:3])})")
    left = sorted(element.label for key, element in elements.items() if key not in used)
    if left:
        problems.append(f"{len(left)} scan elements on no chain ({', '.join(left[:3])})")
    for key, followed in followers.items():
        if key[0] == "other":
            names = ", ".join(f"{sink[0]}.{sink[1]}" for sink, _ in followed[:3])
            problems.append(f"{names} driven by {key[1]}")
    for instance, cell in graph.cells.items():
        if CLOCK_GATE.match(cell):
            net = graph.pins[instance].get("SE")
            enable = graph.trace(net) if net else ("open", "SE", 0)
            if enable[0] != "port" or enable[1] != SCAN_ENABLE or enable[2] % 2:
                problems.append(f"clock gate {instance} SE on {describe(graph, enable)}")

    return {"chains": chains, "problems": problems}


# ----------------------------------------------------------------------------
# Flush simulation
# ----------------------------------------------------------------------------

def cell_models(folder):
    """The kit's models for every threshold voltage."""
    kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for name in KIT_MODELS:
        text = (kit / name).read_text()
        # A clock-to-output delay of 10 ps on every flip-flop, so that a
        # zero-delay clock buffer or gate ahead of the next flip-flop in the
        # chain can never let it take the new value
        text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
        for threshold in THRESHOLDS:
            path = folder / f"{Path(name).stem}_{threshold}.v"
            path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
            written.append(path)
    return written


def simulate(level, netlists, chains, folder, simulator, cycles, seed, timeout, jobs):
    """Runs the bench and returns its log lines, or raises on a tool fault."""
    table = folder / "chains.txt"
    with table.open("w") as file:
        for chain in chains:
            if chain.intact:
                clock = BENCH_CLOCKS.index(chain.expected_clock)
                file.write(f"{chain.index} {chain.length} {chain.inversions % 2} {clock}\n")

    sources = [PROJECT / "tb/scan_flush_tb.sv"] + [Path(path).resolve() for path in netlists]
    sources += [PROJECT / path for path in MACRO_MODELS] + cell_models(folder / "cells")
    defines = ["SCAN_FLUSH_TOP"] if level == "ddc_top" else []
    plusargs = [f"+chains={table}", f"+cycles={cycles}", f"+seed={seed}"]
    deadline = time.monotonic() + timeout

    if simulator == "icarus":
        binary = folder / "flush.vvp"
        build = ["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", str(binary)]
        build += [f"-D{name}" for name in defines] + [str(path) for path in sources]
        run = ["vvp", "-n", str(binary)] + plusargs
    else:
        # The model is compiled without optimisation, because at the top the
        # C++ build takes far longer than the flush that it runs
        build = ["verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "scan_flush_tb",
                 "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
                 "--Mdir", str(folder / "obj"), "-o", "flush", "-CFLAGS", "-O0"]
        build += [f"+define+{name}" for name in defines] + [str(path) for path in sources]
        run = [str(folder / "obj/flush")] + plusargs

    for step, command in (("build", build), ("run", run)):
        log = folder / f"{step}.log"
        remaining = deadline - time.monotonic()
        # The tool runs in its own process group, so that a time-out also
        # ends the compilers and make jobs that it started
        with log.open("w") as file:
            try:
                process = subprocess.Popen(command, stdout=file, stderr=subprocess.STDOUT, cwd=folder,
                                           start_new_session=True)
            except FileNotFoundError:
                raise RuntimeError(f"{command[0]} not found")
            try:
                status = process.wait(timeout=max(remaining, 1))
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                raise RuntimeError(f"{simulator} {step} timed out after {timeout} s, see {log}")
        if status != 0:
            raise RuntimeError(f"{simulator} {step} exited with {status}, see {log}")
    return (folder / "run.log").read_text().splitlines()


def read_results(lines, chains, cycles):
    """Checked bits and errors of each chain, and the bench's own faults."""
    faults = []
    by_index = {chain.index: chain for chain in chains}
    done = False
    for line in lines:
        match = re.match(r"FLUSH chain (\d+) length (\d+) inverted (\d) checked (\d+) errors (\d+)$", line)
        if match:
            index, length, inverted, checked, errors = (int(value) for value in match.groups())
            chain = by_index.get(index)
            if chain is None or not chain.intact or chain.length != length or chain.inversions % 2 != inverted:
                faults.append(f"bench reports chain {index} unlike its trace")
                continue
            chain.checked = checked
            chain.errors = errors
        elif line.startswith("FLUSH DONE"):
            done = True
        elif line.startswith(("FLUSH ERROR", "FLUSH TIMEOUT")):
            faults.append(line)
    if not done:
        faults.append("bench did not finish the flush")
    for chain in chains:
        if chain.intact and chain.checked is None:
            faults.append(f"no result for chain {chain.index}")
        elif chain.intact and chain.checked != cycles:
            chain.problems.append(f"{chain.checked} of {cycles} bits checked")
    return faults


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and flush simulation.")
    parser.add_argument("level", choices=sorted(CLOCKS))
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="verilator")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    start = time.monotonic()
    folder = Path(arguments.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)

    def finish(passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {arguments.level} scan flush, {detail}, "
              f"{time.monotonic() - start:.0f} s")
        sys.exit(0 if passed else 1)

    # Trace
    try:
        modules = {}
        for path in arguments.netlists:
            if not Path(path).is_file():
                raise NetlistError(f"missing netlist {path}")
            modules.update(read_netlist(path))
        if arguments.level not in modules:
            raise NetlistError(f"no module {arguments.level} in {' '.join(arguments.netlists)}")
        pins_of = library_pins([Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell" / name
                                for name in KIT_MODELS] + [PROJECT / path for path in MACRO_MODELS])
        pins_of.update({name: module_pins(module) for name, module in modules.items()})
        traced = {}
        result = trace_level(arguments.level, modules, pins_of, traced)
    except (NetlistError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  trace: {error}")
        finish(False, "netlist not traced")

    chains = result["chains"]
    problems = list(result["problems"])
    for block, summary in traced.items():
        for problem in summary["problems"]:
            problems.append(f"{block}: {problem}")
        for chain in summary["chains"]:
            if chain.problems:
                problems.append(f"{block} chain {chain.index}: {'; '.join(chain.problems)}")
        lengths = " ".join(str(chain.length) for chain in summary["chains"])
        print(f"{'PASS' if not summary['problems'] and all(chain.intact and not chain.problems for chain in summary['chains']) else 'FAIL'}"
              f"  block {block}: {len(summary['chains'])} chains of {lengths} flip-flops")

    # Flush
    longest = max((chain.length for chain in chains if chain.intact), default=0)
    cycles = 2 * longest + 64
    faults = []
    if cycles > BENCH_CYCLES:
        faults = [f"{cycles} pattern bits exceed the bench's {BENCH_CYCLES}"]
    elif any(chain.intact for chain in chains):
        try:
            lines = simulate(arguments.level, arguments.netlists, chains, folder, arguments.simulator,
                             cycles, arguments.seed, arguments.timeout, arguments.jobs)
            for line in lines:
                if line.startswith("FLUSH MISMATCH"):
                    print(f"      {line[6:]}")
            faults = read_results(lines, chains, cycles)
        except (RuntimeError, OSError, KeyError) as error:
            faults = [str(error)]
    else:
        faults = ["no intact chain to simulate"]

    # Summary
    for chain in chains:
        clock = ",".join(sorted(chain.clocks)) or "-"
        via = f"  via {' '.join(chain.blocks)}" if chain.blocks else ""
        polarity = "inverting" if chain.inversions % 2 else "non-inverting"
        if chain.intact and chain.checked is not None:
            flush = f"  checked {chain.checked}  errors {chain.errors}"
        else:
            flush = "  not simulated"
        passed = chain.intact and not chain.problems and chain.errors == 0
        detail = f"  ({'; '.join(chain.problems)})" if chain.problems else ""
        print(f"{'PASS' if passed else 'FAIL'}  chain {chain.index:2d}  {clock:<5}  length {chain.length:5d}  "
              f"{polarity:<13}{flush}{via}{detail}")
    for problem in problems[:PROBLEMS_SHOWN]:
        print(f"FAIL  {problem}")
    if len(problems) > PROBLEMS_SHOWN:
        print(f"FAIL  {len(problems) - PROBLEMS_SHOWN} further problems")
    for fault in faults:
        print(f"FAIL  flush: {fault}")

    failed = problems or faults or any(not chain.intact or chain.problems or chain.errors for chain in chains)
    finish(not failed, f"{len(chains)} chains, longest {longest}, {cycles} pattern bits, seed {arguments.seed}, "
                       f"{arguments.simulator}")


if __name__ == "__main__":
    main()
