#!/usr/bin/env python3
"""Standard cells by unit.

Usage:
  unit_cells.py --synth build/synth/guwahati_sf.v --final build/flow/6_final.v
                --run "S3, commit efa0933" --out doc/tables/unit_cells.rst

Synthesis flattens the design, so only registers and macros keep the names
of their units. Every other cell is given the unit of the nearest register or
macro in its fan-out: a search backwards from the inputs of the named cells
reaches each unnamed cell first from the unit whose register it feeds most
directly, and a cell that several units reach at the same depth is counted
as shared. A cell that reaches no named cell takes the unit of the output
port it drives, or stays unassigned. Clock gates feed only register clocks,
so they join the unit whose registers they gate.

The final netlist is counted the same way. Cells that keep their synthesized
names keep their units, logic that repair rebuilt joins the unit it feeds,
and cells that the flow added are counted by kind from their names: clock
tree, hold buffers, repair buffers and tie cells. Taps, fill and decap are
left out.

With --patch, the cells that a functional ECO patch added to the final
layout form a row of their own, and the synthesized netlist is the one whose
names the final layout carries (the released synthesis).

The script fails when a netlist is missing or holds no registers, when a
register or macro of the design names no known unit, when a cell of the
final netlist is neither synthesized, rebuilt nor of a known kind, and when
more than --max-unassigned cells end in no unit, and when a cell of the
patch is not in the final netlist.
"""

import argparse
import collections
import pathlib
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
REGISTER = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Units in table order, by instance prefix
UNITS = [
    ("u_bank0", "bank 0"), ("u_bank1", "bank 1"), ("u_bank2", "bank 2"), ("u_bank3", "bank 3"),
    ("u_region", "region summary"), ("u_tracker", "in-flight tracker"), ("u_recall", "recall queue"),
    ("u_result.res0", "result queue of res0"), ("u_result.res1", "result queue of res1"),
    ("u_intake", "intake"), ("u_host_in", "host port registers"), ("u_dev_in", "device port registers"),
    ("u_birsp_in", "BIRsp port registers"), ("u_ring", "register ring"), ("u_reset", "reset synchronizers"),
    ("u_init", "init sequencer"),
]
UNIT_NAMES = [unit for unit, _ in UNITS]

# Output ports by the unit that drives them
PORT_UNITS = [
    (r"^hreq_ready$", "u_host_in"), (r"^dreq_ready$", "u_dev_in"), (r"^birsp_ready$", "u_birsp_in"),
    (r"^bisnp_", "u_recall"), (r"^res0_", "u_result.res0"), (r"^res1_", "u_result.res1"),
    (r"^ring_", "u_ring"),
]

# Packed fields of the result unit, whose flattened bits hold res0 below res1
RESULT_WIDTHS = {"out_valid": 1, "out_data": 96, "slot_valid": 8, "head": 3, "tail": 3, "count": 4}

# Cells that the flow adds, by the start of their names
FLOW_KINDS = [
    ("clock tree", re.compile(r"^(clkbuf|clock_trunk|clkload|u_(bank\d|region)_u_\w+_u_macro_clock)")),
    ("hold buffers", re.compile(r"^hold")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|input\d|output\d|split|wire\d|max_length|place\d)")),
]
REBUILT = re.compile(r"^remap\d")
SHARED = "shared"
PATCH = "added by the functional ECO: patch"


def read_netlist(path):
    if not path.is_file():
        sys.exit(f"unit_cells: {path} is missing")
    print(f"unit_cells: reading {path}", flush=True)
    text = path.read_text(errors="replace")
    module = re.search(r"^module\s+\S+\s*\((.*?)\);(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not module:
        sys.exit(f"unit_cells: {path} holds no module")
    outputs = set()
    cells = {}
    for statement in module.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("output", "input", "wire", "inout", "assign"):
            if words[0] == "output":
                outputs.update(name.strip(",") for name in words[1:] if not name.startswith("["))
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.DOTALL)
        if not match:
            continue
        master, name, body = match.groups()
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.DOTALL):
            pins[pin] = [net.strip() for net in nets.strip("{}").split(",") if net.strip()]
        cells[name.lstrip("\\")] = (master, pins)
    return cells, outputs


def read_patch(path):
    """Names of the cells that a functional ECO patch adds, from its cell lines."""
    if not path.is_file():
        sys.exit(f"unit_cells: {path} is missing")
    cells = set()
    for line in path.read_text().splitlines():
        words = line.split()
        if words and words[0] == "cell":
            match = re.match(r"cell\s+(?:\{(.*?)\}|(\S+))\s+\S+", line)
            if not match:
                sys.exit(f"unit_cells: {path}: cannot read {line!r}")
            cells.add(match.group(1) or match.group(2))
    if not cells:
        sys.exit(f"unit_cells: {path} adds no cell")
    print(f"unit_cells: {len(cells)} cells added by the patch {path}", flush=True)
    return cells


def named_unit(name):
    for unit in UNIT_NAMES:
        if unit.startswith("u_result."):
            continue
        if name.startswith(unit + ".") or name.startswith(unit + "_"):
            return unit
    if name.startswith("u_result."):
        field = re.match(r"u_result\.(\w+)\[(\d+)\](\[)?", name)
        if not field:
            return None
        if field.group(3):
            port = int(field.group(2))
        elif field.group(1) in RESULT_WIDTHS:
            port = int(field.group(2)) // RESULT_WIDTHS[field.group(1)]
        else:
            return None
        return f"u_result.res{port}"
    return None


def net_key(net):
    return net.lstrip("\\").split()[0] if net else net


def assign(cells, outputs, seeds, passable):
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net_key(net)] = name

    # Seed output ports with the units that drive them
    units = dict(seeds)
    for net, driver in sorted(drivers.items()):
        port = net.split("[")[0]
        if port in outputs and driver not in units:
            for pattern, unit in PORT_UNITS:
                if re.match(pattern, port):
                    units[driver] = unit
                    break

    # Walk backwards one level at a time
    # A cell that two units reach at the same depth is shared between them.
    frontier = list(units)
    while frontier:
        reached = collections.defaultdict(set)
        for name in frontier:
            for pin, nets in cells[name][1].items():
                if pin in OUTPUT_PINS:
                    continue
                for net in nets:
                    driver = drivers.get(net_key(net))
                    if driver and driver not in units and driver in passable:
                        reached[driver].add(units[name])
        for driver, found in reached.items():
            units[driver] = found.pop() if len(found) == 1 else SHARED
        frontier = list(reached)
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0],
                                     epilog="\n".join(__doc__.splitlines()[2:]),
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--run", required=True, help="run and commit the netlists come from")
    parser.add_argument("--max-unassigned", type=int, default=200)
    parser.add_argument("--patch", help="functional ECO patch whose added cells the final netlist holds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    faults = []

    # Synthesized netlist
    synth, synth_outputs = read_netlist(pathlib.Path(args.synth))
    seeds = {}
    registers = collections.Counter()
    for name, (master, pins) in synth.items():
        if REGISTER.match(master) or master.startswith("fakeram"):
            unit = named_unit(name)
            if unit is None:
                faults.append(f"register or macro {name} names no unit")
                continue
            seeds[name] = unit
            if REGISTER.match(master):
                registers[unit] += 1
    if not registers:
        sys.exit(f"unit_cells: {args.synth} holds no registers")
    cells_of = {name for name, (master, _) in synth.items() if not master.startswith("fakeram")}
    synth_units = assign(synth, synth_outputs, seeds, cells_of)
    synth_count = collections.Counter(synth_units.get(name, "none") for name in cells_of)
    print(f"unit_cells: {len(cells_of)} synthesized cells, {sum(registers.values())} registers, "
          f"{synth_count['none']} in no unit")

    # Cells that a functional ECO patch added
    patch_cells = read_patch(pathlib.Path(args.patch)) if args.patch else set()

    # Final netlist
    final, final_outputs = read_netlist(pathlib.Path(args.final))
    kinds = collections.Counter()
    final_seeds = {}
    logic = set()
    physical = 0
    for name, (master, pins) in final.items():
        if PHYSICAL.match(master):
            physical += 1
            continue
        if master.startswith("fakeram"):
            final_seeds[name] = seeds[name]
            continue
        if master.startswith("TIELO") or master.startswith("TIEHI"):
            kinds["tie cells"] += 1
            continue
        if name in synth_units:
            final_seeds[name] = synth_units[name]
            logic.add(name)
            continue
        if name in cells_of:
            logic.add(name)
            continue
        if REBUILT.match(name):
            logic.add(name)
            continue
        if name in patch_cells:
            kinds[PATCH] += 1
            continue
        for kind, pattern in FLOW_KINDS:
            if pattern.match(name):
                kinds[kind] += 1
                break
        else:
            faults.append(f"final cell {name} ({master}) is of no known kind")
    for name in sorted(patch_cells - set(final)):
        faults.append(f"patch cell {name} is not in the final netlist")
    passable = logic | {name for name, (master, _) in final.items()
                        if not PHYSICAL.match(master) and not master.startswith("fakeram")}
    final_units = assign(final, final_outputs, final_seeds, passable)
    final_count = collections.Counter(final_units.get(name, "none") for name in logic)
    final_total = len(logic) + sum(kinds.values())
    print(f"unit_cells: {final_total} final standard cells, {physical} taps, fill and decap left out, "
          f"{final_count['none']} in no unit")

    for label, count in (("synthesized", synth_count["none"]), ("final", final_count["none"])):
        if count > args.max_unassigned:
            faults.append(f"{count} {label} cells in no unit, more than {args.max_unassigned}")

    # Table
    rows = []
    for unit, label in UNITS:
        instance = "u_result" if unit.startswith("u_result.") else unit
        rows.append((f"{label} (``{instance}``)", f"{registers[unit]:,}", f"{synth_count[unit]:,}", f"{final_count[unit]:,}"))
    rows.append(("logic shared by several units", "", f"{synth_count[SHARED]:,}", f"{final_count[SHARED]:,}"))
    if synth_count["none"] or final_count["none"]:
        rows.append(("in no unit", "", f"{synth_count['none']:,}", f"{final_count['none']:,}"))
    for kind in ("clock tree", "hold buffers", "repair buffers", "tie cells"):
        rows.append((f"added by the flow: {kind}", "", "", f"{kinds[kind]:,}"))
    if args.patch:
        rows.append((PATCH, "", "", f"{kinds[PATCH]:,}"))
    rows.append(("total", f"{sum(registers.values()):,}", f"{len(cells_of):,}", f"{final_total:,}"))

    lines = [
        f".. Generated by scripts/unit_cells.py from the netlists of run {args.run}.",
        "",
    ]
    if args.patch:
        lines += [
            ".. The synthesized cells are those of the released synthesis, whose names the",
            "   final layout carries; the functional ECO's patch has a row of its own.",
            "",
        ]
    lines += [
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 46 18 18 18",
        "",
        "   * - Unit",
        "     - Registers",
        "     - Synthesized cells",
        "     - Final cells",
    ]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" if value else "     - \\" for value in row[1:]]
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")

    print(f"{'unit':44} {'registers':>9} {'synth':>7} {'final':>7}")
    for row in rows:
        print(f"{row[0]:44} {row[1]:>9} {row[2]:>7} {row[3]:>7}")
    for fault in faults[:20]:
        print(f"unit_cells: {fault}")
    if faults:
        sys.exit(f"unit_cells: FAIL, {len(faults)} faults")
    print(f"unit_cells: wrote {out}")


if __name__ == "__main__":
    main()
