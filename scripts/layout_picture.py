#!/usr/bin/env python3
"""Draw a small picture of the routed layout for the README.

Shows the SRAM macros as filled boxes, the met4 and met5 straps of the power
grid, and the wiring of the top cell on met2 to met5. The met1 rails and the
cells' insides are left out, since at this scale they fill every row.
"""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# layer, datatype, colour, dither pattern (0 solid), name; the signal layers pale
LAYERS = [
    (69, 20, 0xb8c4d0, 0, "met2"),
    (70, 20, 0x9fc7a8, 0, "met3"),
    (71, 20, 0xd08a1a, 0, "met4"),
    (72, 20, 0x7040c0, 0, "met5"),
]
MACRO_LAYER = (1000, 0)


def macro_boxes(layout, top):
    layer = layout.layer(*MACRO_LAYER)
    count = 0
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name.startswith("sky130_sram"):
            top.shapes(layer).insert(instance.bbox())
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    macros = macro_boxes(layout, top)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()

    # top-level shapes only: cell interiors would hide the wiring
    view.min_hier_levels = 0
    view.max_hier_levels = 1
    node = lay.LayerPropertiesNode()
    node.source = f"{MACRO_LAYER[0]}/{MACRO_LAYER[1]}"
    node.fill_color = 0x9aa4b0
    node.frame_color = 0x3c4650
    node.dither_pattern = 0
    node.name = "SRAM"
    view.insert_layer(view.end_layers(), node)
    for number, datatype, colour, pattern, name in LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/{datatype}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        node.name = name
        view.insert_layer(view.end_layers(), node)

    view.zoom_fit()
    box = top.dbbox()
    height = round(arguments.width * box.height() / box.width())
    view.save_image(arguments.out, arguments.width, height)
    print(f"picture: {arguments.out}, {arguments.width} x {height}, {macros} macros, {os.path.getsize(arguments.out)} bytes")
    return 0 if macros else 1


if __name__ == "__main__":
    sys.exit(main())
