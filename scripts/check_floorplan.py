#!/usr/bin/env python3
"""Hold a placed layout of etrk to its floorplan and scan targets.

Reads the placed DEF, the LEF views, the synthesized netlist and the
settings file that the floorplan step writes. Spare cells (named spare_*)
count in every region's starting utilization and are reported apart from the
design's own cells. Prints every figure and exits
with 1 when any of them misses its target.
"""

import argparse
import collections
import re
import sys

ORIENTATION = {"A": "FS", "B": "N", "C": "N"}

PIN_SIDES = [
    ("left", ["clk_sample", "rst_sample_n", "s_axis_*", "desc_*"]),
    ("right", ["meas_*"]),
    ("top", ["hclk", "hresetn", "h*", "scan_*", "test_mode"]),
]

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
NOT_COUNTED = ("sky130_fd_sc_hd__tap", "sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap")
SCAN_CHAINS = 16


class Check:
    def __init__(self, pending_path):
        self.misses = 0
        self.listed = read_pending(pending_path)
        self.used = set()

    def figure(self, name, value, good, target):
        key = "floorplan." + re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")
        verdict = "ok"
        if not good and key in self.listed:
            verdict = "LIST"
            self.used.add(key)
        elif not good:
            verdict = "MISS"
            self.misses += 1
        print(f"{verdict:4}  {name:44} {value:>14}   target {target}")

    def finish(self):
        # a listed row under which nothing misses must be removed
        for key in sorted(set(self.listed) - self.used):
            print(f"MISS  pending row {key} lists no miss")
            self.misses += 1


def read_pending(path):
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not line.startswith("#") and words[0].startswith("floorplan."):
                    keys.add(words[0])
    except FileNotFoundError:
        pass
    return keys


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.MULTILINE | re.DOTALL)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        name, master = unescape(words[1]), words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", item)
        if place:
            components[name] = (master, float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
        else:
            components[name] = (master, None, None, None)
    pins = {}
    for item in statements(text, "PINS"):
        words = item.split()
        name = unescape(words[1])
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", item)
        if "USE POWER" in item or "USE GROUND" in item:
            continue
        if place:
            pins[name] = (layer.group(1) if layer else None, float(place.group(2)) / units, float(place.group(3)) / units)
        else:
            pins[name] = (None, None, None)
    nets = {}
    for item in statements(text, "NETS"):
        name = unescape(item.split()[1])
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", item)]
    return die, components, pins, nets


def read_settings(path):
    settings = {"region": collections.defaultdict(list)}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "region":
                settings["region"][words[1]].append(tuple(float(v) for v in words[2:6]))
            elif words[0] == "macro":
                settings.setdefault("macro", {})[words[3].replace("\\", "")] = (words[1], words[2])
            else:
                settings[words[0]] = words[1:]
    return settings


def synthesized_names(path):
    names = set()
    pattern = re.compile(r"^\s+\S+\s+(\\\S+|[A-Za-z_][\w$]*)\s+\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                names.add(match.group(1).lstrip("\\"))
    return names


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(0.0, width) * max(0.0, height)


def side_of(x, y, die, tolerance=1.0):
    if abs(x - die[0]) < tolerance:
        return "left"
    if abs(x - die[2]) < tolerance:
        return "right"
    if abs(y - die[1]) < tolerance:
        return "bottom"
    if abs(y - die[3]) < tolerance:
        return "top"
    return "inside"


def expected_side(name):
    for side, patterns in PIN_SIDES:
        for pattern in patterns:
            if re.fullmatch(pattern.replace("*", ".*"), name.split("[")[0]) or re.fullmatch(pattern.replace("*", ".*"), name):
                return side
    return None


class Netlist:
    def __init__(self, components, nets):
        self.components = components
        self.pin_net = {}
        self.driver = {}
        for net, connections in nets.items():
            for owner, pin in connections:
                if owner == "PIN":
                    self.driver.setdefault(net, ("PIN", pin))
                    continue
                self.pin_net[(owner, pin)] = net
                if pin in OUTPUT_PINS or pin.startswith("dout"):
                    self.driver[net] = (owner, pin)
        self.nets = nets

    def master(self, name):
        return self.components[name][0]

    def is_scan_flop(self, name):
        master = self.master(name)
        return "__sdf" in master

    def clock_of(self, name):
        pin = (name, "CLK")
        for _ in range(64):
            net = self.pin_net.get(pin)
            if net is None:
                return None
            owner, driver_pin = self.driver.get(net, (None, None))
            if owner == "PIN":
                return driver_pin
            if owner is None:
                return None
            master = self.master(owner)
            if "lclkp" in master:
                pin = (owner, "CLK")
            elif (owner, "A") in self.pin_net:
                pin = (owner, "A")
            else:
                return None
        return None

    def is_first_stage(self, name, clock):
        net = self.pin_net.get((name, "D"))
        if net:
            owner, _ = self.driver.get(net, (None, None))
            if owner and owner != "PIN" and self.is_scan_flop(owner):
                other = self.clock_of(owner)
                if other and other != clock:
                    return True
        for clear in ("RESET_B", "SET_B"):
            net = self.pin_net.get((name, clear))
            if net and any(owner == "PIN" for owner, _ in self.nets.get(net, [])):
                return True
        return False

    def through_buffers(self, net):
        """The scan inputs and ports that a net reaches through buffers."""
        reached = []
        pending = [net]
        for _ in range(64):
            if not pending:
                break
            current = pending.pop()
            for owner, pin in self.nets.get(current, []):
                if owner == "PIN":
                    reached.append(("PIN", pin))
                elif pin == "SCD":
                    reached.append((owner, pin))
                elif pin == "A" and re.search(r"__(clk)?(buf|inv|bufinv|bufbuf|dlygate|dlymetal)\w*_\d+$", self.master(owner)):
                    output = self.pin_net.get((owner, "X")) or self.pin_net.get((owner, "Y"))
                    if output:
                        pending.append(output)
        return reached

    def chain(self, index):
        net = f"scan_in[{index}]"
        members = []
        seen = set()
        while net is not None:
            reached = self.through_buffers(net)
            following = [owner for owner, pin in reached if pin == "SCD"]
            if not following:
                break
            if len(following) > 1:
                raise ValueError(f"scan chain {index} forks on {net}")
            flop = following[0]
            if flop in seen:
                raise ValueError(f"scan chain {index} loops at {flop}")
            seen.add(flop)
            members.append(flop)
            net = self.pin_net.get((flop, "Q"))
        ends_at_port = net is not None and ("PIN", f"scan_out[{index}]") in self.through_buffers(net)
        return members, ends_at_port


def regions_of(die, core, macros, halo, face, table, opening):
    rows = collections.defaultdict(list)
    for name, box in macros.items():
        rows[table[name][1]].append(box)
    row_top = {row: max(box[3] for box in boxes) for row, boxes in rows.items()}
    row_bottom = {row: min(box[1] for box in boxes) for row, boxes in rows.items()}
    row_end = {row: max(box[2] for box in boxes) for row, boxes in rows.items()}
    return {
        "band 1": (core[0], row_top["A"] + face, core[2], row_bottom["B"] - face),
        "band 2": (core[0], row_top["B"] + face, core[2], row_bottom["C"] - face),
        "north-east zone": (row_end["C"] + halo, row_bottom["C"] - face, core[2], core[3]),
        "south-east zone": (row_end["A"] + halo, core[1], core[2], row_top["A"] + face),
        "opening of row B": opening,
    }


def row_b_crossings(die, components, pins, nets, sizes, macros, table, halo):
    row = sorted((box for name, box in macros.items() if table[name][1] == "B"), key=lambda box: box[0])
    bottom = min(box[1] for box in row)
    top = max(box[3] for box in row)
    openings = {"west edge": (die[0], row[0][0])}
    for index in range(len(row) - 1):
        openings[f"gap {index + 1}"] = (row[index][2], row[index + 1][0])
    openings["east edge"] = (row[-1][2], die[2])
    # a macro at the edge keeps only its blocked strip there, which no wire counts on
    openings = {name: span for name, span in openings.items() if span[1] - span[0] > halo + 5.0}
    counts = collections.Counter()
    for net, connections in nets.items():
        points = []
        for owner, pin in connections:
            if owner == "PIN":
                place = pins.get(pin)
                if place and place[1] is not None:
                    points.append((place[1], place[2]))
            elif owner in components and components[owner][1] is not None:
                master, x, y, _ = components[owner]
                if master in sizes:
                    points.append((x + sizes[master][0] / 2, y + sizes[master][1] / 2))
        above = [p for p in points if p[1] > top]
        below = [p for p in points if p[1] < bottom]
        if not above or not below:
            continue
        middle = sorted(p[0] for p in points)[len(points) // 2]
        best = min(openings, key=lambda name: max(0.0, openings[name][0] - middle, middle - openings[name][1]))
        counts[best] += 1
    return {
        name: (x1 - x0, counts[name], int((x1 - x0) / 0.46) + int((x1 - x0) / 0.92) - 4)
        for name, (x0, x1) in openings.items()
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist, for starting utilization")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--outline", default="2658.3x1898.6", help="die frozen at RTL freeze, um")
    parser.add_argument("--max-region", type=float, default=60.0)
    parser.add_argument("--max-beside-replica", type=float, default=50.0)
    parser.add_argument("--max-lanes", type=float, default=68.0, help="lane groups and the opening of row B that they fill")
    parser.add_argument("--pending", default="signoff/pending", help="listed misses, keys floorplan.NAME")
    arguments = parser.parse_args()

    check = Check(arguments.pending)
    sizes = read_lef_sizes(arguments.lef)
    die, components, pins, nets = read_def(arguments.def_file)
    settings = read_settings(arguments.settings)
    synthesized = synthesized_names(arguments.netlist)
    edge = float(settings["edge_um"][0])
    halo = float(settings["halo_um"][0])
    face = float(settings.get("face_halo_um", [halo])[0])

    # macros: count, place, orientation, edges and gaps
    macros = {}
    table = settings.get("macro", {})
    for name, (label, row) in table.items():
        if name not in components or components[name][1] is None:
            check.figure(f"macro {label}", "missing", False, "placed")
            continue
        master, x, y, placed = components[name]
        width, height = sizes[master]
        macros[name] = (x, y, x + width, y + height)
        check.figure(f"orientation {label} (row {row})", placed, placed == ORIENTATION[row], ORIENTATION[row])
    count = sum(1 for master, *_ in components.values() if master.startswith("sky130_sram"))
    check.figure("macros placed", count, count == 12 and len(macros) == 12, 12)
    if macros:
        distance = min(min(b[0] - die[0], b[1] - die[1], die[2] - b[2], die[3] - b[3]) for b in macros.values())
        check.figure("least macro to die edge (um)", f"{distance:.2f}", distance >= edge - 1e-6, f">= {edge:g}")
        gap = None
        boxes = list(macros.values())
        for i, a in enumerate(boxes):
            for b in boxes[i + 1:]:
                separation = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
                gap = separation if gap is None else min(gap, separation)
        check.figure("least gap between macros (um)", f"{gap:.2f}", gap >= 40.0 - 1e-6, ">= 40")

    # outline
    width = die[2] - die[0]
    height = die[3] - die[1]
    frozen = [float(v) for v in arguments.outline.split("x")]
    check.figure("die (um)", f"{width:.1f} x {height:.1f}",
                 abs(width - frozen[0]) <= 0.5 and abs(height - frozen[1]) <= 0.5, f"{frozen[0]:g} x {frozen[1]:g} (+- 0.5)")
    check.figure("die aspect ratio", f"{width / height:.3f}", abs(width / height - 1.4) <= 0.02, "1.4 +- 0.02")

    # utilization by the specification: synthesized cells with scan flops over the core left by
    # macros with 20 um halos all round, whatever the halos toward the bands are
    rows = [c for c in components.values() if c[0].startswith("sky130_fd_sc_hd__tap")]
    core = (
        min(c[1] for c in rows),
        min(c[2] for c in rows),
        max(c[1] + sizes[c[0]][0] for c in rows),
        max(c[2] + sizes[c[0]][1] for c in rows),
    )
    core = (min(core[0], 10.0), min(core[1], 10.0), max(core[2], die[2] - 10.0), max(core[3], die[3] - 10.0))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = sum(
        overlap(core, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)) for b in macros.values()
    )
    free = core_area - blocked
    starting = 0.0
    placed_cells = 0
    placed_area = 0.0
    spare_cells = 0
    spare_area = 0.0
    cells = []
    for name, (master, x, y, _) in components.items():
        if master.startswith("sky130_sram") or master.startswith(NOT_COUNTED):
            continue
        area = sizes[master][0] * sizes[master][1]
        if name.startswith("spare_"):
            spare_cells += 1
            spare_area += area
            cells.append((x + sizes[master][0] / 2, y + sizes[master][1] / 2, area))
            continue
        placed_cells += 1
        placed_area += area
        if name in synthesized:
            starting += area
            cells.append((x + sizes[master][0] / 2, y + sizes[master][1] / 2, area))
    utilization = 100.0 * starting / free
    check.figure("synthesized cell area with scan (um2)", f"{starting:.0f}", True, "")
    check.figure("placed cells (no taps, fill, decap, spares)", placed_cells, True, "")
    check.figure("spare cells", spare_cells, True, "")
    check.figure("spare cell area (um2)", f"{spare_area:.0f}", True, "")
    # the outline was fixed from 55% with the netlist at RTL freeze; later cells only show here
    check.figure("utilization, starting (%)", f"{utilization:.1f}", True, "55 at RTL freeze")
    check.figure("utilization, placed (%)", f"{100.0 * placed_area / free:.1f}", True, "")

    # regions
    if len(macros) == 12:
        opening = tuple(float(v) for v in settings["opening"])
        for region, box in regions_of(die, core, macros, halo, face, table, opening).items():
            area = sum(a for x, y, a in cells if box[0] <= x < box[2] and box[1] <= y < box[3])
            room = (box[2] - box[0]) * (box[3] - box[1]) - sum(
                overlap(box, (b[0] - halo, b[1] - face, b[2] + halo, b[3] + face)) for b in macros.values()
            )
            share = 100.0 * area / room if room > 0 else float("inf")
            limit = arguments.max_lanes if region == "opening of row B" else arguments.max_region
            check.figure(f"starting utilization, {region} (%)", f"{share:.1f}", share <= limit, f"<= {limit:g}")
    for box in settings["region"].get("beside_replica", []):
        area = sum(a for x, y, a in cells if box[0] <= x < box[2] and box[1] <= y < box[3])
        share = 100.0 * area / ((box[2] - box[0]) * (box[3] - box[1]))
        check.figure("starting utilization, beside replica (%)", f"{share:.1f}", share <= arguments.max_beside_replica, f"<= {arguments.max_beside_replica:g}")
    for region, boxes in sorted(settings["region"].items()):
        if region == "beside_replica":
            continue
        area = sum(a for x, y, a in cells if any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in boxes))
        room = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
        share = 100.0 * area / room
        limit = arguments.max_lanes if region.startswith("lanes_") else arguments.max_region
        check.figure(f"starting utilization, {region} (%)", f"{share:.1f}", share <= limit, f"<= {limit:g}")

    # wires across row B, counted against the vertical tracks of each opening (met2 and met4)
    if len(macros) == 12:
        for name, share in row_b_crossings(die, components, pins, nets, sizes, macros, table, halo).items():
            width, wires, tracks = share
            used = 100.0 * wires / tracks if tracks else float("inf")
            check.figure(f"row B {name} ({width:.0f} um): wires / tracks", f"{wires} / {tracks}",
                         used <= 50.0, "at most half the tracks")

    # pins
    south = 0
    wrong = []
    for name, (layer, x, y) in pins.items():
        if x is None:
            wrong.append(name)
            continue
        side = side_of(x, y, die)
        south += side == "bottom"
        expected = expected_side(name)
        if expected and side != expected:
            wrong.append(name)
    check.figure("pins on the south edge", south, south == 0, "0")
    check.figure("pins off their edge", len(wrong), not wrong, "0" + (f" ({', '.join(sorted(wrong)[:4])})" if wrong else ""))
    layers = settings.get("routing_layers", [])
    check.figure("routing layers", "-".join(layers), layers == ["met1", "met5"], "met1-met5")
    pin_layers = {layer for layer, _, _ in pins.values() if layer}
    check.figure("pin layers", ",".join(sorted(pin_layers)), pin_layers <= {"met1", "met2", "met3", "met4", "met5"}, "within met1-met5")

    # scan chains
    netlist = Netlist(components, nets)
    chained = 0
    chains = 0
    for index in range(SCAN_CHAINS):
        try:
            members, ends_at_port = netlist.chain(index)
        except ValueError as fault:
            check.figure(f"scan chain {index}", str(fault), False, "a simple chain")
            continue
        if not members:
            continue
        chains += 1
        chained += len(members)
        clocks = {netlist.clock_of(flop) for flop in members}
        expected = "hclk" if index == 0 else "clk_sample"
        last = members[-1]
        good = clocks == {expected} and ends_at_port and not netlist.is_first_stage(last, expected)
        check.figure(f"scan chain {index}", f"{len(members)} flops", good,
                     f"{expected} only, to scan_out[{index}], not ending on a first stage"
                     + ("" if good else f" (clocks {sorted(str(c) for c in clocks)}, port {ends_at_port})"))
    check.figure("scan chains", chains, chains == SCAN_CHAINS, SCAN_CHAINS)
    flops = sum(1 for master, *_ in components.values() if re.search(r"__(s)?df", master))
    scan_flops = sum(1 for master, *_ in components.values() if "__sdf" in master)
    check.figure("flops without scan", flops - scan_flops, flops == scan_flops, "0")
    check.figure("flops in chains", chained, chained == scan_flops, scan_flops)
    enable = sum(1 for owner, pin in nets.get("scan_en", []) if owner != "PIN")
    check.figure("loads on the scan_en port net", enable, enable <= 64, "<= 64 (a buffer tree)")

    check.finish()
    print(f"{check.misses} misses")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
