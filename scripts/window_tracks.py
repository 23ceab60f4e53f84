#!/usr/bin/env python3
"""Routing supply and demand of a window of a routed DEF, layer by layer.

Supply is the count of the layer's tracks in its preferred direction that
cross the window (from the DEF's TRACKS). Demand is what the wiring takes of
them, averaged along the window: the length of the signal wires in the
preferred direction inside the window, divided by the window's extent in
that direction, plus the tracks that the grid's special wires cover (their
width over the pitch, over the length they run inside the window). Wires
across the preferred direction and vias are counted apart, as length and
count. This reads the detailed routing; the global router's own map is not
written by the tool in a form that this reads.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from splice_def import read_def  # noqa: E402
from trim_wires import parse_wiring, via_layers_of  # noqa: E402

PREFERRED = {"li1": "V", "met1": "H", "met2": "V", "met3": "H", "met4": "V", "met5": "H"}
WIDTH = {"li1": 170, "met1": 140, "met2": 140, "met3": 300, "met4": 300, "met5": 1600}


def clip(a0, a1, b0, b1):
    return max(0, min(a1, b1) - max(a0, b0))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"), help="microns")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    head, entries, tail = read_def(args.def_file)
    text = "".join(head)
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))
    x1, y1, x2, y2 = (round(value * dbu) for value in args.window)
    defined = via_layers_of(head)

    # tracks of each layer in its preferred direction
    supply = {}
    pitch = {}
    for match in re.finditer(r"^TRACKS ([XY]) (\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.MULTILINE):
        axis, start, count, step, layer = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4)), match.group(5)
        if layer not in PREFERRED or layer in supply:
            continue
        # horizontal wires run on Y tracks
        if (PREFERRED[layer] == "H") != (axis == "Y"):
            continue
        low, high = (y1, y2) if axis == "Y" else (x1, x2)
        supply[layer] = sum(1 for index in range(count) if low <= start + index * step <= high)
        pitch[layer] = step

    along = {layer: 0 for layer in PREFERRED}
    across = {layer: 0 for layer in PREFERRED}
    vias = {}
    for entry in entries.values():
        for element in parse_wiring(entry, defined):
            if element[0] == "seg":
                _, layer, ax, ay, bx, by = element
                if ay == by:
                    if not y1 <= ay <= y2:
                        continue
                    length = clip(min(ax, bx), max(ax, bx), x1, x2)
                    horizontal = True
                else:
                    if not x1 <= ax <= x2:
                        continue
                    length = clip(min(ay, by), max(ay, by), y1, y2)
                    horizontal = False
                if (PREFERRED[layer] == "H") == horizontal:
                    along[layer] += length
                else:
                    across[layer] += length
            elif element[0] == "via":
                _, layer, x, y, name, bottom, top = element
                if x1 <= x <= x2 and y1 <= y <= y2:
                    vias[f"{bottom}-{top}"] = vias.get(f"{bottom}-{top}", 0) + 1

    # the grid's special wires, as tracks covered
    special = {layer: 0.0 for layer in PREFERRED}
    pattern = re.compile(r"(?:\+ ROUTED|NEW) (met[1-5]) (\d+) \+ SHAPE \S+ \( (\d+) (\d+) \) \( (\S+) (\S+) \)")
    for line in head + tail:
        match = pattern.search(line)
        if not match:
            continue
        layer, width = match.group(1), int(match.group(2))
        ax, ay = int(match.group(3)), int(match.group(4))
        bx = ax if match.group(5) == "*" else int(match.group(5))
        by = ay if match.group(6) == "*" else int(match.group(6))
        if ay == by:
            length = clip(min(ax, bx), max(ax, bx), x1, x2) if clip(ay - width // 2, ay + width // 2, y1, y2) else 0
            extent = x2 - x1
            covered = clip(ay - width // 2, ay + width // 2, y1, y2)
        else:
            length = clip(min(ay, by), max(ay, by), y1, y2) if clip(ax - width // 2, ax + width // 2, x1, x2) else 0
            extent = y2 - y1
            covered = clip(ax - width // 2, ax + width // 2, x1, x2)
        if length and layer in pitch:
            special[layer] += (covered + pitch[layer] - WIDTH[layer]) / pitch[layer] * length / extent

    label = f" ({args.label})" if args.label else ""
    print(f"window x {args.window[0]:g} to {args.window[2]:g} um, y {args.window[1]:g} to {args.window[3]:g} um{label}: {os.path.basename(args.def_file)}")
    print(f"{'layer':6s} {'dir':3s} {'tracks':>7s} {'signal':>7s} {'grid':>6s} {'free':>7s} {'used %':>7s} {'across um':>10s}")
    for layer in PREFERRED:
        if layer not in supply:
            continue
        extent = (x2 - x1) if PREFERRED[layer] == "H" else (y2 - y1)
        used = along[layer] / extent
        free = supply[layer] - used - special[layer]
        share = 100.0 * (used + special[layer]) / supply[layer] if supply[layer] else 0.0
        print(f"{layer:6s} {PREFERRED[layer]:3s} {supply[layer]:7d} {used:7.1f} {special[layer]:6.1f} {free:7.1f} {share:7.1f} {across[layer] / dbu:10.1f}")
    print("vias: " + ", ".join(f"{name} {count}" for name, count in sorted(vias.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
