#!/usr/bin/env python3
"""Compare two GDS streams record by record, leaving out the dates.

GDSII writes the time of writing into each BGNLIB and BGNSTR record, so two
streams of one database differ in those bytes alone. This script reads both
files as record streams, keeps only the record type of BGNLIB (0x01) and
BGNSTR (0x05), and compares every other record whole. It prints the number of
records that differ and exits 1 if any does, 2 if a file can't be read.

    python3 scripts/gds_same.py A.gds B.gds
"""

import sys

DATED = (0x01, 0x05)


def records(path):
    data = open(path, "rb").read()
    out = []
    i = 0
    while i < len(data):
        length = int.from_bytes(data[i:i + 2], "big")
        if length < 4 or i + length > len(data):
            raise ValueError(f"{path}: unreadable record at byte {i}")
        kind = data[i + 2]
        out.append(data[i + 2:i + 4] if kind in DATED else data[i:i + length])
        i += length
        if kind == 0x04:  # ENDLIB
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return out


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    try:
        a, b = records(sys.argv[1]), records(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"gds_same: {error}")
        return 2
    differ = sum(1 for x, y in zip(a, b) if x != y) + abs(len(a) - len(b))
    print(f"gds_same: {len(a)} and {len(b)} records, {differ} differ apart from the dates")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
