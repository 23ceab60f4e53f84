#!/usr/bin/env python3
"""The trim of an edited net's wiring (scripts/trim_wires.py) on a small case
written by hand, and its check seen to fail on four bad trims.

tests/cases/trim holds one net: a driver and a kept sink joined on met1, and
a branch on met2 to a sink that the patch takes off the net; a new sink is
left to the router. The trim must keep the met1 wire and its two vias and
drop the branch, its vias and its patch. Each bad trim breaks one rule of
the check (a ring, a dead end, a removed pin still touched, kept pins apart),
and the check must fail on each with that fault named.
"""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "trim")
TRIM = [sys.executable, os.path.join(ROOT, "scripts", "trim_wires.py")]
BAD = {
    "bad_ring.trim": "ring",
    "bad_dead_end.trim": "dead end",
    "bad_removed_pin.trim": "removed pin uc/A still touched",
    "bad_apart.trim": "kept pins in more than one piece",
}


def run(arguments):
    return subprocess.run(TRIM + arguments, capture_output=True, text=True)


def main():
    failed = 0
    pins = os.path.join(CASE, "pins.txt")
    with tempfile.TemporaryDirectory() as folder:
        out = os.path.join(folder, "n1.trim")
        result = run(["trim", "--def", os.path.join(CASE, "design.def"), "--pins", pins,
                      "--nets", os.path.join(CASE, "nets.txt"), "--out", out, "--report", os.path.join(folder, "n1.rpt")])
        if result.returncode != 0:
            print(f"FAIL trim: exit {result.returncode}: {result.stderr.strip()}")
            failed += 1
        else:
            got = [line for line in open(out) if not line.startswith("#")]
            want = open(os.path.join(CASE, "expected.trim")).readlines()
            if got != want:
                print("FAIL trim: the trimmed wiring differs from tests/cases/trim/expected.trim:")
                print("".join(got))
                failed += 1
            else:
                print("ok   trim keeps the met1 wire and its vias and drops the branch to the removed pin")
            result = run(["check", "--pins", pins, "--trim", out])
            if result.returncode != 0:
                print(f"FAIL check on the good trim: {result.stdout.strip()}")
                failed += 1
            else:
                print("ok   check passes the good trim")
    for name, fault in BAD.items():
        result = run(["check", "--pins", pins, "--trim", os.path.join(CASE, name)])
        if result.returncode == 1 and fault in result.stdout:
            print(f"ok   check fails {name}: {fault}")
        else:
            print(f"FAIL check on {name}: exit {result.returncode}, wanted the fault '{fault}': {result.stdout.strip()}")
            failed += 1
    print(f"test_trim: {failed} failing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
