#!/usr/bin/env python3
"""Supply layer of the abstract.

Usage:
  abstract_supply.py build/handoff/guwahati_sf.lef --layer M9

The abstract writer blocks every layer in use over the whole die, the
supply pins' layer included, which would leave the level above no metal to
join the supply pins with. The script replaces the obstruction on that layer
by the die less the supply pins' shapes, and keeps every other layer as it is.

It fails when the LEF holds no macro, no supply pin on the layer, or no
obstruction on the layer to replace.
"""

import argparse
import pathlib
import re
import sys


def free_rectangles(die, shapes):
    x_low, y_low, x_high, y_high = die
    edges = sorted({x_low, x_high} | {x for shape in shapes for x in (shape[0], shape[2]) if x_low < x < x_high})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        covered = sorted((shape[1], shape[3]) for shape in shapes if shape[0] <= left and shape[2] >= right)
        gaps = []
        bottom = y_low
        for start, end in covered:
            if start > bottom:
                gaps.append((bottom, start))
            bottom = max(bottom, end)
        if bottom < y_high:
            gaps.append((bottom, y_high))
        slabs.append([left, right, gaps])

    # Join neighbouring slabs with the same gaps
    joined = []
    for slab in slabs:
        if joined and joined[-1][2] == slab[2] and joined[-1][1] == slab[0]:
            joined[-1][1] = slab[1]
        else:
            joined.append(slab)
    return [(left, bottom, right, top) for left, right, gaps in joined for bottom, top in gaps]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0],
                                     epilog="\n".join(__doc__.splitlines()[2:]),
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("lef")
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()

    path = pathlib.Path(args.lef)
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE)
    if not size:
        sys.exit(f"abstract_supply: {path} holds no macro size")
    die = (0.0, 0.0, float(size.group(1)), float(size.group(2)))

    # Collect the supply pins' shapes on the layer
    shapes = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.MULTILINE | re.DOTALL):
        if not re.search(r"USE (POWER|GROUND)", pin.group(2)):
            continue
        for layer in re.finditer(r"LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n)+)", pin.group(2)):
            if layer.group(1) == args.layer:
                for rect in re.finditer(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", layer.group(2)):
                    shapes.append(tuple(float(rect.group(index)) for index in range(1, 5)))
    if not shapes:
        sys.exit(f"abstract_supply: {path} has no supply pin on {args.layer}")
    print(f"abstract_supply: {len(shapes)} supply shapes on {args.layer}")

    # Replace the layer's obstruction
    obstruction = re.compile(r"(^  OBS\n(?:.*\n)*?)(    LAYER " + re.escape(args.layer) + r" ;\n(?:\s+RECT[^;]*;\n)+)",
                             re.MULTILINE)
    match = obstruction.search(text)
    if not match:
        sys.exit(f"abstract_supply: {path} has no obstruction on {args.layer}")
    free = free_rectangles(die, shapes)
    lines = [f"    LAYER {args.layer} ;\n"]
    lines += ["     RECT  " + " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in rect) + " ;\n" for rect in free]
    text = text[:match.start(2)] + "".join(lines) + text[match.end(2):]
    path.write_text(text)
    print(f"abstract_supply: {args.layer} blocked by {len(free)} rectangles around the supply pins")


if __name__ == "__main__":
    main()
