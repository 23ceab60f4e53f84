#!/usr/bin/env python3
"""Splice the wiring of rerouted nets into a DEF, and compare the nets of two DEFs."""

import argparse
import re
import sys
from collections import defaultdict

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]


def read_def(path):
    """Lines before the NETS entries, the entries by name in file order, and the lines after."""
    with open(path) as file:
        lines = file.read().splitlines(keepends=True)
    start = next((index for index, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        sys.exit(f"{path}: no NETS section")
    entries = {}
    entry = None
    for line in lines[start + 1:end]:
        if entry is None:
            if not line.startswith("    - "):
                sys.exit(f"{path}: unexpected line in NETS: {line.strip()}")
            entry = [line]
        else:
            entry.append(line)
        if line.rstrip().endswith(";"):
            name = entry[0].split()[1]
            if name in entries:
                sys.exit(f"{path}: net {name} twice")
            entries[name] = entry
            entry = None
    if entry is not None:
        sys.exit(f"{path}: last net entry has no end")
    if int(lines[start].split()[1]) != len(entries):
        sys.exit(f"{path}: {lines[start].strip()} but {len(entries)} entries")
    return lines[:start + 1], entries, lines[end:]


def read_names(path):
    with open(path) as file:
        return [line.strip() for line in file if line.strip()]


WIRING = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ")


def split_entry(entry):
    """The entry's text ahead of its wiring, and the wiring, with whitespace made even."""
    text = " ".join(" ".join(entry).split())
    if text.endswith(" ;"):
        text = text[:-2]
    match = WIRING.search(text)
    if not match:
        return text, ""
    return text[:match.start()].rstrip(), text[match.start():]


def connections(entry):
    return split_entry(entry)[0]


def elements(entry):
    """The wiring as (layer, text) pairs, one for each path, via or patch, with '*' filled in."""
    wiring = split_entry(entry)[1]
    shapes = []
    for part in re.split(r"(?:^| )(?:NEW|\+ (?:ROUTED|FIXED|COVER|NOSHIELD)) ", wiring):
        words = part.split()
        if not words:
            continue
        if "+" in words:
            sys.exit(f"net property after the wiring: {part}")
        last = [None, None]
        index = 0
        while index < len(words):
            if words[index] == "(" and words[index - 1] != "RECT":
                for position in (0, 1):
                    if words[index + 1 + position] == "*":
                        words[index + 1 + position] = last[position]
                    last[position] = words[index + 1 + position]
            index += 1
        shapes.append((words[0], " ".join(words)))
    return shapes


def lengths(entry, units):
    """Centre-line length of the paths in microns, by layer."""
    by_layer = defaultdict(float)
    for layer, text in elements(entry):
        words = text.split()
        points = []
        index = 1
        while index < len(words):
            if words[index] == "RECT":
                index += 7
                continue
            if words[index] == "(":
                points.append((int(words[index + 1]), int(words[index + 2])))
                index = words.index(")", index) + 1
                continue
            index += 1
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            by_layer[layer] += (abs(x1 - x0) + abs(y1 - y0)) / units
    return by_layer


def units_of(head):
    for line in head:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            return int(match.group(1))
    sys.exit("no UNITS line")


def splice(arguments):
    head, entries, tail = read_def(arguments.patched)
    _, routed, _ = read_def(arguments.routed)
    changed = read_names(arguments.nets)
    if list(routed) != list(entries):
        sys.exit("the routed DEF holds other nets than the patched DEF")
    for name, entry in entries.items():
        if connections(entry) != connections(routed[name]):
            sys.exit(f"net {name} has other connections in the routed DEF")
    for name in changed:
        if name not in entries:
            sys.exit(f"changed net {name} is not in the patched DEF")
        entries[name] = routed[name]
    with open(arguments.out, "w") as file:
        file.writelines(head)
        for entry in entries.values():
            file.writelines(entry)
        file.writelines(tail)
    print(f"spliced {len(changed)} nets into {arguments.out}")


def compare(arguments):
    start_head, start, start_tail = read_def(arguments.start)
    final_head, final, final_tail = read_def(arguments.final)
    changed = read_names(arguments.nets)
    units = units_of(start_head)
    faults = []

    # everything outside the NETS entries, but the count of nets
    outside_equal = start_head[:-1] == final_head[:-1] and start_tail == final_tail
    if not outside_equal:
        faults.append("lines outside the NETS section differ")
    common = [name for name in start if name in final]
    if common != [name for name in final if name in start]:
        faults.append("the nets are in another order")

    differing = sorted(name for name in set(start) | set(final) if start.get(name) != final.get(name))
    free = set(read_names(arguments.free)) if arguments.free else set()
    moved = [name for name in differing if name not in changed and (arguments.moved or name in free)]
    unexpected = [name for name in differing if name not in changed and name not in moved]
    unchanged = [name for name in changed if name not in differing]
    if unexpected:
        faults.append(f"{len(unexpected)} nets differ that were neither changed nor free: {' '.join(unexpected[:20])}")
    if unchanged and not arguments.moved:
        faults.append(f"{len(unchanged)} changed nets are as they were: {' '.join(unchanged[:20])}")

    by_layer = defaultdict(set)
    for name in differing:
        before = defaultdict(list)
        after = defaultdict(list)
        for layer, text in elements(start.get(name, [])):
            before[layer].append(text)
        for layer, text in elements(final.get(name, [])):
            after[layer].append(text)
        for layer in set(before) | set(after):
            if sorted(before[layer]) != sorted(after[layer]):
                by_layer[layer].add(name)

    width = max([40] + [len(name) for name in changed])
    lines = [f"{'net':<{width}} {'layer':<6} {'before_um':>10} {'after_um':>10}"]
    totals = defaultdict(lambda: [0.0, 0.0])
    for name in changed:
        before = lengths(start.get(name, []), units)
        after = lengths(final.get(name, []), units)
        for layer in LAYERS:
            if before[layer] or after[layer]:
                lines.append(f"{name:<{width}} {layer:<6} {before[layer]:>10.2f} {after[layer]:>10.2f}")
            totals[layer][0] += before[layer]
            totals[layer][1] += after[layer]
        lines.append(f"{name:<{width}} {'total':<6} {sum(before.values()):>10.2f} {sum(after.values()):>10.2f}")
    for layer in LAYERS:
        lines.append(f"{'changed nets in all':<{width}} {layer:<6} {totals[layer][0]:>10.2f} {totals[layer][1]:>10.2f}")
    lines.append(f"{'changed nets in all':<{width}} {'total':<6} {sum(t[0] for t in totals.values()):>10.2f} {sum(t[1] for t in totals.values()):>10.2f}")
    lines.append("")
    lines.append("nets whose wiring differs from the start, by layer (a via counts on its lower layer):")
    for layer in LAYERS:
        outside = len(by_layer[layer] - set(changed))
        lines.append(f"{layer:<6} {len(by_layer[layer]):>6} nets, {outside} of them not changed")
    lines.append(f"nets differing in all: {len(differing)}, changed nets: {len(changed)}, nets compared: {len(set(start) | set(final))}")
    if arguments.moved or arguments.free:
        lines.append(f"nets free to the router beside the changed ones: {len(free) if arguments.free else 'all'}")
        lines.append(f"nets moved by the router beside the changed ones: {len(moved)}")
        lines.extend(f"moved {name}" for name in moved)
    lines.append("lines outside the NETS section: " + ("identical" if outside_equal else "differ"))
    lines.extend(f"FAIL {fault}" for fault in faults)
    lines.append("PASS" if not faults else "FAIL")
    report = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as file:
        file.write(report)
    sys.stdout.write(report)
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("splice")
    step.add_argument("--patched", required=True)
    step.add_argument("--routed", required=True)
    step.add_argument("--nets", required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("compare")
    step.add_argument("--start", required=True)
    step.add_argument("--final", required=True)
    step.add_argument("--nets", required=True)
    step.add_argument("--report", required=True)
    step.add_argument("--moved", action="store_true",
                      help="the router was free to move every other net: list them instead of failing")
    step.add_argument("--free", help="file of the nets that the router was free to move: list those, fail on others")
    arguments = parser.parse_args()
    if arguments.step == "splice":
        splice(arguments)
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
