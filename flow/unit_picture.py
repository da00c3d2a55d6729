#!/usr/bin/env python3
"""Layout picture by unit"""

import argparse
import collections
import pathlib
import sys

import klayout.db as db
import klayout.lay as lay

from layout_views import label_cells, read_def

# Colour of each group in the key, from west to east
GROUPS = [
    ("ports", "u_host_in, u_dev_in,\nu_birsp_in", 0x1f77b4),
    ("u_intake", "u_intake", 0xd62728),
    ("u_tracker", "u_tracker", 0xff9896),
    ("u_recall", "u_recall", 0xff7f0e),
    ("u_region", "u_region", 0x8c564b),
    ("u_bank0", "u_bank0", 0x2ca02c),
    ("u_bank1", "u_bank1", 0x98df8a),
    ("u_bank2", "u_bank2", 0x9467bd),
    ("u_bank3", "u_bank3", 0xc5b0d5),
    ("u_result", "u_result", 0xe377c2),
    ("u_ring", "u_ring", 0xbcbd22),
    ("u_reset", "u_reset, u_init", 0x17becf),
    ("clock", "clock tree and gates", 0x000000),
    ("repair", "repair buffers", 0x9a9a9a),
]


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Draw a placed or routed DEF with its cells coloured by unit.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro", default="fakeram_256x64")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    print(f"unit_picture: {len(sizes)} cell sizes from {len(args.lef)} LEF files", flush=True)
    die, components, nets = read_def(args.def_file)
    print(f"unit_picture: {len(components)} cells and macros, {len(nets)} nets", flush=True)
    labels = label_cells(components, nets)
    counts = collections.Counter(labels.get(name, "unlabelled") for name, item in components.items()
                                 if item[0] != args.macro)
    print("unit_picture: " + ", ".join(f"{group} {count}" for group, count in counts.most_common()))
    unlabelled = counts.get("unlabelled", 0)
    if unlabelled > 0.01 * sum(counts.values()):
        sys.exit(f"unit_picture: {unlabelled} cells reach no unit")

    # Draw each cell on its group's layer and each macro as a frame with its name
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = {group: layout.layer(index + 1, 0) for index, (group, _, _) in enumerate(GROUPS)}
    layers["unlabelled"] = layout.layer(99, 0)
    frame = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)
    top.shapes(frame).insert(db.DBox(*die))
    missing = set()
    macros = 0
    for name, (master, x, y, orient) in components.items():
        if x is None:
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master == args.macro:
            top.shapes(frame).insert(box)
            label = name.removesuffix(".u_macro")
            text = db.DText(label.replace(".", "\n"), db.DTrans(db.DTrans.R90, x + width / 2, y + height / 2))
            text.halign = db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
            top.shapes(text_layer).insert(text)
            macros += 1
        else:
            top.shapes(layers[labels.get(name, "unlabelled")]).insert(box)
    if missing:
        sys.exit(f"unit_picture: no LEF size for {' '.join(sorted(missing))}")
    print(f"unit_picture: {macros} macros", flush=True)

    # Key to the east of the die
    step = (die[3] - die[1]) / (len(GROUPS) + 1)
    left = die[2] + 6.0
    for index, (group, caption, _) in enumerate(GROUPS):
        bottom = die[3] - (index + 1) * step
        top.shapes(layers[group]).insert(db.DBox(left, bottom, left + 5.0, bottom + 0.6 * step))
        text = db.DText(caption, db.DTrans(left + 7.0, bottom + 0.3 * step))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)
    if args.title:
        top.shapes(text_layer).insert(db.DText(args.title, db.DTrans(die[0], die[3] + 3.0)))

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "3.8")
    view.set_config("text-font", "1")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for position, (group, _, colour) in enumerate(GROUPS):
        node = lay.LayerProperties()
        node.source = f"{position + 1}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    for source, colour, stipple in (("99/0@1", 0xff00ff, 0), ("100/0@1", 0x000000, 1), ("101/0@1", 0x000000, 1)):
        node = lay.LayerProperties()
        node.source = source
        node.frame_color = colour
        node.fill_color = colour
        node.text_color = colour
        node.dither_pattern = stipple
        node.width = 2 if source.startswith("100") else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    full = db.DBox(die[0] - 2.0, die[1] - 2.0, die[2] + 82.0, die[3] + 10.0)
    view.zoom_box(full)
    height = round(args.width * full.height() / full.width())
    view.save_image(args.out, args.width, height)
    if not pathlib.Path(args.out).is_file():
        sys.exit(f"unit_picture: {args.out} was not written")
    print(f"unit_picture: wrote {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    main()
