#!/usr/bin/env python3
"""How far a spare cell may stand from the path it joins, unit by unit.

The delay that a spare stage adds at the slow corner is taken from the
Liberty tables: the path's own driver sees the wire to the spare and the
spare's input pin, and the spare drives the wire back and the load's pin.
On long taps the spare drives the cluster's buffer, which drives the wire.
Wire is taken at met1's capacitance, the layer of the flow's estimates and
above met2's, and a tap may not take the driver past its slew or
capacitance limit.
A unit may spend the setup slack of its worst tenth of endpoints less the
goal's margin, and the reach is the longest tap at which every gate kind
named for it still fits.
"""
import argparse
import bisect
import re
import statistics
import sys

WIRE_CAP = 0.172e-3
WIRE_RES = 0.893e-3
MAX_SLEW = 1.5
LOAD_PIN = 0.0045
DRIVER = "sky130_fd_sc_hd__nand2_1"
DRIVER_LOAD = 0.005
DRIVER_SLEW = 0.2
BUFFER = "sky130_fd_sc_hd__buf_4"
BUFFER_WIRE = 5.0
GOAL_MARGIN = 0.087
QUANTILE = 0.1
STEP = 5.0


def read_liberty(path, names):
    cells = {}
    text = open(path).read()
    for name in names:
        start = text.find(f'cell ("{name}")')
        if start < 0:
            sys.exit(f"spare_reach: {name} not in {path}")
        depth = 0
        end = text.index("{", start)
        for index in range(end, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    end = index
                    break
        cells[name] = parse_cell(text[start:end])
    return cells


def table(block, kind):
    match = re.search(kind + r'\s*\("[^"]*"\)\s*\{\s*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);\s*values\((.*?)\);', block, re.S)
    if not match:
        return None
    slews = [float(v) for v in match.group(1).split(",")]
    loads = [float(v) for v in match.group(2).split(",")]
    rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]
    return slews, loads, rows


def parse_cell(text):
    cell = {"area": float(re.search(r"\barea\s*:\s*([0-9.]+)", text).group(1)), "pins": {}, "arcs": []}
    caps = [float(v) for v in re.findall(r"max_capacitance\s*:\s*([0-9.]+)", text)]
    cell["max_cap"] = min(caps) if caps else float("inf")
    for match in re.finditer(r'pin \("(\w+)"\) \{', text):
        body = text[match.end():]
        head = body[:body.find("timing ()")] if "timing ()" in body else body[:2000]
        cap = re.search(r"^\s*capacitance\s*:\s*([0-9.]+)", head, re.M)
        if cap and "direction : \"input\"" in head[:600]:
            cell["pins"][match.group(1)] = float(cap.group(1))
    for match in re.finditer(r"timing \(\) \{", text):
        body = text[match.end():match.end() + 20000]
        related = re.search(r'related_pin\s*:\s*"(\w+)"', body).group(1)
        timing_type = re.search(r"timing_type\s*:\s*\"?(\w+)", body)
        timing_type = timing_type.group(1) if timing_type else "combinational"
        if timing_type not in ("combinational", "rising_edge"):
            continue
        cut = body.find("timing () {")
        body = body if cut < 0 else body[:cut]
        tables = [table(body, kind) for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")]
        if None in tables:
            continue
        cell["arcs"].append((related, tables))
    return cell


def lookup(entry, slew, load):
    slews, loads, rows = entry

    def bracket(axis, value):
        index = min(max(bisect.bisect_left(axis, value) - 1, 0), len(axis) - 2)
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    i, x = bracket(slews, slew)
    j, y = bracket(loads, load)
    low = rows[i][j] + (rows[i][j + 1] - rows[i][j]) * y
    high = rows[i + 1][j] + (rows[i + 1][j + 1] - rows[i + 1][j]) * y
    return low + (high - low) * x


def stage(cell, slew, load):
    delay = 0.0
    out_slew = 0.0
    for _, (rise, fall, rise_slew, fall_slew) in cell["arcs"]:
        delay = max(delay, lookup(rise, slew, load), lookup(fall, slew, load))
        out_slew = max(out_slew, lookup(rise_slew, slew, load), lookup(fall_slew, slew, load))
    return delay, out_slew


def wire(length, load):
    return WIRE_RES * length * (WIRE_CAP * length / 2 + load)


def tap_fits(cells, kind, length):
    driver = cells[DRIVER]
    spare_pin = max(cells[kind]["pins"].values()) if cells[kind]["pins"] else 0.0
    load = DRIVER_LOAD + WIRE_CAP * length + spare_pin
    return load <= driver["max_cap"] and stage(driver, DRIVER_SLEW, load)[1] <= MAX_SLEW


def added_delay(cells, kind, length):
    spare = cells[kind]
    buffer = cells[BUFFER]
    driver = cells[DRIVER]
    spare_pin = max(spare["pins"].values())
    is_flop = any(related == "CLK" for related, _ in spare["arcs"])
    far = WIRE_CAP * length + LOAD_PIN
    if is_flop:
        near = stage(spare, DRIVER_SLEW, LOAD_PIN)[0]
        direct = stage(spare, DRIVER_SLEW, far)[0] + wire(length, LOAD_PIN) - near
        buffered = (stage(spare, DRIVER_SLEW, buffer["pins"]["A"] + WIRE_CAP * BUFFER_WIRE)[0]
                    + stage(buffer, 0.1, far)[0] + wire(length, LOAD_PIN) - near)
        return min(direct, buffered)
    before = stage(driver, DRIVER_SLEW, DRIVER_LOAD)[0]
    driven, slew = stage(driver, DRIVER_SLEW, DRIVER_LOAD + WIRE_CAP * length + spare_pin)
    tap = driven - before + wire(length, spare_pin)
    direct = stage(spare, slew, far)[0] + wire(length, LOAD_PIN)
    gate, gate_slew = stage(spare, slew, buffer["pins"]["A"] + WIRE_CAP * BUFFER_WIRE)
    buffered = gate + stage(buffer, gate_slew, far)[0] + wire(length, LOAD_PIN)
    return tap + min(direct, buffered)


def unit_of(name):
    if re.search(r"\.u_(bank|buffer|state)", name):
        return None
    if name.startswith("u_corr_bank."):
        return "lanes" if re.search(r"lane[a-z_]*\\?\[", name) else "u_corr_bank"
    match = re.match(r"(u_[a-z_]+)\.", name)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--slack", required=True, help="register name, x, y, setup slack at ss, a line each")
    parser.add_argument("--kinds", nargs="+", required=True)
    parser.add_argument("--reach-kinds", nargs="+", required=True)
    parser.add_argument("--pitches", nargs="*", type=float, default=[],
                        help="grid pitches whose worst tap, a pitch away, is held to every endpoint")
    args = parser.parse_args()

    cells = read_liberty(args.liberty, sorted(set(args.kinds + args.reach_kinds + [BUFFER, DRIVER])))
    slacks = {}
    for line in open(args.slack):
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"spare_reach: unparsed line: {line.strip()}")
        unit = unit_of(fields[0])
        if unit is not None:
            slacks.setdefault(unit, []).append(float(fields[3]))

    print("kind                            area   added delay (ns) at 25/50/100/200/400 um")
    for kind in args.kinds:
        if not cells[kind]["pins"]:
            print(f"{kind:30s} {cells[kind]['area']:6.2f}   no timing arc")
            continue
        figures = " ".join(f"{added_delay(cells, kind, length):5.3f}" for length in (25, 50, 100, 200, 400))
        print(f"{kind:30s} {cells[kind]['area']:6.2f}   {figures}")
    print()
    print("unit              endpoints  worst  tenth  budget  reach (um)  limited by")
    for unit, values in sorted(slacks.items()):
        values.sort()
        quantile = values[int(QUANTILE * (len(values) - 1))]
        budget = quantile - GOAL_MARGIN
        reach = 0.0
        limit = ""
        for kind in args.reach_kinds:
            length = 0.0
            while (length < 2000 and tap_fits(cells, kind, length + STEP)
                   and added_delay(cells, kind, length + STEP) <= budget):
                length += STEP
            if limit == "" or length < reach:
                reach = length
                limit = kind
        print(f"{unit:18s} {len(values):8d} {values[0]:6.3f} {quantile:6.3f} {budget:6.3f}  {reach:8.0f}    {limit}")
    if args.pitches:
        coverage(cells, args.reach_kinds, slacks, args.pitches)


def coverage(cells, kinds, slacks, pitches):
    print()
    print("share of endpoints with the slack for the worst tap of each pitch (%)")
    print("unit              " + "".join(f"{pitch:8.0f}" for pitch in pitches))
    needs = [max(added_delay(cells, kind, pitch) for kind in kinds) + GOAL_MARGIN for pitch in pitches]
    print("slack needed (ns) " + "".join(f"{need:8.2f}" for need in needs))
    for unit, values in sorted(slacks.items()):
        shares = [100.0 * sum(1 for value in values if value >= need) / len(values) for need in needs]
        print(f"{unit:18s}" + "".join(f"{share:8.1f}" for share in shares))


if __name__ == "__main__":
    main()
