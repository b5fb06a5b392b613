#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_design_json.py : design description of a patched copy
# -----------------------------------------------------------------------------
"""Print the patched copy's design.json with its paths taken from the
repository root, and each bench run pointed at the copy's own cases. The
copy's description names its files under this folder, as the repository root
sees it, and those move to the copy as the root sees it (FROM_ROOT)."""

import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_design_json.py COPY FROM_ROOT")
    copy = sys.argv[1].rstrip("/")
    from_root = sys.argv[2].rstrip("/")
    here = os.path.basename(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    with open(f"{copy}/design.json") as handle:
        design = json.load(handle)

    # Paths outside this folder stay as they are.
    def moved(path):
        if path.startswith(here + "/"):
            return f"{from_root}/{path[len(here) + 1:]}"
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])

    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["plusargs"] = [f"{run} +cases={from_root}/tests/cases/" for run in bench["plusargs"]]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
