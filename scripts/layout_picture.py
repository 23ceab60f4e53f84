#!/usr/bin/env python3
"""Draw the README's picture of the routed block from its DEF.

Synthesis keeps the names of registers only, so each tile of standard cells
takes the unit of the named cells around it, while gates and the layout's
buffers count by area alone.
"""

import argparse
import os
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_ingest", "ingest", 0x2f7fc1),
    ("u_corr_bank", "correlator lanes", 0xe0752d),
    ("u_peak", "peak search", 0x8c564b),
    ("u_predictor", "predictor", 0x3a9a3a),
    ("u_extend", "extension correlator", 0xc23b3b),
    ("u_replica", "replica control", 0xe377c2),
    ("u_sequencer", "sequencer", 0x7f5fbf),
    ("u_lag_sum", "lag sums", 0x17becf),
    ("u_meas_queue", "measurement queue", 0xbcbd22),
    ("u_sample_buffer", "sample buffer", 0x1a5276),
    ("u_host", "host interface", 0x6b8e23),
    ("u_regs", "registers", 0xd4a017),
]
OTHER_COLOUR = 0x8a8a8a
SPARE_COLOUR = 0x000000
SPARE = re.compile(r"^spare_(\d+)_")
MACRO_NAMES = {"u_replica": "REP", "u_sample_buffer": "SB", "u_lag_sum": "LS", "u_predictor": "ST"}
SKIPPED_MASTERS = re.compile(r"__(fill|tapvpwrvgnd)_")

# density steps, and the share of the unit's colour at each, against white
DENSITY_STEPS = [0.2, 0.4, 0.6]
SHADES = [0.25, 0.45, 0.7, 1.0]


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


def read_def(path):
    """Die box, components (name, master, x, y, orientation) and pin points, in um."""
    die = None
    scale = 1000.0
    components = []
    pins = []
    section = None
    statement = ""
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / scale for word in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "PINS":
                    break
                section = None
            elif section:
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                parts = statement.split()
                statement = ""
                if parts[0] != "-" or not place:
                    continue
                x = float(place.group(1)) / scale
                y = float(place.group(2)) / scale
                if section == "COMPONENTS":
                    components.append((parts[1], parts[2], x, y, place.group(3)))
                else:
                    pins.append((parts[1], x, y))
    return die, components, pins


def unit_of(name):
    head = name.split(".")[0]
    for index, (prefix, _, _) in enumerate(UNITS):
        if head == prefix:
            return index
    return None


def tile_maps(die, components, sizes, tile):
    columns = int((die[2] - die[0]) / tile) + 1
    rows = int((die[3] - die[1]) / tile) + 1
    area = numpy.zeros((rows, columns))
    named = numpy.zeros((len(UNITS), rows, columns))
    macros = []
    spares = {}
    for name, master, x, y, orientation in components:
        if SKIPPED_MASTERS.search(master) or master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("sky130_sram"):
            macros.append((name, x, y, x + width, y + height))
            continue
        spare = SPARE.match(name)
        if spare:
            spares.setdefault(spare.group(1), []).append((x + width / 2, y + height / 2))
        row = int((y + height / 2 - die[1]) / tile)
        column = int((x + width / 2 - die[0]) / tile)
        area[row, column] += width * height
        unit = unit_of(name)
        if unit is not None:
            named[unit, row, column] += width * height
    return area / (tile * tile), named, macros, spares


def neighbourhood(maps, reach):
    rows, columns = maps.shape[-2:]
    padded = numpy.pad(maps, [(0, 0), (reach, reach), (reach, reach)])
    total = numpy.zeros_like(maps)
    for dy in range(2 * reach + 1):
        for dx in range(2 * reach + 1):
            total += padded[:, dy:dy + rows, dx:dx + columns]
    return total


def shade(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [round(255 - share * (255 - channel)) for channel in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


def macro_label(name):
    unit = name.split(".")[0]
    digits = re.findall(r"\d+", name)
    return MACRO_NAMES.get(unit, unit) + (digits[-1] if digits else "")


def add_layer(view, layout, number, fill, frame, name, pattern=0, width=1):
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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' and macros' sizes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tile", type=float, default=12.0, help="tile size in um")
    parser.add_argument("--width", type=int, default=1100)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, components, pins = read_def(arguments.def_file)
    density, named, macros, spares = tile_maps(die, components, sizes, arguments.tile)
    around = neighbourhood(named, 2)
    unit = numpy.where(around.sum(axis=0) > 0, around.argmax(axis=0), len(UNITS))
    step = numpy.digitize(neighbourhood(density[numpy.newaxis], 1)[0] / 9, DENSITY_STEPS)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()

    # cell tiles, one layer for each unit and shade
    colours = [colour for _, _, colour in UNITS] + [OTHER_COLOUR]
    tiles = {}
    for unit_index, colour in enumerate(colours):
        for level, share in enumerate(SHADES):
            tiles[unit_index, level] = add_layer(view, layout, 100 + 10 * unit_index + level,
                                                 shade(colour, share), shade(colour, share), "cells")
    rows, columns = density.shape
    for row in range(rows):
        for column in range(columns):
            if density[row, column] <= 0:
                continue
            x = die[0] + column * arguments.tile
            y = die[1] + row * arguments.tile
            region = db.DBox(x, y, x + arguments.tile, y + arguments.tile)
            top.shapes(tiles[unit[row, column], step[row, column]]).insert(region)

    # die, macros and pins
    outline = add_layer(view, layout, 1, 0xffffff, 0x202020, "die", pattern=1, width=2)
    top.shapes(outline).insert(db.DBox(*die))
    macro_layer = add_layer(view, layout, 2, 0xb4b9bf, 0x3c4650, "SRAM", width=2)
    text_layer = add_layer(view, layout, 3, 0x000000, 0x000000, "labels", width=0)
    for name, x0, y0, x1, y1 in macros:
        top.shapes(macro_layer).insert(db.DBox(x0, y0, x1, y1))
        label = db.DText(macro_label(name), (x0 + x1) / 2, (y0 + y1) / 2)
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(label)
    # each spare cell as a mark of its own, so that a cell which the
    # legalizer moved away from its cluster shows apart
    spare_layer = add_layer(view, layout, 5, SPARE_COLOUR, SPARE_COLOUR, "spare cells")
    spare_mark = 4.0
    for centres in spares.values():
        for x, y in centres:
            top.shapes(spare_layer).insert(db.DBox(x - spare_mark, y - spare_mark, x + spare_mark, y + spare_mark))
    pin_layer = add_layer(view, layout, 4, 0x000000, 0x000000, "pins")
    mark = 6.0
    for _, x, y in pins:
        top.shapes(pin_layer).insert(db.DBox(x - mark, y - mark, x + mark, y + mark))

    # legend on the east side
    size = 60.0
    left = die[2] + 120.0
    for position, title in enumerate([title for _, title, _ in UNITS] + ["other cells"]):
        y = die[3] - (position + 1) * 1.6 * size
        layer = tiles[position, len(SHADES) - 1]
        top.shapes(layer).insert(db.DBox(left, y, left + size, y + size))
        text = db.DText(title, left + 1.4 * size, y + size / 2)
        text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)
    y = die[3] - (len(UNITS) + 1.5) * 1.6 * size
    top.shapes(spare_layer).insert(db.DBox(left + size * 0.25, y + size * 0.3, left + size * 0.75, y + size * 0.7))
    text = db.DText(f"spare cells, {len(spares)} clusters",
                    left + 1.4 * size, y + size / 2)
    text.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)
    y = die[3] - (len(UNITS) + 3) * 1.6 * size
    for level in range(len(SHADES)):
        top.shapes(tiles[len(UNITS), level]).insert(db.DBox(left + level * size, y, left + (level + 1) * size, y + size))
    steps = ", ".join(f"{round(100 * step)}" for step in DENSITY_STEPS)
    text = db.DText(f"density {steps}%", left + (len(SHADES) + 0.4) * size, y + size / 2)
    text.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)

    view.max_hier_levels = 1
    box = db.DBox(die[0] - 20.0, die[1] - 20.0, left + 1000.0, die[3] + 20.0)
    view.zoom_box(box)
    height = round(arguments.width * box.height() / box.width())
    view.save_image(arguments.out, arguments.width, height)

    placed = int((density > 0).sum())
    print(f"picture: {arguments.out}, {arguments.width} x {height}, {len(macros)} macros, {placed} tiles with cells, "
          f"{len(spares)} spare clusters, {len(pins)} pins, {os.path.getsize(arguments.out)} bytes")
    return 0 if macros and placed and pins else 1


if __name__ == "__main__":
    sys.exit(main())
