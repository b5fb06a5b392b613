#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# stage_key.py : content key of a flow stage's inputs
# -----------------------------------------------------------------------------
"""Write KEY with one content hash per input, and leave it untouched when
nothing changed, so that make restarts a stage only on new content."""

import hashlib
import pathlib
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stage_key.py KEY INPUT... [NAME=VALUE...]")
    key = pathlib.Path(sys.argv[1])

    lines = []
    for item in sys.argv[2:]:
        if "=" in item and not pathlib.Path(item).exists():
            lines.append(f"value  {item}")
            continue
        path = pathlib.Path(item)
        if not path.is_file():
            sys.exit(f"stage_key.py: missing input {item}")
        lines.append(f"{digest(path)}  {item}")
    text = "\n".join(lines) + "\n"

    if key.is_file() and key.read_text() == text:
        return
    key.parent.mkdir(parents=True, exist_ok=True)
    key.write_text(text)
    print(f"stage_key.py: {key} changed")


if __name__ == "__main__":
    main()
