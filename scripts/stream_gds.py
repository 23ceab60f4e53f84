#!/usr/bin/env python3
"""Merge the routed DEF with the layouts of its cells and SRAMs into one GDS.

The DEF is read with the LEF views that the layout was made with, every cell
but the top and the vias is then filled from the kit's GDS, and the top
cell's pin shapes are copied from the pin datatype to the drawing datatype,
which the DRC deck reads as metal.
"""

import argparse
import os
import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METAL_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}


def read_def(path, technology, lefs):
    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    # relative LEF paths would count from the DEF's folder
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(path, options)
    return layout


def fill_cells(layout, top_name, cell_gds, macro_gds):
    top = layout.cell(top_name)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    layout.read(cell_gds)

    # each macro comes from its own file, so that subcells of the same name
    # in different macros stay apart
    for path in macro_gds:
        source = db.Layout()
        source.read(path)
        for macro in source.top_cells():
            target = layout.cell(macro.name)
            if target is None:
                continue
            target.clear()
            target.copy_tree(macro)


def top_only(layout, top_name):
    result = db.Layout()
    result.dbu = layout.dbu
    top = result.create_cell(top_name)
    top.copy_tree(layout.cell(top_name))
    return result, top


def copy_pins(layout, top):
    copied = 0
    for number in METAL_LAYERS.values():
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        for shape in top.shapes(pins).each():
            top.shapes(drawing).insert(shape)
            copied += 1
    return copied


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--cells", required=True, help="GDS of the standard cells")
    parser.add_argument("--macro", action="append", default=[], help="GDS of a macro")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = read_def(arguments.def_file, arguments.tech, arguments.lef)
    fill_cells(layout, arguments.top, arguments.cells, arguments.macro)
    result, top = top_only(layout, arguments.top)

    empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty() and not cell.name.startswith("VIA_"))
    for name in empty:
        print(f"stream: cell {name} has no layout", file=sys.stderr)
    orphans = [cell.name for cell in result.top_cells() if cell.name != arguments.top]
    for name in orphans:
        print(f"stream: cell {name} is not placed in {arguments.top}", file=sys.stderr)

    copied = copy_pins(result, top)
    result.write(arguments.out)
    print(f"stream: {arguments.out}, {result.cells()} cells, {copied} pin shapes copied to the drawing datatype")
    return 1 if empty or orphans else 0


if __name__ == "__main__":
    sys.exit(main())
