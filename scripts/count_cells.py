#!/usr/bin/env python3
"""Count the cells of a netlist: standard cells without taps, fill and decap, and macros."""

import argparse
import collections
import re

NOT_COUNTED = ("sky130_fd_sc_hd__tap", "sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()
    masters = collections.Counter()
    inside = False
    with open(arguments.netlist) as netlist:
        for line in netlist:
            words = line.split()
            if words[:1] == ["module"]:
                inside = words[1].split("(")[0] == arguments.top
            elif inside and words and re.match(r"sky130_\w+$", words[0]):
                masters[words[0]] += 1
    cells = sum(n for m, n in masters.items() if m.startswith("sky130_fd_sc_hd__") and not m.startswith(NOT_COUNTED))
    flops = sum(n for m, n in masters.items() if re.match(r"sky130_fd_sc_hd__s?df", m))
    gates = sum(n for m, n in masters.items() if "lclkp" in m)
    macros = sum(n for m, n in masters.items() if m.startswith("sky130_sram"))
    print(f"standard cells {cells}")
    print(f"flops {flops}")
    print(f"clock gates {gates}")
    print(f"macros {macros}")


if __name__ == "__main__":
    main()
