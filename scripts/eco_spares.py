#!/usr/bin/env python3
"""Turn a functional patch into a metal-only change on spare cells.

The patch is written in these lines:

    cell NAME MASTER        a new gate
    near NAME INST          the new gate goes as near INST as a spare allows
    place NAME X Y          or as near this point, in microns
    net NAME                a new net
    connect INST PIN NET    INST new or of the base; a connected pin moves
    tie INST PIN low|high   an input to a constant of the nearest tie cell
    remove INST             a gate of the base that the patch leaves dead

Each new gate takes a free spare of its function in the nearest cluster, and
every connection that moves is written as a disconnect and a connect. A
removed gate stays in place, since a metal-only change removes no cell: its
output is disconnected and its inputs are moved to the low output of the
nearest tie cell, so that it loads no net of the design. No cell is added,
removed, moved or resized.
"""
import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_cones import Netlist, read_liberty  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(.+)_(\d+)$")
TIE = re.compile(r"^spare_(\d+)_tie$")
TIE_NET = re.compile(r"^spare_(\d+)_(low|tie_high)$")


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
    constants = []
    with open(args.edits) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "cell":
                new_cells[words[1]] = words[2]
            elif words[0] == "place":
                targets[words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "near":
                if words[2] not in places:
                    sys.exit(f"eco_spares: no base cell {words[2]} to place {words[1]} near")
                targets[words[1]] = places[words[2]]
            elif words[0] == "tie":
                if words[3] not in ("low", "high"):
                    sys.exit(f"eco_spares: a tie is low or high: {line.strip()}")
                constants.append((words[1], words[2], words[3]))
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
    # the nearest tie cell's low or high output; a high output gets a net of
    # its own the first time it is used
    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def place_of(inst):
        return places[chosen[inst]] if inst in chosen else places[inst]

    high_nets = {}

    def constant(inst, level):
        tie = min(ties, key=lambda tie: distance(places[tie], place_of(inst)))
        tied.add(tie)
        if level == "low":
            return ties[tie]["LO"]
        if "HI" in ties[tie]:
            return ties[tie]["HI"]
        if tie not in high_nets:
            high_nets[tie] = f"{tie}_high"
            edits.append(f"net {high_nets[tie]}")
            edits.append(f"connect {tie} HI {high_nets[tie]}")
        return high_nets[tie]

    tied = set()
    # a removed gate of the base gives up its output and its inputs go to a tie
    removed_set = set(name for name in removed if name in base.insts)
    for name in sorted(removed_set):
        master, pins = base.insts[name]
        if SPARE.match(name) or TIE.match(name):
            sys.exit(f"eco_spares: {name} is a spare and cannot be removed")
        for pin in sorted(pins):
            edits.append(f"disconnect {name} {pin}")
            if not base.is_output(master, pin):
                edits.append(f"connect {name} {pin} {constant(name, 'low')}")
    moved_pins = {(inst, pin) for inst, pin, _ in connections if inst in base.insts and pin in base.insts[inst][1]}
    for inst, pin, net in connections:
        net = renamed.get(net, net)
        if inst in chosen:
            if TIE.match(chosen[inst]):
                continue
            master = base.insts[chosen[inst]][0]
            driver = base.driver.get(net)
            if base.is_output(master, pin) and driver is not None and driver[0] != "":
                # a removed gate, or a base gate whose output the patch moves,
                # has given up the net that a spare now drives
                if driver[0] not in removed_set and (driver[0], driver[1]) not in moved_pins:
                    sys.exit(f"eco_spares: {net} would have two drivers, {driver[0]} and {chosen[inst]}")
            edits.append(f"connect {chosen[inst]} {pin} {net}")
        elif inst in base.insts:
            if inst in removed_set:
                sys.exit(f"eco_spares: {inst} is removed and connected again")
            if pin in base.insts[inst][1]:
                edits.append(f"disconnect {inst} {pin}")
            edits.append(f"connect {inst} {pin} {net}")
        else:
            sys.exit(f"eco_spares: {inst} is neither new nor in the base")
    for inst, pin, level in constants:
        if inst in chosen:
            edits.append(f"connect {chosen[inst]} {pin} {constant(inst, level)}")
        elif inst in base.insts and inst not in removed_set:
            if pin in base.insts[inst][1]:
                edits.append(f"disconnect {inst} {pin}")
            edits.append(f"connect {inst} {pin} {constant(inst, level)}")
        else:
            sys.exit(f"eco_spares: cannot tie {inst}/{pin}")
    kept = sorted(removed_set)

    with open(args.out, "w") as handle:
        handle.write("\n".join(edits) + "\n")
    used = [spare for spare in chosen.values() if not TIE.match(spare)]
    summary = [
        f"spares used: {len(used)}",
        f"tie cells used: {len(tied | (set(chosen.values()) - set(used)))}",
        f"tie connections: {sum(1 for edit in edits if edit.startswith('connect') and TIE_NET.match(edit.split()[3]))}",
        f"removed gates kept in place with their inputs tied low: {len(kept)}",
        f"cells added: 0",
        f"connections changed: {sum(1 for edit in edits if edit.startswith('connect'))}",
    ]
    with open(args.report, "w") as handle:
        handle.write("\n".join(summary + report + [f"kept {name}" for name in kept]) + "\n")
    for line in summary:
        print(f"eco_spares: {line}")


if __name__ == "__main__":
    main()
