#!/usr/bin/env python3
"""GDS view read-back.

Usage:
  check_gds_view.py --gds build/handoff/guwahati_sf.gds --def build/flow/6_final.def --top guwahati_sf

Opens the GDS with KLayout and compares it with the final DEF: the GDS must
have exactly one top cell, named as the design, whose bounding box is the
DEF's die area and which holds as many instances of each cell as the DEF
has components of that master (the router's via cells aside).

The script fails when either file is missing or unreadable, when the DEF has
no die area or component count, and on any difference.
"""

import argparse
import pathlib
import re
import sys
from collections import Counter

import klayout.db as db


def read_def(path):
    units = die = None
    masters = Counter()
    inside = False
    with path.open(errors="replace") as stream:
        for line in stream:
            if units is None and (match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line)):
                units = int(match.group(1))
            elif die is None and (match := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)):
                die = tuple(int(match.group(index)) for index in range(1, 5))
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and (match := re.match(r"\s*- (\S+) (\S+)", line)):
                masters[match.group(2)] += 1
    if units is None or die is None or not masters:
        sys.exit(f"check_gds_view: {path} lacks its units, die area or components")
    return tuple(value / units for value in die), masters


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0],
                                     epilog="\n".join(__doc__.splitlines()[2:]),
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    for name in (args.gds, args.def_file):
        if not pathlib.Path(name).is_file():
            sys.exit(f"check_gds_view: {name} is missing")
    die, masters = read_def(pathlib.Path(args.def_file))
    print(f"check_gds_view: DEF die ({die[0]:.3f}, {die[1]:.3f}) to ({die[2]:.3f}, {die[3]:.3f}) um, "
          f"{sum(masters.values())} components of {len(masters)} masters")

    layout = db.Layout()
    print(f"check_gds_view: reading {args.gds}", flush=True)
    layout.read(args.gds)
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    print(f"check_gds_view: top cells {', '.join(tops)}")
    if tops != [args.top]:
        faults.append(f"top cells are {tops}, not [{args.top}]")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"check_gds_view: FAIL, no cell {args.top}")

    box = top.dbbox()
    bounds = (box.left, box.bottom, box.right, box.top)
    print(f"check_gds_view: bounding box ({bounds[0]:.3f}, {bounds[1]:.3f}) to ({bounds[2]:.3f}, {bounds[3]:.3f}) um")
    if any(abs(have - want) > layout.dbu for have, want in zip(bounds, die)):
        faults.append("the bounding box is not the die area")

    # Count the instances of each component master
    placed = Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name in masters:
            placed[name] += instance.size()
    print(f"check_gds_view: {sum(placed.values())} instances of the DEF's masters in {args.top}")
    for name in sorted(masters):
        if placed[name] != masters[name]:
            faults.append(f"{placed[name]} instances of {name} against {masters[name]} in the DEF")

    for fault in faults:
        print(f"check_gds_view: {fault}")
    if faults:
        sys.exit(f"check_gds_view: FAIL, {len(faults)} faults")
    print("check_gds_view: PASS")


if __name__ == "__main__":
    main()
