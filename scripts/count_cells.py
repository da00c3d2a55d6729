#!/usr/bin/env python3
"""Placed cell count and SLVT share."""

import argparse
import json
import re
import sys

# Physical-only cells that the count leaves out
LEFT_OUT = re.compile(r"^(TAPCELL|FILLER|DECAP)")
THRESHOLD = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def read_blocks(paths):
    blocks = set()
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:2] in (["CLASS", "BLOCK"], ["CLASS", "BLOCK;"]):
                blocks.add(name)
    return blocks


def read_components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        sys.exit(f"count_cells: {path} has no COMPONENTS")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            status = "UNPLACED"
            for word in ("PLACED", "FIXED", "COVER"):
                if "+ " + word in entry or "+" + word in entry:
                    status = word
            yield words[1], words[2], status


def main():
    parser = argparse.ArgumentParser(description="Count placed standard cells and their SLVT share.")
    parser.add_argument("def_file", help="placed DEF, or the JSON of an earlier count")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files that name the macros")
    parser.add_argument("--max-slvt", type=float, default=0.32, help="largest SLVT share of the count")
    parser.add_argument("--estimate", type=int, help="planned count of placed standard cells")
    parser.add_argument("--tolerance", type=float, default=0.10, help="largest share by which the count may miss the estimate")
    parser.add_argument("--out", help="JSON of the figures")
    args = parser.parse_args()

    blocks = read_blocks(args.lef)
    counts = {"L": 0, "R": 0, "SL": 0}
    left_out = 0
    macros = 0
    unplaced = []
    unknown = []
    if args.def_file.endswith(".json"):
        # Recheck the figures of an earlier count
        with open(args.def_file) as stream:
            earlier = json.load(stream)
        counts = {"L": earlier["lvt"], "R": earlier["rvt"], "SL": earlier["slvt"]}
        macros, left_out = earlier["macros"], earlier["taps_fill_decap"]
        print(f"count_cells: figures of an earlier count from {args.def_file}")
        components = []
    else:
        components = read_components(args.def_file)
    for name, master, status in components:
        if master in blocks or master.startswith("fakeram"):
            macros += 1
            continue
        if LEFT_OUT.match(master):
            left_out += 1
            continue
        if status == "UNPLACED":
            unplaced.append(name)
        match = THRESHOLD.search(master)
        if not match:
            unknown.append(f"{name} ({master})")
            continue
        counts[match.group(1)] += 1

    total = sum(counts.values())
    share = counts["SL"] / total if total else 0.0
    figures = {"placed_cells": total, "lvt": counts["L"], "rvt": counts["R"], "slvt": counts["SL"],
               "slvt_share": round(share, 4), "macros": macros, "taps_fill_decap": left_out}
    print(f"count_cells: {total} standard cells ({counts['L']} LVT, {counts['R']} RVT, {counts['SL']} SLVT), "
          f"{macros} macros, {left_out} taps, fill and decap left out")
    print(f"count_cells: SLVT share {100 * share:.1f}% (limit {100 * args.max_slvt:.0f}%)")
    if args.out:
        with open(args.out, "w") as stream:
            json.dump(figures, stream, indent=1)

    faults = []
    if total == 0:
        faults.append("no standard cells")
    if unplaced:
        faults.append(f"{len(unplaced)} cells unplaced, such as {unplaced[0]}")
    if unknown:
        faults.append(f"{len(unknown)} cells of no known threshold, such as {unknown[0]}")
    if share > args.max_slvt:
        faults.append(f"SLVT share {100 * share:.1f}% over {100 * args.max_slvt:.0f}%")
    if args.estimate:
        miss = total / args.estimate - 1
        print(f"count_cells: {100 * miss:+.1f}% against the estimate of {args.estimate} (within {100 * args.tolerance:.0f}%)")
        if abs(miss) > args.tolerance:
            faults.append(f"{total} cells miss the estimate of {args.estimate} by {100 * miss:+.1f}%")
    for fault in faults:
        print(f"count_cells: {fault}")
    if faults:
        sys.exit("count_cells: FAIL")
    print("count_cells: PASS")


if __name__ == "__main__":
    main()
