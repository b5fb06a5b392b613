#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_sum.py : SHA-256 of a GDS stream with its time stamps cleared
# -----------------------------------------------------------------------------
"""Print a sha256sum-style line for each GDS file, computed over its records
with the modification and access times of BGNLIB and BGNSTR set to zero, so
that two writes of the same layout give the same sum. With --check LIST,
compare each file named in LIST with its sum instead."""
import hashlib
import struct
import sys

TIMED = (0x0102, 0x0502)  # BGNLIB, BGNSTR: twelve 2-byte date fields


def gds_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    records = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise SystemExit(f"{path}: truncated record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise SystemExit(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in TIMED:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        records += 1
        offset += length
        if kind == 0x0400:  # ENDLIB; the rest is padding
            break
    if records == 0 or kind != 0x0400:
        raise SystemExit(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def check(list_path):
    failed = 0
    checked = 0
    with open(list_path) as listing:
        for line in listing:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                raise SystemExit(f"{list_path}: unreadable line: {line.rstrip()}")
            expected, path = fields
            checked += 1
            try:
                actual = gds_sum(path)
            except OSError as error:
                print(f"{path}: FAILED ({error.strerror})")
                failed += 1
                continue
            if actual == expected:
                print(f"{path}: OK")
            else:
                print(f"{path}: FAILED")
                failed += 1
    if checked == 0:
        raise SystemExit(f"{list_path}: no sums")
    if failed:
        raise SystemExit(f"gds_sum: {failed} of {checked} layouts differ")


def main(argv):
    if len(argv) == 2 and argv[0] == "--check":
        check(argv[1])
        return
    if not argv or argv[0].startswith("-"):
        raise SystemExit("usage: gds_sum.py FILE.gds ... | gds_sum.py --check LIST")
    for path in argv:
        print(f"{gds_sum(path)}  {path}")


if __name__ == "__main__":
    main(sys.argv[1:])
