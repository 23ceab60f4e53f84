#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and compare them with the flow's chain list."""

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(df|edf)\w*_\d+$")


def clean(name):
    return name.strip()


def read_netlist(path):
    """Instances as (cell, pins) by name, and the driver of every net."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:]
    instances = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "inout", "wire", "endmodule")):
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases[clean(assign.group(1))] = clean(assign.group(2))
            continue
        match = STATEMENT.match(statement)
        if not match:
            continue
        cell, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        instances[name] = (cell, {pin: clean(net) for pin, net in PIN.findall(pins) if net.strip()})
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in ("Q", "Q_N", "X", "Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    return instances, drivers, aliases


def source_of(net, instances, drivers, aliases):
    """The scan flop or input port behind a net, through buffers and inverters, and the inversion."""
    inverted = False
    for _ in range(256):
        net = aliases.get(net, net)
        if net not in drivers:
            return ("port", net, inverted)
        name, pin = drivers[net]
        cell, pins = instances[name]
        if SCAN_FLOP.match(cell):
            return ("flop", name, inverted != (pin == "Q_N"))
        if BUFFER.match(cell):
            net = pins["A"]
        elif INVERTER.match(cell):
            inverted = not inverted
            net = pins["A"]
        else:
            return ("logic", name, inverted)
    return ("loop", net, inverted)


def trace(instances, drivers, aliases, chains):
    """Each chain from scan_out back to scan_in: (flops, inversion, fault or None)."""
    results = []
    for index in range(chains):
        kind, name, inverted = source_of(f"scan_out[{index}]", instances, drivers, aliases)
        flops = []
        seen = set()
        fault = None
        while kind == "flop":
            if name in seen:
                fault = f"loop at {name}"
                break
            seen.add(name)
            flops.append(name)
            kind, name, step = source_of(instances[name][1]["SCD"], instances, drivers, aliases)
            inverted = inverted != step
        if fault is None and not (kind == "port" and name == f"scan_in[{index}]"):
            fault = f"starts at {kind} {name}"
        results.append((list(reversed(flops)), inverted, fault))
    return results


def clock_port(flop, instances, drivers, aliases):
    """The input port that clocks a flop, through buffers, inverters and clock gates."""
    net = instances[flop][1]["CLK"]
    for _ in range(64):
        net = aliases.get(net, net)
        if net not in drivers:
            return net
        cell, pins = instances[drivers[net][0]]
        net = pins.get("CLK", pins.get("A"))
        if net is None:
            return None
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the flow's list: index, clock, length per line")
    parser.add_argument("--lengths", help="write the listed lengths here, one hexadecimal number a line")
    parser.add_argument("--order", help="write each chain's flops here, from scan_in to scan_out")
    arguments = parser.parse_args()

    expected = {}
    with open(arguments.chains) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3:
                expected[int(fields[0])] = (fields[1], int(fields[2]))

    instances, drivers, aliases = read_netlist(arguments.netlist)
    scan_flops = [name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)]
    results = trace(instances, drivers, aliases, len(expected))

    failures = 0
    stitched = 0
    print("chain clock      listed  traced  inverted")
    for index, (flops, inverted, fault) in enumerate(results):
        clock, length = expected[index]
        clocks = {clock_port(flop, instances, drivers, aliases) for flop in flops}
        stitched += len(flops)
        problems = []
        if fault:
            problems.append(fault)
        if len(flops) != length:
            problems.append("length differs")
        if clocks - {clock}:
            problems.append("clocks " + " ".join(sorted(str(name) for name in clocks)))
        if inverted:
            problems.append("inverts")
        print(f"{index:5d} {clock:10s} {length:6d} {len(flops):7d}  {'yes' if inverted else 'no':8s} {'; '.join(problems)}")
        failures += bool(problems)
    if stitched != len(scan_flops):
        print(f"scan flops: {len(scan_flops)} in the netlist, {stitched} on chains")
        failures += 1

    if arguments.order:
        with open(arguments.order, "w") as handle:
            for index, (flops, _, _) in enumerate(results):
                for position, flop in enumerate(flops):
                    handle.write(f"{index} {position} {flop}\n")

    if arguments.lengths:
        with open(arguments.lengths, "w") as handle:
            for index in sorted(expected):
                handle.write(f"{expected[index][1]:x}\n")
    print("trace:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
