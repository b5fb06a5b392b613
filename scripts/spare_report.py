#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_report.py : spare cell clusters of a placed or routed level
# -----------------------------------------------------------------------------
"""Usage: spare_report.py DEF [LEF...]

Exits 1 when a target is missed, a cluster lacks a type, no spare is found
or an input is missing."""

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


def type_of(master):
    for name, pattern in TYPES:
        if pattern.match(master):
            return name
    return "tie" if TIE.match(master) else "other"


# =============================================================================
# Main
# =============================================================================

def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    lefs = sys.argv[2:] or [LEF]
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

    standard = count + len(logic)
    share = 100.0 * count / standard
    text = f"share {count} of {standard} placed standard cells, {share:.2f}% (target {MIN_SHARE}% to {MAX_SHARE}%)"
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
        regions.setdefault(key.split("_")[0], []).append(not lacking)
        print(f"{key:<12}{centre_x:>9.1f}{centre_y:>9.1f}{len(cells):>7}  "
              f"{'full' if not lacking else 'lacks ' + ', '.join(lacking)}")
        if lacking:
            miss(f"cluster {key} lacks {', '.join(lacking)}")
        else:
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
        else:
            miss(text)

    if misses:
        print(f"{level}: SPARES FAIL, {len(misses)} misses")
        return 1
    print(f"{level}: SPARES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
