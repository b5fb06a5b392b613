#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# worst_paths.py : worst path of timing reports, in brief
# -----------------------------------------------------------------------------
"""Print the worst path of each timing report given (full_clock_expanded
paths, as the sign-off timer and the flat check write them): start, end,
slack, the clock arrival at both ends and the largest stage delays."""

import re
import sys

ROW_TIME_ONLY = re.compile(r"^\s*(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
NETWORK = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock network delay")
ROW = re.compile(r"^\s*(?:\d+\s+[-\d.]+\s+[-\d.]+\s+)?(?:[-\d.]+\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")


def paths(text):
    for block in re.split(r"(?=^Startpoint: )", text, flags=re.M):
        if not block.startswith("Startpoint: "):
            continue
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack", block, re.M)
        if slack:
            yield float(slack.group(1)), block


def stages(part):
    """Rows of a half path: (delay, time, pin, cell)."""
    rows = []
    for line in part.splitlines():
        match = ROW.match(line)
        if match:
            rows.append((float(match.group(1)), float(match.group(2)), match.group(4), match.group(5)))
            continue
        match = ROW_TIME_ONLY.match(line)
        if match:
            rows.append((0.0, float(match.group(1)), match.group(3), match.group(4)))
    return rows


def clock_pin_row(part, instance):
    """Index of the first pin row of the instance in a half path, and the
    clock arrival there (the propagated network delay where the report
    gives it in one line, which is before reconvergence pessimism)."""
    network = [float(m.group(2)) for m in map(NETWORK.match, part.splitlines()) if m]
    for index, (delay, time, pin, cell) in enumerate(stages(part)):
        if pin.startswith(instance + "/"):
            return index, network[0] if network else time
    return None, None


def format_time(value):
    return "-" if value is None else f"{value:.3f} ns"


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: worst_paths.py REPORT...")
    for report in sys.argv[1:]:
        found = list(paths(open(report).read()))
        if not found:
            sys.exit(f"worst_paths.py: no path in {report}")
        slack, block = min(found, key=lambda item: item[0])
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        launch, capture = block.split("data arrival time", 1)
        launch_index, launch_time = clock_pin_row(launch, start)
        capture_index, capture_time = clock_pin_row(capture, end)
        data_rows = stages(launch)[launch_index + 1:] if launch_index is not None else []
        largest = sorted(data_rows, key=lambda row: -row[0])[:3]
        print(f"{report}")
        print(f"  group {group.group(1) if group else '-'}  slack {slack:.3f} ns")
        print(f"  from  {start}  clock at {format_time(launch_time)}")
        print(f"  to    {end}  clock at {format_time(capture_time)}")
        print("  largest stages " + ", ".join(f"{pin} ({cell}) {delay:.3f}" for delay, time, pin, cell in largest))


if __name__ == "__main__":
    main()
