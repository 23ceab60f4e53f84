#!/usr/bin/env python3
"""Count the free access points of each pin that a metal-only patch connects.

A way of routing the patch holds some nets' wiring. For each new pin (role
'new' in the pins file of the edit step) this counts the access points that
the held wiring leaves free: via positions on the 5 nm manufacturing grid
where an L1M1_PR via's cut (0.17 um square) lies inside the pin's li1 shapes
and the via's met1 pad (0.29 x 0.23 um), widened by the met1 spacing of
0.14 um, overlaps no met1 of another net that the way holds. Held met1 is
every net's wiring in the patched DEF that the way neither frees nor edits,
and the grid's met1 rails. The edited nets' trimmed wiring is regular
wiring, which the router may move to make way, so it holds no access point.
The router may also reach a pin by li1 alone, and a pad needs a way out on
met1, which this count leaves out; it is a count of this model, not the
router's.

Writes one line a new pin and exits 0; the caller decides on a pin with none.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from splice_def import read_def, read_names  # noqa: E402
from trim_wires import parse_wiring, read_pins, read_trim, via_layers_of  # noqa: E402

STEP = 5
CUT_HALF = 85
PAD_X, PAD_Y = 145, 115
MET1_SPACING = 140
MET1_HALF_WIDTH = 70
WINDOW = 3000


def met1_rects(elements, defined):
    """met1 rectangles of a net's wiring elements."""
    rects = []
    for element in elements:
        if element[0] == "seg" and element[1] == "met1":
            _, _, x1, y1, x2, y2 = element
            rects.append((min(x1, x2) - MET1_HALF_WIDTH, min(y1, y2) - MET1_HALF_WIDTH,
                          max(x1, x2) + MET1_HALF_WIDTH, max(y1, y2) + MET1_HALF_WIDTH))
        elif element[0] == "via" and "met1" in (element[5], element[6]):
            x, y = element[2], element[3]
            # the met1 pads of L1M1 and M1M2 vias; a generated via counts as its pad's size
            if element[4].startswith("M1M2"):
                rects.append((x - 160, y - 130, x + 160, y + 130))
            else:
                rects.append((x - PAD_X, y - PAD_Y, x + PAD_X, y + PAD_Y))
        elif element[0] == "rect" and element[1] == "met1":
            _, _, x, y, dx1, dy1, dx2, dy2 = element
            rects.append((x + dx1, y + dy1, x + dx2, y + dy2))
    return rects


def rails(head_and_specials):
    """met1 rails of the grid (FOLLOWPIN wires) from the SPECIALNETS section."""
    found = []
    pattern = re.compile(r"met1 (\d+) \+ SHAPE FOLLOWPIN \( (\d+) (\d+) \) \( (\S+) (\S+) \)")
    for line in head_and_specials:
        match = pattern.search(line)
        if match:
            width, x1, y1 = (int(value) for value in match.group(1, 2, 3))
            x2 = x1 if match.group(4) == "*" else int(match.group(4))
            y2 = y1 if match.group(5) == "*" else int(match.group(5))
            half = width // 2
            found.append((min(x1, x2), min(y1, y2) - half, max(x1, x2), max(y1, y2) + half))
    return found


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, help="the patched DEF")
    parser.add_argument("--pins", required=True)
    parser.add_argument("--trim", required=True)
    parser.add_argument("--free", required=True, help="the nets that the way frees, edited ones among them")
    parser.add_argument("--way", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    head, entries, tail = read_def(args.def_file)
    defined = via_layers_of(head)
    pins = read_pins(args.pins)
    trims = read_trim(args.trim, defined)
    free = set(read_names(args.free))

    new_pins = []
    for net, net_pins in pins.items():
        for pin, (role, boxes) in net_pins.items():
            if role == "new":
                li1 = [box for box in boxes if box[0] == "li1"]
                if not li1:
                    sys.exit(f"access: new pin {pin} of {net} has no li1 shape")
                new_pins.append((net, pin, li1))
    windows = []
    for _, _, boxes in new_pins:
        windows.append((min(box[1] for box in boxes) - WINDOW, min(box[2] for box in boxes) - WINDOW,
                        max(box[3] for box in boxes) + WINDOW, max(box[4] for box in boxes) + WINDOW))

    # held met1 near the new pins, by net
    held = defaultdict(list)
    point = re.compile(r"\( (\d+) (\d+) \)")
    for name, entry in entries.items():
        if name in trims or name in free:
            continue
        else:
            text = "".join(entry)
            if "met1" not in text and "L1M1" not in text and "M1M2" not in text:
                continue
            # a quick test before the full parse: some point of the net near a window
            coordinates = [(int(x), int(y)) for x, y in point.findall(text)]
            if not any(any(w[0] - 200000 <= x <= w[2] + 200000 and w[1] - 200000 <= y <= w[3] + 200000
                           for w in windows) for x, y in coordinates):
                continue
            elements = parse_wiring(entry, defined)
        for rect in met1_rects(elements, defined):
            if any(overlaps(rect, window) for window in windows):
                held[name].append(rect)
    grid_rails = [rect for rect in rails(head + tail) if any(overlaps(rect, window) for window in windows)]
    if not grid_rails:
        sys.exit("access: no met1 rail of the grid near the new pins; the DEF's special nets were not read")

    zero = 0
    with open(args.out, "w") as out:
        out.write(f"# way {args.way}: free via positions of each new pin (scripts/access_points.py)\n")
        for net, pin, boxes in sorted(new_pins):
            total = free_count = 0
            blocking = [rect for other, rects in held.items() if other != net for rect in rects] + grid_rails

            def inside(px, py):
                return any(box[1] <= px <= box[3] and box[2] <= py <= box[4] for box in boxes)

            seen = set()
            for box in boxes:
                _, x1, y1, x2, y2 = box
                x = -(-(x1 + CUT_HALF) // STEP) * STEP
                while x - CUT_HALF >= x1 and x + CUT_HALF <= x2 or x - CUT_HALF < x1:
                    if x - CUT_HALF < x1:
                        x += STEP
                        continue
                    y = -(-(y1 - CUT_HALF) // STEP) * STEP
                    while y - CUT_HALF <= y2:
                        # the cut inside the union of the pin's shapes: its corners and centre
                        if (x, y) not in seen and all(inside(x + dx, y + dy) for dx in (-CUT_HALF, 0, CUT_HALF)
                                                      for dy in (-CUT_HALF, 0, CUT_HALF)):
                            seen.add((x, y))
                            total += 1
                            pad = (x - PAD_X - MET1_SPACING + 1, y - PAD_Y - MET1_SPACING + 1,
                                   x + PAD_X + MET1_SPACING - 1, y + PAD_Y + MET1_SPACING - 1)
                            if not any(overlaps(pad, rect) for rect in blocking):
                                free_count += 1
                        y += STEP
                    x += STEP
            if free_count == 0:
                zero += 1
            out.write(f"{pin:40s} {net:44s} positions {total:5d}, free {free_count:5d}\n")
    print(f"access: way {args.way}: {len(new_pins)} new pins, {zero} with no free access point")
    return 0


if __name__ == "__main__":
    sys.exit(main())
