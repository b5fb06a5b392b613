#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_design_json.py : design description of a patched copy
# -----------------------------------------------------------------------------
"""Print the patched copy's design.json with its paths taken from the
project's root, and each bench run pointed at the copy's own cases."""

import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eco_design_json.py COPY")
    copy = sys.argv[1].rstrip("/")
    with open(f"{copy}/design.json") as handle:
        design = json.load(handle)

    def moved(path):
        return f"{copy}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])

    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["plusargs"] = [f"{run} +cases={copy}/tests/cases/" for run in bench["plusargs"]]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
