#!/usr/bin/env python3
# ECO netlist without the released registers that the change no longer has
#
# A functional ECO removes no placed cell, so a register that the changed RTL
# drops stays in the layout, in its scan chain, with its old logic behind it.
# The changed synthesis has no partner for it, and a register-by-register
# equivalence proof cannot pair it. This copy takes each such register out and
# ties its output nets low, so that the proof pairs every other register. The
# registers are those that the patch lists as removed. The copy is only for
# that proof: the sign-off equivalence check reads the ECO netlist itself.

import argparse
import re
import sys
from pathlib import Path


def removed_registers(patch):
    names = []
    for line in Path(patch).read_text().splitlines():
        match = re.match(r"#\s*removed\s+(\S+)\s*$", line)
        if match:
            names.append(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description="Copy an ECO netlist without the released registers that the patch "
                                                 "leaves in place without a partner, their outputs tied low.")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    names = removed_registers(args.patch)
    ties = []
    for name in names:
        # The patch writes Tcl's escapes; the netlist writes an escaped identifier
        verilog_name = "\\" + name.replace("\\[", "[").replace("\\]", "]")
        match = re.search(r"^[ \t]*\w+[ \t]+" + re.escape(verilog_name) + r"[ \t]*\(", text, re.MULTILINE)
        if match is None:
            print(f"eco_left_registers: FAIL: no register {name} in {args.netlist}", file=sys.stderr)
            return 1
        end = text.find(");", match.end())
        if end < 0:
            print(f"eco_left_registers: FAIL: the cell {name} does not end in {args.netlist}", file=sys.stderr)
            return 1
        cell = text[match.start():end + 2]
        outputs = re.findall(r"\.(QN?)\(\s*([^)\s][^)]*?)\s*\)", cell)
        if not outputs:
            print(f"eco_left_registers: FAIL: the register {name} drives no net", file=sys.stderr)
            return 1
        ties.extend(net for _, net in outputs)
        # Take the cell out, and keep the line count for readers of the log
        text = text[:match.start()] + "\n" * cell.count("\n") + text[end + 2:]
        print(f"eco_left_registers: {name} taken out, {', '.join(net for _, net in outputs)} tied low")
    if ties:
        position = text.rfind("endmodule")
        if position < 0:
            print(f"eco_left_registers: FAIL: {args.netlist} has no endmodule", file=sys.stderr)
            return 1
        text = text[:position] + "".join(f" assign {net} = 1'b0;\n" for net in ties) + text[position:]
    Path(args.out).write_text(text)
    print(f"eco_left_registers: {len(names)} registers taken out in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
