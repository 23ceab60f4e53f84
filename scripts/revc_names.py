#!/usr/bin/env python3
"""Find the cells and nets of revision B's netlist that revision C's patch
rewires, by their structure around named registers rather than by name.

Every net is traced back through buffers to its root, so a gate is known by
the registers it reads. Each role is printed as "role name" and a role that
has no cell, or more than one, is an error naming the role. Given a template
of the patch, with a role in braces in place of each name, the patch is
written out.
"""
import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_spares import read_places  # noqa: E402

OUTPUTS = {"X", "Y", "Q", "Q_N", "SUM", "COUT", "HI", "LO", "GCLK"}
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv)_\d+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


class Netlist:
    def __init__(self, path):
        self.insts = {}
        self.driver = {}
        self.loads = defaultdict(list)
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for master, name, body in INSTANCE.findall(text):
            if master in KEYWORDS:
                continue
            pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body)}
            name = name.lstrip("\\")
            self.insts[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.insts[name][0].replace("sky130_fd_sc_hd__", "")

    def inputs(self, name):
        return {pin: net for pin, net in self.insts[name][1].items() if pin not in OUTPUTS}

    def output(self, name):
        return next(net for pin, net in self.insts[name][1].items() if pin in OUTPUTS)

    def root(self, net):
        while net in self.driver and BUFFER.match(self.insts[self.driver[net][0]][0]):
            net = self.inputs(self.driver[net][0])["A"]
        return net

    def copies(self, net):
        """the net and every buffered copy of it"""
        found = [net]
        for name, _ in self.loads[net]:
            if BUFFER.match(self.insts[name][0]):
                found += self.copies(self.output(name))
        return found

    def readers(self, net):
        return [(name, pin) for copy in self.copies(net) for name, pin in self.loads[copy]]

    def roots(self, name):
        return {pin: self.root(net) for pin, net in self.inputs(name).items()}


def one(role, found):
    found = sorted(set(found))
    if len(found) != 1:
        sys.exit(f"revc_names: {role}: {len(found)} candidates" + (": " + ", ".join(map(str, found)) if found else ""))
    return found[0]


def pin_of(netlist, name, root):
    return one(f"pin of {name} on {root}", [pin for pin, net in netlist.roots(name).items() if net == root])


def fanin(netlist, net, depth):
    cells = set()
    frontier = [net]
    for _ in range(depth):
        following = []
        for each in frontier:
            if each in netlist.driver and netlist.driver[each][0]:
                name = netlist.driver[each][0]
                if "$_" in name or name in cells:
                    continue
                cells.add(name)
                following += netlist.inputs(name).values()
        frontier = following
    return cells


def extension(netlist, report):
    # the compare gate reads symbol[7] and symbol[6] and feeds the pilot counter
    seven, six = "u_extend.symbol[7]", "u_extend.symbol[6]"
    cone = set()
    for name, (master, pins) in netlist.insts.items():
        if name.startswith("u_extend.pilot_count[") and "D" in pins:
            cone |= fanin(netlist, pins["D"], 6)
    gate = one("compare", [name for name, _ in netlist.readers(seven)
                           if name in cone and six in netlist.roots(name).values()])
    report("compare", gate)
    report("compare_pin", pin_of(netlist, gate, seven))
    six_pin = pin_of(netlist, gate, six)
    report("compare_symbol6", netlist.inputs(gate)[six_pin])


def sequencer(netlist, report):
    pilots = "u_sequencer.owner_pilots"
    length = [f"u_sequencer.owner_length[{bit}]" for bit in range(4)]
    peak = [f"u_sequencer.peak_s0[{bit}]" for bit in range(24)]

    # the pilot terms at bits 4 and 5, two-input gates of owner_pilots and a length bit
    for bit, term in ((4, 2), (5, 3)):
        gate = one(f"pilot_bit{bit}", [name for name, _ in netlist.readers(pilots)
                                       if sorted(netlist.roots(name).values()) == sorted([pilots, length[term]])])
        report(f"pilot_bit{bit}", gate)
        report(f"pilot_bit{bit}_pin", pin_of(netlist, gate, length[term]))

    # bit 6 of the adder takes ~owner_length[0] from an inverter
    adder6 = one("adder_bit6", [name for name, _ in netlist.readers(peak[6]) if netlist.master(name).startswith("fa_")])
    report("adder_bit6", adder6)
    low = []
    for pin, net in netlist.inputs(adder6).items():
        if net in netlist.driver and INVERTER.match(netlist.insts[netlist.driver[net][0]][0]):
            inverter = netlist.driver[net][0]
            if netlist.roots(inverter)["A"] == length[0]:
                low.append((pin, inverter))
    pin, inverter = one("adder_bit6 length pin", low)
    report("adder_bit6_pin", pin)
    report("length0_inverter", inverter)
    report("length0_inverter_out", netlist.output(inverter))
    report("length0_inverter_in", netlist.inputs(inverter)["A"])

    # bit 7 adds owner_length[0] and owner_length[1] to peak_s0[7]
    adder7 = one("adder_bit7", [name for name, _ in netlist.readers(peak[7]) if netlist.master(name).startswith("fa_")
                                and {length[0], length[1]} <= set(netlist.roots(name).values())])
    report("adder_bit7", adder7)
    length0_pin = pin_of(netlist, adder7, length[0])
    if length0_pin == "CIN":
        sys.exit(f"revc_names: adder_bit7: {adder7} has owner_length[0] on its carry input")
    report("adder_bit7_length0_pin", length0_pin)
    report("adder_bit7_carry_in_net", netlist.inputs(adder7)["CIN"])


def holds(netlist, places, adder, report):
    """Three NANDs beside the adder whose function can move to spares: each
    holds a register, nand(enable, register) into the B1 input of the o21ai
    that loads it, with the enable on A1 or A2, a path of ample slack."""
    found = []
    for name, (master, pins) in netlist.insts.items():
        if not master.startswith("sky130_fd_sc_hd__nand2_") or name.startswith("spare_") or name not in places:
            continue
        out = netlist.output(name)
        if len(netlist.loads[out]) != 1:
            continue
        load, pin = netlist.loads[out][0]
        if pin != "B1" or not netlist.master(load).startswith("o21ai"):
            continue
        inputs = netlist.inputs(name)
        enables = [each for each in ("A", "B") if inputs[each] in (netlist.inputs(load)["A1"], netlist.inputs(load)["A2"])]
        if len(enables) != 1:
            continue
        loaded = [reader for reader, _ in netlist.loads[netlist.output(load)]]
        if not any("$_" in reader for reader in loaded):
            continue
        data = "B" if enables[0] == "A" else "A"
        distance = abs(places[name][0] - places[adder][0]) + abs(places[name][1] - places[adder][1])
        found.append((distance, name, load, inputs[enables[0]], inputs[data]))
    found.sort()
    if len(found) < 3:
        sys.exit(f"revc_names: hold gates: {len(found)} beside {adder}")
    for role, (distance, name, load, enable, data) in zip(("hold_a", "hold_b", "hold_c"), found):
        report(role, name)
        report(f"{role}_out", netlist.output(name))
        report(f"{role}_load", load)
        report(f"{role}_enable", enable)
        report(f"{role}_data", data)
        report(f"{role}_distance", f"{distance:.0f}")


def host(netlist, report):
    # hrdata[0] is o21ai(stage1, nand(haddr[2], group), rest)
    stage = "u_host.u_queue.u_tracker_reset_sync.stage[1]"
    register = one("hrdata0", [name for name in netlist.insts if name.startswith("u_host.u_ahb.hrdata[0]$")])
    gate = netlist.driver[netlist.inputs(register)["D"]][0]
    if not netlist.master(gate).startswith("o21ai") or stage not in (netlist.roots(gate)["A1"], netlist.roots(gate)["A2"]):
        sys.exit(f"revc_names: hrdata0_gate: {gate} is {netlist.master(gate)}, not o21ai with {stage} on A1 or A2")
    report("hrdata0_gate", gate)
    report("hrdata0_rest", netlist.inputs(gate)["B1"])
    stage_pin = "A1" if netlist.roots(gate)["A1"] == stage else "A2"
    select_pin = "A2" if stage_pin == "A1" else "A1"
    select = netlist.inputs(gate)[select_pin]
    nand = netlist.driver[select][0]
    if not netlist.master(nand).startswith("nand2"):
        sys.exit(f"revc_names: status_select: {nand} is {netlist.master(nand)}, not nand2")
    report("status_select", nand)
    report("status_select_out", select)
    # the select's NAND takes another input, so no other gate may read it
    if set(netlist.loads[select]) != {(gate, select_pin)}:
        sys.exit(f"revc_names: status_select: {select} is read by other gates than {gate}")
    group_pin = one("status_select group pin", [pin for pin, net in netlist.roots(nand).items() if net != "haddr[2]"])
    report("status_select_group_pin", group_pin)
    report("group", netlist.inputs(nand)[group_pin])
    report("stage1", netlist.inputs(gate)[stage_pin])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="revision B's routed netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="revision B's routed DEF, for the cell places")
    parser.add_argument("--template", help="the patch with a role in braces in place of each name")
    parser.add_argument("--out", help="the patch with the names filled in")
    args = parser.parse_args()
    if bool(args.template) != bool(args.out):
        sys.exit("revc_names: --template and --out go together")
    netlist = Netlist(args.netlist)

    roles = {}

    def report(role, name):
        roles[role] = name
        print(f"{role} {name}")

    extension(netlist, report)
    sequencer(netlist, report)
    holds(netlist, read_places(args.def_file), roles["adder_bit7"], report)
    host(netlist, report)

    if args.template:
        text = open(args.template).read()
        unknown = sorted(set(re.findall(r"\{(\w+)\}", text)) - set(roles))
        if unknown:
            sys.exit("revc_names: the template names no role " + ", ".join(unknown))
        # a connection that a pin of revision B already has is left out
        lines = []
        for line in re.sub(r"\{(\w+)\}", lambda match: roles[match.group(1)], text).splitlines(True):
            words = line.split()
            if len(words) == 4 and words[0] == "connect" and words[1] in netlist.insts:
                if netlist.insts[words[1]][1].get(words[2]) == words[3]:
                    continue
            lines.append(line)
        with open(args.out, "w") as handle:
            handle.write("".join(lines))


if __name__ == "__main__":
    main()
