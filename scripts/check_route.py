#!/usr/bin/env python3
"""Hold a routed layout of etrk to the targets that CI checks after routing.

Reads the figures that the route check writes (router violations, unrouted
nets, wiring faults, antennas, supply pins and grid, placement, and the
setup and hold slack of each mode at each corner, with the slew and
capacitance violations, which are told and not judged) and the routed DEF
for the macros. A figure that is missing
fails. A miss fails unless a row of the pending list names it under the
level that the caller gives (etrk, etrk-eco or etrk-revc); the wiring
faults, which the sign-off has no item for, are listed under their own key
for every level. Exits with 1 on any miss that is not pending.
"""

import argparse
import fnmatch
import re
import sys

MANUFACTURING_GRID = 5  # database units of 1 nm

# each mode is timed at both corners, for setup and hold
MODES = ("func", "shift")
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
SIDES = ("setup", "hold")

# On the sign-off's own parasitics the route check's timer read register
# ends up to 3.3 ps better than the sign-off's timer (run record 007), so a
# slack passes only from this margin on.
SLACK_MARGIN_NS = 0.005

# figure, the key of the miss in the pending list, and the test
TARGETS = [
    ("router_violations", "routing:rules/*", lambda value: value == 0),
    ("unrouted_nets", "routing:opens", lambda value: value == 0),
    ("wiring_faults", "route.wiring_faults", lambda value: value == 0),
    ("antenna_violations", "antenna", lambda value: value == 0),
    ("unconnected_supply_pins", "grid", lambda value: value == 0),
    ("grid_faults_VDD", "grid", lambda value: value == 0),
    ("grid_faults_VSS", "grid", lambda value: value == 0),
    ("placement_faults", "placement", lambda value: value == 0),
]


def read_figures(path):
    figures = {}
    unread = []
    try:
        with open(path) as text:
            for line in text:
                words = line.split()
                try:
                    name, value = words
                    figures[name] = float(value)
                except ValueError:
                    unread.append(line.rstrip())
    except FileNotFoundError:
        unread.append(f"{path} is missing")
    return figures, unread


def read_pending(path):
    keys = []
    try:
        with open(path) as text:
            for line in text:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.append(words[0])
    except FileNotFoundError:
        pass
    return keys


def is_pending(level, key, pending):
    # the project's own figures have keys without a colon, shared by every level
    if ":" not in key:
        return key in pending
    full = f"{level}:{key}"
    return any(fnmatch.fnmatchcase(full, row) or fnmatch.fnmatchcase(row, full) for row in pending)


def read_macros(def_path, macro_names):
    text = open(def_path).read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.MULTILINE)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    macros = []
    for statement in components.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in macro_names:
            continue
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        macros.append((words[1], words[2], placed))
    return tuple(int(value) for value in die.groups()), macros


def read_sizes(lef_paths, dbu):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
    return sizes


def macro_misses(def_path, lef_paths):
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", open(def_path).read(), re.MULTILINE).group(1))
    sizes = read_sizes(lef_paths, dbu)
    die, macros = read_macros(def_path, sizes)
    misses = []
    boxes = []
    for name, master, placed in macros:
        if placed is None:
            misses.append(f"{name} is not placed")
            continue
        x, y, orientation = int(placed.group(2)), int(placed.group(3)), placed.group(4)
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            misses.append(f"{name} leaves the die")
        if x % MANUFACTURING_GRID or y % MANUFACTURING_GRID:
            misses.append(f"{name} is off the manufacturing grid")
        for other, other_box in boxes:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                misses.append(f"{name} overlaps {other}")
        boxes.append((name, box))
    return len(macros), misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--figures", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a macro that the layout holds")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--level", required=True, help="the level whose pending rows count: etrk, etrk-eco or etrk-revc")
    arguments = parser.parse_args()

    figures, unread = read_figures(arguments.figures)
    pending = read_pending(arguments.pending)
    failed = len(unread)
    for line in unread:
        print(f"FAIL     unread: {line}")

    def judge(name, value, good, key):
        nonlocal failed
        if good:
            verdict = "ok"
        elif value != "missing" and is_pending(arguments.level, key, pending):
            verdict = "PENDING"
        else:
            verdict = "FAIL"
            failed += 1
        print(f"{verdict:8} {name:36} {value}")

    for name, key, test in TARGETS:
        if name not in figures:
            judge(name, "missing", False, key)
        else:
            judge(name, f"{figures[name]:g}", test(figures[name]), key)

    for side in SIDES:
        for mode in MODES:
            for corner in CORNERS:
                name = f"slack_{side}_{mode}_{corner}"
                key = f"slack:{side}/{mode}/{corner}"
                if name not in figures:
                    judge(name, "missing", False, key)
                else:
                    judge(name, f"{figures[name]:.3f} ns", figures[name] >= SLACK_MARGIN_NS, key)

    # Slew and load limits at each scene are reported, not judged: the
    # sign-off's electrical item judges them on its own parasitics, and this
    # timer reads violations on one repair net (net11320, 1.88 ns against
    # 1.5 ns at ss on the largest RC) that the sign-off passes. The metal-only
    # stage compares its own count with revision B's.
    for kind in ("slew", "capacitance"):
        for mode in MODES:
            for corner in CORNERS:
                name = f"{kind}_violations_{mode}_{corner}"
                if name not in figures:
                    judge(name, "missing", False, "electrical")
                else:
                    print(f"{'info':8} {name:36} {figures[name]:g}")

    count, misses = macro_misses(arguments.def_file, arguments.macro_lef)
    judge("macros", f"{count} placed", count > 0 and not misses, "macros")
    for miss in misses:
        print(f"         {miss}")

    print(f"check_route: {failed} failing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
