#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_capture.py : capture cycle of every chain against a preset reference
# -----------------------------------------------------------------------------
import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import traceback

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import CLOCK_GATE_MODEL, CLOCKS, LIBERTY, SHIFT_PERIOD_NS, SRAM_MODELS  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCAN_EN_DELAY_NS = 10
HELD_HIGH = {"core_rst_n", "ring_rst_n", "test_mode"}
SCAN_PINS = {"scan_en", "scan_in"}
SRAM_PREFIX = "RM_IHPSG13_"
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
MAX_STEPS = 1000000


class CheckError(Exception):
    pass


# =============================================================================
# Netlist reading
# =============================================================================

TOKEN = re.compile(r"\s*(?:(?P<constant>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+)"
                   r"|(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*(?P<high>\d+)\s*(?::\s*(?P<low>\d+)\s*)?\])?"
                   r"|[{},])")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
HEADER_PORT = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", re.M | re.S)


def constant_bits(text):
    size, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(digit * 4 if digit in "xz" else format(int(digit, 16), "04b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else len(bits)
    return bits.rjust(width, "0")[-width:]


def port_position(ranges, port, index):
    """Position in a connection, most significant first, of a port bit."""
    high, low = ranges[port]
    return high - index if high >= low else index - high


class Module:
    """Ports, nets and instances of one module, with the driver of each net bit."""

    def __init__(self, name, header, body):
        self.name = name
        self.ranges = {}
        self.directions = {}
        for direction, high, low, names in HEADER_PORT.findall(header) + DECLARATION.findall(body):
            for net in names.split(","):
                net = net.strip()
                if high:
                    self.ranges[net] = (int(high), int(low))
                if direction != "wire":
                    self.directions[net] = direction
        self.instances = {}
        for cell, instance, pins in INSTANCE.findall(body):
            if cell not in KEYWORDS:
                self.instances[instance] = (cell, dict((pin, net.strip()) for pin, net in PIN.findall(pins)))
        self.assigns = ASSIGN.findall(body)
        self.drivers = {}
        self.state_regs = []
        if re.search(r"always\s*@\s*\(\s*posedge", body):
            self.state_regs = re.findall(r"^\s*reg\s+(\w+)\s*;", body, re.M)

    def bits(self, expression):
        """Bits of an expression, most significant first, as (net, index) or ('constant', value)."""
        bits = []
        for match in TOKEN.finditer(expression):
            if match.group("constant"):
                bits.extend(("constant", bit) for bit in constant_bits(match.group("constant")))
            elif match.group("name"):
                net = match.group("name")
                if match.group("high") is not None:
                    high = int(match.group("high"))
                    low = int(match.group("low")) if match.group("low") is not None else high
                elif net in self.ranges:
                    high, low = self.ranges[net]
                else:
                    bits.append((net, None))
                    continue
                step = -1 if high >= low else 1
                bits.extend((net, index) for index in range(high, low + step, step))
        return bits


def read_modules(path):
    text = open(path).read()
    pattern = r"\bmodule\s+(\\\S+|\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b"
    return [Module(name, header, body) for name, header, body in re.findall(pattern, text, re.S)]


class Design:
    """The top and its partitions, over leaf cells of known pin directions."""

    def __init__(self, netlists, leaf_files):
        self.leaves = dict((module.name, module) for path in leaf_files for module in read_modules(path))
        self.modules = dict((module.name, module) for path in netlists for module in read_modules(path))
        for module in self.modules.values():
            self.link(module)

    def cell(self, name):
        if name in self.modules:
            return self.modules[name]
        if name in self.leaves:
            return self.leaves[name]
        raise CheckError("no model of cell %s" % name)

    def link(self, module):
        for instance, (cell, pins) in module.instances.items():
            model = self.cell(cell)
            for pin, expression in pins.items():
                if model.directions.get(pin) != "output" or not expression:
                    continue
                bits = module.bits(expression)
                for position, bit in enumerate(bits):
                    index = None
                    if pin in model.ranges:
                        high, low = model.ranges[pin]
                        index = high - position if high >= low else high + position
                    module.drivers[bit] = (instance, pin, index)
        for left, right in module.assigns:
            for target, source in zip(module.bits(left), module.bits(right)):
                module.drivers[target] = ("=", source, None)

    def scope_module(self, top, scope):
        module = self.modules[top]
        for instance in scope:
            module = self.modules[module.instances[instance][0]]
        return module

    def driver(self, top, scope, bit):
        """Leaf pin or top port behind a net bit, across partition boundaries."""
        for _ in range(MAX_STEPS):
            module = self.scope_module(top, scope)
            if bit[0] == "constant":
                return scope, None, None, bit
            found = module.drivers.get(bit)
            if found is None:
                if module.directions.get(bit[0]) != "input":
                    raise CheckError("net %s in %s has no driver" % (bit[0], module.name))
                if not scope:
                    return scope, None, None, bit
                parent = self.scope_module(top, scope[:-1])
                cell, pins = parent.instances[scope[-1]]
                if bit[0] not in pins:
                    raise CheckError("%s of %s is not connected" % (bit[0], scope[-1]))
                connected = parent.bits(pins[bit[0]])
                bit = connected[0 if bit[1] is None else port_position(self.cell(cell).ranges, bit[0], bit[1])]
                scope = scope[:-1]
                continue
            instance, pin, index = found
            if instance == "=":
                bit = pin
                continue
            if module.instances[instance][0] in self.modules:
                scope = scope + (instance,)
                bit = (pin, index)
                continue
            return scope, instance, pin, bit
        raise CheckError("net %s in %s does not resolve to a driver" % (bit[0], scope))


# =============================================================================
# Chains, clocks and SRAMs
# =============================================================================

def hierarchical(scope, instance=None):
    names = list(scope) + ([instance] if instance else [])
    return ".".join(name + " " if name.startswith("\\") else name for name in names)


def trace_chain(design, top, chain):
    """Flops of a chain from scan_in, and the inversions on each of its links."""
    flops = []
    links = []
    parity = 0
    scope, bit = (), ("scan_out", chain)
    for _ in range(MAX_STEPS):
        scope, instance, pin, bit = design.driver(top, scope, bit)
        if instance is None:
            if scope or bit != ("scan_in", chain):
                raise CheckError("chain %d starts at %s, not at scan_in[%d]" % (chain, bit, chain))
            links.append(parity)
            flops.reverse()
            links.reverse()
            return flops, links
        module = design.scope_module(top, scope)
        cell, pins = module.instances[instance]
        if BUFFER.match(cell):
            bit = module.bits(pins["A"])[0]
        elif INVERTER.match(cell):
            parity ^= 1
            bit = module.bits(pins["A"])[0]
        elif "SCD" in pins and pin in ("Q", "Q_N"):
            links.append(parity)
            flops.append((scope, instance, cell))
            parity = 1 if pin == "Q_N" else 0
            bit = module.bits(pins["SCD"])[0]
        else:
            raise CheckError("chain %d passes through %s (%s, pin %s)" % (chain, instance, cell, pin))
    raise CheckError("chain %d does not end" % chain)


def trace_clock(design, top, scope, instance, memo):
    """Clock port behind a flop's clock pin, through buffers, inverters and clock gates."""
    module = design.scope_module(top, scope)
    bit = module.bits(module.instances[instance][1]["CLK"])[0]
    seen = []
    clock = "unknown"
    for _ in range(MAX_STEPS):
        if (scope, bit) in memo:
            clock = memo[(scope, bit)]
            break
        seen.append((scope, bit))
        scope, driver, pin, bit = design.driver(top, scope, bit)
        if driver is None:
            clock = bit[0] if bit[0] in CLOCKS else "unknown"
            break
        module = design.scope_module(top, scope)
        cell, pins = module.instances[driver]
        if BUFFER.match(cell) or INVERTER.match(cell):
            bit = module.bits(pins["A"])[0]
        elif pin == "GCLK" and "CLK" in pins:
            bit = module.bits(pins["CLK"])[0]
        else:
            break
    for key in seen:
        memo[key] = clock
    return clock


def sram_instances(design, top, scope=()):
    found = []
    for instance, (cell, _) in sorted(design.scope_module(top, scope).instances.items()):
        if cell in design.modules:
            found.extend(sram_instances(design, top, scope + (instance,)))
        elif cell.startswith(SRAM_PREFIX):
            high, low = design.cell(cell).ranges["A_DOUT"]
            found.append((scope, instance, abs(high - low) + 1))
    return found


def sram_fed(design, top, scope, instance, memo):
    """Whether an SRAM output lies in the cone of a flop's data input."""
    module = design.scope_module(top, scope)
    start = (scope, module.bits(module.instances[instance][1]["D"])[0])
    stack = [start]
    while stack:
        key = stack[-1]
        if key in memo:
            stack.pop()
            continue
        scope, driver, pin, bit = design.driver(top, key[0], key[1])
        if driver is None:
            memo[key] = False
            stack.pop()
            continue
        module = design.scope_module(top, scope)
        cell, pins = module.instances[driver]
        model = design.cell(cell)
        if cell.startswith(SRAM_PREFIX) or model.state_regs or pin == "GCLK":
            memo[key] = cell.startswith(SRAM_PREFIX)
            stack.pop()
            continue
        inputs = [(scope, source) for name, expression in pins.items() if model.directions.get(name) == "input"
                  for source in module.bits(expression)]
        waiting = [source for source in inputs if source not in memo]
        if waiting:
            stack.extend(waiting)
            continue
        memo[key] = any(memo[source] for source in inputs)
        stack.pop()
    return memo[start]


def chain_report(path):
    if not os.path.isfile(path):
        raise CheckError("chain report %s is missing" % path)
    found = {}
    for line in open(path):
        match = re.match(r"chain\s+(\d+)\s+clock\s+(\S+)\s+flops\s+(\d+)", line)
        if match:
            found[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not found:
        raise CheckError("no chains in %s" % path)
    return found


# =============================================================================
# Testbench
# =============================================================================

def data_inputs(ports):
    return [(name, size) for direction, name, size in ports
            if direction == "input" and name not in CLOCKS | HELD_HIGH | SCAN_PINS]


def testbench(top, ports, chains, clocks, srams, design, data):
    inputs = data_inputs(ports)
    chain_count = len(chains)
    longest = max(map(len, chains))
    half = SHIFT_PERIOD_NS // 2
    clocks_high = " ".join("%s = 1;" % clock for clock in clocks)
    clocks_low = " ".join("%s = 0;" % clock for clock in clocks)
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    connections = []
    for direction, name, size in ports:
        width = "[%d:0] " % (size - 1) if size > 1 else ""
        if direction == "input":
            value = 1 if name in HELD_HIGH or name == "scan_en" else 0
            lines.append("  reg %s%s = %d'd%d;" % (width, name, size, value))
        else:
            lines.append("  wire %s%s;" % (width, name))
        connections.append(".%s(%s)" % (name, name))
    lines.append("  %s dut (%s);" % (top, ", ".join(connections)))
    lines.append("")
    lines.append("  reg [%d:0] mode [0:0];" % (len(clocks) + 1))
    lines.append("  reg [%d:0] load [0:%d];" % (chain_count - 1, longest - 1))
    lines.append("  reg [%d:0] pins [0:0];" % (max(1, sum(size for _, size in inputs)) - 1))
    lines.append("  reg [63:0] sram [0:%d];" % max(0, len(srams) - 1))
    lines.append("  reg [%d:0] state [0:%d];" % (longest - 1, chain_count - 1))
    lines.append("  integer n, c;")
    lines.append("")

    # Run data and SRAM outputs
    lines.append("  initial begin")
    for memory, name in (("mode", "mode"), ("pins", "pins"), ("sram", "sram"), ("state", "preset")):
        lines.append("    $readmemb(\"%s\", %s);" % (os.path.join(data, name + ".mem"), memory))
    lines.append("    if (mode[0][1])")
    lines.append("      $readmemb(\"%s\", load);" % os.path.join(data, "load_altered.mem"))
    lines.append("    else")
    lines.append("      $readmemb(\"%s\", load);" % os.path.join(data, "load.mem"))
    if inputs:
        lines.append("    {%s} = pins[0];" % ", ".join(name for name, _ in inputs))
    for number, (scope, instance, width) in enumerate(srams):
        lines.append("    force dut.%s.A_DOUT = sram[%d][%d:0];" % (hierarchical(scope, instance), number, width - 1))
    lines.append("")

    # Reference: preset, one edge, read back
    lines.append("    if (mode[0][0]) begin")
    lines.append("      scan_in = load[%d];" % (longest - 1))
    lines.append("      scan_en = 0;")
    lines.append("      #%d;" % (half // 4))
    for chain, flops in enumerate(chains):
        for position, (scope, instance, cell) in enumerate(flops):
            for reg in design.cell(cell).state_regs:
                lines.append("      dut.%s.%s = state[%d][%d];" % (hierarchical(scope, instance), reg, chain, position))
    lines.append("      #%d;" % (half - half // 4))
    for number, clock in enumerate(clocks):
        lines.append("      if (mode[0][%d]) %s = 1;" % (number + 2, clock))
    lines.append("      #%d;" % (half // 2))
    for chain, flops in enumerate(chains):
        for position, (scope, instance, cell) in enumerate(flops):
            lines.append("      state[%d][%d] = dut.%s.Q;" % (chain, position, hierarchical(scope, instance)))
    lines.append("    end")
    lines.append("")

    # Protocol: load, capture, unload
    lines.append("    else begin")
    lines.append("      for (n = 0; n < %d; n = n + 1) begin" % longest)
    lines.append("        scan_in = load[n];")
    lines.append("        #%d; %s" % (half, clocks_high))
    lines.append("        if (n == %d) begin" % (longest - 1))
    lines.append("          #%d; scan_en = 0; #%d;" % (SCAN_EN_DELAY_NS, half - SCAN_EN_DELAY_NS))
    lines.append("        end else")
    lines.append("          #%d;" % half)
    lines.append("        %s" % clocks_low)
    lines.append("      end")
    lines.append("      #%d;" % half)
    for number, clock in enumerate(clocks):
        lines.append("      if (mode[0][%d]) %s = 1;" % (number + 2, clock))
    lines.append("      #%d; scan_en = 1;" % SCAN_EN_DELAY_NS)
    lines.append("      #%d; %s" % (half - SCAN_EN_DELAY_NS, clocks_low))
    lines.append("      for (n = 0; n < %d; n = n + 1) begin" % longest)
    lines.append("        #%d;" % (half // 2))
    lines.append("        for (c = 0; c < %d; c = c + 1)" % chain_count)
    lines.append("          state[c][n] = scan_out[c];")
    lines.append("        #%d; %s" % (half - half // 2, clocks_high))
    lines.append("        #%d; %s" % (half, clocks_low))
    lines.append("      end")
    lines.append("    end")
    lines.append("")
    lines.append("    for (c = 0; c < %d; c = c + 1)" % chain_count)
    lines.append("      $display(\"chain %0d %b\", c, state[c]);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_memory(path, words, width):
    with open(path, "w") as handle:
        for word in words:
            handle.write(format(word, "0%db" % width) + "\n")


def simulate(simulator, out, name, mode, width, chain_count):
    write_memory(os.path.join(out, "mode.mem"), [mode], width)
    command = [word.replace("{files}", os.path.join(out, "files.f")) for word in shlex.split(simulator)]
    log = os.path.join(out, name + ".log")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=3600).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CheckError("the %s simulation did not run (%s)" % (name, error))
    results = {}
    for line in open(log, errors="replace"):
        match = re.match(r"chain (\d+) ([01xzXZ]+)$", line.strip())
        if match:
            results[int(match.group(1))] = match.group(2)[::-1].lower()
    if status != 0 or sorted(results) != list(range(chain_count)):
        raise CheckError("the %s simulation ended with status %d and %d of %d chains (see %s)"
                         % (name, status, len(results), chain_count, log))
    return results


# =============================================================================
# Main
# =============================================================================

def run(arguments):
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    for path in (arguments.netlist, arguments.lane_netlist):
        if not os.path.isfile(path):
            raise CheckError("netlist %s is missing" % path)

    # Cell models from the kit's Liberty
    cells = os.path.join(out, "cells.v")
    command = ["yosys", "-q", "-p", "read_liberty -ignore_miss_func %s; write_verilog -noattr %s" % (LIBERTY, cells)]
    if subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                      env=dict(os.environ, TMPDIR="/tmp")).returncode != 0:
        raise CheckError("cell models could not be written from %s" % LIBERTY)
    with open(cells, "a") as handle:
        handle.write(CLOCK_GATE_MODEL)

    # Chains as stitched
    design = Design([arguments.netlist, arguments.lane_netlist], [cells] + SRAM_MODELS)
    top = arguments.top
    if top not in design.modules:
        raise CheckError("module %s is not in %s" % (top, arguments.netlist))
    module = design.modules[top]
    ports = []
    for name, direction in module.directions.items():
        high, low = module.ranges.get(name, (0, 0))
        ports.append((direction, name, abs(high - low) + 1))
    if "scan_out" not in module.ranges:
        raise CheckError("%s has no scan_out bus" % top)
    chain_count = dict((name, size) for _, name, size in ports)["scan_out"]
    chains, links = [], []
    for chain in range(chain_count):
        flops, parities = trace_chain(design, top, chain)
        chains.append(flops)
        links.append(parities)
    flop_count = sum(map(len, chains))

    reported = chain_report(arguments.chains)
    partition = chain_report(arguments.lane_chains)
    lanes = [instance for instance, (cell, _) in module.instances.items() if cell in design.modules]
    for chain, flops in enumerate(chains):
        if chain in reported:
            length = reported[chain][1]
        elif 0 <= chain - len(reported) < len(partition) * len(lanes):
            length = partition[(chain - len(reported)) % len(partition)][1]
        else:
            raise CheckError("chain %d is in neither chain report" % chain)
        if length != len(flops):
            raise CheckError("chain %d traces to %d flops, its chain report gives %d" % (chain, len(flops), length))
    print("chains: %d traced, %d flip-flops, lengths as in the chain reports" % (chain_count, flop_count))

    # Clock domains
    memo = {}
    domains = [[trace_clock(design, top, scope, instance, memo) for scope, instance, _ in flops] for flops in chains]
    clocks = sorted(set(name for _, name, _ in ports) & CLOCKS)
    for clock in clocks + ["unknown"]:
        count = sum(domain.count(clock) for domain in domains)
        if count:
            print("flip-flops on %s: %d" % (clock, count))

    # The macros are clocked through the shift with whatever enables the
    # chains give, so their outputs are forced to one value in both runs to
    # keep their capture registers known.
    srams = sram_instances(design, top)
    memo = {}
    fed = sum(sram_fed(design, top, scope, instance, memo) for flops in chains for scope, instance, _ in flops)
    print("SRAM outputs forced in both runs: %d macros, %d flip-flops capture them" % (len(srams), fed))

    # Pattern
    rng = random.Random(arguments.seed)
    longest = max(map(len, chains))
    preset = [[rng.getrandbits(1) for _ in flops] for flops in chains]
    pin_width = max(1, sum(size for _, size in data_inputs(ports)))
    write_memory(os.path.join(out, "pins.mem"), [rng.getrandbits(pin_width)], pin_width)
    write_memory(os.path.join(out, "sram.mem"), [rng.getrandbits(64) for _ in srams] or [0], 64)
    write_memory(os.path.join(out, "preset.mem"),
                 [sum(bit << position for position, bit in enumerate(values)) for values in preset], longest)

    def load_words(values):
        words = [0] * longest
        for chain, flops in enumerate(chains):
            inversion = 0
            for position in range(len(flops)):
                inversion ^= links[chain][position]
                words[longest - 1 - position] |= (values[chain][position] ^ inversion) << chain
        return words

    write_memory(os.path.join(out, "load.mem"), load_words(preset), chain_count)

    # The fault case changes one loaded bit in the protocol runs only, so the
    # reference keeps the expected bits of the pattern before the change.
    altered = arguments.alter_chain is not None
    if altered:
        if not 0 <= arguments.alter_chain < chain_count:
            raise CheckError("there is no chain %d" % arguments.alter_chain)
        changed_preset = [list(values) for values in preset]
        position = len(chains[arguments.alter_chain]) // 2
        changed_preset[arguments.alter_chain][position] ^= 1
        write_memory(os.path.join(out, "load_altered.mem"), load_words(changed_preset), chain_count)
        scope, instance, _ = chains[arguments.alter_chain][position]
        print("chain %d altered after the expected bits are taken: flop %d of %d (%s)"
              % (arguments.alter_chain, position + 1, len(chains[arguments.alter_chain]),
                 hierarchical(scope, instance)))

    # Testbench
    bench = os.path.join(out, "scan_tb.v")
    with open(bench, "w") as handle:
        handle.write(testbench(top, ports, chains, clocks, srams, design, out))
    with open(os.path.join(out, "files.f"), "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        handle.write("\n".join([bench, cells] + SRAM_MODELS + [arguments.netlist, arguments.lane_netlist]) + "\n")

    # Each domain against its reference
    failures = []
    for number, clock in enumerate(clocks):
        capture = 1 << (number + 2)
        reference = simulate(arguments.simulator, out, clock + "_reference", capture | 1, len(clocks) + 2,
                             chain_count)
        unloaded = simulate(arguments.simulator, out, clock + "_capture", capture | (2 if altered else 0),
                            len(clocks) + 2, chain_count)
        compared = unknown = wrong = changed = 0
        listed = []
        for chain, flops in enumerate(chains):
            length = len(flops)
            inversions = [sum(links[chain][position + 1:]) % 2 for position in range(length)]
            for position, (scope, instance, _) in enumerate(flops):
                name = "chain %d flop %d %s" % (chain, position + 1, hierarchical(scope, instance))
                captured = reference[chain][position]
                if captured not in "01":
                    unknown += 1
                    if len(listed) < 10:
                        listed.append("  unknown expected bit: %s" % name)
                    continue
                captured = int(captured)
                changed += captured != preset[chain][position] and domains[chain][position] == clock
                expected = str(captured ^ inversions[position])
                seen = unloaded[chain][length - 1 - position]
                compared += 1
                if seen != expected:
                    wrong += 1
                    if len(listed) < 10:
                        listed.append("  mismatch: %s expected %s unloaded %s" % (name, expected, seen))
        on_clock = sum(domain.count(clock) for domain in domains)
        print("%s capture: %d flip-flops compared (%d on %s, %d held), %d changed by the capture, "
              "%d unknown expected bits, %d mismatches"
              % (clock, compared, on_clock, clock, flop_count - on_clock, changed, unknown, wrong))
        for line in listed:
            print(line)
        if unknown or wrong:
            failures.append("%s capture with %d unknown expected bits and %d mismatches" % (clock, unknown, wrong))
        elif changed == 0:
            failures.append("%s capture changed no flip-flop in the reference" % clock)
    return failures, flop_count, clocks


def main():
    parser = argparse.ArgumentParser(description="Scan capture of each clock domain against a preset reference.")
    parser.add_argument("--simulator", required=True, help="command with {files} where the file list goes")
    parser.add_argument("--top", default="xtc_top")
    parser.add_argument("--netlist", default=os.path.join("build", "eco1", "xtc_top", "final.v"))
    parser.add_argument("--lane-netlist", default=os.path.join("build", "xtc_lane", "final.v"))
    parser.add_argument("--chains", default=os.path.join("build", "xtc_top", "scan_chains.rpt"))
    parser.add_argument("--lane-chains", default=os.path.join("build", "xtc_lane", "scan_chains.rpt"))
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--alter-chain", type=int, help="flip one loaded bit of this chain after the reference")
    parser.add_argument("--out", default=os.path.join("build", "scan_capture", "xtc_top"))
    arguments = parser.parse_args()
    os.chdir(ROOT)
    try:
        failures, flops, clocks = run(arguments)
    except CheckError as error:
        print("CAPTURE FAIL: %s" % error)
        return 1
    except Exception:
        traceback.print_exc()
        print("CAPTURE FAIL: the check did not run to its end")
        return 1
    if failures:
        print("CAPTURE FAIL: %s, %s" % (arguments.top, "; ".join(failures)))
        return 1
    print("CAPTURE PASS: %s, %d flip-flops in every chain match the reference after a capture on %s"
          % (arguments.top, flops, " and on ".join(clocks)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
