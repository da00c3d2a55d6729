#!/usr/bin/env python3
"""Floorplan of the slice."""

import argparse
import json
import math
import re
import sys

from layout_views import read_lef_sizes, read_netlist, read_settings

# Horizontal M4 tracks, which the macros' signal pins must sit on
M4_TRACK = (0.012, 0.048)

# Macro rows from west to east, each group a unit of one macro or a facing pair
NORTH_ROW = [("u_region.u_mirror0",), ("u_bank0.u_ways_lo", "u_bank0.u_ways_hi"), ("u_bank1.u_ways_lo", "u_bank1.u_ways_hi")]
SOUTH_ROW = [("u_region.u_mirror1",), ("u_bank2.u_ways_lo", "u_bank2.u_ways_hi"), ("u_bank3.u_ways_lo", "u_bank3.u_ways_hi")]


def snap(value, grid, up=False):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else round(steps)
    return round(steps * grid, 4)


def find_macro(unit, macros):
    pattern = re.compile(r"(^|[./])" + re.escape(unit).replace(r"\.", r"[./]") + r"([./]|$)")
    found = [name for name in macros if pattern.search(name)]
    if len(found) != 1:
        sys.exit(f"floorplan: {len(found)} macros match {unit}: {found}")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description="Outline, macro places and blockages as layout commands.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--outline", required=True, help="layout commands for the outline")
    parser.add_argument("--macros", required=True, help="layout commands for macros and blockages")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters, sites = read_lef_sizes(args.lef)
    ports, instances = read_netlist(args.netlist, args.top)
    site_width, row_height = sites["asap7sc7p5t"]

    # sum the cell and macro areas
    cell_area = 0.0
    cell_count = 0
    macros = {}
    for master, name in instances:
        if master not in masters:
            sys.exit(f"floorplan: no LEF for {master} ({name})")
        width, height = masters[master]["size"]
        if masters[master]["class"] == "BLOCK":
            macros[name] = master
        else:
            cell_area += width * height
            cell_count += 1
    macro_area = sum(masters[master]["size"][0] * masters[master]["size"][1] for master in macros.values())
    print(f"floorplan: {cell_count} cells of {cell_area:.1f} um2, {len(macros)} macros of {macro_area:.1f} um2")

    # take the frozen outline from the settings
    core_width = settings["core_width"]
    core_height = settings["core_height"]
    margin = settings["die_margin"]
    for name, value, grid in (("core_width", core_width, site_width), ("core_height", core_height, row_height),
                              ("die_margin", margin, row_height)):
        if abs(value / grid - round(value / grid)) > 1e-6:
            sys.exit(f"floorplan: {name} {value} um is off the {grid} um grid")
    core = (margin, margin, round(margin + core_width, 4), round(margin + core_height, 4))
    die = (0.0, 0.0, round(core[2] + margin, 4), round(core[3] + margin, 4))
    if (die[2], die[3]) != (settings["die_width"], settings["die_height"]):
        sys.exit(f"floorplan: core and margin give a die of {die[2]} x {die[3]} um, "
                 f"the settings {settings['die_width']} x {settings['die_height']} um")
    utilization = (cell_area + macro_area) / (core_width * core_height)
    print(f"floorplan: core {core_width} x {core_height} um, die {die[2]} x {die[3]} um, "
          f"starting utilization {100 * utilization:.1f}%")

    # place the macro rows against the north and south edges
    places = []
    channel = settings["bank_channel"]
    for row, edge in ((NORTH_ROW, "north"), (SOUTH_ROW, "south")):
        groups = []
        used = 0.0
        for group in row:
            names = [find_macro(unit, macros) for unit in group]
            sizes = [masters[macros[name]]["size"] for name in names]
            width = sum(size[0] for size in sizes) + channel * (len(names) - 1)
            groups.append((group, names, sizes, width))
            used += width
        gap = (core_width - used) / (len(groups) + 1)
        if gap <= 0:
            sys.exit(f"floorplan: the {edge} row needs {used:.1f} um of {core_width} um")
        x = core[0] + gap
        for group, names, sizes, width in groups:
            for index, (unit, name, size) in enumerate(zip(group, names, sizes)):
                # a pair faces across its channel: lo mirrored, pins east; hi and mirrors pins west
                orient = "MY" if unit.endswith("u_ways_lo") else "R0"
                y = core[3] - size[1] if edge == "north" else core[1]
                pin_y = masters[macros[name]]["pin_y"] or 0.0
                offset, pitch = M4_TRACK
                steps = (y + pin_y - offset) / pitch
                steps = math.floor(steps + 1e-9) if edge == "north" else math.ceil(steps - 1e-9)
                y = offset + steps * pitch - pin_y
                left = core[0] + snap(x - core[0], site_width)
                places.append({"unit": unit, "name": name, "master": macros[name], "edge": edge, "orient": orient,
                               "x": round(left, 4), "y": round(y, 4), "width": size[0], "height": size[1]})
                x += size[0] + (channel if index + 1 < len(names) else 0.0)
            x += gap

    # block gaps beside macros that are too narrow for tapped rows
    halo = settings["macro_halo"]
    blockages = []
    for edge in ("north", "south"):
        row = sorted((place for place in places if place["edge"] == edge), key=lambda place: place["x"])
        edges = [core[0]] + [value for place in row for value in (place["x"], place["x"] + place["width"])] + [core[2]]
        bottom = min(place["y"] for place in row) - halo
        top = max(place["y"] + place["height"] for place in row) + halo
        for left, right in zip(edges[0::2], edges[1::2]):
            if 0 < right - left < settings["narrow_gap"]:
                blockages.append([round(left, 4), round(max(bottom, core[1]), 4), round(right, 4), round(min(top, core[3]), 4)])
    print(f"floorplan: {len(places)} macros placed, {len(blockages)} narrow gaps blocked")

    # write the layout commands
    with open(args.outline, "w") as tcl:
        tcl.write(f"initialize_floorplan -die_area {{{die[0]} {die[1]} {die[2]} {die[3]}}} "
                  f"-core_area {{{core[0]} {core[1]} {core[2]} {core[3]}}} -site asap7sc7p5t\n")
    with open(args.macros, "w") as tcl:
        for place in places:
            tcl.write(f"place_macro -macro_name {{{place['name']}}} -location {{{place['x']} {place['y']}}} "
                      f"-orientation {place['orient']} -exact\n")
        for box in blockages:
            tcl.write(f"create_blockage -region {{{box[0]} {box[1]} {box[2]} {box[3]}}}\n")

    plan = {"cell_count": cell_count, "cell_area_um2": round(cell_area, 3), "macro_area_um2": round(macro_area, 3),
            "core": core, "die": die, "utilization": round(utilization, 4),
            "macros": places, "blockages": blockages}
    with open(args.json, "w") as stream:
        json.dump(plan, stream, indent=1)


if __name__ == "__main__":
    main()
