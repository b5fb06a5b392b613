#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_report.py : spare cell clusters of a placed or routed level
# -----------------------------------------------------------------------------
"""Usage: spare_report.py [--used] DEF [LEF...]

Exits 1 when a target is missed, a cluster lacks a type, no spare is found
or an input is missing. With --used, spares that a change has wired into the
logic are listed by name, counted out of the share, and a cluster lacking a
type only because it is used is no miss."""

import os
import re
import sys

# =============================================================================
# Targets
# =============================================================================

MIN_SHARE = 1.5
MAX_SHARE = 3.0
MAX_DISTANCE_UM = 250.0

# Spare types by master, in the order of the report. Every cluster must hold
# each of them; tie cells are counted but not required.
TYPES = [
    ("inverter", re.compile(r"sg13g2_inv_\d+$")),
    ("buffer", re.compile(r"sg13g2_buf_\d+$")),
    ("nand2", re.compile(r"sg13g2_nand2_\d+$")),
    ("nor2", re.compile(r"sg13g2_nor2_\d+$")),
    ("aoi21", re.compile(r"sg13g2_a21oi_\d+$")),
    ("oai21", re.compile(r"sg13g2_o21ai_\d+$")),
    ("mux2", re.compile(r"sg13g2_mux2_\d+$")),
    ("xor2", re.compile(r"sg13g2_xor2_\d+$")),
    ("delay", re.compile(r"sg13g2_dlygate4sd3_\d+$")),
    ("diode", re.compile(r"sg13g2_antennanp$")),
    ("scan flop", re.compile(r"sg13g2_sdfrbpq?_\d+$")),
]
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
TIE_NET = re.compile(r"spare_\d+_\d+_\d+_tie(hi|lo)_\d+_net$")

# Pins of a spare that stay wired while it is unused: a flip-flop's clock and
# scan pins, an unused gate's inputs on tie nets, and a tie cell's output.
STITCHED_PINS = {"CLK", "SCE", "SCD", "Q"}
NOT_COUNTED = re.compile(r"sg13g2_(fill|decap|tap)")
SPARE = re.compile(r"spare_(\d+)_(\d+)_(\d+)_")

LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref",
                   "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")

misses = []


def miss(text):
    misses.append(text)
    print(f"MISS  {text}")


# =============================================================================
# Readers
# =============================================================================

def read_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def read_components(path):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    units = int(found.group(1)) if found else 1000
    design = re.search(r"^DESIGN (\S+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    components = []
    if section:
        for statement in section.group(1).split(";"):
            found = re.match(r"\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                             statement, re.S)
            if found:
                name, master, x, y, orient = found.groups()
                components.append((name, master, int(x) / units, int(y) / units, orient))
    return design.group(1) if design else "?", components


def read_net_pins(path):
    """Net of each (instance, pin), read from the DEF's NETS section."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    pins = {}
    if not section:
        return None
    for statement in section.group(1).split(";"):
        found = re.match(r"\s*- (\S+)(.*)", statement, re.S)
        if not found:
            continue
        net, body = found.groups()
        body = body.split("+", 1)[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            pins[(instance, pin)] = net
    return pins


def used_spares(spares, net_pins):
    """Spares with a pin on a net that is no tie net, clock or scan link."""
    used = []
    wired = {}
    for (instance, pin), net in net_pins.items():
        wired.setdefault(instance, []).append((pin, net))
    for cells in spares.values():
        for cell in cells:
            name, master = cell[0], cell[1]
            if TIE.match(master):
                continue
            for pin, net in wired.get(name, []):
                if pin in STITCHED_PINS and master.startswith("sg13g2_sdfrbpq"):
                    continue
                if not TIE_NET.match(net.replace("\\", "")):
                    used.append((name, master, pin, net))
                    break
    return used


def type_of(master):
    for name, pattern in TYPES:
        if pattern.match(master):
            return name
    return "tie" if TIE.match(master) else "other"


# =============================================================================
# Main
# =============================================================================

def main():
    arguments = sys.argv[1:]
    report_used = bool(arguments) and arguments[0] == "--used"
    if report_used:
        arguments = arguments[1:]
    if not arguments:
        sys.exit(__doc__)
    path = arguments[0]
    lefs = arguments[1:] or [LEF]
    absent = [name for name in [path] + lefs if not os.path.isfile(name)]
    if absent:
        print(f"MISS  missing input {absent[0]}")
        return 1

    sizes = read_sizes(lefs)
    level, components = read_components(path)
    print(f"{level}: {path}")

    # Standard cells and spares
    spares = {}
    logic = []
    for name, master, x, y, orient in components:
        if master not in sizes or NOT_COUNTED.match(master):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cell = (name, master, x, y, x + width, y + height)
        found = SPARE.match(name)
        if found:
            spares.setdefault("_".join(found.groups()), []).append(cell)
        else:
            logic.append(cell)
    count = sum(len(cells) for cells in spares.values())
    if not count:
        miss("no spare cells found")
        print(f"{level}: SPARES FAIL")
        return 1

    # Spares in use
    used = set()
    used_types = {}
    if report_used:
        net_pins = read_net_pins(path)
        if net_pins is None:
            miss("no NETS section to find the spares in use")
            print(f"{level}: SPARES FAIL")
            return 1
        print(f"{'used spare':<30}{'master':<24}{'on':<6}net")
        for name, master, pin, net in sorted(used_spares(spares, net_pins)):
            used.add(name)
            used_types.setdefault("_".join(SPARE.match(name).groups()), set()).add(type_of(master))
            print(f"{name:<30}{master:<24}{pin:<6}{net}")
        print(f"used {len(used)} spares")
        for key in spares:
            spares[key] = [cell for cell in spares[key] if cell[0] not in used]
        count -= len(used)

    # Types
    by_type = {}
    for cells in spares.values():
        for cell in cells:
            by_type.setdefault(type_of(cell[1]), {}).setdefault(cell[1], 0)
            by_type[type_of(cell[1])][cell[1]] += 1
    print(f"{'type':<12}{'master':<24}{'cells':>7}")
    for name in [name for name, _ in TYPES] + ["tie", "other"]:
        for master, number in sorted(by_type.get(name, {}).items()):
            print(f"{name:<12}{master:<24}{number:>7}")
    if "other" in by_type:
        miss(f"spares of no known type: {', '.join(sorted(by_type['other']))}")

    standard = count + len(used) + len(logic)
    share = 100.0 * count / standard
    left = " left unused" if report_used else ""
    text = (f"share {count}{left} of {standard} placed standard cells, {share:.2f}% "
            f"(target {MIN_SHARE}% to {MAX_SHARE}%)")
    if MIN_SHARE <= share <= MAX_SHARE:
        print(f"pass  {text}")
    else:
        miss(text)

    # Clusters
    full = {}
    regions = {}
    print(f"{'cluster':<12}{'x um':>9}{'y um':>9}{'cells':>7}  state")
    for key in sorted(spares, key=lambda key: tuple(int(part) for part in key.split("_"))):
        cells = spares[key]
        centre_x = (min(cell[2] for cell in cells) + max(cell[4] for cell in cells)) / 2
        centre_y = (min(cell[3] for cell in cells) + max(cell[5] for cell in cells)) / 2
        lacking = [name for name, _ in TYPES if not any(type_of(cell[1]) == name for cell in cells)]
        in_use = [name for name in lacking if name in used_types.get(key, set())]
        regions.setdefault(key.split("_")[0], []).append(not lacking)
        state = "full" if not lacking else "lacks " + ", ".join(lacking)
        if in_use:
            state += f" ({', '.join(in_use)} in use)"
        print(f"{key:<12}{centre_x:>9.1f}{centre_y:>9.1f}{len(cells):>7}  {state}")
        if [name for name in lacking if name not in in_use]:
            miss(f"cluster {key} lacks {', '.join(name for name in lacking if name not in in_use)}")
        if not lacking:
            full[key] = (centre_x, centre_y)
    for region, states in sorted(regions.items(), key=lambda item: int(item[0])):
        print(f"region {region}: {len(states)} clusters, {sum(states)} full")
    print(f"clusters {len(spares)}, full {len(full)}")

    # Reach
    if not logic:
        miss("no logic cells found")
    elif not full:
        miss("no full cluster")
    else:
        centres = list(full.items())
        farthest = (-1.0, None, None)
        for name, _, x0, y0, x1, y1 in logic:
            x = (x0 + x1) / 2
            y = (y0 + y1) / 2
            distance, key = min((abs(x - cx) + abs(y - cy), key) for key, (cx, cy) in centres)
            if distance > farthest[0]:
                farthest = (distance, name, key)
        distance, name, key = farthest
        text = (f"farthest logic cell {name} at {distance:.1f} um from full cluster {key} "
                f"(target {MAX_DISTANCE_UM:.0f} um, Manhattan, over {len(logic)} cells)")
        if distance <= MAX_DISTANCE_UM:
            print(f"pass  {text}")
        elif report_used:
            # The reach is a target of the base layers. Spares used by a
            # metal change lower it, and the figure is reported as it stands.
            print(f"note  {text}, after the spares in use")
        else:
            miss(text)

    if misses:
        print(f"{level}: SPARES FAIL, {len(misses)} misses")
        return 1
    print(f"{level}: SPARES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
