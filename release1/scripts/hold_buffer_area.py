#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# hold_buffer_area.py : hold-buffer area against the cell area
# -----------------------------------------------------------------------------
"""Hold cells are instances named holdN by the router's hold repair, and any
instance of a kit delay cell (sg13g2_dlygate*). Cell area is every standard
cell of the top and of each lane instance, without fill, decap, tap or antenna
cells and without macros."""

import argparse
import os
import re
import sys

LIMIT = 0.10
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib")

HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_CELL = re.compile(r"^sg13g2_dlygate")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")


def fail(message):
    print(f"HOLD FAIL {message}")
    sys.exit(1)


def read_areas(path):
    areas = {}
    cell = None
    with open(path) as liberty:
        for line in liberty:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    if not areas:
        fail(f"no cell areas in {path}")
    return areas


def read_modules(path):
    """{module: [(master, instance)]} from a structural netlist."""
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", netlist.read(), flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, flags=re.S):
        instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, flags=re.M)
        modules[name] = [(master, instance.lstrip("\\")) for master, instance in instances
                         if master not in ("module", "input", "output", "inout", "wire", "assign")]
    if not modules:
        fail(f"no module in {path}")
    return modules


def measure(module, modules, areas, path=""):
    """(cell area, hold area, hold count) of a module and everything under it."""
    cell_area = hold_area = 0.0
    hold_count = 0
    for master, instance in modules[module]:
        if master in modules:
            below = measure(master, modules, areas, f"{path}{instance}/")
            cell_area += below[0]
            hold_area += below[1]
            hold_count += below[2]
            continue
        if master.startswith("RM_IHPSG13_") or PHYSICAL.match(master):
            continue
        if master not in areas:
            fail(f"{path}{instance}: no area for {master}")
        cell_area += areas[master]
        leaf = instance.split("/")[-1].split(".")[-1]
        if HOLD_NAME.match(leaf) or DELAY_CELL.match(master):
            hold_area += areas[master]
            hold_count += 1
    return cell_area, hold_area, hold_count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/xtc_top/final.v")
    parser.add_argument("--lane", default="build/xtc_lane/final.v")
    parser.add_argument("--liberty", default=os.path.join(KIT, "sg13g2_stdcell_slow_1p08V_125C.lib"))
    arguments = parser.parse_args()

    for path in (arguments.top, arguments.lane, arguments.liberty):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    areas = read_areas(arguments.liberty)
    modules = read_modules(arguments.top)
    modules.update(read_modules(arguments.lane))
    for name in ("xtc_top", "xtc_lane"):
        if name not in modules:
            fail(f"no module {name} in the netlists")
    lanes = sum(1 for master, _ in modules["xtc_top"] if master == "xtc_lane")
    if lanes != 4:
        fail(f"{lanes} lane instances in {arguments.top}, not 4")

    lane = measure("xtc_lane", modules, areas)
    total = measure("xtc_top", modules, areas)
    if total[0] <= 0:
        fail("no cell area")
    share = total[1] / total[0]

    print(f"{'level':<12} {'cells um2':>12} {'hold um2':>10} {'hold cells':>10}")
    print(f"{'xtc_lane':<12} {lane[0]:12.1f} {lane[1]:10.1f} {lane[2]:10d}")
    print(f"{'flat':<12} {total[0]:12.1f} {total[1]:10.1f} {total[2]:10d}")
    print(f"hold-buffer share {100 * share:.2f}% against {100 * LIMIT:.0f}%")
    if share > LIMIT:
        fail(f"hold buffers take {100 * share:.2f}% of the cell area")
    print("HOLD PASS")


if __name__ == "__main__":
    main()
