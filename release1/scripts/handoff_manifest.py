#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_manifest.py : hashes and contents of the hand-off views
# -----------------------------------------------------------------------------
import argparse
import hashlib
import os
import pathlib
import re
import subprocess
import sys

EXTRACTION_CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ": "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C",
}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"handoff_manifest.py: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


# =============================================================================
# Contents by kind of view
# =============================================================================

def describe_spef(path):
    """The capacitance unit of a SPEF header, which carries the corner's scale."""
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number, line in enumerate(handle):
            if line.startswith("*C_UNIT"):
                return "capacitance unit " + " ".join(line.split()[1:])
            if number > 200 or line.startswith("*D_NET"):
                break
    sys.exit(f"handoff_manifest.py: {path}: no *C_UNIT in the header")


def describe_lef(text):
    obstructions = []
    supplies = {}
    signals = 0
    section = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "OBS":
            section = "OBS"
        elif words[0] == "PIN":
            section = words[1]
            signals += 1
        elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            supplies[section] = []
            signals -= 1
        elif words[0] == "END" and len(words) == 1 and section == "OBS":
            section = None
        elif words[0] == "LAYER":
            layer = words[1]
            if section == "OBS" and layer not in obstructions:
                obstructions.append(layer)
            elif section in supplies and layer not in supplies[section]:
                supplies[section].append(layer)
    pins = ", ".join(f"{name} on {' '.join(layers)}" for name, layers in sorted(supplies.items()))
    return f"abstract, {signals} signal pins, obstructions on {' '.join(obstructions)}, supply pins {pins}"


def describe_lib(text):
    library = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)", text, re.M)
    cells = len(re.findall(r"^\s*cell\s*\(", text, re.M))
    buses = len(re.findall(r"^\s*bus\s*\(", text, re.M))
    pins = len(re.findall(r"^\s*pin\s*\(", text, re.M))
    name = library.group(1) if library else "unnamed"
    return f"timing model {name}, {cells} cell, {buses} buses, {pins} pins"


def describe(path, level):
    suffix = path.suffix
    if suffix == ".gds":
        return "layout with the macros' layouts merged"
    if suffix == ".v":
        return "routed netlist, fill cells left out"
    if suffix == ".lef":
        return describe_lef(path.read_text())
    if suffix == ".lib":
        return describe_lib(path.read_text())
    if suffix == ".spef":
        corner = path.stem[len(level) + 1:]
        return f"sign-off's extraction at {EXTRACTION_CORNERS[corner]}, the kit's rules, {describe_spef(path)}"
    if suffix == ".sdc":
        lines = [line for line in path.read_text().splitlines() if line and not line.startswith("#")]
        return f"{path.stem.split('.')[-1]} mode constraints, {len(lines)} commands, stand alone"
    if suffix == ".csv":
        rows = path.read_text().splitlines()
        return f"signal pin order, {max(len(rows) - 1, 0)} pins"
    return "view"


# =============================================================================
# Manifest
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--database", action="append", default=[], help="LEVEL=PATH")
    parser.add_argument("--released", action="append", default=[],
                        help="LEVEL=RUN: the level's views are copies of that run's hand-off")
    parser.add_argument("views", nargs="+")
    options = parser.parse_args()

    commit = git("rev-parse", "HEAD")
    dirty = git("status", "--porcelain", "--untracked-files=no")
    state = "with local changes" if dirty else "clean"

    lines = [
        "Crewel-XTC hand-off views",
        "",
        f"run        {options.run}",
        f"commit     {commit} ({state})",
    ]
    for item in options.database:
        level, database = item.split("=", 1)
        if not os.path.isfile(database):
            sys.exit(f"handoff_manifest.py: missing database {database}")
        lines.append(f"database   {level:<9} {digest(database)}  {database}")
    released = dict(item.split("=", 1) for item in options.released)
    for level, run in released.items():
        lines.append(f"released   {level:<9} every {level} view is a copy of run {run}'s hand-off")
    lines.append("")

    rows = []
    for view in options.views:
        path = pathlib.Path(view)
        if not path.is_file() or path.stat().st_size == 0:
            sys.exit(f"handoff_manifest.py: missing or empty view {view}")
        level = path.parent.name
        content = describe(path, level)
        if level in released:
            content += f", as released in run {released[level]}"
        rows.append((digest(path), path.stat().st_size, view, content))

    width = max(len(row[2]) for row in rows)
    lines.append(f"{'sha256':<64}  {'bytes':>10}  {'file':<{width}}  content")
    for sha, size, view, content in rows:
        lines.append(f"{sha}  {size:>10}  {view:<{width}}  {content}")

    lines += [
        "",
        "The SPEF files are sign-off's own extraction with the kit's rules, the same",
        "nominal values at each corner, and the corner's capacitance scale in the",
        "header's C_UNIT (1.12 PF at slow, 1 at typical, 0.88 at fast), so a reader",
        "that honours the unit times them as sign-off does.",
        "",
    ]

    output = pathlib.Path(options.out)
    partial = output.with_name(output.name + ".part")
    partial.write_text("\n".join(lines))
    partial.replace(output)
    print(f"handoff_manifest.py: {len(rows)} views in {output}")


if __name__ == "__main__":
    main()
