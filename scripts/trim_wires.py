#!/usr/bin/env python3
"""Trim the wiring of the nets that a metal-only patch edits.

Each edited net keeps its wiring, less the wire that served a pin which the
patch took off the net: from that pin back to the nearest point that still
joins two kept pins (or a kept pin and the rest). Loose pieces and their vias
and patches go too. The pins that the patch put on the net are left to the
router, which routes them to the kept wire.

The wiring is read from a DEF in which each net still has its wiring from
before the patch and its connections from after it. The pins file, written
by the edit step, gives each pin of an edited net, before or after the
patch, with its role (kept, removed or new) and its shapes:

    pin NET ROLE INST/PIN LAYER X1 Y1 X2 Y2

A node of the wiring is a point of a layer: the ends of a wire segment, the
point of a via (on both of its layers) and the point of a patch. Segments are
split where a node of the same layer lies inside them. A node touches a pin
when it lies within one of the pin's shapes on that layer.

The trimmed wiring of each net is checked on its own: no ring, no dead end
(every end is a kept pin), the kept pins that the wiring reached before all
joined in one piece, and no removed pin touched. A net whose check fails, or
whose wiring before the patch did not join its pins in this model, loses its
wiring whole and is routed anew; the report says which and why.

Output: a trim file read by the routing sessions,

    net NAME kept K removed R MODE      (MODE trimmed, empty or whole)
    seg LAYER X1 Y1 X2 Y2
    via LAYER X Y VIANAME
    rect LAYER X Y DX1 DY1 DX2 DY2
    end

and a report of the kept and removed elements and pins of each net.
'check' checks a trim file against the pins file alone, and fails on a net
that breaks a rule.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from splice_def import read_def, read_names, split_entry  # noqa: E402

TECH_VIA = re.compile(r"^(L1M1|M1M2|M2M3|M3M4|M4M5)_")
TECH_VIA_LAYERS = {"L1M1": ("li1", "met1"), "M1M2": ("met1", "met2"), "M2M3": ("met2", "met3"),
                   "M3M4": ("met3", "met4"), "M4M5": ("met4", "met5")}


def via_layers_of(head):
    """Layers of each via that the DEF defines in its VIAS section."""
    layers = {}
    inside = False
    for line in head:
        if line.startswith("VIAS "):
            inside = True
            continue
        if line.startswith("END VIAS"):
            break
        if inside:
            match = re.match(r"\s*- (\S+) .*\+ LAYERS (\S+) \S+ (\S+)", line)
            if match:
                layers[match.group(1)] = (match.group(2), match.group(3))
    return layers


def via_pair(name, defined):
    if name in defined:
        return defined[name]
    match = TECH_VIA.match(name)
    if match:
        return TECH_VIA_LAYERS[match.group(1)]
    sys.exit(f"trim: unknown via {name}")


def parse_wiring(entry, defined):
    """The wiring of a net entry as elements: ('seg', layer, x1, y1, x2, y2),
    ('via', layer, x, y, name, bottom, top) and ('rect', layer, x, y, dx1, dy1, dx2, dy2)."""
    wiring = split_entry(entry)[1]
    out = []
    if not wiring:
        return out
    for part in re.split(r"(?:^| )(?:NEW|\+ ROUTED) ", wiring):
        words = part.split()
        if not words:
            continue
        if words[0] in ("+",) or "+" in words:
            sys.exit(f"trim: wiring that is not ROUTED or has options: {part}")
        layer = words[0]
        point = None
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) != 2:
                    sys.exit(f"trim: point with an extension or other values: {part}")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None:
                    out.append(("seg", layer, point[0], point[1], x, y))
                point = (x, y)
                index = close + 1
            elif word == "RECT":
                if words[index + 1] != "(" or words[index + 6] != ")":
                    sys.exit(f"trim: unexpected RECT in {part}")
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                out.append(("rect", layer, point[0], point[1], dx1, dy1, dx2, dy2))
                index += 7
            elif word == "TAPER":
                # back to the default rule, which every path of these nets has
                index += 1
            elif word in ("MASK", "TAPERRULE", "STYLE", "VIRTUAL"):
                sys.exit(f"trim: wiring option {word} is not handled: {part}")
            else:
                bottom, top = via_pair(word, defined)
                if layer not in (bottom, top):
                    sys.exit(f"trim: via {word} on {layer} in {part}")
                out.append(("via", layer, point[0], point[1], word, bottom, top))
                layer = top if layer == bottom else bottom
                index += 1
    return out


def read_pins(path):
    """pins[net] = {pin: (role, [(layer, x1, y1, x2, y2), ...])}"""
    pins = defaultdict(dict)
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] != "pin" or len(words) != 9:
                sys.exit(f"{path}:{number}: not a pin line: {line.strip()}")
            _, net, role, pin, layer = words[:5]
            if role not in ("kept", "removed", "new"):
                sys.exit(f"{path}:{number}: unknown role {role}")
            box = (layer,) + tuple(int(value) for value in words[5:9])
            entry = pins[net].setdefault(pin, (role, []))
            if entry[0] != role:
                sys.exit(f"{path}:{number}: pin {pin} of {net} has two roles")
            entry[1].append(box)
    return pins


class Graph:
    """Nodes are (layer, x, y); edges are split segments and vias; patches hang on nodes."""

    def __init__(self, elements):
        self.edges = []  # (kind, node_a, node_b, element)
        self.patches = defaultdict(list)
        nodes_by_layer = defaultdict(set)
        for element in elements:
            if element[0] == "seg":
                _, layer, x1, y1, x2, y2 = element
                nodes_by_layer[layer].update(((x1, y1), (x2, y2)))
            elif element[0] == "via":
                _, layer, x, y, name, bottom, top = element
                nodes_by_layer[bottom].add((x, y))
                nodes_by_layer[top].add((x, y))
            else:
                nodes_by_layer[element[1]].add((element[2], element[3]))
        for element in elements:
            if element[0] == "seg":
                _, layer, x1, y1, x2, y2 = element
                if x1 != x2 and y1 != y2:
                    sys.exit(f"trim: segment that is not straight: {element}")
                if (x1, y1) == (x2, y2):
                    self.patches[(layer, x1, y1)].append(element)
                    continue
                inner = [point for point in nodes_by_layer[layer]
                         if min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)
                         and (point[0] == x1 if x1 == x2 else point[1] == y1)]
                inner.sort(key=lambda point: abs(point[0] - x1) + abs(point[1] - y1))
                for a, b in zip(inner, inner[1:]):
                    if a != b:
                        self.edges.append(("seg", (layer,) + a, (layer,) + b, ("seg", layer) + a + b))
            elif element[0] == "via":
                _, layer, x, y, name, bottom, top = element
                self.edges.append(("via", (bottom, x, y), (top, x, y), element))
            else:
                self.patches[(element[1], element[2], element[3])].append(element)
        self.alive = [True] * len(self.edges)

    def nodes(self):
        found = set()
        for index, (_, a, b, _) in enumerate(self.edges):
            if self.alive[index]:
                found.update((a, b))
        return found

    def adjacency(self):
        adjacent = defaultdict(list)
        for index, (_, a, b, _) in enumerate(self.edges):
            if self.alive[index]:
                adjacent[a].append(index)
                adjacent[b].append(index)
        return adjacent

    def components(self, nodes):
        adjacent = self.adjacency()
        label = {}
        count = 0
        for start in nodes:
            if start in label:
                continue
            count += 1
            stack = [start]
            label[start] = count
            while stack:
                node = stack.pop()
                for index in adjacent[node]:
                    _, a, b, _ = self.edges[index]
                    other = b if a == node else a
                    if other not in label:
                        label[other] = count
                        stack.append(other)
        return label


def touches(node, boxes):
    layer, x, y = node
    return any(box[0] == layer and box[1] <= x <= box[3] and box[2] <= y <= box[4] for box in boxes)


def pins_at(nodes, net_pins, roles):
    """For each pin of the given roles, the nodes that touch it."""
    found = {}
    for pin, (role, boxes) in net_pins.items():
        if role in roles:
            found[pin] = {node for node in nodes if touches(node, boxes)}
    return found


def kept_elements(graph):
    kept = [graph.edges[index][3] for index in range(len(graph.edges)) if graph.alive[index]]
    nodes = graph.nodes()
    for node, patches in graph.patches.items():
        if node in nodes:
            kept.extend(patches)
    return kept


def check_net(elements, net_pins, before_joined):
    """Faults of a trimmed wiring: rings, dead ends, kept pins apart, removed pins touched."""
    faults = []
    graph = Graph(elements)
    nodes = graph.nodes()
    if not nodes:
        if any(patch for patch in graph.patches.values()):
            faults.append("patches with no wire")
        return faults
    kept_at = pins_at(nodes, net_pins, ("kept",))
    removed_at = pins_at(nodes, net_pins, ("removed",))
    terminal = set().union(*kept_at.values()) if kept_at else set()
    adjacent = graph.adjacency()
    label = graph.components(nodes)
    pieces = set(label.values())
    edges_by_piece = defaultdict(int)
    nodes_by_piece = defaultdict(int)
    for node, piece in label.items():
        nodes_by_piece[piece] += 1
    for index, (_, a, _, _) in enumerate(graph.edges):
        if graph.alive[index]:
            edges_by_piece[label[a]] += 1
    for piece in pieces:
        if edges_by_piece[piece] > nodes_by_piece[piece] - 1:
            faults.append(f"ring ({edges_by_piece[piece]} edges on {nodes_by_piece[piece]} nodes)")
    for node in nodes:
        if len(adjacent[node]) == 1 and node not in terminal:
            faults.append(f"dead end at {node[0]} ({node[1]}, {node[2]})")
    reached = [pin for pin in before_joined if kept_at.get(pin)]
    missing = [pin for pin in before_joined if not kept_at.get(pin)]
    for pin in missing:
        faults.append(f"kept pin {pin} no longer reached")
    if len({label[next(iter(kept_at[pin]))] for pin in reached}) > 1:
        faults.append("kept pins in more than one piece")
    if len(pieces) > 1:
        faults.append(f"{len(pieces)} pieces of wire")
    for pin, at in removed_at.items():
        if at:
            faults.append(f"removed pin {pin} still touched")
    return faults


def trim_net(elements, net_pins):
    """Trimmed elements, the kept pins that the wiring joined before, and why the
    wiring goes whole if it does."""
    graph = Graph(elements)
    nodes = graph.nodes()
    old_at = pins_at(nodes, net_pins, ("kept", "removed"))
    # the wiring before the patch must join every pin that it reached
    label = graph.components(nodes)
    reached = [pin for pin, at in old_at.items() if at]
    if len({label[node] for pin in reached for node in old_at[pin]}) > 1:
        return None, [], "the wiring before the patch is in several pieces in this model"
    if len({label[node] for node in nodes}) > 1:
        return None, [], "the wiring before the patch has a piece that reaches no pin"
    kept_pins = [pin for pin, (role, _) in net_pins.items() if role == "kept"]
    unreached = [pin for pin in kept_pins if not old_at.get(pin)]
    if unreached and nodes:
        return None, [], f"kept pins that the wiring did not reach: {' '.join(sorted(unreached))}"
    terminal = set()
    for pin in kept_pins:
        terminal |= old_at.get(pin, set())
    adjacent = graph.adjacency()
    degree = {node: len(adjacent[node]) for node in nodes}
    queue = [node for node in nodes if degree[node] == 1 and node not in terminal]
    while queue:
        node = queue.pop()
        if degree[node] != 1 or node in terminal:
            continue
        for index in adjacent[node]:
            if graph.alive[index]:
                graph.alive[index] = False
                _, a, b, _ = graph.edges[index]
                other = b if a == node else a
                degree[node] -= 1
                degree[other] -= 1
                if degree[other] == 1 and other not in terminal:
                    queue.append(other)
                break
    # a lone kept pin keeps no wire
    if len([pin for pin in kept_pins if old_at.get(pin)]) < 2:
        for index in range(len(graph.edges)):
            graph.alive[index] = False
    return kept_elements(graph), [pin for pin in kept_pins if old_at.get(pin)], None


def write_element(file, element):
    if element[0] == "seg":
        file.write("seg %s %d %d %d %d\n" % element[1:])
    elif element[0] == "via":
        file.write("via %s %d %d %s\n" % element[1:5])
    else:
        file.write("rect %s %d %d %d %d %d %d\n" % element[1:])


def read_trim(path, defined=None):
    """trim[net] = (mode, elements)"""
    trims = {}
    with open(path) as file:
        net = None
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "net":
                net = words[1]
                trims[net] = (words[6], [])
            elif words[0] == "end":
                net = None
            elif net is None:
                sys.exit(f"{path}:{number}: element outside a net")
            elif words[0] == "seg":
                trims[net][1].append(("seg", words[1]) + tuple(int(value) for value in words[2:6]))
            elif words[0] == "via":
                bottom, top = via_pair(words[4], defined or {})
                trims[net][1].append(("via", words[1], int(words[2]), int(words[3]), words[4], bottom, top))
            elif words[0] == "rect":
                trims[net][1].append(("rect", words[1]) + tuple(int(value) for value in words[2:8]))
            else:
                sys.exit(f"{path}:{number}: unknown line: {line.strip()}")
    return trims


def command_trim(args):
    head, entries, _ = read_def(args.def_file)
    defined = via_layers_of(head)
    pins = read_pins(args.pins)
    nets = read_names(args.nets)
    failed = 0
    with open(args.out, "w") as out, open(args.report, "w") as report:
        out.write(f"# written by scripts/trim_wires.py from {os.path.basename(args.def_file)}\n")
        report.write(f"{'net':48s} {'before':>6s} {'kept':>6s} {'pins kept/removed/new':>22s}  result\n")
        for net in nets:
            entry = entries.get(net)
            if entry is None:
                sys.exit(f"trim: net {net} is not in {args.def_file}")
            elements = parse_wiring(entry, defined)
            net_pins = pins.get(net, {})
            roles = defaultdict(int)
            for role, _ in net_pins.values():
                roles[role] += 1
            counts = f"{roles['kept']}/{roles['removed']}/{roles['new']}"
            if not elements:
                mode, kept, why = "empty", [], "no wiring before"
            else:
                kept, joined, why = trim_net(elements, net_pins)
                if kept is None:
                    mode, kept = "whole", []
                else:
                    faults = check_net(kept, net_pins, joined)
                    if faults:
                        mode, kept, why = "whole", [], "trim check: " + "; ".join(faults)
                        failed += 1
                    else:
                        mode = "trimmed" if kept else "empty"
                        why = "" if kept else "fewer than two kept pins were wired"
            out.write(f"net {net} kept {len(kept)} removed {len(elements) - len(kept)} {mode}\n")
            for element in kept:
                write_element(out, element)
            out.write("end\n")
            report.write(f"{net:48s} {len(elements):6d} {len(kept):6d} {counts:>22s}  {mode}{': ' + why if why else ''}\n")
    print(f"trim: {len(nets)} nets, {failed} failed the trim check and lose their wiring whole")
    return 0


def command_check(args):
    """Check each net of a trim file on its own; any fault fails."""
    head, _, _ = read_def(args.def_file) if args.def_file else ([], None, None)
    defined = via_layers_of(head)
    pins = read_pins(args.pins)
    trims = read_trim(args.trim, defined)
    faults_found = 0
    for net, (mode, elements) in trims.items():
        net_pins = pins.get(net, {})
        joined = [pin for pin, (role, _) in net_pins.items() if role == "kept"] if mode == "trimmed" else []
        faults = check_net(elements, net_pins, joined)
        for fault in faults:
            print(f"check: {net}: {fault}")
        faults_found += len(faults)
    print(f"check: {len(trims)} nets, {faults_found} faults")
    return 1 if faults_found else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    trim = commands.add_parser("trim")
    trim.add_argument("--def", dest="def_file", required=True)
    trim.add_argument("--pins", required=True)
    trim.add_argument("--nets", required=True)
    trim.add_argument("--out", required=True)
    trim.add_argument("--report", required=True)
    check = commands.add_parser("check")
    check.add_argument("--def", dest="def_file")
    check.add_argument("--pins", required=True)
    check.add_argument("--trim", required=True)
    args = parser.parse_args()
    return command_trim(args) if args.command == "trim" else command_check(args)


if __name__ == "__main__":
    sys.exit(main())
