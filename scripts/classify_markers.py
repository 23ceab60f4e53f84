#!/usr/bin/env python3
"""Count a router report's markers by rule, layer and the kinds of nets involved.

Each marker names its sources as net:NAME or inst:NAME. With --changed, a
file of net names, a marker is classed as changed with changed, changed with
held, held with held, or as one that involves a cell or the supplies."""
import argparse
import re
import sys
from collections import Counter


def markers(path):
    entry = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("violation type:"):
                if entry:
                    yield entry
                entry = {"rule": line.split(":", 1)[1].strip(), "srcs": [], "layer": "?", "box": None}
            elif line.startswith("srcs:") and entry is not None:
                entry["srcs"] = line.split()[1:]
            elif line.startswith("bbox") and entry is not None:
                match = re.search(r"\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", line)
                if not match:
                    sys.exit(f"classify_markers: unparsed line in {path}: {line}")
                entry["box"] = tuple(float(match.group(i)) for i in range(1, 5))
                entry["layer"] = match.group(5)
            elif line:
                sys.exit(f"classify_markers: unparsed line in {path}: {line}")
    if entry:
        yield entry


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--changed", help="file of the changed nets' names")
    parser.add_argument("--examples", type=int, default=5)
    args = parser.parse_args()
    changed = set()
    if args.changed:
        changed = {line.strip() for line in open(args.changed) if line.strip()}
    by_rule = Counter()
    by_class = Counter()
    examples = {}
    total = 0
    for entry in markers(args.report):
        total += 1
        nets = [src[4:] for src in entry["srcs"] if src.startswith("net:")]
        others = [src for src in entry["srcs"] if not src.startswith("net:")]
        supplies = [net for net in nets if net in ("VPWR", "VGND", "vccd1", "vssd1")]
        signal = [net for net in nets if net not in supplies]
        touched = [net for net in signal if net in changed]
        if others or supplies:
            kind = "with a cell or supply"
        elif len(touched) == len(signal) and signal:
            kind = "changed with changed"
        elif touched:
            kind = "changed with held"
        else:
            kind = "held with held"
        by_rule[(entry["rule"], entry["layer"])] += 1
        by_class[kind] += 1
        examples.setdefault(kind, []).append(entry)
    print(f"markers: {total}")
    for kind, count in by_class.most_common():
        print(f"class {kind}: {count}")
    for (rule, layer), count in by_rule.most_common():
        print(f"rule {rule} on {layer}: {count}")
    for kind, entries in examples.items():
        for entry in entries[:args.examples]:
            print(f"example {kind}: {entry['rule']} on {entry['layer']} at {entry['box']} {' '.join(entry['srcs'])}")


if __name__ == "__main__":
    main()
