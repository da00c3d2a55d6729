#!/usr/bin/env python3
"""Floorplan and scan check."""

import argparse
import csv
import json
import re
import sys

sys.path.insert(0, "flow")
from layout_views import read_lef_sizes, read_settings  # noqa: E402

# Pin rules: port pattern, edge, and the share of the core height it may use
PIN_RULES = [
    (r"hreq_.*", "west", (0.5, 1.0)),
    (r"dreq_.*", "west", (0.0, 0.5)),
    (r"(bisnp|birsp)_.*", "west", (0.0, 1.0)),
    (r"ring_in_.*", "west", (0.0, 1.0)),
    (r"(clk|rst_n|ring_clk|ring_rst_n)", "west", (0.0, 1.0)),
    (r"(scan_en|scan_in\[\d+\]|ring_scan_in)", "west", (0.0, 1.0)),
    (r"res0_.*", "east", (0.5, 1.0)),
    (r"res1_.*", "east", (0.0, 0.5)),
    (r"(ring_out_.*|scan_out\[\d+\]|ring_scan_out)", "east", (0.0, 1.0)),
]
PIN_LAYERS = {"M4", "M6"}

# Orientation of each macro by unit, in DEF words: N is R0, FN is MY
ORIENTATIONS = {"u_ways_lo": "FN", "u_ways_hi": "N", "u_mirror0": "N", "u_mirror1": "N"}
NORTH_ROW = ["u_region.u_mirror0", "u_bank0.u_ways_lo", "u_bank0.u_ways_hi", "u_bank1.u_ways_lo", "u_bank1.u_ways_hi"]
SOUTH_ROW = ["u_region.u_mirror1", "u_bank2.u_ways_lo", "u_bank2.u_ways_hi", "u_bank3.u_ways_lo", "u_bank3.u_ways_hi"]


class Report:
    def __init__(self):
        self.faults = 0

    def check(self, ok, text):
        print(f"check_floorplan: {'ok  ' if ok else 'FAIL'} {text}")
        if not ok:
            self.faults += 1


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(r"^" + name + r" \d+ ;(.*?)^END " + name, text, re.MULTILINE | re.DOTALL)
        return match.group(1) if match else ""

    components = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.DOTALL)
        if match:
            components[match.group(1)] = {"master": match.group(2), "x": int(match.group(4)) / scale,
                                          "y": int(match.group(5)) / scale, "orient": match.group(6)}
        elif entry.strip().startswith("-"):
            name = entry.split()[1]
            components[name] = {"master": entry.split()[2], "x": None, "y": None, "orient": None}

    pins = {}
    for entry in section("PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        pins[name.group(1)] = {"layer": layer.group(1) if layer else None, "use": use.group(1) if use else "SIGNAL",
                               "x": int(place.group(1)) / scale if place else None,
                               "y": int(place.group(2)) / scale if place else None,
                               "layers": set(re.findall(r"\+ LAYER (\S+)", entry))}

    # hard blockages only, since partial ones only thin out the cells
    blockages = [[int(value) / scale for value in match] for match in
                 re.findall(r"PLACEMENT(?: \+ (?:SOFT|FIXED|PUSHDOWN))* +RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section("BLOCKAGES"))]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.MULTILINE):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    special = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section("SPECIALNETS")))
    signal = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section("NETS")))

    nets = {}
    for entry in section("NETS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            nets[name.group(1)] = set(re.findall(r"\( (\S+) (\S+) \)", entry))
    return {"die": die, "components": components, "pins": pins, "blockages": blockages, "rows": rows,
            "special_layers": special, "signal_layers": signal, "nets": nets}


def drives_port(design, components, flop, port):
    """Whether the flop's QN reaches the port, through buffers and inverter pairs only."""
    nets = design["nets"]
    net = next((pins for pins in nets.values() if ("PIN", port) in pins), None)
    inversions = 0
    for _ in range(16):
        if net is None:
            return False
        if (flop, "QN") in net:
            return inversions % 2 == 0
        drivers = [(name, components.get(name, {}).get("master", "")) for name, pin in net if pin == "Y"]
        if len(drivers) != 1 or not re.match(r"(BUF|INV)", drivers[0][1]):
            return False
        inversions += drivers[0][1].startswith("INV")
        net = next((pins for pins in nets.values() if (drivers[0][0], "A") in pins), None)
    return False


def same(first, second):
    return len(first) == len(second) and all(abs(a - b) < 0.001 for a, b in zip(first, second))


def find_unit(components, unit):
    pattern = re.compile(r"(^|[./])" + re.escape(unit).replace(r"\.", r"[./]") + r"[./]u_macro$")
    return [name for name in components if pattern.search(name)]


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="floorplan JSON of the flow")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True, help="scan chain JSON of the flow")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--legal", action="store_true", help="cells are legalized, so none may lie in a blockage")
    args = parser.parse_args()

    report = Report()
    settings = read_settings(args.settings)
    masters, sites = read_lef_sizes(args.lef)
    plan = json.load(open(args.plan))
    design = read_def(args.def_file)
    core = plan["core"]
    die = design["die"]
    components = design["components"]

    # frozen outline
    wanted_die = [0.0, 0.0, settings["die_width"], settings["die_height"]]
    margin = settings["die_margin"]
    wanted_core = [margin, margin, round(margin + settings["core_width"], 4), round(margin + settings["core_height"], 4)]
    row_height = sites["asap7sc7p5t"][1]
    rows = design["rows"]
    placed_core = [min(row[0] for row in rows), min(row[1] for row in rows),
                   max(row[2] for row in rows), max(row[1] for row in rows) + row_height] if rows else []
    report.check(same(die, wanted_die), f"placed outline: die {die[2]:.3f} x {die[3]:.3f} um, "
                 f"settings {wanted_die[2]:.3f} x {wanted_die[3]:.3f} um")
    report.check(same(placed_core, wanted_core), "placed outline: rows span "
                 + (" ".join(f"{value:.3f}" for value in placed_core) or "nothing")
                 + f", settings core {' '.join(f'{value:.3f}' for value in wanted_core)}")
    report.check(same(plan["die"], wanted_die) and same(plan["core"], wanted_core),
                 f"planned outline: die {plan['die'][2]:.3f} x {plan['die'][3]:.3f} um, "
                 f"core {plan['core'][2] - plan['core'][0]:.3f} x {plan['core'][3] - plan['core'][1]:.3f} um as in the settings")

    # utilization
    report.check(abs(plan["utilization"] - settings["core_utilization"]) <= 0.01,
                 f"starting utilization {100 * plan['utilization']:.1f}% against {100 * settings['core_utilization']:.0f}%")
    width = core[2] - core[0]
    height = core[3] - core[1]
    report.check(abs(width / height - settings["core_aspect"]) <= 0.02, f"core {width:.2f} x {height:.2f} um, aspect {width / height:.3f}")
    report.check(die == plan["die"], f"die {die[2]:.3f} x {die[3]:.3f} um as planned")
    area = 0.0
    for name, component in components.items():
        size = masters.get(component["master"], {}).get("size")
        if size is None:
            report.check(False, f"{name}: no LEF for {component['master']}")
            continue
        area += size[0] * size[1]
    print(f"check_floorplan: placed utilization {100 * area / (width * height):.1f}%")
    unplaced = [name for name, component in components.items() if component["x"] is None]
    report.check(not unplaced, f"{len(unplaced)} unplaced instances")

    # macro rows, order and orientation
    boxes = []
    for row, edge in ((NORTH_ROW, "north"), (SOUTH_ROW, "south")):
        previous = None
        for unit in row:
            found = find_unit(components, unit)
            if len(found) != 1:
                report.check(False, f"{unit}: {len(found)} macros")
                continue
            macro = components[found[0]]
            size = masters[macro["master"]]["size"]
            box = (macro["x"], macro["y"], macro["x"] + size[0], macro["y"] + size[1])
            boxes.append((unit, box))
            flush = abs(box[3] - core[3]) < 0.3 if edge == "north" else abs(box[1] - core[1]) < 0.3
            report.check(flush, f"{unit} against the {edge} edge")
            wanted = ORIENTATIONS[unit.split(".")[-1]]
            report.check(macro["orient"] == wanted, f"{unit} orientation {macro['orient']}, wanted {wanted}")
            report.check(core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3],
                         f"{unit} inside the core")
            if previous:
                report.check(box[0] > previous[1][2], f"{unit} east of {previous[0]}")
                if unit.endswith("u_ways_hi"):
                    channel = box[0] - previous[1][2]
                    report.check(abs(channel - settings["bank_channel"]) <= 1.0, f"{unit.split('.')[0]} channel {channel:.2f} um")
            previous = (unit, box)
    for index, (unit, box) in enumerate(boxes):
        for other, near in boxes[index + 1:]:
            overlap = box[0] < near[2] and near[0] < box[2] and box[1] < near[3] and near[1] < box[3]
            if overlap:
                report.check(False, f"{unit} overlaps {other}")

    # keep-outs beside macros
    narrow = 0
    for edge in ("north", "south"):
        row = sorted((box for unit, box in boxes if (unit in NORTH_ROW) == (edge == "north")), key=lambda box: box[0])
        if not row:
            continue
        edges = [core[0]] + [value for box in row for value in (box[0], box[2])] + [core[2]]
        low = min(box[1] for box in row)
        high = max(box[3] for box in row)
        for left, right in zip(edges[0::2], edges[1::2]):
            if 0 < right - left < settings["narrow_gap"]:
                narrow += 1
                covered = any(block[0] <= left + 0.01 and block[2] >= right - 0.01 and block[1] <= low + 0.01
                              and block[3] >= high - 0.01 for block in design["blockages"])
                report.check(covered, f"{edge} gap {left:.2f} to {right:.2f} um blocked")
                middle = (left + right) / 2
                rows = [row for row in design["rows"] if low < row[1] < high and row[0] < middle < row[2]]
                report.check(not rows, f"{edge} gap {left:.2f} to {right:.2f} um has no rows")
    print(f"check_floorplan: {narrow} narrow gaps beside macros")
    inside = []
    for name, component in components.items():
        if component["x"] is None or masters.get(component["master"], {}).get("class") == "BLOCK":
            continue
        for block in design["blockages"]:
            if block[0] <= component["x"] < block[2] and block[1] <= component["y"] < block[3]:
                inside.append(name)
    if args.legal:
        report.check(not inside, f"{len(inside)} cells inside blockages" + (f", such as {inside[0]}" if inside else ""))
    else:
        print(f"check_floorplan: {len(inside)} cells inside blockages before legalization")

    # pin sides and layers
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in sorted(signal_pins.items()):
        rule = next((rule for rule in PIN_RULES if re.fullmatch(rule[0], name)), None)
        if rule is None:
            report.check(False, f"pin {name} has no rule")
            continue
        if pin["x"] is None:
            report.check(False, f"pin {name} unplaced")
            continue
        edge = "west" if abs(pin["x"] - die[0]) < 1.0 else "east" if abs(pin["x"] - die[2]) < 1.0 else "other"
        share = (pin["y"] - core[1]) / height
        ok = edge == rule[1] and rule[2][0] - 0.01 <= share <= rule[2][1] + 0.01 and pin["layer"] in PIN_LAYERS
        if not ok:
            report.check(False, f"pin {name} on {edge} at {100 * share:.0f}% of the height on {pin['layer']}")
    report.check(True, f"{len(signal_pins)} signal pins checked by edge, height and layer")
    clock = signal_pins.get("clk")
    report.check(clock is not None and abs(clock["y"] - (core[1] + core[3]) / 2) < 1.0, "clk at the middle of the west edge")

    # routing and supply layers
    report.check(settings["top_signal_layer"] == "M7" and settings["signal_layers"].endswith("M7"),
                 f"signal layers {settings['signal_layers']}, top {settings['top_signal_layer']}")
    high_signal = {layer for layer in design["signal_layers"] if int(layer[1:]) > 7}
    report.check(not high_signal, f"no signal wiring above M7 ({' '.join(sorted(high_signal)) or 'none'})")
    report.check(set(settings["power_layers"]) <= design["special_layers"], f"supply mesh on {' '.join(settings['power_layers'])}")
    supply_layers = set()
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            supply_layers |= pin["layers"]
    report.check(supply_layers == {settings["supply_layer"]}, f"supply pins on {' '.join(sorted(supply_layers)) or 'nothing'}")

    # scan chains
    chains = json.load(open(args.chains))
    first_stages = set(chains["first_stages"])
    core_chains = [chain for chain in chains["chains"] if chain["clock"] == "clk"]
    ring_chains = [chain for chain in chains["chains"] if chain["clock"] == "ring_clk"]
    report.check(len(core_chains) == settings["scan_chains"] and len(ring_chains) == 1,
                 f"{len(core_chains)} chains on clk and {len(ring_chains)} on ring_clk")
    lengths = [len(chain["flops"]) for chain in core_chains]
    report.check(bool(lengths) and max(lengths) - min(lengths) <= 1, f"clk chain lengths {min(lengths or [0])} to {max(lengths or [0])}")
    flops = [name for name, component in components.items() if component["master"].startswith("SDF")]
    stitched = [flop for chain in chains["chains"] for flop in chain["flops"]]
    report.check(sorted(flops) == sorted(stitched), f"{len(stitched)} of {len(flops)} scan flops on chains, each once")
    plain = [name for name, component in components.items() if re.match(r"(DFF|DHL|DLL)", component["master"])]
    report.check(not plain, f"{len(plain)} flops without scan")
    # Bound each chain's north-south hops
    # A chain runs west to east through one band of rows, so a hop between
    # neighbours in the chain that spans a quarter of the core crosses the
    # spine for nothing and loads its vertical tracks.
    core_height = plan["core"][3] - plan["core"][1]
    hop_limit = core_height / 4
    for chain in chains["chains"]:
        places = [components[flop] for flop in chain["flops"] if flop in components]
        hops = [abs(after["y"] - before["y"]) for before, after in zip(places, places[1:])
                if before["y"] is not None and after["y"] is not None]
        longest = max(hops, default=0.0)
        report.check(len(hops) == len(chain["flops"]) - 1 and longest <= hop_limit,
                     f"chain to {chain['out']}: longest north-south hop {longest:.1f} um (limit {hop_limit:.1f})")

    for chain in chains["chains"]:
        last = chain["flops"][-1] if chain["flops"] else None
        report.check(last not in first_stages, f"chain to {chain['out']} ends on {last}, no synchronizer first stage")
        report.check(drives_port(design, components, last, chain["out"]), f"{chain['out']} driven by the last flop's QN")

    if report.faults:
        sys.exit(f"check_floorplan: FAIL, {report.faults} faults")
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
