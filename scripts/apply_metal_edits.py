#!/usr/bin/env python3
"""Apply metal edits (net, disconnect and connect lines, as written by
scripts/eco_spares.py) to a structural netlist, so that the patch can be
proved equal to its RTL before any route."""
import argparse
import re
import sys

PLAIN = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
INSTANCE = re.compile(r"^([ \t]*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def identifier(name):
    return name if PLAIN.match(name) else f"\\{name} "


def read_edits(path):
    nets = []
    changes = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "net" and len(words) == 2:
            nets.append(words[1])
        elif words[0] == "disconnect" and len(words) == 3:
            changes.setdefault(words[1], []).append((words[2], None))
        elif words[0] == "connect" and len(words) == 4:
            changes.setdefault(words[1], []).append((words[2], words[3]))
        else:
            sys.exit(f"apply_metal_edits: unknown edit: {line.strip()}")
    return nets, changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    nets, changes = read_edits(args.edits)
    text = open(args.netlist).read()
    done = set()

    def rewrite(match):
        indent, master, name, body = match.groups()
        if master in KEYWORDS:
            return match.group(0)
        name = name.strip().lstrip("\\")
        if name not in changes:
            return match.group(0)
        pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body)}
        for pin, net in changes[name]:
            if net is None:
                if not pins.get(pin):
                    sys.exit(f"apply_metal_edits: {name}/{pin} is not connected")
                pins[pin] = ""
            elif pins.get(pin):
                sys.exit(f"apply_metal_edits: {name}/{pin} is connected to {pins[pin]}, disconnect it first")
            else:
                pins[pin] = net
        done.add(name)
        connections = ",\n    ".join(f".{pin}({identifier(net) if net else ''})" for pin, net in pins.items())
        return f"{indent}{master} {identifier(name).strip()} ({connections});"

    text = INSTANCE.sub(rewrite, text)
    missing = sorted(set(changes) - done)
    if missing:
        sys.exit("apply_metal_edits: no instance " + ", ".join(missing))

    # new nets are declared ahead of the module's first wire
    first = re.search(r"^[ \t]*wire\b", text, re.M)
    if nets and not first:
        sys.exit("apply_metal_edits: the netlist declares no wire")
    declarations = "".join(f" wire {identifier(net)};\n" for net in nets)
    if nets:
        text = text[:first.start()] + declarations + text[first.start():]
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
