#!/usr/bin/env python3
"""Map of the windows that the DRC deck of a sign-off run ran on.

Usage:
  drc_windows.py --drc build/signoff/eco/drc --width 195.696 --height 157.68 [--columns 20 --rows 16]

Each window of the run is a GDS clip with a halo. The clip's box is taken as
the largest layer box that is smaller than one and a half windows, and its centre names
the window. The script prints the map with '#' for a window that ran, the
rules and counts of the markers file, and fails when a window file cannot be
read or two files fall on one window.
"""

import argparse
import collections
import pathlib
import re
import sys

import klayout.db as db


def window_centre(path, width, height):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if not box.empty() and box.width() < 1.5 * width and box.height() < 1.5 * height:
            boxes.append(box)
    if not boxes:
        sys.exit(f"drc_windows: no clipped layer in {path}")
    box = max(boxes, key=lambda item: item.area())
    return box.center().x, box.center().y


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--drc", required=True, help="the drc folder of a sign-off run")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--columns", type=int, default=20)
    parser.add_argument("--rows", type=int, default=16)
    args = parser.parse_args()

    folder = pathlib.Path(args.drc)
    files = sorted(folder.glob("window*.gds"), key=lambda path: int(re.findall(r"\d+", path.name)[0]))
    if not files:
        sys.exit(f"drc_windows: no window files in {folder}")
    width = args.width / args.columns
    height = args.height / args.rows

    # Place each clip on the grid
    ran = {}
    for path in files:
        x, y = window_centre(path, width, height)
        cell = (int(x // width), int(y // height))
        if cell in ran:
            sys.exit(f"drc_windows: {path.name} and {ran[cell]} fall on one window {cell}")
        ran[cell] = path.name
    print(f"drc_windows: {len(ran)} of {args.columns * args.rows} windows of {width:.3f} by {height:.3f} um ran")
    for row in range(args.rows - 1, -1, -1):
        print(f"{row:3d} " + "".join("#" if (column, row) in ran else "." for column in range(args.columns)))
    print("    " + "".join(str(column % 10) for column in range(args.columns)))

    # Count the markers by rule
    markers = folder / "violations.txt"
    if not markers.is_file():
        sys.exit(f"drc_windows: {markers} is missing")
    counts = collections.Counter()
    for line in markers.read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"drc_windows: unread marker line {line!r}")
        counts[fields[0]] += 1
    print(f"drc_windows: {sum(counts.values())} markers in {len(counts)} rules")
    for rule, count in counts.most_common():
        print(f"{count:8d} {rule}")


if __name__ == "__main__":
    main()
