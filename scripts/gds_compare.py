"""Compare two GDSII streams record by record.

Usage: python3 scripts/gds_compare.py A.gds B.gds

Prints the count of records of each type that differ, and the differing bytes.
Exits 0 when the streams differ only in the dates of BGNLIB and BGNSTR records
(their first 24 bytes of data: modification and access time), 1 when anything
else differs or the record sequences do not line up, and 2 on an unreadable file.
"""

import collections
import sys

NAMES = {0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB",
         0x05: "BGNSTR", 0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH",
         0x0A: "SREF", 0x0B: "AREF", 0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE",
         0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL", 0x12: "SNAME", 0x13: "COLROW",
         0x16: "TEXTTYPE", 0x17: "PRESENTATION", 0x19: "STRING", 0x1A: "STRANS",
         0x1B: "MAG", 0x1C: "ANGLE", 0x21: "PATHTYPE", 0x26: "BOXTYPE", 0x2A: "ELFLAGS",
         0x2D: "BOX", 0x2E: "BOXTYPE"}
DATED = {0x01, 0x05}
DATE_BYTES = 24


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        kind = data[offset + 2]
        yield kind, data[offset + 4:offset + length]
        offset += length
        if kind == 0x04:
            break


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2])
        return 2
    try:
        first = list(records(sys.argv[1]))
        second = list(records(sys.argv[2]))
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 2
    print(f"records: {len(first)} and {len(second)}")
    if not first or len(first) != len(second):
        print("FAIL the streams have different record counts")
        return 1
    differing = collections.Counter()
    bytes_apart = collections.Counter()
    other = 0
    for (kind_a, body_a), (kind_b, body_b) in zip(first, second):
        if kind_a != kind_b or len(body_a) != len(body_b):
            print("FAIL the record sequences do not line up")
            return 1
        if body_a == body_b:
            continue
        name = NAMES.get(kind_a, f"0x{kind_a:02x}")
        differing[name] += 1
        apart = [i for i in range(len(body_a)) if body_a[i] != body_b[i]]
        bytes_apart[name] += len(apart)
        if kind_a not in DATED or max(apart) >= DATE_BYTES:
            other += 1
    for name in sorted(differing):
        print(f"{name}: {differing[name]} records differ, {bytes_apart[name]} bytes")
    print(f"bytes apart: {sum(bytes_apart.values())}")
    if other:
        print(f"FAIL {other} records differ beyond the dates of BGNLIB and BGNSTR")
        return 1
    print("PASS the streams differ only in the dates of BGNLIB and BGNSTR records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
