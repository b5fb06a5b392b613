#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_views.py : the hand-off views of each level agree and read back
# -----------------------------------------------------------------------------
"""Check the hand-off set of each level (make handoff):

- the signal pins and their directions are the same in the abstract (LEF),
  each timing view (Liberty), the routed netlist's module header and the pin
  order, and the abstract has its supply pins;
- each timing view is of its own corner (nominal voltage), and every
  clock-to-output arc is faster at fast than at typical, and at typical than
  at slow, so no view carries another corner's delays;
- each timing view reads into the timer and times a design that instantiates
  the level (a one-cell wrapper, written to the work folder).

Prints a VIEWS ROW line for each item, then VIEWS PASS or VIEWS FAIL. A file
that is missing or can't be parsed fails."""

import argparse
import pathlib
import re
import subprocess
import sys

CORNERS = {"slow": 1.08, "typ": 1.20, "fast": 1.32}
LEVELS = ("xtc_lane", "xtc_top")


class ViewError(Exception):
    pass


def read(path):
    if not path.is_file():
        raise ViewError(f"missing {path}")
    return path.read_text(encoding="utf-8", errors="replace")


def lef_pins(path, level):
    """Signal pins with direction, and supply pins, of MACRO level."""
    text = read(path)
    macro = re.search(rf"^MACRO {re.escape(level)}\s*$(.*?)^END {re.escape(level)}\s*$", text, re.M | re.S)
    if not macro:
        raise ViewError(f"{path}: no MACRO {level}")
    if not re.search(r"^\s*CLASS BLOCK\s*;", macro.group(1), re.M):
        raise ViewError(f"{path}: {level} is not CLASS BLOCK")
    signals, supplies = {}, []
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.M | re.S):
        name, body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.append(name)
            continue
        if not direction:
            raise ViewError(f"{path}: pin {name} has no direction")
        if not re.search(r"^\s*PORT\s*$", body, re.M):
            raise ViewError(f"{path}: pin {name} has no shape")
        signals[name] = direction.group(1).lower()
    return signals, supplies


def verilog_ports(path, level):
    """Ports of module level, bit by bit, with direction."""
    text = read(path)
    module = re.search(rf"^module {re.escape(level)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ViewError(f"{path}: no module {level}")
    names = [name.strip() for name in module.group(1).split(",") if name.strip()]
    declared = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                   module.group(2), re.M):
        kind, msb, lsb, rest = declaration.groups()
        for name in (item.strip() for item in rest.split(",")):
            if msb is None:
                declared[name] = kind
            else:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    declared[f"{name}[{bit}]"] = kind
    ports = {}
    for name in names:
        bits = [key for key in declared if key == name or key.startswith(name + "[")]
        if not bits:
            raise ViewError(f"{path}: port {name} is not declared")
        for bit in bits:
            ports[bit] = declared[bit]
    return ports


def pin_order(path):
    rows = read(path).splitlines()
    if not rows or not rows[0].startswith("edge,index,pin,direction"):
        raise ViewError(f"{path}: no header")
    pins = {}
    for row in rows[1:]:
        fields = row.split(",")
        if len(fields) < 4:
            raise ViewError(f"{path}: short row {row}")
        pins[fields[2]] = fields[3].lower()
    return pins


def liberty(path, level):
    """Cell pins with direction, nominal voltage, and each output pin's
    slowest clock-to-output value."""
    text = read(path)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)", text, re.M)
    if not voltage:
        raise ViewError(f"{path}: no nom_voltage")
    stack, pins, clock_to_output, cells = [], {}, {}, []
    numbers = []
    for number, line in enumerate(text.splitlines(), 1):
        for match in re.finditer(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{|\}", line):
            if match.group(0) == "}":
                if not stack:
                    raise ViewError(f"{path}:{number}: unbalanced brace")
                kind, argument, facts = stack.pop()
                if kind in ("cell_rise", "cell_fall"):
                    timing = stack[-1][2] if stack else {}
                    pin = next((item[1] for item in reversed(stack) if item[0] == "pin"), None)
                    if timing.get("type") == "rising_edge" and pin and numbers:
                        clock_to_output[pin] = max(clock_to_output.get(pin, 0.0), max(numbers))
                    numbers = []
                continue
            kind, argument = match.group(1), match.group(2)
            stack.append((kind, argument, {}))
            if kind == "cell":
                cells.append(argument)
            if kind == "pin" and len(stack) >= 2 and stack[-2][0] in ("cell", "bus"):
                pins[argument] = None
        if not stack:
            continue
        kind, argument, facts = stack[-1]
        direction = re.search(r"^\s*direction\s*:\s*(\w+)", line)
        if direction and kind == "pin":
            pins[argument] = direction.group(1)
        timing_type = re.search(r"^\s*timing_type\s*:\s*(\w+)", line)
        if timing_type and kind == "timing":
            facts["type"] = timing_type.group(1)
        if kind in ("cell_rise", "cell_fall"):
            for quoted in re.findall(r'"([^"]*)"', line):
                numbers += [float(value) for value in quoted.split(",") if value.strip()]
    if stack:
        raise ViewError(f"{path}: {len(stack)} groups left open")
    if cells != [level]:
        raise ViewError(f"{path}: cells {cells}, not [{level}]")
    missing = [pin for pin, direction in pins.items() if direction is None]
    if missing:
        raise ViewError(f"{path}: pins without direction: {missing[:3]}")
    return pins, float(voltage.group(1)), clock_to_output


def read_back(timer, work, path, level, ports):
    """A one-cell wrapper of the level, linked and timed in the timer."""
    work.mkdir(parents=True, exist_ok=True)
    buses = {}
    for bit, direction in ports.items():
        match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
        name, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        entry = buses.setdefault(name, [direction, []])
        if index is not None:
            entry[1].append(index)
    lines = [f"module wrapper ({', '.join(buses)});"]
    for name, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in buses)
    lines += [f"  {level} u_{level} (\n    {connections});", "endmodule", ""]
    wrapper = work / f"{path.stem}_wrapper.v"
    wrapper.write_text("\n".join(lines))
    script = work / f"{path.stem}_read.tcl"
    script.write_text("\n".join([
        f"if {{[catch {{read_liberty {path}}} message]}} {{ puts \"READ FAIL liberty $message\"; exit 1 }}",
        f"if {{[catch {{read_verilog {wrapper}; link_design wrapper}} message]}} {{ puts \"READ FAIL link $message\"; exit 1 }}",
        "create_clock -name core_clk -period 11.428 [get_ports core_clk]",
        "set_input_delay 0 -clock core_clk [delete_from_list [all_inputs] [get_ports {core_clk ring_clk}]]",
        "set_output_delay 0 -clock core_clk [all_outputs]",
        "set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1]",
        "puts \"READ ENDS [llength $ends]\"",
        "",
    ]))
    result = subprocess.run([timer, "-no_init", "-exit", str(script)], capture_output=True, text=True, timeout=600)
    ends = re.search(r"^READ ENDS (\d+)$", result.stdout, re.M)
    if result.returncode != 0 or not ends:
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        raise ViewError(f"{path}: the timer did not read it back: {' / '.join(tail)}")
    if int(ends.group(1)) == 0:
        raise ViewError(f"{path}: the wrapper has no timed path")
    return int(ends.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("handoff", type=pathlib.Path)
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--levels", nargs="+", default=list(LEVELS))
    options = parser.parse_args()

    misses = 0

    def row(level, item, verdict, detail):
        nonlocal misses
        if verdict != "pass":
            misses += 1
        print(f"VIEWS ROW {level:<8} {item:<20} {verdict:<4} {detail}")

    for level in options.levels:
        folder = options.handoff / level
        try:
            lef, supplies = lef_pins(folder / f"{level}.lef", level)
            references = {
                "netlist": verilog_ports(folder / f"{level}.v", level),
                "pin order": pin_order(folder / f"{level}_pin_order.csv"),
            }
            views = {corner: liberty(folder / f"{level}_{corner}.lib", level) for corner in CORNERS}
        except ViewError as error:
            row(level, "files", "miss", str(error))
            continue
        row(level, "abstract", "pass" if supplies else "miss",
            f"{len(lef)} signal pins, supply pins {' '.join(sorted(supplies)) or 'none'}")
        for corner, (pins, _, _) in views.items():
            references[f"{corner} view"] = pins
        for name, pins in references.items():
            differ = sorted(set(lef) ^ set(pins))
            turned = sorted(pin for pin in set(lef) & set(pins) if pins[pin] != lef[pin])
            verdict = "pass" if not differ and not turned else "miss"
            row(level, f"pins {name}", verdict,
                f"{len(pins)} pins" + (f", not in both: {differ[:4]}" if differ else "")
                + (f", direction differs: {turned[:4]}" if turned else ""))
        for corner, (_, voltage, _) in views.items():
            verdict = "pass" if abs(voltage - CORNERS[corner]) < 1e-6 else "miss"
            row(level, f"voltage {corner}", verdict, f"{voltage} V, {CORNERS[corner]} V expected")
        slow, typ, fast = (views[corner][2] for corner in ("slow", "typ", "fast"))
        outputs = sorted(slow)
        disordered = [pin for pin in outputs if not (fast.get(pin, 1e9) < typ.get(pin, 1e9) < slow[pin])]
        verdict = "pass" if outputs and not disordered else "miss"
        worst = max(outputs, key=lambda pin: slow[pin]) if outputs else None
        detail = f"{len(outputs)} outputs clocked, fast < typ < slow at every one" if verdict == "pass" else \
            f"{len(outputs)} outputs clocked, out of order: {disordered[:4]}"
        if worst:
            detail += f"; slowest {worst} {fast.get(worst, 0):.3f} / {typ.get(worst, 0):.3f} / {slow[worst]:.3f} ns"
        row(level, "clock to output", verdict, detail)
        for corner in CORNERS:
            path = folder / f"{level}_{corner}.lib"
            try:
                ends = read_back(options.timer, options.work, path, level, lef)
                row(level, f"read back {corner}", "pass", f"wrapper linked, {ends} endpoints timed")
            except (ViewError, subprocess.TimeoutExpired, OSError) as error:
                row(level, f"read back {corner}", "miss", str(error))

    if misses:
        print(f"VIEWS FAIL {misses} misses")
        return 1
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
