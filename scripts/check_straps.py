#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_straps.py : version straps and their read paths in a netlist
# -----------------------------------------------------------------------------
import argparse
import os
import re
import sys

BITS = 8
STRAP_SCOPE = re.compile(r"u_version_straps/strap\[(\d+)\]")


# =============================================================================
# Library
# =============================================================================

def read_library(path):
    """Pin directions of every cell, the cells that hold state, and the value
    of each tie cell."""
    cells = {}
    name = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                name = match.group(1)
                cells[name] = {"inputs": set(), "outputs": set(), "state": False, "tie": None}
                pin = None
                continue
            if name is None:
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and pin:
                cells[name]["inputs" if match.group(1) == "input" else "outputs"].add(pin)
                continue
            match = re.match(r"\s*function\s*:\s*\"([01])\"", line)
            if match and pin:
                cells[name]["tie"] = int(match.group(1))
                continue
            if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                cells[name]["state"] = True
    return cells


# =============================================================================
# Netlist
# =============================================================================

TOKEN = re.compile(r"\\(\S+)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\[\d+(?::\d+)?\])|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, literal, word, index, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif literal is not None:
            yield ("constant", literal)
        elif word is not None:
            yield ("name", word)
        elif index is not None:
            yield ("index", index)
        else:
            yield ("mark", mark)


def read_netlist(path, top):
    """Instances of the top module as {name: (cell, {pin: [nets]})}, where a
    constant stands as the net name "1'b1" or "1'b0"."""
    items = list(tokens(open(path).read()))
    instances = {}
    position = 0
    inside = False
    while position < len(items):
        kind, value = items[position]
        if kind == "name" and value == "module":
            inside = items[position + 1][1] == top
            position += 2
            continue
        if not inside or kind != "name" or value in ("input", "output", "inout", "wire", "assign", "endmodule"):
            if kind == "name" and value == "assign" and inside:
                raise SystemExit("STRAPS FAIL: %s holds assign statements, which this check does not follow" % path)
            while position < len(items) and items[position] != ("mark", ";") and items[position][1] != "endmodule":
                position += 1
            position += 1
            continue

        # cell instance ( .pin(net), ... ) ;
        cell = value
        name = items[position + 1][1]
        position += 2
        if items[position] == ("mark", "#"):
            raise SystemExit("STRAPS FAIL: instance %s has parameters; a flat netlist is expected" % name)
        pins = {}
        depth = 0
        pin = None
        previous = None
        while True:
            kind, value = items[position]
            position += 1
            if value == "(" and kind == "mark":
                depth += 1
            elif value == ")" and kind == "mark":
                depth -= 1
                if depth == 0:
                    break
            elif kind == "mark" and value == "." and depth == 1:
                pin = items[position][1]
                pins[pin] = []
                position += 1
            elif kind == "name" and depth == 2 and pin is not None:
                pins[pin].append(value)
                previous = value
            elif kind == "index" and depth == 2 and pin is not None and previous is not None:
                pins[pin][-1] = previous + value
                previous = None
            elif kind == "constant" and depth == 2 and pin is not None:
                pins[pin].append("1'b1" if value.endswith("1") else "1'b0")
        instances[name] = (cell, pins)
        while items[position] != ("mark", ";"):
            position += 1
        position += 1
    return instances


# =============================================================================
# Read paths
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Version straps and their read paths in a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="xtc_top")
    parser.add_argument("--version", help="version byte that the straps must give, as 0x03")
    parser.add_argument("--liberty", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"),
        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"))
    arguments = parser.parse_args()

    library = read_library(arguments.liberty)
    instances = read_netlist(arguments.netlist, arguments.top)
    if not instances:
        print("STRAPS FAIL: no instance of module %s in %s" % (arguments.top, arguments.netlist))
        return 1

    # Drivers and loads of every net
    drivers = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        outputs = library.get(cell, {}).get("outputs", set())
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs:
                    drivers.setdefault(net, []).append((name, pin))
                else:
                    loads.setdefault(net, []).append((name, pin))

    failures = []
    version = 0
    registers = {}

    scopes = {}
    for name in instances:
        match = STRAP_SCOPE.search(name)
        if match:
            scopes.setdefault(int(match.group(1)), []).append(name)

    for bit in range(BITS):
        scope = scopes.get(bit, [])
        ties = [name for name in scope if library.get(instances[name][0], {}).get("tie") is not None]
        connected = [name for name in ties if any(instances[name][1].values())]
        if len(connected) != 1:
            failures.append("bit %d: %d strap cells with a connected output, 1 expected" % (bit, len(connected)))
            continue
        strap = connected[0]
        value = library[instances[strap][0]]["tie"]
        partners = [name for name in ties if name != strap and library[instances[name][0]]["tie"] != value]
        if len(partners) != 1 or len(ties) != 2:
            failures.append("bit %d: no tie cell of the other value beside strap %s" % (bit, strap))
            continue
        net = [net for nets in instances[strap][1].values() for net in nets][0]
        if drivers.get(net) != [(strap, next(iter(instances[strap][1])))]:
            failures.append("bit %d: net %s has drivers %s besides its strap" % (bit, net, drivers.get(net)))
            continue

        # The read path of a bit is the fan-out of its strap net through logic
        # cells, up to the first cells that hold state or are not in the
        # library. The flip-flops whose D pin it reaches are the bit's read
        # data register; a bit that reaches none is read from elsewhere.
        reached = set()
        seen = {net}
        pending = [net]
        gates = 0
        while pending:
            current = pending.pop()
            for name, pin in loads.get(current, []):
                cell, pins = instances[name]
                entry = library.get(cell)
                if entry is None or entry["state"]:
                    if entry is not None and pin == "D":
                        reached.add(name)
                    continue
                gates += 1
                for output in entry["outputs"]:
                    for following in pins.get(output, []):
                        if following not in seen:
                            seen.add(following)
                            pending.append(following)
        if not reached:
            failures.append("bit %d: strap net %s reaches no flip-flop D pin" % (bit, net))
            continue
        registers[bit] = reached
        version |= value << bit
        print("STRAP bit %d: %s %s (beside it %s) on %s, through %d gates to %s" % (
            bit, instances[strap][0], strap, partners[0], net, gates, ", ".join(sorted(reached))))

    # Each bit has read data flip-flops of its own.
    for bit in registers:
        for other in registers:
            if other > bit and registers[bit] & registers[other]:
                failures.append("bits %d and %d reach the same flip-flops %s" % (
                    bit, other, ", ".join(sorted(registers[bit] & registers[other]))))

    if arguments.version is not None and not failures and version != int(arguments.version, 0):
        failures.append("straps give version 0x%02x, 0x%02x expected" % (version, int(arguments.version, 0)))

    for failure in failures:
        print("STRAPS FAIL: %s" % failure)
    if failures:
        return 1
    print("STRAPS PASS: %d bits from their straps, version 0x%02x" % (BITS, version))
    return 0


if __name__ == "__main__":
    sys.exit(main())
