#!/usr/bin/env python3
# ECO netlist with one added pin left open or miswired

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the data pin of the patch's first added flop left open, "
                                                 "or tied to the flop's own output.")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pin", default="D")
    parser.add_argument("--own-output", action="store_true", help="connect the pin to the flop's QN net instead")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Find the first added flop of the patch
    flop = None
    for line in Path(args.patch).read_text().splitlines():
        match = re.match(r"cell\s+(?:\{([^}]*)\}|(\S+))\s+(\S+)", line)
        if match and match.group(3).startswith("DFF"):
            flop = match.group(1) or match.group(2)
            break
    if flop is None:
        print(f"eco_open_pin: FAIL: the patch {args.patch} adds no flop", file=sys.stderr)
        return 1

    # Open its pin in a copy of the netlist
    verilog_name = "\\" + flop.replace("\\[", "[").replace("\\]", "]") + " "
    text = Path(args.netlist).read_text()
    start = text.find(verilog_name + " (")
    if start < 0:
        start = text.find(verilog_name + "(")
    if start < 0:
        print(f"eco_open_pin: FAIL: no cell {flop} in {args.netlist}", file=sys.stderr)
        return 1
    end = text.index(");", start)
    source = ""
    if args.own_output:
        match = re.search(r"\.QN\(([^)]*)\)", text[start:end])
        if not match or not match.group(1).strip():
            print(f"eco_open_pin: FAIL: {flop} has no QN net", file=sys.stderr)
            return 1
        source = match.group(1)
    cell, count = re.subn(r"\." + args.pin + r"\([^)]*\)", f".{args.pin}({source})", text[start:end])
    if count != 1:
        print(f"eco_open_pin: FAIL: {flop} has no pin {args.pin}", file=sys.stderr)
        return 1
    Path(args.out).write_text(text[:start] + cell + text[end:])
    state = f"tied to its own output {source.strip()}" if source else "left open"
    print(f"eco_open_pin: {flop}/{args.pin} {state} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
