#!/usr/bin/env python3
"""Cells of one unit"""

import argparse
import collections
import sys

from layout_views import label_cells, read_def


def main():
    parser = argparse.ArgumentParser(description="List the cells of a unit of a flat DEF, found through its named registers and their nets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--unit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, components, nets = read_def(args.def_file)
    labels = label_cells(components, nets)
    cells = sorted(name for name in components if labels.get(name) == args.unit)
    named = sum(1 for name in cells if name.startswith(args.unit + "."))
    counts = collections.Counter(labels.get(name, "none") for name in components)
    print(f"unit_cells: {len(components)} cells, {counts.get('none', 0)} of them in no unit")
    if not named:
        sys.exit(f"unit_cells: no register of {args.unit} in {args.def_file}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(cells) + "\n")
    print(f"unit_cells: {len(cells)} cells of {args.unit}, {named} of them by name, written to {args.out}")


if __name__ == "__main__":
    main()
