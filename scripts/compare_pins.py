#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_pins.py : outline, pins and pin order against a release
# -----------------------------------------------------------------------------
import argparse
import re
import sys


def lef_pins(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError("%s: no SIZE" % path)
    lines = ["outline %s x %s" % size.groups()]
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S)
    if not pins:
        raise ValueError("%s: no PIN" % path)

    # Antenna figures follow the routing inside the block, so only the
    # direction, use and shapes are compared.
    for name, body in sorted(pins):
        direction = re.search(r"DIRECTION\s+(\S+)", body)
        use = re.search(r"USE\s+(\S+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append("%s %s" % (layer, " ".join("%.3f" % float(word) for word in words[1:5])))
        lines.append("pin %s %s %s %s" % (name, direction.group(1) if direction else "-",
                                          use.group(1) if use else "-", "; ".join(sorted(shapes))))
    return lines


def dump(level, lef, order):
    lines = ["%s %s" % (level, line) for line in lef_pins(lef)]
    with open(order) as handle:
        rows = [row.strip() for row in handle if row.strip()]
    if not rows:
        raise ValueError("%s: empty pin order" % order)
    lines += ["%s order %s" % (level, row) for row in rows]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Outline, pins and pin order of a level against a reference.")
    parser.add_argument("--level", action="append", nargs=3, metavar=("LEVEL", "LEF", "PIN_ORDER"), required=True)
    parser.add_argument("--reference", help="reference written by --write")
    parser.add_argument("--write", help="write the reference instead of comparing")
    arguments = parser.parse_args()

    try:
        lines = []
        for level, lef, order in arguments.level:
            lines += dump(level, lef, order)
    except (OSError, ValueError) as error:
        print("PINS FAIL: %s" % error)
        return 1

    if arguments.write:
        with open(arguments.write, "w") as handle:
            handle.write("# Written by scripts/compare_pins.py --write from the hand-off LEF and pin\n")
            handle.write("# order of each level: outline, pin direction, use and shapes, pin order.\n")
            handle.write("\n".join(lines) + "\n")
        print("PINS WRITTEN: %d lines" % len(lines))
        return 0

    try:
        with open(arguments.reference) as handle:
            reference = [line.rstrip("\n") for line in handle if not line.startswith("#")]
    except (OSError, TypeError) as error:
        print("PINS FAIL: reference: %s" % error)
        return 1

    missing = sorted(set(reference) - set(lines))
    extra = sorted(set(lines) - set(reference))
    for line in missing[:10]:
        print("reference only: %s" % line)
    for line in extra[:10]:
        print("build only:     %s" % line)
    if missing or extra or lines != reference:
        print("PINS FAIL: %d lines differ from the reference, or their order does" % (len(missing) + len(extra)))
        return 1
    levels = ", ".join(level for level, _, _ in arguments.level)
    print("PINS PASS: %s, %d lines equal the reference" % (levels, len(lines)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
