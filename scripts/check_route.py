#!/usr/bin/env python3
"""Route gate"""

import argparse
import collections
import pathlib
import re
import sys

ENTRY_LINES = [
    ("type", re.compile(r"violation type: (.+)")),
    ("sources", re.compile(r"\tsrcs:( .*)?")),
    ("comment", re.compile(r"\tcomment: (.+)")),
    ("box", re.compile(r"\tbbox = \( ?(-?[\d.]+), (-?[\d.]+) ?\) - \( ?(-?[\d.]+), (-?[\d.]+) ?\) on Layer (\S+)")),
]


def read_entries(path):
    """Entries of a router report, each a type, sources, an optional comment and a box."""
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        kind, match = next(((kind, pattern.fullmatch(line)) for kind, pattern in ENTRY_LINES
                            if pattern.fullmatch(line)), (None, None))
        if kind is None:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
        if kind == "type":
            entries.append({"type": match.group(1), "layer": None, "box": None})
        elif not entries:
            raise ValueError(f"{path}:{number}: {kind} line before any violation type")
        elif kind == "box":
            entries[-1]["box"] = tuple(float(value) for value in match.groups()[:4])
            entries[-1]["layer"] = match.group(5)
    for entry in entries:
        if entry["box"] is None:
            raise ValueError(f"{path}: entry '{entry['type']}' has no box")
    return entries


def main():
    parser = argparse.ArgumentParser(description="Fail on any entry of the router's congestion or DRC reports.")
    parser.add_argument("--congestion", action="append", default=[], help="global route congestion report")
    parser.add_argument("--drc", action="append", default=[], help="detailed route DRC report")
    args = parser.parse_args()
    if not args.congestion and not args.drc:
        sys.exit("check_route: no report given")

    faults = 0
    for kind, paths in (("congested gcells", args.congestion), ("DRC markers", args.drc)):
        for name in paths:
            path = pathlib.Path(name)
            if not path.is_file():
                print(f"check_route: FAIL {path} is missing")
                faults += 1
                continue
            try:
                entries = read_entries(path)
            except ValueError as error:
                print(f"check_route: FAIL {error}")
                faults += 1
                continue

            # list the entries by type and layer, and the first few places
            print(f"check_route: {path}: {len(entries)} {kind}")
            counts = collections.Counter((entry["type"], entry["layer"]) for entry in entries)
            for (type_name, layer), count in sorted(counts.items()):
                print(f"check_route:   {count:6d} {type_name} on {layer}")
            for entry in entries[:10]:
                box = entry["box"]
                print(f"check_route:   {entry['type']} at ({box[0]:.2f}, {box[1]:.2f}) - ({box[2]:.2f}, {box[3]:.2f})")
            if entries:
                faults += 1

    if faults:
        sys.exit(f"check_route: FAIL, {faults} reports with entries or unreadable")
    print("check_route: PASS")


if __name__ == "__main__":
    main()
