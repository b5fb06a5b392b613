#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pin_order.py : signal pin order of a level from its DEF
# -----------------------------------------------------------------------------
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"PIN ORDER FAIL {path}: no PINS section")
    pins = []
    for block in section.group(1).split("\n    - ")[1:]:
        name = block.split()[0]
        if "USE POWER" in block or "USE GROUND" in block:
            continue
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block)
        direction = re.search(r"\+ DIRECTION (\S+)", block)
        if not (layer and place and direction):
            sys.exit(f"PIN ORDER FAIL {path}: pin {name} has no layer, place or direction")
        x, y = int(place.group(1)), int(place.group(2))
        pins.append((name, direction.group(1), layer.group(1), x, y))
    return units, die, pins


def edge_of(x, y, die):
    distances = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
    return min(distances, key=distances.get)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_order.py FINAL.def")
    units, die, pins = read_pins(sys.argv[1])
    rows = []
    for name, direction, layer, x, y in pins:
        edge = edge_of(x, y, die)
        along = x if edge in ("south", "north") else y
        rows.append((edge, along, name, direction, layer, x, y))

    # West to east on the horizontal edges, south to north on the vertical ones
    order = {"south": 0, "east": 1, "north": 2, "west": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    print("edge,index,pin,direction,layer,x_um,y_um")
    index = {}
    for edge, along, name, direction, layer, x, y in rows:
        index[edge] = index.get(edge, 0) + 1
        print(f"{edge},{index[edge]},{name},{direction},{layer},{x / units:.3f},{y / units:.3f}")


if __name__ == "__main__":
    main()
