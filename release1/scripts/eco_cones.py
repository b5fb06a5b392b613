#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_cones.py : changed fan-in cones between two synthesized netlists
# -----------------------------------------------------------------------------
"""Write the fan-in cones of the named register inputs in a synthesized
netlist as a Tcl edit list for the layout database.

A cone is every combinational cell back to flip-flops, clock gates, macros
and input ports, which keep their names from synthesis to layout. Synthesis
does not keep the structure of unchanged logic from one run to the next, so
the changed registers are named, and the equivalence check of the final
netlist against the new synthesis shows that the list is complete."""

import argparse
import fnmatch
import re
import sys

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|s?dfrbp|dl|s?lgcp|sdf)")
CLOCK_PINS = {"CLK", "GATE_N", "CLK_N"}


# =============================================================================
# Netlist and library reading
# =============================================================================

def read_directions(lefs):
    directions = {}
    macro = None
    pin = None
    for lef in lefs:
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"eco_cones.py: no module in {path}")
    body = module.group(3)

    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(x) for x in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction

    cells = {}
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for master, name, pins in statement.findall(body):
        if master in ("wire", "input", "output", "assign"):
            continue
        cells[plain(name)] = (master, {pin: plain(net.strip()) for pin, net in connection.findall(pins)})
    return ports, cells


# =============================================================================
# Cones
# =============================================================================

class Netlist:
    def __init__(self, path, directions):
        self.ports, self.cells = read_netlist(path)
        self.directions = directions
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                sys.exit(f"eco_cones.py: no LEF view of {master}")
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
        self.memo = {}

    def boundary(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or not master.startswith("sg13g2_") or "tie" in master

    def leaf(self, net):
        """What drives a net in terms that layout keeps."""
        if net in self.driver:
            cell, pin = self.driver[net]
            return ("cell", cell, pin)
        if self.ports.get(net) == "input":
            return ("port", net)
        return ("none", net)

    def cone(self, net, cells):
        leaf = self.leaf(net)
        if leaf[0] != "cell" or (self.boundary(leaf[1]) and "tie" not in self.cells[leaf[1]][0]):
            return
        if leaf[1] in cells:
            return
        cells.add(leaf[1])
        master, pins = self.cells[leaf[1]]
        for pin, input_net in pins.items():
            if self.directions[master].get(pin) != "OUTPUT":
                self.cone(input_net, cells)


# =============================================================================
# Edit list
# =============================================================================

def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", action="append", required=True, help="name pattern/PIN")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    sys.setrecursionlimit(100000)
    directions = read_directions(arguments.lef)
    new = Netlist(arguments.netlist, directions)

    changed = []
    for pattern in arguments.register:
        cell_pattern, pin = pattern.rsplit("/", 1)
        matched = [name for name in new.cells if fnmatch.fnmatchcase(name, cell_pattern)]
        if not matched:
            sys.exit(f"eco_cones.py: {pattern} matches no cell")
        for name in matched:
            if pin not in new.cells[name][1]:
                sys.exit(f"eco_cones.py: {name} has no pin {pin}")
            changed.append((name, pin))
    changed.sort()
    new_endpoints = {point: new.cells[point[0]][1][point[1]] for point in changed}

    cells = set()
    for point in changed:
        new.cone(new_endpoints[point], cells)

    # Nets of the copied cells: inside the cone, or a leaf that layout keeps
    nets = {}
    for cell in sorted(cells):
        master, pins = new.cells[cell]
        for pin, net in pins.items():
            if net in nets:
                continue
            leaf = new.leaf(net)
            if leaf[0] == "cell" and leaf[1] in cells:
                nets[net] = ("new",)
            elif leaf[0] == "cell":
                nets[net] = ("pin", leaf[1], leaf[2])
            elif leaf[0] == "port":
                nets[net] = ("port", leaf[1])
            else:
                sys.exit(f"eco_cones.py: net {net} of {cell} has no driver")
    for point in changed:
        net = new_endpoints[point]
        if net not in nets:
            leaf = new.leaf(net)
            nets[net] = ("pin", leaf[1], leaf[2]) if leaf[0] == "cell" else ("port", leaf[1])

    index = {net: number for number, net in enumerate(sorted(nets))}
    cell_index = {cell: number for number, cell in enumerate(sorted(cells))}
    with open(arguments.tcl, "w") as out:
        out.write("# Written by scripts/eco_cones.py from the synthesized netlists.\n")
        out.write(f"# netlist {arguments.netlist}\n\n")
        out.write("set eco_nets {\n")
        for net in sorted(nets):
            kind = nets[net]
            out.write(f"  {{{arguments.prefix}net{index[net]} {kind[0]} "
                      + " ".join(tcl_word(word) for word in kind[1:]) + f"}}\n")
        out.write("}\n\nset eco_cells {\n")
        for cell in sorted(cells):
            master, pins = new.cells[cell]
            connections = " ".join(f"{pin} {arguments.prefix}net{index[net]}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{arguments.prefix}cell{cell_index[cell]} {master} {{{connections}}}}}\n")
        out.write("}\n\nset eco_endpoints {\n")
        for point in changed:
            out.write(f"  {{{tcl_word(point[0])} {point[1]} {arguments.prefix}net{index[new_endpoints[point]]}}}\n")
        out.write("}\n")

    with open(arguments.report, "w") as out:
        out.write(f"register inputs {len(changed)}\n")
        for point in changed:
            out.write(f"  {point[0]}/{point[1]}\n")
        out.write(f"cone cells {len(cells)}\n")
        out.write(f"cone nets {len(nets)}, of them leaves "
                  f"{sum(1 for kind in nets.values() if kind[0] != 'new')}\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
