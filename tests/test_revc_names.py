#!/usr/bin/env python3
"""The search of scripts/revc_names.py on a small netlist written by hand
(tests/cases/revc_names/base.v), and its refusal of three bad variants.

The base holds buffers between registers and gates, and a gate outside the
pilot counter's cone that reads both symbol bits, so the roles must be found
through the buffers and the cone. Each bad variant must stop the search with
the role named: a compare gate that reads symbol[5] in place of symbol[6], a
second gate of owner_pilots and owner_length[2], and an adder bit 6 that
reads owner_length[0] with no inverter.
"""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "revc_names")
FIND = [sys.executable, os.path.join(ROOT, "scripts", "revc_names.py")]
BAD = {
    "bad_compare.v": "compare: 0 candidates",
    "bad_pilot.v": "pilot_bit4: 2 candidates",
    "bad_adder.v": "adder_bit6 length pin: 0 candidates",
}


def run(netlist):
    return subprocess.run(FIND + ["--netlist", os.path.join(CASE, netlist)], capture_output=True, text=True)


def main():
    failed = 0
    result = run("base.v")
    want = open(os.path.join(CASE, "expected.txt")).read()
    if result.returncode != 0 or result.stdout != want:
        print(f"FAIL base: exit {result.returncode}: {result.stderr.strip()}")
        print(result.stdout)
        failed += 1
    else:
        print("ok   base gives every role of tests/cases/revc_names/expected.txt")
    for name, message in BAD.items():
        result = run(name)
        if result.returncode == 1 and message in result.stderr:
            print(f"ok   {name} refused: {result.stderr.strip()}")
        else:
            print(f"FAIL {name}: exit {result.returncode}, wanted \"{message}\": {result.stderr.strip()}")
            failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
