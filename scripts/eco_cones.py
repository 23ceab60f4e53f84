#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one.

Registers keep their names between the two netlists, gates and nets do not.
Every register, SRAM input and output port is compared by random simulation
of its next state; the changed ones get the fan-in cone of the new netlist,
cut wherever a net of the routed netlist computes the same function. New
flops become scan flops on the clock leaf of a neighbouring flop and join
its scan chain. The edits are written as a list that the layout applies."""

import argparse
import re
import sys
from collections import defaultdict

import numpy

WORDS = 256
RNG_SEED = 1
BIASES = [0.5] * 24 + [0.25, 0.75, 0.1, 0.9, 0.03, 0.97] * 6 + [0.5] * 4
PHYSICAL = re.compile(r"^sky130_fd_sc_hd__(fill|tap|decap|diode)\w*$")
PASS_THROUGH = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|bufinv|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|inv|clkinv|clkinvlp)_\d+$")
CONSTANT_PORTS = {"scan_en": 0, "test_mode": 0}
CHAIN_SPREAD = 12
NEAR_UM = 150


# liberty: directions, functions, flops and clock gates
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.next_state = None
        self.clear = None
        self.preset = None
        self.clock = None
        self.state = None
        self.state_inverted = None
        self.clock_gate = False
        self.area = 0.0


def compile_function(text):
    expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
    expression = re.sub(r"\b1\b", "ONES", re.sub(r"\b0\b", "ZEROS", expression))
    return compile(expression, text, "eval")


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(cell|pin|bus|ff)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        stack = []
        cell = None
        pin = None
        for line in open(path):
            match = group.match(line)
            if match:
                kind, name = match.group(1), match.group(2).replace('"', "").strip()
                stack.append(kind)
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                elif kind in ("pin", "bus") and stack.count("bus") + stack.count("pin") == 1:
                    pin = [name, None, None]
                elif kind == "ff":
                    cell.state, cell.state_inverted = [part.strip() for part in name.split(",")]
                continue
            opened = line.count("{")
            closed = line.count("}")
            if opened:
                stack.extend(["other"] * opened)
            for _ in range(closed):
                if not stack:
                    break
                kind = stack.pop()
                if kind in ("pin", "bus") and pin is not None and "pin" not in stack and "bus" not in stack:
                    name, direction, function = pin
                    if direction == "output":
                        cell.outputs[name] = compile_function(function) if function else None
                    elif direction == "input":
                        cell.inputs.append(name)
                    pin = None
            match = attribute.match(line)
            if not match or cell is None:
                continue
            key, value = match.group(1), match.group(2).strip()
            if key == "area" and len(stack) == 1:
                cell.area = float(value)
            elif key == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif pin is not None and key == "direction" and pin[1] is None:
                pin[1] = value
            elif pin is not None and key == "function" and pin[2] is None:
                pin[2] = value
            elif stack and stack[-1] == "ff":
                if key == "next_state":
                    cell.next_state = compile_function(value)
                elif key == "clear":
                    cell.clear = compile_function(value)
                elif key == "preset":
                    cell.preset = compile_function(value)
                elif key == "clocked_on":
                    cell.clock = value
    return cells


# structural verilog with escaped names and bus concatenations
def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*\]", token)
    if match:
        return f"{match.group(1)}[{match.group(2)}]"
    return token


def split_top(text):
    parts = []
    depth = 0
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end] + " ")
            index = end
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.insts = {}
        self.inputs = []
        self.outputs = []
        self.port_net = {}
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        statements = self.statements(text)
        header = statements.pop(0)
        for statement in statements:
            self.read_statement(statement.strip())
        self.index()

    @staticmethod
    def statements(text):
        result = []
        current = []
        index = 0
        while index < len(text):
            char = text[index]
            if char == "\\":
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                current.append(text[index:end] + " ")
                index = end
                continue
            if char == ";":
                result.append("".join(current))
                current = []
            else:
                current.append(char)
            index += 1
        return result

    def read_statement(self, statement):
        if not statement or statement.startswith("endmodule"):
            return
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout", "wire"):
            rest = words[1]
            bits = None
            match = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", rest, re.S)
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                bits = range(min(high, low), max(high, low) + 1)
                rest = match.group(3)
            if words[0] == "wire":
                return
            for name in split_top(rest):
                name = net_name(name)
                names = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
                for port in names:
                    (self.inputs if words[0] == "input" else self.outputs).append(port)
                    self.port_net[port] = port
            return
        if words[0] == "assign":
            sys.exit(f"eco_cones: assign statements are not handled: {statement[:80]}")
        master = words[0]
        rest = words[1].strip()
        if rest.startswith("\\"):
            end = re.search(r"\s", rest).start()
            name, rest = rest[1:end], rest[end:].strip()
        else:
            name, rest = rest.split("(", 1)
            name, rest = name.strip(), "(" + rest
        body = rest[rest.index("(") + 1:rest.rindex(")")]
        pins = {}
        for connection in split_top(body):
            connection = connection.strip()
            match = re.match(r"\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
            if not match:
                continue
            pin, value = match.group(1), match.group(2).strip()
            if not value:
                continue
            if value.startswith("{"):
                items = split_top(value[1:value.rindex("}")])
                for offset, item in enumerate(items):
                    pins[f"{pin}[{len(items) - 1 - offset}]"] = net_name(item)
            else:
                pins[pin] = net_name(value)
        self.insts[name] = (master, pins)

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.insts.items():
            cell = self.cells.get(master)
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("", port)

    def is_output(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            return False
        base = pin.split("[")[0]
        if base in cell.outputs:
            return True
        if master.startswith("sky130_sram"):
            return base.startswith("dout")
        return False

    def kind(self, name):
        master = self.insts[name][0]
        cell = self.cells.get(master)
        if cell is None or PHYSICAL.match(master):
            return "physical"
        if master.startswith("sky130_sram"):
            return "macro"
        if cell.clock_gate:
            return "gate"
        if cell.next_state is not None:
            return "flop"
        return "logic"


# bit-parallel simulation with shared random sources
class Simulator:
    def __init__(self, netlist, sources):
        self.netlist = netlist
        self.sources = sources
        self.values = {}
        self.ones = numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF))
        self.zeros = numpy.zeros(WORDS, dtype=numpy.uint64)

    def source(self, key):
        if key not in self.sources:
            rng = self.sources["__rng__"]
            biases = numpy.array(BIASES)[numpy.arange(WORDS) % len(BIASES)]
            bits = rng.random((WORDS, 64)) < biases[:, None]
            self.sources[key] = numpy.packbits(bits, axis=1, bitorder="little").view(numpy.uint64).reshape(WORDS)
        return self.sources[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            pending = self.inputs_of(current)
            missing = [item for item in pending if item not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = self.evaluate(current)
            stack.pop()
        return self.values[net]

    def inputs_of(self, net):
        if net in ("1'b0", "1'b1") or net not in self.netlist.driver:
            return []
        name, pin = self.netlist.driver[net]
        if name == "" or self.netlist.kind(name) != "logic":
            return []
        master, pins = self.netlist.insts[name]
        return [pins[input_pin] for input_pin in self.netlist.cells[master].inputs if input_pin in pins]

    def evaluate(self, net):
        if net == "1'b0":
            return self.zeros
        if net == "1'b1":
            return self.ones
        if net not in self.netlist.driver:
            return self.zeros
        name, pin = self.netlist.driver[net]
        if name == "":
            if net in CONSTANT_PORTS:
                return self.ones if CONSTANT_PORTS[net] else self.zeros
            return self.source("port:" + net)
        kind = self.netlist.kind(name)
        master, pins = self.netlist.insts[name]
        cell = self.netlist.cells[master]
        if kind == "macro":
            return self.source(f"macro:{name}/{pin}")
        if kind == "flop":
            state = self.source("flop:" + name)
            function = cell.outputs[pin]
            return eval(function, {}, {cell.state: state, cell.state_inverted: ~state})
        if kind == "gate":
            return self.source(f"clock:{name}")
        function = cell.outputs[pin]
        variables = {input_pin: self.values[pins[input_pin]] if input_pin in pins else self.zeros for input_pin in cell.inputs}
        variables["ONES"] = self.ones
        variables["ZEROS"] = self.zeros
        return eval(function, {}, variables)

    def pin_function(self, name, function):
        master, pins = self.netlist.insts[name]
        cell = self.netlist.cells[master]
        variables = {input_pin: self.value(pins[input_pin]) if input_pin in pins else self.zeros for input_pin in cell.inputs}
        variables["ONES"] = self.ones
        variables["ZEROS"] = self.zeros
        return eval(function, {}, variables)

    # the product of clock gate enables between a clock pin and its port
    def clock_enable(self, name):
        enable = self.ones
        gates = []
        net = self.netlist.insts[name][1].get(self.netlist.cells[self.netlist.insts[name][0]].clock)
        for _ in range(256):
            if net is None or net not in self.netlist.driver:
                break
            driver, pin = self.netlist.driver[net]
            if driver == "":
                break
            master, pins = self.netlist.insts[driver]
            if self.netlist.kind(driver) == "gate":
                gate_enable = self.value(pins["GATE"]) | self.value(pins.get("SCE", "1'b0"))
                enable = enable & gate_enable
                gates.append((driver, gate_enable))
                net = pins.get("CLK")
            elif PASS_THROUGH.match(master):
                net = pins.get("A")
            else:
                break
        return enable, gates

    def next_state(self, name):
        cell = self.netlist.cells[self.netlist.insts[name][0]]
        state = self.source("flop:" + name)
        enable, gates = self.clock_enable(name)
        data = self.pin_function(name, cell.next_state)
        return (enable & data) | (~enable & state), data, enable, gates


# In an exact copy a net below the register's own data input may stand for
# a net of the same signature if it is one on between an eighth and seven
# eighths of the patterns: the rare cases that random patterns miss are those
# of nets that are nearly constant, such as a wide compare and what it selects.
def balanced(array):
    ones = sum(bin(int(word)).count("1") for word in array)
    return WORDS * 64 / 8 <= ones <= WORDS * 64 * 7 / 8


def signature(array):
    return array.tobytes()


def flop_scope(name):
    register = register_name(name)
    return register.rsplit(".", 1)[0] if "." in register else ""


def register_name(name):
    return re.sub(r"\[\d+\]$", "", name.split("$")[0])


def unit_of(name):
    return name.split(".")[0] if "." in name else ""


def scan_twin(master):
    match = re.match(r"^sky130_fd_sc_hd__(df[a-z]+)_(\d+)$", master)
    return f"sky130_fd_sc_hd__s{match.group(1)}_{match.group(2)}" if match else None


def read_locations(path):
    locations = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    units = 1000
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = component.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                locations[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return locations


# edits on the routed netlist, kept in step with its model and simulation
class Patch:
    def __init__(self, base, new, base_sim, new_sim, locations, cells):
        self.base = base
        self.new = new
        self.base_sim = base_sim
        self.new_sim = new_sim
        self.locations = locations
        self.cells = cells
        self.lines = []
        self.exact = False
        self.roots = set()
        self.changed = set()
        self.supports = {}
        self.mapped_by_mode = {False: {}, True: {}, "full": {}}
        self.created = []
        self.owner = {}
        self.current = ""
        self.counter = 0
        self.flop_outputs = {}
        self.unloaded = set()
        self.by_signature = defaultdict(set)
        self.signature_of = {}
        self.port_nets = {base.port_net[port] for port in base.outputs}
        self.excluded = set()
        for name, (master, pins) in base.insts.items():
            kind = base.kind(name)
            cell = cells.get(master)
            if kind == "flop":
                self.excluded.add(pins.get(cell.clock))
            elif kind == "macro":
                self.excluded.update(net for pin, net in pins.items() if pin.startswith("clk"))
            elif kind == "gate":
                self.excluded.add(pins.get("GCLK"))
        # an input port reaches logic through its port buffer, which the
        # sign-off wants at every port, so new logic reads the buffer's output;
        # a hold delay cell on the port's net serves as that buffer too
        input_nets = {base.port_net[port] for port in base.inputs}
        loads = defaultdict(list)
        for name, (master, pins) in base.insts.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if net in input_nets and cell is not None and pin in cell.inputs:
                    loads[net].append((name, master, pins))
        self.port_buffers = {}
        for net, items in loads.items():
            if len(items) == 1 and re.match(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd[123]|dlymetal6s[246]s)_\d+$", items[0][1]):
                output = items[0][2].get("X")
                if output is not None:
                    self.port_buffers[net] = output
        self.ties = {"1'b0": [], "1'b1": []}
        for net, (name, pin) in base.driver.items():
            if name != "" and base.insts[name][0].startswith("sky130_fd_sc_hd__conb"):
                self.ties["1'b1" if pin == "HI" else "1'b0"].append(net)
            if name == "" or base.kind(name) in ("gate", "physical") or base.insts[name][0].startswith("sky130_fd_sc_hd__conb"):
                continue
            self.index(net)

    def index(self, net):
        if net in self.excluded:
            return
        old = self.signature_of.get(net)
        if old is not None:
            self.by_signature[old].discard(net)
        key = signature(self.base_sim.value(net))
        self.signature_of[net] = key
        self.by_signature[key].add(net)

    # in exact mode a cone is copied gate for gate down to registers and ports
    @property
    def mapped(self):
        return self.mapped_by_mode[self.exact]

    # registers, ports and macro outputs behind a net of the new netlist
    def support(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            driver = self.new.driver.get(current)
            if driver is None or driver[0] == "" or self.new.kind(driver[0]) != "logic":
                self.supports[current] = frozenset([driver[0] if driver and driver[0] else current])
                stack.pop()
                continue
            master, pins = self.new.insts[driver[0]]
            inputs = [pins[pin] for pin in self.cells[master].inputs if pin in pins]
            missing = [item for item in inputs if item not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            self.supports[current] = frozenset().union(*(self.supports[item] for item in inputs))
            stack.pop()
        return self.supports[net]

    def emit(self, *words):
        self.lines.append(" ".join(str(word) for word in words))

    # a base made by an earlier ECO already holds names of this form
    def fresh(self, unit):
        while True:
            self.counter += 1
            name = f"{unit}.eco_{self.counter}" if unit else f"eco_{self.counter}"
            taken = (name in self.base.insts or name in self.base.driver or name in self.base.loads
                     or f"{name}_net" in self.base.driver or f"{name}_net" in self.base.loads)
            if not taken:
                return name

    def add_cell(self, master, unit, target, name=None):
        name = name or self.fresh(unit)
        self.base.insts[name] = (master, {})
        self.created.append([name, master, unit, target])
        self.owner[name] = self.current
        self.emit("cell", name, master)
        return name

    def add_net(self, unit, value, name=None):
        name = name or self.fresh(unit) + "_net"
        self.emit("net", name)
        self.base_sim.values[name] = value
        return name

    def connect(self, inst, pin, net):
        master, pins = self.base.insts[inst]
        old = pins.get(pin)
        if old == net:
            return
        output = self.base.is_output(master, pin)
        if old is not None:
            if output:
                self.base.driver.pop(old, None)
            else:
                self.base.loads[old].remove((inst, pin))
                self.unloaded.add(old)
        pins[pin] = net
        if output:
            self.base.driver[net] = (inst, pin)
        else:
            self.base.loads[net].append((inst, pin))
        self.emit("connect", inst, pin, net)

    def nearest(self, nets, target):
        def distance(net):
            place = self.locations.get(self.base.driver.get(net, ("", ""))[0])
            if place is None or target is None:
                return 1e12
            return abs(place[0] - target[0]) + abs(place[1] - target[1])
        return min(nets, key=lambda net: (distance(net), net))

    # the routed netlist's net for a net of the new one: a register, a port,
    # a net of the same function, its inverse, or a copy of the driving gate
    def map_net(self, net, unit, target):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.mapped:
                stack.pop()
                continue
            result, missing = self.try_map(current, unit, target)
            if missing:
                stack.extend(missing)
                continue
            self.mapped[current] = result
            stack.pop()
        return self.mapped[net]

    def counterpart(self, net):
        driver = self.new.driver.get(net)
        if driver is not None and driver[0] != "" and self.new.kind(driver[0]) == "flop":
            name, pin = driver
            if name in self.flop_outputs:
                return self.flop_outputs[name][pin]
            if name in self.base.insts and self.base.kind(name) == "flop":
                return self.base.insts[name][1].get(pin)
        if driver is not None and driver[0] == "" and net in self.base.port_net:
            return self.port_buffers.get(net, net)
        return None

    def try_map(self, net, unit, target):
        found = self.counterpart(net)
        if found is not None:
            return found, []
        if net in ("1'b0", "1'b1") and self.ties[net]:
            return self.nearest(self.ties[net], target), []
        value = self.new_sim.value(net)
        key = signature(value)
        trusted = not self.exact or (self.exact != "full" and net not in self.roots and balanced(value)
                                     and not self.support(net) & self.changed)
        if trusted and self.by_signature.get(key):
            return self.nearest(self.by_signature[key], target), []
        complement = signature(~value)
        if trusted and self.by_signature.get(complement):
            source = self.nearest(self.by_signature[complement], target)
            inverter = self.add_cell("sky130_fd_sc_hd__inv_1", unit, target)
            output = self.add_net(unit, value)
            self.connect(inverter, "A", source)
            self.connect(inverter, "Y", output)
            self.index(output)
            return output, []
        driver = self.new.driver.get(net)
        if driver is None or driver[0] == "" or self.new.kind(driver[0]) != "logic":
            sys.exit(f"eco_cones: {net} of the new netlist has no counterpart and no gate to copy")
        name, pin = driver
        master, pins = self.new.insts[name]
        cell = self.cells[master]
        missing = [pins[input_pin] for input_pin in cell.inputs if input_pin in pins and pins[input_pin] not in self.mapped]
        if missing:
            return None, missing
        copy = self.add_cell(master, unit, target)
        for input_pin in cell.inputs:
            if input_pin in pins:
                self.connect(copy, input_pin, self.mapped[pins[input_pin]])
        result = None
        for output_pin in cell.outputs:
            if output_pin not in pins:
                continue
            output = self.add_net(unit, self.new_sim.value(pins[output_pin]))
            self.connect(copy, output_pin, output)
            self.index(output)
            if pins[output_pin] == net:
                result = output
            else:
                self.mapped[pins[output_pin]] = output
        return result, []

    # cells that map_net would add for a net, without adding them
    def cost(self, net, limit):
        seen = set()
        gates = set()
        inverters = 0
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current in self.mapped:
                continue
            seen.add(current)
            if self.counterpart(current) is not None:
                continue
            value = self.new_sim.value(current)
            if self.by_signature.get(signature(value)):
                continue
            if self.by_signature.get(signature(~value)):
                inverters += 1
                continue
            driver = self.new.driver.get(current)
            if driver is None or driver[0] == "" or self.new.kind(driver[0]) != "logic":
                return None
            if driver[0] not in gates:
                gates.add(driver[0])
                master, pins = self.new.insts[driver[0]]
                stack.extend(pins[pin] for pin in self.cells[master].inputs if pin in pins)
            if len(gates) + inverters > limit:
                return None
        return len(gates) + inverters


# single-point rectification: a net of the routed netlist whose loads, moved
# to a net of the new function, make every register behind it right
class Rectifier:
    GATE_LIMIT = 250
    DEPTH = 10

    def __init__(self, patch, targets, enables):
        self.patch = patch
        self.base = patch.base
        self.sim = patch.base_sim
        self.targets = targets
        self.enables = enables
        self.cache = {}

    def point_value(self, point, values):
        name, pin = point
        if name == "":
            return values(pin)
        if self.base.kind(name) == "flop":
            state = self.sim.source("flop:" + name)
            enable = self.enables[name]
            return (enable & values(self.base.insts[name][1][pin])) | (~enable & state)
        return values(self.base.insts[name][1][pin])

    def wrong(self):
        return [point for point in self.targets
                if signature(self.point_value(point, self.sim.value)) != signature(self.targets[point])]

    # logic behind a net in evaluation order, and the compare points it reaches
    def fanout(self, net):
        gates = set()
        points = set()
        frontier = [net]
        while frontier:
            current = frontier.pop()
            if current in self.patch.port_nets:
                ports = [port for port in self.base.outputs if self.base.port_net[port] == current]
                points.update(("", port) for port in ports)
            for inst, pin in self.base.loads.get(current, []):
                kind = self.base.kind(inst)
                if kind == "physical":
                    continue
                if kind == "flop":
                    if pin != "D":
                        return None
                    points.add((inst, pin))
                elif kind == "macro":
                    if pin.startswith("clk"):
                        return None
                    points.add((inst, pin))
                elif kind == "logic":
                    if inst not in gates:
                        gates.add(inst)
                        if len(gates) > self.GATE_LIMIT:
                            return None
                        master, pins = self.base.insts[inst]
                        frontier.extend(pins[output] for output in self.patch.cells[master].outputs if output in pins)
                else:
                    return None
        order = []
        placed = set()
        inputs = {}
        for gate in gates:
            master, pins = self.base.insts[gate]
            inputs[gate] = [pins[pin] for pin in self.patch.cells[master].inputs if pin in pins]
        outputs_of = {}
        for gate in gates:
            master, pins = self.base.insts[gate]
            for output in self.patch.cells[master].outputs:
                if output in pins:
                    outputs_of[pins[output]] = gate
        remaining = set(gates)
        while remaining:
            ready = [gate for gate in remaining
                     if all(outputs_of.get(item) in placed or outputs_of.get(item) is None for item in inputs[gate])]
            if not ready:
                return None
            for gate in sorted(ready):
                order.append(gate)
                placed.add(gate)
                remaining.discard(gate)
        return order, points, set(outputs_of)

    def evaluate(self, net, value, order):
        overlay = {net: value}

        def read(item):
            return overlay[item] if item in overlay else self.sim.value(item)
        for gate in order:
            master, pins = self.base.insts[gate]
            cell = self.patch.cells[master]
            variables = {pin: read(pins[pin]) if pin in pins else self.sim.zeros for pin in cell.inputs}
            variables["ONES"] = self.sim.ones
            variables["ZEROS"] = self.sim.zeros
            for output, function in cell.outputs.items():
                if output in pins:
                    overlay[pins[output]] = eval(function, {}, variables)
        return read, overlay

    # the function a net must take, where it matters, for every point behind it
    def analyse(self, net):
        if net in self.cache:
            return self.cache[net]
        result = None
        shape = self.fanout(net)
        if shape is not None:
            order, points, nets = shape
            low, _ = self.evaluate(net, self.sim.zeros, order)
            high, _ = self.evaluate(net, self.sim.ones, order)
            required = self.sim.zeros.copy()
            care = self.sim.zeros.copy()
            fixed = 0
            good = True
            for point in points:
                # scan outputs follow the chains, which the stitching sets apart
                if point not in self.targets:
                    continue
                target = self.targets[point]
                value_low = self.point_value(point, low)
                value_high = self.point_value(point, high)
                observed = value_low ^ value_high
                if numpy.any(~observed & (value_low ^ target)):
                    good = False
                    break
                need = ~(target ^ value_high) & observed
                if numpy.any(care & observed & (required ^ need)):
                    good = False
                    break
                required |= need
                care |= observed
                if signature(self.point_value(point, self.sim.value)) != signature(target):
                    fixed += 1
            if good and fixed:
                result = (fixed, required, care, order, points, nets)
        self.cache[net] = result
        return result

    def candidates(self, wrong):
        nets = set()
        for name, pin in wrong:
            if name == "":
                start = [pin]
            else:
                start = [self.base.insts[name][1][pin]]
            frontier = [(net, 0) for net in start]
            while frontier:
                net, depth = frontier.pop()
                if net in nets or depth > self.DEPTH:
                    continue
                driver = self.base.driver.get(net)
                if driver is None or driver[0] == "" or self.base.kind(driver[0]) != "logic":
                    continue
                nets.add(net)
                master, pins = self.base.insts[driver[0]]
                frontier.extend((pins[input_pin], depth + 1) for input_pin in self.patch.cells[master].inputs if input_pin in pins)
        return nets

    def new_cone(self, points):
        new = self.patch.new
        nets = set()
        frontier = []
        for name, pin in points:
            if name == "":
                frontier.append(pin)
            else:
                frontier.append(new.insts[name][1][pin])
        while frontier:
            net = frontier.pop()
            if net in nets:
                continue
            nets.add(net)
            driver = new.driver.get(net)
            if driver is None or driver[0] == "" or new.kind(driver[0]) != "logic":
                continue
            master, pins = new.insts[driver[0]]
            frontier.extend(pins[pin] for pin in self.patch.cells[master].inputs if pin in pins)
        return sorted(nets)

    def run(self, report):
        while True:
            wrong = self.wrong()
            if not wrong:
                return []
            cone = self.new_cone(wrong)
            matrix = numpy.stack([self.patch.new_sim.value(net) for net in cone])
            best = None
            for net in sorted(self.candidates(wrong)):
                analysis = self.analyse(net)
                if analysis is None:
                    continue
                fixed, required, care, order, points, nets = analysis
                for inverted in (False, True):
                    values = ~matrix if inverted else matrix
                    matches = numpy.nonzero(~numpy.any((values ^ required) & care, axis=1))[0]
                    for index in matches[:40]:
                        cost = self.patch.cost(cone[index], 120)
                        if cost is None:
                            continue
                        cost += int(inverted)
                        score = (cost / fixed, -fixed, cost, net, cone[index])
                        if best is None or score < best[0]:
                            best = (score, net, cone[index], inverted, analysis)
            if best is None:
                return wrong
            score, net, source, inverted, analysis = best
            fixed, required, care, order, points, nets = analysis
            driver = self.base.driver[net][0]
            target = self.patch.locations.get(driver)
            unit = unit_of(driver) or unit_of(sorted(points)[0][0])
            self.patch.current = "rectified " + net
            replacement = self.patch.map_net(source, unit, target)
            if inverted:
                inverter = self.patch.add_cell("sky130_fd_sc_hd__inv_1", unit, target)
                output = self.patch.add_net(unit, ~self.patch.base_sim.value(replacement))
                self.patch.connect(inverter, "A", replacement)
                self.patch.connect(inverter, "Y", output)
                self.patch.index(output)
                replacement = output
            value = self.sim.value(replacement)
            _, overlay = self.evaluate(net, value, order)
            for inst, pin in list(self.base.loads.get(net, [])):
                if self.base.kind(inst) != "physical":
                    self.patch.connect(inst, pin, replacement)
            for item, item_value in overlay.items():
                if item != net:
                    self.sim.values[item] = item_value
                    self.patch.index(item)
            report.append(f"rectified {net}: {fixed} points, from {source} of the new netlist, {score[2]} cells")
            changed = set(nets) | {net}
            for key in list(self.cache):
                entry = self.cache[key]
                if entry is None or changed & (entry[5] | {key}) or points & entry[4]:
                    del self.cache[key]
                    continue
                for gate in entry[3]:
                    master, pins = self.base.insts[gate]
                    if any(pins.get(pin) in changed for pin in self.patch.cells[master].inputs):
                        del self.cache[key]
                        break


def register_centre(new, name, locations):
    """Mean place of the registers that feed a new flop or that it feeds, in the new netlist."""
    places = []
    seen = set()
    frontier = [(new.insts[name][1]["D"], False)]
    frontier += [(net, True) for pin, net in new.insts[name][1].items() if new.is_output(new.insts[name][0], pin)]
    while frontier:
        current, forward = frontier.pop()
        if (current, forward) in seen:
            continue
        seen.add((current, forward))
        if forward:
            for load, pin in new.loads.get(current, []):
                kind = new.kind(load)
                if kind in ("flop", "macro") and load in locations:
                    places.append(locations[load])
                elif kind == "logic":
                    master, pins = new.insts[load]
                    frontier.extend((net, True) for output, net in pins.items() if new.is_output(master, output))
            continue
        driver = new.driver.get(current)
        if driver is None or driver[0] == "":
            continue
        kind = new.kind(driver[0])
        if kind in ("flop", "macro") and driver[0] in locations:
            places.append(locations[driver[0]])
        elif kind == "logic":
            master, pins = new.insts[driver[0]]
            frontier.extend((pins[pin], False) for pin in new.cells[master].inputs if pin in pins)
    if not places:
        return None
    return (sum(place[0] for place in places) / len(places), sum(place[1] for place in places) / len(places))


def scan_links(base):
    """The first hop after each scan flop, kept where buffers carry only the
    scan path, and the chains from their scan inputs."""
    successor = {}
    following = {}
    first = {}
    for name in base.insts:
        if base.kind(name) != "flop" or "SCD" not in base.insts[name][1]:
            continue
        net = base.insts[name][1]["SCD"]
        hop = (name, "SCD")
        scan_only = True
        for _ in range(64):
            driver = base.driver.get(net)
            if driver is None:
                break
            inst, pin = driver
            if inst == "":
                match = re.fullmatch(r"scan_in\[(\d+)\]", net)
                if match:
                    first[int(match.group(1))] = name
                break
            if base.kind(inst) == "flop":
                successor[inst] = hop if scan_only else (name, "SCD")
                following[inst] = name
                break
            if base.kind(inst) != "logic" or not PASS_THROUGH.match(base.insts[inst][0]):
                break
            if len([load for load in base.loads[net] if base.kind(load[0]) != "physical"]) != 1:
                scan_only = False
            hop = (inst, "A")
            net = base.insts[inst][1]["A"]
    chain_of = {}
    length = defaultdict(int)
    for index, name in first.items():
        while name is not None and name not in chain_of:
            chain_of[name] = index
            length[index] += 1
            name = following.get(name)
    return successor, chain_of, length


def main():
    parser = argparse.ArgumentParser(description="Write the edits that bring a routed netlist to a resynthesized one.")
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--base-def", required=True, help="DEF of the routed database, for places")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the routed database")
    parser.add_argument("--chains-out", required=True, help="chain list after the patch")
    parser.add_argument("--points", help="registers, one a line, whose cones are copied exactly")
    args = parser.parse_args()

    points = {}
    if args.points:
        with open(args.points) as handle:
            for line in handle:
                words = line.split("#")[0].split()
                if words:
                    points[words[0]] = "full" if words[1:] == ["full"] else True

    cells = read_liberty(args.lib)
    base = Netlist(args.base, cells)
    new = Netlist(args.new, cells)
    locations = read_locations(args.base_def)
    sources = {"__rng__": numpy.random.default_rng(RNG_SEED)}
    base_sim = Simulator(base, sources)
    new_sim = Simulator(new, sources)
    report = []

    # spare flops of the base layers have no counterpart; their outputs reach only scan inputs
    base_flops = sorted(name for name in base.insts if base.kind(name) == "flop" and not name.startswith("spare_"))
    new_flops = {name for name in new.insts if new.kind(name) == "flop"}
    lost = sorted(set(base_flops) - new_flops)
    if lost:
        sys.exit(f"eco_cones: registers of the routed netlist missing from the new one: {lost[:10]}")
    added = sorted(new_flops - set(base_flops))

    # next states, compared with clock gates taken as enables
    targets = {}
    enables = {}
    for name in base_flops:
        base_cell = cells[base.insts[name][0]]
        new_cell = cells[new.insts[name][0]]
        for attribute in ("clear", "preset"):
            base_function = getattr(base_cell, attribute)
            new_function = getattr(new_cell, attribute)
            if (base_function is None) != (new_function is None) or (base_function is not None and signature(
                    base_sim.pin_function(name, base_function)) != signature(new_sim.pin_function(name, new_function))):
                sys.exit(f"eco_cones: {name} changes its {attribute}")
        enables[name] = base_sim.clock_enable(name)[0]
        targets[(name, "D")] = new_sim.next_state(name)[0]
    for name in sorted(base.insts):
        if base.kind(name) != "macro":
            continue
        for pin in sorted(base.insts[name][1]):
            if not base.is_output(base.insts[name][0], pin) and not pin.startswith("clk"):
                targets[(name, pin)] = new_sim.value(new.insts[name][1][pin])
    for port in base.outputs:
        if not port.startswith("scan_out"):
            targets[("", port)] = new_sim.value(port)

    patch = Patch(base, new, base_sim, new_sim, locations, cells)
    rectifier = Rectifier(patch, targets, enables)
    first_wrong = rectifier.wrong()
    successor, chain_of, chain_length = scan_links(base)

    # New flops: a neighbour of the same scope whose clock leaf covers the
    # enable, near the registers that the flop talks to. Among the neighbours
    # within NEAR_UM of the nearest, the same enable and then the shortest
    # chain win. Flops with the fewest chains to choose from go first, so
    # that the others fill the chains that those leave short.
    neighbours = {}
    longest = max(chain_length[index] for index in chain_length if index > 0)
    choices = {}
    for name in added:
        enable = new_sim.next_state(name)[2]
        anchor = register_centre(new, name, locations)
        candidates = []
        for other in base_flops:
            if flop_scope(other) != flop_scope(name) or other not in chain_of or other not in successor:
                continue
            other_enable = enables[other]
            if numpy.any(enable & ~other_enable):
                continue
            place = locations[other]
            distance = abs(place[0] - anchor[0]) + abs(place[1] - anchor[1]) if anchor else 0
            candidates.append((signature(other_enable) != signature(enable), distance, other))
        if not candidates:
            sys.exit(f"eco_cones: no flop beside {name} has a clock leaf that covers its enable")
        choices[name] = candidates
    order = sorted(added, key=lambda name: (len({chain_of[other] for _, _, other in choices[name]}), name))
    for name in order:
        nearest = min(distance for _, distance, _ in choices[name])
        ranked = sorted((differs, chain_length[chain_of[other]], distance, other) for differs, distance, other in choices[name]
                        if distance <= nearest + NEAR_UM and chain_length[chain_of[other]] < longest + CHAIN_SPREAD)
        if not ranked:
            sys.exit(f"eco_cones: every chain beside {name} is full")
        neighbour = ranked[0][-1]
        neighbours[name] = neighbour
        chain_length[chain_of[neighbour]] += 1
        master = scan_twin(new.insts[name][0])
        if master is None:
            sys.exit(f"eco_cones: no scan twin for {new.insts[name][0]} of {name}")
        unit = unit_of(name)
        patch.current = register_name(name)
        patch.add_cell(master, unit, locations.get(neighbour), name=name)
        outputs = {}
        for pin in cells[master].outputs:
            if pin in new.insts[name][1]:
                output = new.insts[name][1][pin]
                if output in base.driver or output in base.loads:
                    output = patch.fresh(unit) + "_net"
                patch.add_net(unit, new_sim.value(new.insts[name][1][pin]), name=output)
                patch.connect(name, pin, output)
                patch.index(output)
                outputs[pin] = output
        patch.flop_outputs[name] = outputs
        neighbour_pins = base.insts[neighbour][1]
        for pin in ("CLK", "SCE"):
            patch.connect(name, pin, neighbour_pins[pin])
        report.append(f"new flop {name}: {master} beside {neighbour} on {neighbour_pins['CLK']}, chain {chain_of[neighbour]}")

    # the data input of a flop from the new cone, held by a multiplexer where
    # the new netlist gates its clock and the neighbour's leaf does not
    def fix_flop(name, leaf_flop, exact=False):
        patch.exact = exact
        unit = unit_of(name)
        target = locations.get(leaf_flop)
        patch.current = register_name(name)
        _, _, new_enable, gates = new_sim.next_state(name)
        base_gates = base_sim.clock_enable(leaf_flop)[1]
        if numpy.any(new_enable & ~enables[leaf_flop]):
            sys.exit(f"eco_cones: the clock leaf of {leaf_flop} is gated off where {name} must load")
        extra = [gate for gate, gate_enable in gates
                 if not any(signature(gate_enable) == signature(other) for _, other in base_gates)]
        if exact:
            patch.roots.add(new.insts[name][1]["D"])
        data = patch.map_net(new.insts[name][1]["D"], unit, target)
        if extra:
            select = None
            for gate in extra:
                gate_net = patch.map_net(new.insts[gate][1]["GATE"], unit, target)
                if select is None:
                    select = gate_net
                    continue
                both = patch.add_cell("sky130_fd_sc_hd__and2_1", unit, target)
                output = patch.add_net(unit, base_sim.value(select) & base_sim.value(gate_net))
                patch.connect(both, "A", select)
                patch.connect(both, "B", gate_net)
                patch.connect(both, "X", output)
                select = output
            state = patch.flop_outputs[name]["Q"] if name in patch.flop_outputs else base.insts[name][1]["Q"]
            multiplexer = patch.add_cell("sky130_fd_sc_hd__mux2_1", unit, target)
            held = patch.add_net(unit, (base_sim.value(select) & base_sim.value(data)) | (~base_sim.value(select) & base_sim.value(state)))
            patch.connect(multiplexer, "A0", state)
            patch.connect(multiplexer, "A1", data)
            patch.connect(multiplexer, "S", select)
            patch.connect(multiplexer, "X", held)
            data = held
        patch.connect(name, "D", data)
        for pin in ("RESET_B", "SET_B"):
            if pin in new.insts[name][1]:
                reset = new.insts[name][1][pin]
                preferred = base.insts[leaf_flop][1].get(pin)
                if preferred is not None and signature(base_sim.value(preferred)) == signature(new_sim.value(reset)):
                    patch.connect(name, pin, preferred)
                else:
                    patch.connect(name, pin, patch.map_net(reset, unit, target))
        patch.exact = False

    def is_point(name):
        return points.get(name.split("$")[0]) or points.get(register_name(name)) or False

    # an exact copy takes no base net whose function rests on these registers
    patch.changed = {name for name, _ in first_wrong if name} | set(added)
    patch.changed |= {name for name in base_flops if is_point(name)}

    for name in added:
        fix_flop(name, neighbours[name], exact=is_point(name))
        enables[name] = enables[neighbours[name]]
        targets[(name, "D")] = new_sim.next_state(name)[0]

    # Registers named in the points file get their cones copied gate for gate,
    # since random patterns cannot be trusted with them (a wide address
    # decode, say). The rest: rectification first, whole cones for what is left.
    for name in base_flops:
        if is_point(name):
            fix_flop(name, name, exact=is_point(name))
            report.append(f"cone copied exactly for {name}")
    left = rectifier.run(report)
    for name, pin in left:
        if name == "" or base.kind(name) != "flop":
            sys.exit(f"eco_cones: {name}/{pin} cannot be rectified")
        fix_flop(name, name)
        report.append(f"cone copied for {name}")
    if rectifier.wrong():
        sys.exit(f"eco_cones: still different after the patch: {rectifier.wrong()[:10]}")

    # scan: each new flop follows its neighbour
    for name, neighbour in neighbours.items():
        link = successor[neighbour]
        patch.connect(link[0], link[1], patch.flop_outputs[name]["Q"])
        patch.connect(name, "SCD", base.insts[neighbour][1]["Q"])
        successor[name] = link
        successor[neighbour] = (name, "SCD")

    # Dead gates of the old cones, with their antenna diodes. The sweep starts
    # at the nets that lost loads, since antenna load gates drive nothing too.
    removed = []
    dead = sorted({base.driver[net][0] for net in patch.unloaded
                   if net in base.driver and base.driver[net][0] != "" and base.kind(base.driver[net][0]) == "logic"})
    while dead:
        next_round = set()
        for name in dead:
            if name not in base.insts:
                continue
            master, pins = base.insts[name]
            if master.startswith("sky130_fd_sc_hd__conb"):
                continue
            outputs = [net for pin, net in pins.items() if base.is_output(master, pin)]
            if any(net in patch.port_nets or any(base.kind(load) != "physical" for load, _ in base.loads.get(net, []))
                   for net in outputs):
                continue
            for pin, net in list(pins.items()):
                if base.is_output(master, pin):
                    for load, _ in list(base.loads.get(net, [])):
                        removed.append(load)
                        del base.insts[load]
                        base.loads[net] = [item for item in base.loads[net] if item[0] != load]
                else:
                    base.loads[net].remove((name, pin))
                    driver = base.driver.get(net)
                    if driver is not None and driver[0] != "" and driver[0] in base.insts and base.kind(driver[0]) == "logic":
                        next_round.add(driver[0])
            removed.append(name)
            del base.insts[name]
        dead = sorted(next_round)
    added_now = {name for name, _, _, _ in patch.created}
    removed_base = [name for name in removed if name not in added_now]
    removed_new = [name for name in removed if name in added_now]
    for name in removed:
        patch.emit("remove", name)

    # chain list with the new flops
    with open(args.chains) as handle, open(args.chains_out, "w") as out:
        for line in handle:
            index, clock, count = line.split()
            if int(count) != chain_length.get(int(index), 0) - sum(1 for other in neighbours.values() if chain_of[other] == int(index)):
                sys.exit(f"eco_cones: chain {index} holds {count} flops in the list and a different count in the netlist")
            out.write(f"{index} {clock} {chain_length[int(index)]}\n")

    # First places: new flops beside their neighbours, gates at the middle of
    # the pins they connect, found by a few rounds of averaging.
    places = {name: target for name, _, _, target in patch.created if name not in removed_new}
    movable = [name for name, master, _, _ in patch.created
               if name not in removed_new and base.kind(name) == "logic"]
    for _ in range(40):
        for name in movable:
            points = []
            for pin, net in base.insts[name][1].items():
                others = [item for item in base.loads.get(net, []) if item[0] != name]
                driver = base.driver.get(net)
                if driver is not None and driver[0] not in ("", name):
                    others.append(driver)
                spots = [places.get(other) or locations.get(other) for other, _ in others]
                spots = [spot for spot in spots if spot is not None]
                if spots:
                    points.append((sum(spot[0] for spot in spots) / len(spots), sum(spot[1] for spot in spots) / len(spots)))
            if points:
                places[name] = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
    for item in patch.created:
        item[3] = places.get(item[0], item[3])

    with open(args.edits, "w") as edits:
        for line in patch.lines:
            edits.write(line + "\n")
        for name, master, unit, target in patch.created:
            if name in removed_new:
                continue
            if target is None:
                sys.exit(f"eco_cones: no place for {name}")
            edits.write(f"place {name} {target[0]:.3f} {target[1]:.3f} {unit or '-'}\n")

    summary = [
        f"points changed: {len(first_wrong)}",
        f"registers added: {len(added)}",
        f"cells added: {len(patch.created) - len(removed_new)}",
        f"cells removed: {len(removed_base)}",
    ]
    counts = defaultdict(int)
    for name, owner in patch.owner.items():
        if name not in removed_new:
            counts[owner] += 1
    with open(args.report, "w") as handle:
        for line in summary + report:
            handle.write(line + "\n")
        for point in first_wrong:
            handle.write(f"changed {point[0]}/{point[1]}\n")
        for owner, count in sorted(counts.items()):
            handle.write(f"cells for {owner}: {count}\n")
        for name in removed_base:
            handle.write(f"removed {name}\n")
    for line in summary:
        print("eco: " + line)


if __name__ == "__main__":
    main()
