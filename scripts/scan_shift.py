#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift.py : shift simulation through every stitched scan chain
# -----------------------------------------------------------------------------
import argparse
import os
import random
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_MODELS = [os.path.join(KIT, "sg13g2_sram", "verilog", name) for name in
               ("RM_IHPSG13_1P_2048x64_c2_bm_bist.v", "RM_IHPSG13_1P_1024x16_c2_bm_bist.v",
                "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
SHIFT_PERIOD_NS = 40
EXTRA_BITS = 256
HELD_HIGH = {"core_rst_n", "ring_rst_n", "scan_en", "test_mode"}
CLOCKS = {"core_clk", "ring_clk"}

# Cells come from the kit's Liberty, whose flops update as nonblocking
# assignments, so no flop behind a clock gate or clock buffer sees its
# neighbour's new value in zero-delay simulation. The Liberty reader skips the
# integrated clock gate, so its model is written here.
CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1 (output GCLK, input CLK, input GATE, input SCE);
  reg enable_latched;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


# =============================================================================
# Netlist reading
# =============================================================================

def module_ports(text, module):
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % module, text, re.S)
    if not match:
        raise SystemExit("SCAN FAIL: module %s not found in the netlist" % module)
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              match.group(1), re.M):
        size = 1
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            size = abs(high - low) + 1
        for name in names.split(","):
            ports.append((direction, name.strip(), size))
    return ports


def chain_lengths(report):
    lengths = {}
    if not os.path.isfile(report):
        raise SystemExit("SCAN FAIL: chain report %s is missing" % report)
    for line in open(report):
        match = re.match(r"chain\s+(\d+)\s+clock\s+\S+\s+flops\s+(\d+)", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise SystemExit("SCAN FAIL: no chains in %s" % report)
    return lengths


def instances(text):
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        yield match, match.group(1), match.group(2), pins


def cut_chain(text, chain):
    """Ties the scan input of the middle flop of a chain low."""
    by_scan_input = {}
    buffers = {}
    for match, cell, name, pins in instances(text):
        if "SCD" in pins:
            by_scan_input.setdefault(pins["SCD"], []).append((match, name, pins))
        elif re.match(r"sg13g2_buf_\d+$", cell):
            buffers.setdefault(pins.get("A"), []).append(pins.get("X"))
    net = "scan_in[%d]" % chain
    flops = []
    while True:
        nets = [net] + buffers.get(net, [])
        following = [entry for candidate in nets for entry in by_scan_input.get(candidate, [])]
        if len(following) != 1:
            break
        flops.append(following[0])
        net = following[0][2]["Q"]
    if len(flops) < 3:
        raise SystemExit("SCAN FAIL: chain %d could not be traced for the cut (%d flops)" % (chain, len(flops)))
    match, name, pins = flops[len(flops) // 2]
    block = match.group(0)
    cut = re.sub(r"\.SCD\(([^()]*)\)", ".SCD(1'b0)", block, count=1)
    return text[:match.start()] + cut + text[match.end():], name, len(flops)


# =============================================================================
# Harness
# =============================================================================

def harness(module, ports, lengths, seed):
    chains = max(lengths) + 1
    cycles = max(lengths.values()) + EXTRA_BITS
    rng = random.Random(seed)
    pattern = [rng.getrandbits(chains) for _ in range(cycles + 1)]
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    connections = []
    for direction, name, size in ports:
        kind = "reg" if direction == "input" else "wire"
        width = "[%d:0] " % (size - 1) if size > 1 else ""
        value = " = %d'd%d" % (size, (1 << size) - 1 if name in HELD_HIGH else 0) if direction == "input" else ""
        lines.append("  %s %s%s%s;" % (kind, width, name, value))
        connections.append(".%s(%s)" % (name, name))
    lines.append("  %s dut (%s);" % (module, ", ".join(connections)))
    lines.append("  reg [%d:0] pattern [0:%d];" % (chains - 1, cycles))
    lines.append("  integer length [0:%d];" % (chains - 1))
    lines.append("  integer errors [0:%d];" % (chains - 1))
    lines.append("  integer measured [0:%d];" % (chains - 1))
    lines.append("  integer n, c, failed;")
    lines.append("  initial begin")
    for index, word in enumerate(pattern):
        lines.append("    pattern[%d] = %d'h%x;" % (index, chains, word))
    for chain in range(chains):
        lines.append("    length[%d] = %d;" % (chain, lengths.get(chain, 0)))
    lines.append("  end")
    clocks = [name for _, name, _ in ports if name in CLOCKS]
    half = SHIFT_PERIOD_NS // 2
    lines.append("  initial begin")
    lines.append("    for (c = 0; c < %d; c = c + 1) begin errors[c] = 0; measured[c] = -1; end" % chains)
    lines.append("    scan_in = pattern[1];")
    lines.append("    for (n = 1; n <= %d; n = n + 1) begin" % cycles)
    lines.append("      #%d; %s" % (half, " ".join("%s = 1;" % clock for clock in clocks)))
    lines.append("      #%d; %s" % (half, " ".join("%s = 0;" % clock for clock in clocks)))
    lines.append("      for (c = 0; c < %d; c = c + 1) begin" % chains)
    lines.append("        if (measured[c] < 0 && scan_out[c] !== 1'bx)")
    lines.append("          measured[c] = n;")
    lines.append("        if (n < length[c] ? scan_out[c] !== 1'bx : scan_out[c] !== pattern[n - length[c] + 1][c])")
    lines.append("          errors[c] = errors[c] + 1;")
    lines.append("      end")
    lines.append("      if (n < %d) scan_in = pattern[n + 1];" % cycles)
    lines.append("    end")
    lines.append("    failed = 0;")
    lines.append("    for (c = 0; c < %d; c = c + 1) begin" % chains)
    lines.append("      $display(\"chain %0d length %0d first known bit at shift %0d, %0d errors in %0d shifts\","
                 " c, length[c], measured[c], errors[c], " + str(cycles) + ");")
    lines.append("      if (errors[c] != 0 || length[c] == 0) failed = failed + 1;")
    lines.append("    end")
    lines.append("    if (failed == 0) $display(\"SHIFT PASS\"); else $display(\"SHIFT FAIL %0d chains\", failed);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a level.")
    parser.add_argument("--simulator", required=True, help="command with {files} where the file list goes")
    parser.add_argument("--level", required=True, choices=("xtc_lane", "xtc_top"))
    parser.add_argument("--stage", default="2_2_chains", help="stage whose netlist is shifted")
    parser.add_argument("--netlist", help="the level's netlist, in place of the stage's (the lane's stays the stage's)")
    parser.add_argument("--cut", type=int, help="cut one link of this chain in a copy of the netlist")
    parser.add_argument("--build", default="build", help="build folder of both levels")
    parser.add_argument("--out", help="work folder (default BUILD/scan_shift/LEVEL)")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    out = arguments.out or os.path.join(arguments.build, "scan_shift",
                                        arguments.level + ("_cut" if arguments.cut is not None else ""))
    os.makedirs(out, exist_ok=True)

    # Netlists and chains
    lane_netlist = os.path.join(arguments.build, "xtc_lane", arguments.stage + ".v")
    netlist = arguments.netlist or os.path.join(arguments.build, arguments.level, arguments.stage + ".v")
    for path in {lane_netlist, netlist}:
        if not os.path.isfile(path):
            print("SCAN FAIL: netlist %s is missing" % path)
            return 1
    lengths = chain_lengths(os.path.join(arguments.build, arguments.level, "scan_chains.rpt"))
    if arguments.level == "xtc_top":
        for lane_chain, length in chain_lengths(os.path.join(arguments.build, "xtc_lane", "scan_chains.rpt")).items():
            for lane in range(4):
                lengths[5 + 2 * lane + lane_chain] = length
    text = open(netlist).read()
    ports = module_ports(text, arguments.level)
    scan_width = next((size for _, name, size in ports if name == "scan_out"), 0)
    if set(range(scan_width)) - set(lengths):
        print("SCAN FAIL: chains %s have no length in the chain report" % sorted(set(range(scan_width)) - set(lengths)))
        return 1

    sources = [netlist]
    if arguments.cut is not None:
        text, flop, count = cut_chain(text, arguments.cut)
        sources = [os.path.join(out, "cut_" + os.path.basename(netlist))]
        with open(sources[0], "w") as handle:
            handle.write(text)
        print("chain %d cut at flop %d of %d (%s)" % (arguments.cut, count // 2 + 1, count, flop))
    if arguments.level == "xtc_top":
        sources.append(lane_netlist)

    # Cell models from the kit's Liberty
    cells = os.path.join(out, "cells.v")
    command = ["yosys", "-q", "-p", "read_liberty -ignore_miss_func %s; write_verilog -noattr %s" % (LIBERTY, cells)]
    if subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                      env=dict(os.environ, TMPDIR="/tmp")).returncode != 0:
        print("SCAN FAIL: cell models could not be written from %s" % LIBERTY)
        return 1
    with open(cells, "a") as handle:
        handle.write(CLOCK_GATE_MODEL)

    # Harness and run
    bench = os.path.join(out, "scan_tb.v")
    with open(bench, "w") as handle:
        handle.write(harness(arguments.level, ports, lengths, seed=7))
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        handle.write("\n".join([bench, cells] + SRAM_MODELS + sources) + "\n")
    log = os.path.join(out, "shift.log")
    command = [word.replace("{files}", file_list) for word in shlex.split(arguments.simulator)]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=3600).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            print("SCAN FAIL: the simulation did not run (%s)" % error)
            return 1

    lines = open(log, errors="replace").read().splitlines()
    results = [line for line in lines if line.startswith("chain ")]
    for line in results:
        print(line)
    verdicts = [line for line in lines if line.startswith("SHIFT ")]
    if status != 0 or not verdicts or verdicts[-1] != "SHIFT PASS" or len(results) != scan_width:
        print("SCAN FAIL: %s, %s (see %s)" % (arguments.level, verdicts[-1] if verdicts else "no verdict", log))
        return 1
    print("SCAN PASS: %s, %d chains shift with their stitched lengths" % (arguments.level, scan_width))
    return 0


if __name__ == "__main__":
    sys.exit(main())
