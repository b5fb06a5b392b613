#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py : floorplan and scan targets of a placed level
# -----------------------------------------------------------------------------
"""Usage: check_floorplan.py LEVEL FLOORPLAN.def PLACED.def [SETTINGS.tcl] [LEF...]

Holds a level to the floorplan and scan targets of the specification: the
lane's starting utilisation, the top's aspect ratio and channels, macro
keep-outs and orientations, pin sides, scan chains and routing layers.
Exits 1 on any miss and on any missing input."""

import os
import re
import sys

# =============================================================================
# Targets
# =============================================================================

LANE_UTILISATION = 52.0
UTILISATION_TOLERANCE = 1.0
TOP_ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
MAX_CHANNEL_UM = 30.0
MIN_KEEPOUT_UM = 10.0
LEGAL_ORIENTS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
SCAN_CHAINS = {"xtc_lane": [0, 1], "xtc_top": [0, 1, 2, 3, 4]}
TOP_SIGNAL_LAYER = 5
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
FIRST_STAGE = re.compile(r"(^|[./])meta(\$|\\?\[|$)")

PDK = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
LIBRARY_LEFS = [
    PDK + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    PDK + "/sg13g2_sram/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef",
    PDK + "/sg13g2_sram/lef/RM_IHPSG13_1P_1024x16_c2_bm_bist.lef",
]

misses = []


def miss(text):
    misses.append(text)
    print(f"MISS  {text}")


def passed(text):
    print(f"pass  {text}")


# =============================================================================
# Readers
# =============================================================================

def read_lef(path, masters):
    name = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "block": False}
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["block"] = words[1] == "BLOCK"
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "units": 1000}
    with open(path) as handle:
        text = handle.read()

    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["units"] = int(found.group(1))
    found = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in found.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count_x * max(step_x, 1), y + count_y * max(step_y, 1)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for statement in section.group(1).split(";"):
        found = re.match(r"\s*- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                         statement, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            design["components"][name] = {"master": master, "status": status,
                                          "x": int(x), "y": int(y), "orient": orient}
        elif statement.strip():
            found = re.match(r"\s*- (\S+) (\S+)", statement)
            if found:
                design["components"][found.group(1)] = {"master": found.group(2), "status": "UNPLACED",
                                                        "x": 0, "y": 0, "orient": "N"}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for statement in section.group(1).split(";"):
        found = re.match(r"\s*- (\S+) \+ NET (\S+)", statement)
        if not found or "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        design["pins"][found.group(1)] = {
            "net": found.group(2),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
        }

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for found in re.finditer(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            design["blockages"].append(tuple(int(value) for value in found.groups()))

    # A routed net's wires follow its connections, after the first option,
    # and their points would read as connections.
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for statement in section.group(1).split(";"):
        found = re.match(r"\s*- (\S+)", statement)
        if not found:
            continue
        connections = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        design["nets"][found.group(1)] = re.findall(r"\( (\S+) (\S+) \)", connections)
    return design


def read_settings(path):
    settings = {}
    with open(path) as handle:
        text = handle.read()
    for found in re.finditer(r"^set\s+(\w+)\s+(\{.*?\}|\S+)", text, re.M | re.S):
        settings[found.group(1)] = found.group(2).strip("{}").split()
    return settings


# =============================================================================
# Geometry helpers
# =============================================================================

def box_of(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"],
            component["x"] + round(width * units), component["y"] + round(height * units))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covered(box, rectangles):
    """True when the union of rectangles covers box (sampled on a fine grid)."""
    steps = 16
    for i in range(steps + 1):
        for j in range(steps + 1):
            x = box[0] + (box[2] - box[0]) * i / steps
            y = box[1] + (box[3] - box[1]) * j / steps
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rectangles):
                return False
    return True


def layer_number(name):
    found = re.match(r"Metal(\d)$", name or "")
    return int(found.group(1)) if found else 99


# =============================================================================
# Checks
# =============================================================================

def check_utilisation(design, masters, settings):
    plain_of = {}
    pairs = settings.get("scan_masters", [])
    for plain, scan in zip(pairs[0::2], pairs[1::2]):
        plain_of[scan] = plain
    units = design["units"]
    area = 0.0
    # The netlist entering the floorplan is measured: scan flops count as the
    # flops that they replace, and the tie cells that the floorplan gives each
    # tied pin are left out.
    for component in design["components"].values():
        master = plain_of.get(component["master"], component["master"])
        if TIE.match(master):
            continue
        width, height = masters[master]["size"]
        area += width * height
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    utilisation = 100.0 * area / core_area
    text = f"utilisation at the floorplan {utilisation:.2f}% (target {LANE_UTILISATION:.0f}% +/- {UTILISATION_TOLERANCE:.0f})"
    if abs(utilisation - LANE_UTILISATION) <= UTILISATION_TOLERANCE:
        passed(text)
    else:
        miss(text)


def check_outline(design, masters):
    units = design["units"]
    die = design["die"]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    aspect = width / height
    text = f"die {width:.1f} x {height:.1f} um, aspect {aspect:.3f} (target {TOP_ASPECT:.0f}:1, long edge south)"
    if abs(aspect - TOP_ASPECT) <= TOP_ASPECT * ASPECT_TOLERANCE:
        passed(text)
    else:
        miss(text)

    lanes = sorted((box_of(c, masters, units) for c in design["components"].values()
                    if c["master"] == "xtc_lane"), key=lambda box: box[0])
    if len(lanes) != 4:
        miss(f"{len(lanes)} lane instances, 4 expected")
        return
    for left, right in zip(lanes, lanes[1:]):
        channel = (right[0] - left[2]) / units
        text = f"channel between lanes {channel:.2f} um (at most {MAX_CHANNEL_UM:.0f})"
        if 0 <= channel <= MAX_CHANNEL_UM:
            passed(text)
        else:
            miss(text)
    north = max(box[3] for box in lanes)
    if any(box[3] != north for box in lanes):
        miss("lanes are not in one row")


def check_macros(design, masters, settings):
    units = design["units"]
    halo = float(settings.get("macro_halo", ["0"])[0])
    if halo < MIN_KEEPOUT_UM:
        miss(f"macro keep-out {halo} um in the settings, at least {MIN_KEEPOUT_UM} expected")
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    macros = {name: c for name, c in design["components"].items() if masters[c["master"]]["block"]}
    if not macros:
        miss("no macros found")
    cells = [box_of(c, masters, units) for c in design["components"].values()
             if not masters[c["master"]]["block"] and c["status"] != "UNPLACED"]
    for name, component in sorted(macros.items()):
        orient = LEGAL_ORIENTS.get(component["orient"])
        if orient is None:
            miss(f"macro {name} in DEF orientation {component['orient']}")
        else:
            passed(f"macro {name} in {orient}")
        if component["status"] not in ("FIXED", "FIRM", "COVER"):
            miss(f"macro {name} is not fixed")

        box = box_of(component, masters, units)
        margin = round(halo * units)
        keepout = (max(box[0] - margin, core[0]), max(box[1] - margin, core[1]),
                   min(box[2] + margin, core[2]), min(box[3] + margin, core[3]))
        if keepout[0] < keepout[2] and keepout[1] < keepout[3] and not covered(keepout, design["blockages"]):
            miss(f"macro {name} has no {halo} um placement keep-out")
        intruders = sum(1 for cell in cells if overlaps(cell, keepout))
        if intruders:
            miss(f"macro {name}: {intruders} cells inside its keep-out")
        else:
            passed(f"macro {name} keep-out of {halo} um is clear")


def check_pins(level, design, masters, settings):
    units = design["units"]
    die = design["die"]
    width = die[2] - die[0]
    south, west, elsewhere, unplaced = [], [], [], []
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            unplaced.append(name)
            continue
        if layer_number(pin["layer"]) > TOP_SIGNAL_LAYER:
            miss(f"pin {name} on {pin['layer']}")
        if pin["y"] - die[1] <= units:
            south.append((pin["x"], name))
        elif pin["x"] - die[0] <= units:
            west.append((pin["y"], name))
        else:
            elsewhere.append(name)
    if unplaced:
        miss(f"{len(unplaced)} pins unplaced, such as {unplaced[0]}")

    def base(name):
        return re.sub(r"\[\d+\]$", "", name)

    if level == "xtc_lane":
        if elsewhere or west:
            miss(f"{len(elsewhere) + len(west)} lane pins off the south edge, such as {(elsewhere + [n for _, n in west])[0]}")
        else:
            passed(f"all {len(south)} lane signal pins on the south edge")
        blocks = [box_of(c, masters, units) for c in design["components"].values() if masters[c["master"]]["block"]]
        east_column = max((box[2] for box in blocks), default=die[0])
        inside = [name for x, name in south if x < east_column]
        if inside:
            miss(f"{len(inside)} lane pins west of the east column, such as {inside[0]}")
        else:
            passed("lane pins lie in the east column's span")
        return

    west_ports = ("ring_", "scan_", "test_mode")
    wrong = [name for _, name in south if name.startswith(west_ports)]
    wrong += [name for _, name in west if not name.startswith(west_ports)]
    wrong += elsewhere
    if wrong:
        miss(f"{len(wrong)} top pins on the wrong edge, such as {wrong[0]}")
    else:
        passed(f"{len(south)} pins on the south edge, {len(west)} ring and test pins on the west edge")

    # Port-interleaved order: port 0, port 1, shared fields, port 2, port 3.
    def group(name):
        found = re.match(r"(fft_data|out_data)\[(\d+)\]$", name)
        if found:
            return int(found.group(2)) // 32 + (1 if int(found.group(2)) // 32 >= 2 else 0)
        found = re.match(r"err_sign\[(\d+)\]$", name)
        if found:
            port = int(found.group(1)) // 2
            return port + (1 if port >= 2 else 0)
        return 2

    order = [group(name) for _, name in sorted(south)]
    if order == sorted(order):
        passed("south pins in the port DSP's order")
    else:
        miss("south pins out of the port DSP's order")
    for x, name in south:
        if name == "core_clk":
            offset = abs((x - die[0]) - width / 2) / units
            if offset <= 0.05 * width / units:
                passed(f"core_clk {offset:.1f} um from mid-edge")
            else:
                miss(f"core_clk {offset:.1f} um from mid-edge")
    for prefix in ("fft_data", "out_data", "err_sign"):
        names = [name for _, name in sorted(south) if base(name) == prefix]
        if not names:
            miss(f"no {prefix} pins on the south edge")


def check_chains(level, design, masters):
    components = design["components"]
    driver_of = {}
    loads_of = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                continue
            master = masters.get(components.get(instance, {}).get("master"), {})
            direction = master.get("pins", {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                driver_of[net] = (instance, pin)
            else:
                loads_of.setdefault(net, []).append((instance, pin))

    def clock_port(net):
        for _ in range(64):
            ports = [pin for instance, pin in design["nets"].get(net, []) if instance == "PIN"]
            if ports:
                return ports[0]
            driver = driver_of.get(net)
            if not driver:
                return None
            instance = driver[0]
            following = net_of.get((instance, "CLK")) or net_of.get((instance, "A"))
            if not following:
                return None
            net = following
        return None

    def scan_successors(net):
        # Repair buffers may stand between a flop and the next scan input.
        scan_loads, outputs = [], []
        pending = [net]
        while pending:
            current = pending.pop()
            for instance, pin in design["nets"].get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        outputs.append(pin)
                    continue
                master = components[instance]["master"]
                if pin == "SCD":
                    scan_loads.append((instance, pin))
                elif BUFFER.match(master) and pin == "A" and net_of.get((instance, "X")):
                    pending.append(net_of[(instance, "X")])
        return scan_loads, outputs

    found = {}
    for index in SCAN_CHAINS[level]:
        port = f"scan_in[{index}]"
        pin = design["pins"].get(port)
        if not pin:
            miss(f"no port {port}")
            continue
        net = pin["net"]
        flops = []
        seen = set()
        while True:
            scan_loads, outputs = scan_successors(net)
            if outputs and not scan_loads:
                break
            if len(scan_loads) != 1 or scan_loads[0][0] in seen:
                flops = None
                break
            flop = scan_loads[0][0]
            seen.add(flop)
            flops.append(flop)
            net = net_of.get((flop, "Q"))
            if net is None:
                flops = None
                break
        if not flops:
            miss(f"chain {index} does not run from {port} to scan_out[{index}]")
            continue
        if f"scan_out[{index}]" not in outputs:
            miss(f"chain {index} ends on {outputs[0]}")
            continue
        clocks = {clock_port(net_of.get((flop, "CLK"))) for flop in flops}
        if len(clocks) != 1 or None in clocks:
            miss(f"chain {index} crosses clocks {sorted(str(c) for c in clocks)}")
        if FIRST_STAGE.search(flops[-1]):
            miss(f"chain {index} ends on the synchroniser stage {flops[-1]}")
        found[index] = (flops, clocks)
        passed(f"chain {index}: {len(flops)} flops on {'/'.join(str(c) for c in clocks)}")

    if sorted(found) == SCAN_CHAINS[level]:
        passed(f"{len(found)} scan chains, as the level needs")
    else:
        miss(f"{len(found)} scan chains of {len(SCAN_CHAINS[level])}")

    stitched = {flop for flops, _ in found.values() for flop in flops}
    scan_cells = {c["master"] for c in components.values() if "SCD" in masters[c["master"]]["pins"]}
    loose = [name for name, c in components.items() if c["master"] in scan_cells and name not in stitched]
    if loose:
        miss(f"{len(loose)} scan flops on no chain, such as {loose[0]}")

    # A scan enable that is tied, or inverted on its way from scan_en, loads
    # D during shift and breaks the chain.
    def enabled(net):
        inverted = False
        for _ in range(64):
            if ("PIN", "scan_en") in design["nets"].get(net, []):
                return not inverted
            driver = driver_of.get(net)
            if not driver:
                return False
            master = components[driver[0]]["master"]
            if re.match(r"sg13g2_inv_\d+$", master):
                inverted = not inverted
            elif not re.match(r"sg13g2_buf_\d+$", master):
                return False
            net = net_of.get((driver[0], "A"))
        return False

    states = {}
    for flop in stitched:
        net = net_of.get((flop, "SCE"))
        if net not in states:
            states[net] = enabled(net)
    off = sorted(flop for flop in stitched if not states[net_of.get((flop, "SCE"))])
    if off:
        miss(f"{len(off)} stitched flops without scan_en on their scan enable, such as {off[0]}")
    else:
        passed(f"all {len(stitched)} stitched flops take scan_en on their scan enable")

    spares = [name for name, c in components.items() if c["master"] in scan_cells and name.startswith("spare_")]
    if spares:
        on_chain = sum(1 for name in spares if name in stitched)
        text = f"{on_chain} of {len(spares)} spare flops stitched"
        if on_chain == len(spares):
            passed(text)
        else:
            miss(text)

    plain = [name for name, c in components.items()
             if re.match(r"sg13g2_df", c["master"])]
    if plain:
        miss(f"{len(plain)} flops without scan, such as {plain[0]}")


def check_layers(settings):
    for name in ("signal_layers", "clock_layers"):
        value = settings.get(name)
        if not value:
            miss(f"setting {name} missing")
            continue
        low, _, high = value[0].partition("-")
        if layer_number(low) < 1 or layer_number(high) > TOP_SIGNAL_LAYER:
            miss(f"{name} {value[0]} leaves Metal1 to Metal5")
        else:
            passed(f"{name} {value[0]}")


# =============================================================================
# Main
# =============================================================================

def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    level, floorplan, placed = sys.argv[1:4]
    settings_path = sys.argv[4] if len(sys.argv) > 4 else f"flow/{level}.tcl"
    lefs = sys.argv[5:] or list(LIBRARY_LEFS)
    if level == "xtc_top" and len(sys.argv) <= 5:
        lefs.append(os.environ.get("LANE_VIEWS", "build/xtc_lane/placed_views") + "/xtc_lane.lef")
    if level not in SCAN_CHAINS:
        sys.exit(f"check_floorplan.py: unknown level {level}")

    inputs = [floorplan, placed, settings_path] + lefs
    absent = [path for path in inputs if not os.path.isfile(path)]
    if absent:
        print(f"MISS  missing input {absent[0]}")
        sys.exit(1)

    masters = {}
    for path in lefs:
        read_lef(path, masters)
    settings = read_settings(settings_path)
    at_floorplan = read_def(floorplan)
    at_placement = read_def(placed)
    unknown = {c["master"] for d in (at_floorplan, at_placement) for c in d["components"].values()} - set(masters)
    if unknown:
        print(f"MISS  no LEF view of {sorted(unknown)[0]}")
        sys.exit(1)

    print(f"{level}: floorplan {floorplan}, placement {placed}")
    if level == "xtc_lane":
        check_utilisation(at_floorplan, masters, settings)
    else:
        check_outline(at_floorplan, masters)
    check_macros(at_placement, masters, settings)
    check_pins(level, at_placement, masters, settings)
    check_chains(level, at_placement, masters)
    check_layers(settings)

    if misses:
        print(f"{level}: {len(misses)} misses")
        sys.exit(1)
    print(f"{level}: floorplan and scan targets met")


if __name__ == "__main__":
    main()
