#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# splice_nets.py : routed nets from a scratch DEF into the patched DEF
# -----------------------------------------------------------------------------
"""Write the patched DEF with the wiring of the listed nets taken from the
routed DEF, and compare it with the DEF before the change (--base)."""
import argparse
import os
import re
import sys

ROUTING = re.compile(r"^\s*\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")
VIAS_BEFORE = {"NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS"}
ENTRY = re.compile(r"^\s*-\s+(\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s*SYNTHESIZED)?\s*\)")


class DefError(Exception):
    pass


def key(name):
    return name.replace("\\", "")


# =============================================================================
# DEF reading
# =============================================================================

class Section:
    """Lines of one DEF section, from its title line to its END line, with
    the text of each entry by name."""

    def __init__(self, name, lines, start, end):
        self.name = name
        self.start = start
        self.end = end
        self.entries = {}
        self.order = []
        current = None
        for number in range(start + 1, end):
            line = lines[number]
            match = ENTRY.match(line)
            if current is None and match:
                current = match.group(1)
                if key(current) in self.entries:
                    raise DefError(f"{name}: {current} is defined twice")
                self.entries[key(current)] = []
                self.order.append(current)
            if current is None:
                if line.strip():
                    raise DefError(f"{name}: text outside an entry at line {number + 1}")
                continue
            self.entries[key(current)].append(line)
            if line.rstrip().endswith(";"):
                current = None
        if current is not None:
            raise DefError(f"{name}: entry {current} has no closing ';'")


class Def:
    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            self.lines = stream.read().split("\n")
        self.sections = {}
        title = None
        for number, line in enumerate(self.lines):
            if title is None:
                match = re.match(r"^(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS)\s+\d+\s*;", line)
                if match:
                    title = (match.group(1), number)
            elif line.strip() == f"END {title[0]}":
                try:
                    self.sections[title[0]] = Section(title[0], self.lines, title[1], number)
                except DefError as error:
                    raise DefError(f"{path}: {error}") from None
                title = None
        if title is not None:
            raise DefError(f"{path}: {title[0]} has no END line")
        for needed in ("COMPONENTS", "NETS"):
            if needed not in self.sections:
                raise DefError(f"{path}: no {needed} section")

    def nets(self):
        return self.sections["NETS"]

    def section_text(self, name):
        if name not in self.sections:
            return None
        section = self.sections[name]
        return "\n".join(self.lines[section.start:section.end + 1])


def split_net(lines):
    """Connection and property lines, and routing lines, of one NETS entry."""
    for index, line in enumerate(lines):
        if ROUTING.match(line):
            return lines[:index], lines[index:]
    return lines, []


def pins(head):
    return sorted(PIN.findall(" ".join(head)))


def via_names(routing, vias):
    used = set()
    for line in routing:
        for token in line.replace("(", " ").replace(")", " ").split():
            if token in vias:
                used.add(token)
    return used


# =============================================================================
# Splice
# =============================================================================

def read_net_list(path):
    names = []
    with open(path) as listing:
        for line in listing:
            name = line.strip()
            if name and not name.startswith("#") and name not in names:
                names.append(name)
    if not names:
        raise DefError(f"{path}: no net named")
    return names


def splice(patched, routed, names):
    patched_nets = patched.nets()
    routed_nets = routed.nets()

    missing = []
    for name in names:
        where = [label for label, nets in (("patched DEF", patched_nets), ("routed DEF", routed_nets))
                 if key(name) not in nets.entries]
        if where:
            missing.append(f"{name} (not in the {' or the '.join(where)})")
    if missing:
        raise DefError("listed nets missing: " + ", ".join(missing))

    # Both files must hold one netlist, or the routing may serve other pins.
    if set(patched_nets.entries) != set(routed_nets.entries):
        only = sorted(set(patched_nets.entries) ^ set(routed_nets.entries))
        raise DefError(f"the two DEFs hold different nets ({len(only)}, first {only[0]})")

    spliced = {}
    used_vias = set()
    routed_vias = routed.sections.get("VIAS")
    routed_via_names = {name for name in routed_vias.order} if routed_vias else set()
    for name in names:
        head, _ = split_net(patched_nets.entries[key(name)])
        routed_head, routing = split_net(routed_nets.entries[key(name)])
        if pins(head) != pins(routed_head):
            raise DefError(f"net {name} connects other pins in the routed DEF")
        head = list(head)
        head[-1] = re.sub(r"\s*;\s*$", "", head[-1])
        if routing:
            spliced[key(name)] = head + routing
        else:
            spliced[key(name)] = head[:-1] + [head[-1] + " ;"]
        used_vias |= via_names(routing, routed_via_names)

    # Vias of the routing that the patched DEF lacks
    patched_vias = patched.sections.get("VIAS")
    new_vias = []
    for via in sorted(used_vias):
        text = routed_vias.entries[key(via)]
        if patched_vias and key(via) in patched_vias.entries:
            if patched_vias.entries[key(via)] != text:
                raise DefError(f"via {via} is defined differently in the two DEFs")
            continue
        new_vias.append(text)

    # A file without VIAS gets one ahead of the first section that follows it.
    lines = patched.lines
    vias_at = None
    if new_vias and not patched_vias:
        vias_at = next(number for number, line in enumerate(lines)
                       if line.split(" ")[0] in VIAS_BEFORE)

    output = []
    number = 0
    while number < len(lines):
        line = lines[number]
        if number == vias_at:
            output.append(f"VIAS {len(new_vias)} ;")
            for text in new_vias:
                output.extend(text)
            output.append("END VIAS")
        if patched_vias and number == patched_vias.start and new_vias:
            count = len(patched_vias.entries) + len(new_vias)
            output.append(re.sub(r"\d+", str(count), line, count=1))
            output.extend(lines[number + 1:patched_vias.end])
            for text in new_vias:
                output.extend(text)
            number = patched_vias.end
            continue
        if number == patched_nets.start:
            output.append(line)
            for name in patched_nets.order:
                output.extend(spliced.get(key(name), patched_nets.entries[key(name)]))
            number = patched_nets.end
            continue
        output.append(line)
        number += 1
    return "\n".join(output), len(spliced), len(new_vias)


# =============================================================================
# Comparison with the design before the change
# =============================================================================

def compare(base, result, names):
    listed = {key(name) for name in names}
    base_nets = base.nets().entries
    result_nets = result.nets().entries
    faults = []
    same = changed = listed_same = 0
    for name in sorted(set(base_nets) | set(result_nets)):
        if name in listed:
            if base_nets.get(name) == result_nets.get(name):
                listed_same += 1
            continue
        if name not in result_nets or name not in base_nets:
            faults.append(f"net {name} only in one DEF")
        elif base_nets[name] != result_nets[name]:
            faults.append(f"net {name} differs")
            changed += 1
        else:
            same += 1
    for section in ("SPECIALNETS", "COMPONENTS", "PINS"):
        if base.section_text(section) != result.section_text(section):
            faults.append(f"{section} differs")
    print(f"compare: {same} unlisted nets identical, {changed} differ, "
          f"{len(listed)} listed ({listed_same} of them unchanged)")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("net_list")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--base", help="DEF of the design before the change")
    arguments = parser.parse_args()

    try:
        names = read_net_list(arguments.net_list)
        patched = Def(arguments.patched)
        routed = Def(arguments.routed)
        text, nets, vias = splice(patched, routed, names)
    except (DefError, OSError) as error:
        print(f"SPLICE FAIL: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as stream:
        stream.write(text)
    print(f"splice: {nets} nets routed from {arguments.routed}, {vias} vias added, "
          f"written to {arguments.output}")

    if arguments.base:
        try:
            faults = compare(Def(arguments.base), Def(arguments.output), names)
        except (DefError, OSError) as error:
            faults = [str(error)]
        for fault in faults[:20]:
            print(f"MISS  {fault}")
        if faults:
            os.remove(arguments.output)
            print(f"SPLICE FAIL: {len(faults)} differences outside the listed nets", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
