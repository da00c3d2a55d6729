#!/usr/bin/env python3
# GDS comparison without dates

import argparse
import sys
from pathlib import Path

# Record types whose data opens with the modification and access dates
DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}
DATE_BYTES = 24


def records(path):
    data = Path(path).read_bytes()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"gds_equal: {path} ends inside a record header at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = data[offset + 2]
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds_equal: {path} has a record of length {length} at byte {offset}")
        body = data[offset + 4:offset + length]
        if kind in DATED:
            if len(body) < DATE_BYTES:
                sys.exit(f"gds_equal: {path} has a short {DATED[kind]} record at byte {offset}")
            body = bytes(DATE_BYTES) + body[DATE_BYTES:]
        yield offset, data[offset:offset + 4], body
        offset += length
        if kind == 0x04:
            return
    sys.exit(f"gds_equal: {path} has no ENDLIB record")


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files record by record, with their dates blanked.")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    count = 0
    dated = 0
    first = records(args.first)
    second = records(args.second)
    for left, right in zip(first, second):
        if left[1:] != right[1:]:
            sys.exit(f"gds_equal: FAIL, record {count} differs (byte {left[0]} of {args.first}, byte {right[0]} of {args.second})")
        count += 1
        dated += left[1][2] in DATED
    for rest, name in ((first, args.first), (second, args.second)):
        extra = next(rest, None)
        if extra is not None:
            sys.exit(f"gds_equal: FAIL, {name} has more records from byte {extra[0]}")
    print(f"gds_equal: PASS, {count} records equal, dates blanked in {dated} of them")


if __name__ == "__main__":
    main()
