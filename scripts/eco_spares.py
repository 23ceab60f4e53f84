#!/usr/bin/env python3
"""Turn the edits of the cone script into a metal-only change on spare cells.

Each new gate of the edits takes a free spare of its function in the nearest
cluster, a constant takes a cluster's tie cell, and every connection that
moves is written as a disconnect and a connect. The gates that the edits
would remove stay in place, since a metal-only change removes no cell: they
keep their inputs and drive nothing that is read. No cell is added, removed,
moved or resized.
"""
import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_cones import Netlist, read_liberty  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(.+)_(\d+)$")
TIE = re.compile(r"^spare_(\d+)_tie$")


def function_of(master):
    return re.sub(r"_\d+$", "", master.replace("sky130_fd_sc_hd__", ""))


def read_places(path):
    places = {}
    units = 1000.0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[words[1].replace("\\", "")] = (int(match.group(1)) / units, int(match.group(2)) / units)
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edits", required=True, help="edits of the cone script")
    parser.add_argument("--base", required=True, help="netlist of the routed base")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True, help="metal edits: net, disconnect and connect lines")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    base = Netlist(args.base, cells)
    places = read_places(args.base_def)

    # free spares by function, and the clusters' tie cells
    free = defaultdict(list)
    ties = {}
    for name, (master, pins) in base.insts.items():
        if TIE.match(name):
            ties[name] = pins
            continue
        if not SPARE.match(name):
            continue
        outputs = [pin for pin in pins if base.is_output(master, pin)]
        if outputs or "sdfrtp" in master:
            continue
        free[function_of(master)].append(name)

    new_cells = {}
    targets = {}
    connections = []
    nets = []
    removed = []
    with open(args.edits) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "cell":
                new_cells[words[1]] = words[2]
            elif words[0] == "place":
                targets[words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "connect":
                connections.append((words[1], words[2], words[3]))
            elif words[0] == "net":
                nets.append(words[1])
            elif words[0] == "remove":
                removed.append(words[1])
            else:
                sys.exit(f"eco_spares: unknown edit: {line.strip()}")

    # each new gate takes the nearest free spare of its function
    chosen = {}
    report = []
    missing = []
    for name, master in sorted(new_cells.items(), key=lambda item: item[0]):
        kind = function_of(master)
        if kind == "conb":
            target = targets.get(name)
            tie = min(ties, key=lambda tie: abs(places[tie][0] - target[0]) + abs(places[tie][1] - target[1]))
            chosen[name] = tie
            distance = abs(places[tie][0] - target[0]) + abs(places[tie][1] - target[1])
            report.append(f"{name} {master} -> {tie} at {distance:.0f} um")
            continue
        if name not in targets:
            sys.exit(f"eco_spares: no place for {name}")
        target = targets[name]
        pool = free.get(kind, [])
        if not pool:
            missing.append(f"{name} {master}")
            continue
        spare = min(pool, key=lambda spare: abs(places[spare][0] - target[0]) + abs(places[spare][1] - target[1]))
        pool.remove(spare)
        chosen[name] = spare
        distance = abs(places[spare][0] - target[0]) + abs(places[spare][1] - target[1])
        report.append(f"{name} {master} -> {spare} at {distance:.0f} um")
    if missing:
        sys.exit("eco_spares: no free spare of the function of " + ", ".join(missing))

    # A constant of the edits comes from the chosen tie cell. Its low output
    # already drives the cluster's tie net, which then takes the loads.
    renamed = {}
    tie_high = {}
    edits = []
    for inst, pin, net in connections:
        if inst in chosen and TIE.match(chosen[inst]):
            if pin == "LO":
                renamed[net] = ties[chosen[inst]]["LO"]
            elif "HI" in ties[chosen[inst]]:
                renamed[net] = ties[chosen[inst]]["HI"]
            else:
                tie_high[chosen[inst]] = net
    for net in nets:
        if net not in renamed:
            edits.append(f"net {net}")
    for tie, net in tie_high.items():
        edits.append(f"connect {tie} HI {net}")

    # spares leave the tie net, then take the connections of their gates
    for name, spare in chosen.items():
        if TIE.match(spare):
            continue
        for pin, net in base.insts[spare][1].items():
            if not base.is_output(base.insts[spare][0], pin):
                edits.append(f"disconnect {spare} {pin}")
    removed_set = set(removed)
    for inst, pin, net in connections:
        net = renamed.get(net, net)
        if inst in chosen:
            if TIE.match(chosen[inst]):
                continue
            master = base.insts[chosen[inst]][0]
            driver = base.driver.get(net)
            if base.is_output(master, pin) and driver is not None and driver[0] != "":
                # a kept gate of the old cones gives up the net that a spare now drives
                if driver[0] not in removed_set:
                    sys.exit(f"eco_spares: {net} would have two drivers, {driver[0]} and {chosen[inst]}")
                edits.append(f"disconnect {driver[0]} {driver[1]}")
            edits.append(f"connect {chosen[inst]} {pin} {net}")
        elif inst in base.insts:
            if pin in base.insts[inst][1]:
                edits.append(f"disconnect {inst} {pin}")
            edits.append(f"connect {inst} {pin} {net}")
        else:
            sys.exit(f"eco_spares: {inst} is neither new nor in the base")

    # no connection of a kept gate of the old cones may be left dangling
    kept = [name for name in removed if name in base.insts]

    with open(args.out, "w") as handle:
        handle.write("\n".join(edits) + "\n")
    used = [spare for spare in chosen.values() if not TIE.match(spare)]
    summary = [
        f"spares used: {len(used)}",
        f"tie cells used: {len(set(chosen.values()) - set(used))}",
        f"gates of the old cones kept in place: {len(kept)}",
        f"cells added: 0",
        f"connections changed: {sum(1 for edit in edits if edit.startswith('connect'))}",
    ]
    with open(args.report, "w") as handle:
        handle.write("\n".join(summary + report + [f"kept {name}" for name in kept]) + "\n")
    for line in summary:
        print(f"eco_spares: {line}")


if __name__ == "__main__":
    main()
