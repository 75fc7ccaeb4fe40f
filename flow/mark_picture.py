#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mark_picture.py
# Layout picture with chosen cells and nets marked
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

OUTLINE = (235, 0)
MACRO = (236, 0)
CELL = (237, 0)
MARKED_CELL = (238, 0)
WIRE = 1000

COLOURS = {OUTLINE: (0x404040, 0xffffff), MACRO: (0x404040, 0xbdd7ee), CELL: (0xb0b0b0, 0xe0e0e0),
           MARKED_CELL: (0xd7191c, 0xd7191c)}
WIRE_COLOURS = [0x1a9641, 0x2b83ba, 0xfdae61, 0x7b3294, 0x008837, 0xe66101, 0x5e3c99]


def main():
    parser = argparse.ArgumentParser(description="draw a DEF with marked cells and the wiring of marked nets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, help="regular expression of the cells to mark")
    parser.add_argument("--nets", help="file naming the nets whose wiring is drawn")
    parser.add_argument("--area", nargs=4, type=float, help="x0 y0 x1 y1 in um")
    parser.add_argument("--around", type=float, help="crop to the marked cells with this margin in um")
    parser.add_argument("--macro-prefix", default="fakeram")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    nets = set(Path(args.nets).read_text().split()) if args.nets else set()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_special_routing = False
    config.produce_routing = bool(nets)
    config.produce_cell_outlines = True
    config.net_property_name = 1
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file}: no cell {args.top}")

    picture = db.Layout()
    picture.dbu = layout.dbu
    frame = picture.create_cell(args.top)
    frame.shapes(picture.layer(*OUTLINE)).insert(top.dbbox())

    marked = re.compile(args.cells)
    counts = {"macros": 0, "cells": 0, "marked": 0, "wires": 0}
    extent = db.DBox()
    for inst in top.each_inst():
        name = inst.property("NAME") or ""
        master = layout.cell(inst.cell_index).name
        if master.startswith(args.macro_prefix):
            frame.shapes(picture.layer(*MACRO)).insert(inst.dbbox())
            counts["macros"] += 1
        elif marked.search(str(inst.property(1) or name)):
            frame.shapes(picture.layer(*MARKED_CELL)).insert(inst.dbbox())
            extent += inst.dbbox()
            counts["marked"] += 1
        elif not master.startswith(("TAPCELL", "FILLER")):
            frame.shapes(picture.layer(*CELL)).insert(inst.dbbox())
            counts["cells"] += 1

    # Routing shapes carry their net's name as property 1.
    if nets:
        layers = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for shape in top.shapes(index).each():
                net = shape.property(1)
                if net is None or str(net) not in nets or shape.is_text():
                    continue
                key = info.name or f"{info.layer}/{info.datatype}"
                layers.setdefault(key, picture.layer(WIRE, len(layers)))
                frame.shapes(layers[key]).insert(shape.dbbox())
                counts["wires"] += 1
        if not counts["wires"]:
            sys.exit(f"{args.def_file}: no wiring found on the nets of {args.nets}")
    if not counts["marked"]:
        sys.exit(f"{args.def_file}: no cell matches {args.cells}")

    colours = dict(COLOURS)
    for index in range(len(WIRE_COLOURS)):
        colours[(WIRE, index)] = (WIRE_COLOURS[index], WIRE_COLOURS[index])

    view = lay.LayoutView()
    view.show_layout(picture, False)
    view.max_hier()
    view.add_missing_layers()
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        key = (node.source_layer, node.source_datatype)
        if key in colours:
            node.frame_color, node.fill_color = colours[key]
            node.dither_pattern = 0 if key != CELL else 1
        layer.next()
    view.set_config("background-color", "#ffffff")
    box = db.DBox(*args.area) if args.area else frame.dbbox()
    if args.around is not None:
        box = extent.enlarged(args.around, args.around)
    view.zoom_box(box)
    view.save_image(args.out, args.width, int(args.width * box.height() / box.width()))
    print(f"picture: {counts['marked']} marked cells, {counts['wires']} wire shapes, {args.out}")


if __name__ == "__main__":
    main()
