#!/usr/bin/env python3
"""Picture of a functional ECO: where its cells went in the released layout"""

import argparse
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

from layout_views import read_def, read_lef_sizes

# Layers of the picture: number, caption, colour
RELEASED = (1, "released cells", 0xd8d8d8)
PATCH = (2, "cells of the patch", 0xd62728)
REPAIR = (3, "ECO repair buffers", 0xff7f0e)
FRAME = 100
TEXT = 101
# Added cells are a few tenths of a micron wide: each gets a marker of this size
MARKER_UM = 1.6


def patch_cells(path):
    """Names of the cells that the patch adds, as the DEF writes them."""
    names = set()
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"cell\s+(?:\{([^}]*)\}|(\S+))\s", line)
        if match:
            names.add((match.group(1) or match.group(2)).replace("\\", ""))
    return names


def main():
    parser = argparse.ArgumentParser(description="Draw an ECO layout with the released cells in grey and the "
                                                 "cells of the patch and of its repair marked.")
    parser.add_argument("--release", required=True, help="final DEF of the release")
    parser.add_argument("--eco", required=True, help="final DEF of the ECO")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro", default="fakeram_256x64")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters, _ = read_lef_sizes(args.lef)
    _, released, _ = read_def(args.release)
    die, components, _ = read_def(args.eco)
    patch = patch_cells(args.patch)
    added = {name for name in components if name not in released}
    missing = sorted(patch - added)
    if missing:
        sys.exit(f"eco_picture: {len(missing)} cells of the patch are not in {args.eco}, such as {missing[0]}")
    print(f"eco_picture: {len(components)} cells, {len(added)} added, {len(patch)} of them from the patch")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {number: layout.layer(number, 0) for number in (RELEASED[0], PATCH[0], REPAIR[0], FRAME, TEXT)}
    top.shapes(layers[FRAME]).insert(db.DBox(*die))
    markers = []
    for name, (master, x, y, orient) in components.items():
        if x is None:
            continue
        size = (masters.get(master) or {}).get("size")
        if size is None:
            sys.exit(f"eco_picture: no LEF size for {master}")
        width, height = size
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master == args.macro:
            top.shapes(layers[FRAME]).insert(box)
            text = db.DText(name.removesuffix(".u_macro").replace(".", "\n"),
                            db.DTrans(db.DTrans.R90, x + width / 2, y + height / 2))
            text.halign = db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
            top.shapes(layers[TEXT]).insert(text)
        elif name in added:
            markers.append((PATCH[0] if name in patch else REPAIR[0], box.center()))
        else:
            top.shapes(layers[RELEASED[0]]).insert(box)
    # Standard cells that the release placed, macros aside
    released_cells = sum(1 for name, item in components.items() if name not in added and item[0] != args.macro)
    # Markers last, so that they lie over the released cells
    for number, centre in markers:
        half = MARKER_UM / 2
        top.shapes(layers[number]).insert(db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

    # Key to the east of the die
    left = die[2] + 6.0
    for index, (number, caption, _) in enumerate((RELEASED, PATCH, REPAIR)):
        bottom = die[3] - (index + 1) * 14.0
        top.shapes(layers[number]).insert(db.DBox(left, bottom, left + 5.0, bottom + 5.0))
        count = {RELEASED[0]: released_cells, PATCH[0]: len(patch), REPAIR[0]: len(added) - len(patch)}[number]
        text = db.DText(f"{caption}\n({count:,})", db.DTrans(left + 7.0, bottom + 2.5))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layers[TEXT]).insert(text)
    if args.title:
        top.shapes(layers[TEXT]).insert(db.DText(args.title, db.DTrans(die[0], die[3] + 3.0)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "3.8")
    view.set_config("text-font", "1")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for number, _, colour in (RELEASED, PATCH, REPAIR):
        node = lay.LayerProperties()
        node.source = f"{number}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    for number in (FRAME, TEXT):
        node = lay.LayerProperties()
        node.source = f"{number}/0@1"
        node.frame_color = 0x000000
        node.fill_color = 0x000000
        node.text_color = 0x000000
        node.dither_pattern = 1
        node.width = 2 if number == FRAME else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    full = db.DBox(die[0] - 2.0, die[1] - 2.0, die[2] + 70.0, die[3] + 10.0)
    view.zoom_box(full)
    height = round(args.width * full.height() / full.width())
    view.save_image(args.out, args.width, height)
    if not pathlib.Path(args.out).is_file():
        sys.exit(f"eco_picture: {args.out} was not written")
    print(f"eco_picture: wrote {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    main()
