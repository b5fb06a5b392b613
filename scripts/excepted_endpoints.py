#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# excepted_endpoints.py : endpoints under each exception, by mode
# -----------------------------------------------------------------------------
import argparse
import glob
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Endpoints that each timing exception covers, by mode, from a sign-off folder.")
    parser.add_argument("signoff", help="the sign-off command's output folder of one configuration")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    arguments = parser.parse_args()

    # The sign-off's timing audit writes one 'covers' line an exception and a
    # mode, with the source line of the exception.
    counts = {}
    modes = []
    for path in sorted(glob.glob(os.path.join(arguments.signoff, "timing", "*", arguments.corner, "audit.tsv"))):
        mode = path.split(os.sep)[-3]
        modes.append(mode)
        with open(path) as handle:
            for line in handle:
                words = line.rstrip("\n").split("\t")
                if words[0] == "covers":
                    file, number = words[2].rsplit(":", 1)
                    source = "%s:%s" % (os.path.basename(file), number)
                    counts.setdefault((source, words[1]), {})[mode] = int(words[3])
    if not modes or not counts:
        print("EXCEPTIONS FAIL: no timing audit with exceptions under %s" % arguments.signoff)
        return 1

    try:
        with open(os.path.join(arguments.signoff, "report.json")) as handle:
            recorded = json.load(handle)["checks"]["exceptions"]["figures"]["excepted_endpoints"]["value"]
    except (OSError, ValueError, KeyError) as error:
        print("EXCEPTIONS FAIL: report.json: %s" % error)
        return 1

    print("%-28s %-16s %s  %8s" % ("exception", "command", "  ".join("%8s" % mode for mode in modes), "total"))
    totals = dict.fromkeys(modes, 0)
    for (source, command), by_mode in sorted(counts.items()):
        for mode in modes:
            totals[mode] += by_mode.get(mode, 0)
        print("%-28s %-16s %s  %8d" % (source, command, "  ".join("%8d" % by_mode.get(mode, 0) for mode in modes),
                                         sum(by_mode.values())))
    total = sum(totals.values())
    print("%-28s %-16s %s  %8d" % ("all", "", "  ".join("%8d" % totals[mode] for mode in modes), total))
    if total != recorded:
        print("EXCEPTIONS FAIL: %d endpoints counted, the sign-off reports %d" % (total, recorded))
        return 1
    print("EXCEPTIONS PASS: %d excepted endpoints, as the sign-off reports" % total)
    return 0


if __name__ == "__main__":
    sys.exit(main())
