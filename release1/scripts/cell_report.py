#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_report.py : cell counts and area of a synthesized netlist
# -----------------------------------------------------------------------------

import os
import re
import sys

LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
MACROS = {
    "RM_IHPSG13_1P_2048x64_c2_bm_bist": 784.48 * 626.70,
    "RM_IHPSG13_1P_1024x16_c2_bm_bist": 236.80 * 336.46,
}


def cell_areas(path):
    areas = {}
    name = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                name = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
            if found and name:
                areas[name] = float(found.group(1))
                name = None
    return areas


def main():
    netlist, level = sys.argv[1], sys.argv[2]
    areas = cell_areas(os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), LIBERTY))

    counts = {}
    with open(netlist) as handle:
        for line in handle:
            found = re.match(r"\s*(\w+)\s+(\S+)\s*\(\s*$", line)
            if found and found.group(1) not in ("module", "input", "output", "wire"):
                counts[found.group(1)] = counts.get(found.group(1), 0) + 1

    groups = {"logic": [0, 0.0], "flops": [0, 0.0], "clock gates": [0, 0.0],
              "buffers": [0, 0.0], "ties": [0, 0.0], "macros": [0, 0.0], "blocks": [0, 0.0]}
    for cell, count in counts.items():
        if cell in MACROS:
            group, area = "macros", MACROS[cell]
        elif cell not in areas:
            group, area = "blocks", 0.0
        elif re.match(r"sg13g2_(s?df|dl)", cell):
            group, area = "flops", areas[cell]
        elif "lgcp" in cell:
            group, area = "clock gates", areas[cell]
        elif re.match(r"sg13g2_(buf|dlygate)", cell):
            group, area = "buffers", areas[cell]
        elif re.match(r"sg13g2_tie", cell):
            group, area = "ties", areas[cell]
        else:
            group, area = "logic", areas[cell]
        groups[group][0] += count
        groups[group][1] += count * area

    cells = sum(groups[g][0] for g in ("logic", "flops", "clock gates"))
    area = sum(groups[g][1] for g in ("logic", "flops", "clock gates"))
    print(f"{level}: cells without buffers and ties")
    for group, (count, total) in groups.items():
        print(f"  {group:<12} {count:>8} {total:>14.1f} um2")
    print(f"  {'counted':<12} {cells:>8} {area:>14.1f} um2")


if __name__ == "__main__":
    main()
