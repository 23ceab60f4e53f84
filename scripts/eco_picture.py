#!/usr/bin/env python3
"""Draw the cells that an ECO added to a routed block, in a window around them.

Cells of the start database are drawn in their own outlines, the extension
correlator's shaded, the added cells over them, and the SRAMs in the window
with their names.
"""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

SKIPPED_MASTERS = re.compile(r"__(fill|tapvpwrvgnd|decap)_")
FLOP_MASTERS = re.compile(r"__s?df")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def read_components(path):
    """Components as name: (master, x, y, orientation), in um."""
    scale = 1000.0
    components = {}
    inside = False
    statement = ""
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                parts = statement.split()
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                statement = ""
                if parts[0] == "-" and place:
                    name = parts[1].replace("\\", "")
                    components[name] = (parts[2], float(place.group(1)) / scale, float(place.group(2)) / scale,
                                        place.group(3))
    return components


def outline(sizes, master, x, y, orientation):
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def add_layer(view, layout, number, fill, frame, pattern=0, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)
    return layout.layer(number, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' and macros' sizes")
    parser.add_argument("--unit", default="u_extend", help="unit whose added cells set the window")
    parser.add_argument("--margin", type=float, default=60.0, help="margin around the added cells in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    start = read_components(arguments.start)
    final = read_components(arguments.def_file)
    added = {name for name, (master, *_) in final.items()
             if name not in start and not SKIPPED_MASTERS.search(master) and master in sizes}

    window = db.DBox()
    for name in added:
        if name.startswith(arguments.unit + "."):
            window += outline(sizes, *final[name])
    window = window.enlarged(arguments.margin, arguments.margin)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()

    cells = add_layer(view, layout, 1, 0xd9d9d9, 0xa6a6a6)
    unit_cells = add_layer(view, layout, 2, 0xf2b8b8, 0xd98c8c)
    macros = add_layer(view, layout, 3, 0xb4b9bf, 0x3c4650, width=2)
    new_gates = add_layer(view, layout, 4, 0x1f5fbf, 0x0b2f66)
    new_flops = add_layer(view, layout, 5, 0x2ca02c, 0x145214)
    labels = add_layer(view, layout, 6, 0x000000, 0x000000)

    # start cells and macros, then the added cells over them
    for name, (master, x, y, orientation) in final.items():
        if SKIPPED_MASTERS.search(master) or master not in sizes or name in added:
            continue
        box = outline(sizes, master, x, y, orientation)
        if not box.overlaps(window):
            continue
        if master.startswith("sky130_sram"):
            top.shapes(macros).insert(box & window)
            text = db.DText(name.split(".")[-2] if "." in name else name,
                            (max(box.left, window.left) + min(box.right, window.right)) / 2,
                            (max(box.bottom, window.bottom) + min(box.top, window.top)) / 2)
            text.halign = db.HAlign.HAlignCenter
            top.shapes(labels).insert(text)
        else:
            top.shapes(unit_cells if name.startswith(arguments.unit + ".") else cells).insert(box)
    for name in added:
        box = outline(sizes, *final[name])
        if box.overlaps(window):
            top.shapes(new_flops if FLOP_MASTERS.search(final[name][0]) else new_gates).insert(box)

    frame = add_layer(view, layout, 7, 0xffffff, 0x202020, pattern=1, width=2)
    top.shapes(frame).insert(window)

    # legend on the east side
    size = window.height() / 24
    left = window.right + 2 * size
    entries = [
        (new_flops, "added flops"),
        (new_gates, "added gates"),
        (unit_cells, f"cells of {arguments.unit}"),
        (cells, "other cells"),
        (macros, "SRAM macros"),
        (frame, "window: added cells of the unit and margin"),
    ]
    for position, (layer, title) in enumerate(entries):
        y = window.top - (position + 1) * 1.6 * size
        top.shapes(layer).insert(db.DBox(left, y, left + size, y + size))
        text = db.DText(title, left + 1.4 * size, y + size / 2)
        text.valign = db.VAlign.VAlignCenter
        top.shapes(labels).insert(text)

    view.max_hier()
    picture = db.DBox(window.left, window.bottom, left + 12 * size, window.top).enlarged(5, 5)
    view.zoom_box(picture)
    height = round(arguments.width * picture.height() / picture.width())
    view.save_image(arguments.out, arguments.width, height)
    print(f"eco_picture: {len(added)} added cells, window {window}, {arguments.out}")


if __name__ == "__main__":
    main()
