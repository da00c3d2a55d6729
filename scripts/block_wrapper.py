#!/usr/bin/env python3
"""Wrapper netlist around a block.

Usage:
  block_wrapper.py --netlist build/handoff/guwahati_sf.v --top guwahati_sf --out build/handoff/checks/wrapper.v

Reads the port list of the block's module from its netlist and writes a
module NAME_wrapper with the same ports, which holds one instance of the block
with every pin tied to its own port. A timer that reads the block's abstract
and timing model can then link the wrapper and time the block as a cell.

The script fails when the netlist lacks the module or the module has no ports.
"""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0],
                                     epilog="\n".join(__doc__.splitlines()[2:]),
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text(errors="replace")
    module = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);(.*?)^endmodule", text,
                       re.MULTILINE | re.DOTALL)
    if not module:
        sys.exit(f"block_wrapper: {args.netlist} has no module {args.top}")

    # Declarations of the ports, with their ranges
    order = [name.strip() for name in module.group(1).split(",") if name.strip()]
    declared = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?([^;]+);", module.group(2), re.MULTILINE):
        for name in match.group(3).split(","):
            declared[name.strip()] = (match.group(1), (match.group(2) or "").strip())
    missing = [name for name in order if name not in declared]
    if not order or missing:
        sys.exit(f"block_wrapper: {args.top} has no ports, or undeclared ones such as {missing[:3]}")

    lines = [f"module {args.top}_wrapper ({', '.join(order)});"]
    for name in order:
        direction, width = declared[name]
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append(f"  {args.top} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name in order))
    lines.append("  );")
    lines.append("endmodule")
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"block_wrapper: {len(order)} ports of {args.top} in {out}")


if __name__ == "__main__":
    main()
