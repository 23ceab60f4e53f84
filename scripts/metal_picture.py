#!/usr/bin/env python3
"""Draw a metal-only ECO's changes: the wiring of the changed nets by layer,
the rewired cells and the macros, on the whole die and in a close view of
each place where cells were rewired."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(__file__))
from splice_def import elements, read_def, read_names, units_of  # noqa: E402

LAYER_COLOURS = {"li1": 0x9467bd, "met1": 0x1f77b4, "met2": 0xd62728, "met3": 0x2ca02c, "met4": 0xff7f0e, "met5": 0x8c564b}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_places(path, units):
    places = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return places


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


def die_of(head, units):
    for line in head:
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            return [int(value) / units for value in match.groups()]
    sys.exit("metal_picture: no DIEAREA")


def paths(entry, units):
    """(layer, points in um, width class) for each wire path of a DEF net entry."""
    result = []
    for layer, text in elements(entry):
        words = text.split()
        points = []
        index = 1
        while index < len(words):
            if words[index] == "RECT":
                index += 7
                continue
            if words[index] == "(":
                points.append((int(words[index + 1]) / units, int(words[index + 2]) / units))
                index = words.index(")", index) + 1
                continue
            index += 1
        if points:
            result.append((layer, points))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--cells", required=True, help="rewired cells, one a line")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the macros' sizes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1400)
    arguments = parser.parse_args()

    head, entries, _ = read_def(arguments.final)
    units = units_of(head)
    die = die_of(head, units)
    places = read_places(arguments.final, units)
    nets = read_names(arguments.nets)
    cells = [name.replace("\\", "") for name in read_names(arguments.cells)]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("changes")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()

    def add_layer(number, fill, frame, name, pattern=0, width=1):
        layout.layer(number, 0)
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = width
        node.name = name
        view.insert_layer(view.end_layers(), node)
        return layout.layer(number, 0)

    outline = add_layer(1, 0xffffff, 0x202020, "die", pattern=1, width=2)
    top.shapes(outline).insert(db.DBox(*die))
    macro_layer = add_layer(2, 0xd8dbe0, 0x8a929c, "SRAM")
    sizes = read_sizes(arguments.lef)
    for name, (master, x, y) in places.items():
        if master.startswith("sky130_sram"):
            if master not in sizes:
                sys.exit(f"metal_picture: no LEF size for {master}")
            width, height = sizes[master]
            top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))
    wire_layers = {name: add_layer(10 + number, colour, colour, name, width=2)
                   for number, (name, colour) in enumerate(LAYER_COLOURS.items())}
    drawn = 0
    for name in nets:
        if name not in entries:
            sys.exit(f"metal_picture: changed net {name} is not in {arguments.final}")
        for layer, points in paths(entries[name], units):
            if layer not in wire_layers:
                continue
            if len(points) == 1:
                x, y = points[0]
                top.shapes(wire_layers[layer]).insert(db.DBox(x - 0.3, y - 0.3, x + 0.3, y + 0.3))
            else:
                top.shapes(wire_layers[layer]).insert(db.DPath([db.DPoint(x, y) for x, y in points], 0.6))
            drawn += 1
    cell_layer = add_layer(3, 0x000000, 0x000000, "rewired cells")
    boxes = []
    for name in cells:
        if name not in places:
            sys.exit(f"metal_picture: rewired cell {name} is not placed in {arguments.final}")
        _, x, y = places[name]
        top.shapes(cell_layer).insert(db.DBox(x - 1.5, y - 1.5, x + 1.5, y + 1.5))
        boxes.append((x, y))

    # close views of each group of rewired cells, side by side below the die
    groups = []
    for x, y in sorted(boxes):
        for group in groups:
            if abs(group[0] - x) < 200 and abs(group[1] - y) < 200:
                group[2].append((x, y))
                break
        else:
            groups.append([x, y, [(x, y)]])
    view.max_hier_levels = 1
    images = []
    whole = db.DBox(die[0] - 20, die[1] - 20, die[2] + 20, die[3] + 20)
    view.zoom_box(whole)
    height = round(arguments.width * whole.height() / whole.width())
    view.save_image(arguments.out, arguments.width, height)
    images.append(arguments.out)
    stem, extension = os.path.splitext(arguments.out)
    for number, (_, _, members) in enumerate(groups, 1):
        xs = [x for x, _ in members]
        ys = [y for _, y in members]
        box = db.DBox(min(xs) - 40, min(ys) - 40, max(xs) + 40, max(ys) + 40)
        view.zoom_box(box)
        name = f"{stem}_{number}{extension}"
        view.save_image(name, 700, round(700 * box.height() / box.width()))
        images.append(name)
    print(f"metal_picture: {drawn} wire paths of {len(nets)} nets, {len(cells)} rewired cells, images {' '.join(images)}")
    return 0 if drawn else 1


if __name__ == "__main__":
    sys.exit(main())
