#!/usr/bin/env python3
"""The tools of revision C's patch on a small netlist written by hand
(tests/cases/revc_names/base.v): the search of scripts/revc_names.py and its
template, and scripts/apply_metal_edits.py, each seen to refuse bad inputs.

The base holds buffers between registers and gates, and a gate outside the
pilot counter's cone that reads both symbol bits, so the roles must be found
through the buffers and the cone. Of its four hold gates the fourth is far
from the adder, and the nearest three must be taken. Each bad netlist must
stop the search with the role named: a compare gate that reads symbol[5] in
place of symbol[6], a second gate of owner_pilots and owner_length[2], an
adder bit 6 that reads owner_length[0] with no inverter, a host select that
a second gate reads, and two of the three near hold gates with a second
load. A template must be filled in with the names found, less a connection
that the netlist has already, and a template that names an unknown role
must be refused. The edits must give edited.v, and each bad edit list must
be refused: a pin connected without its disconnect, a pin disconnected
twice, and a missing instance.
"""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "revc_names")
FIND = [sys.executable, os.path.join(ROOT, "scripts", "revc_names.py"), "--def", os.path.join(CASE, "base.def")]
APPLY = [sys.executable, os.path.join(ROOT, "scripts", "apply_metal_edits.py")]
BAD_NETLISTS = {
    "bad_compare.v": "compare: 0 candidates",
    "bad_pilot.v": "pilot_bit4: 2 candidates",
    "bad_adder.v": "adder_bit6 length pin: 0 candidates",
    "bad_select.v": "status_select: u_host.eco_248_net is read by other gates",
    "bad_holds.v": "hold gates: 2 beside u_sequencer.eco_273",
}
BAD_EDITS = {
    "bad_edits_connected.txt": "u_host.eco_247/B is connected to u_host.eco_246_net",
    "bad_edits_open.txt": "u_extend.eco_61/C is not connected",
    "bad_edits_missing.txt": "no instance u_extend.eco_99",
}


def run(command, *arguments):
    return subprocess.run(command + list(arguments), capture_output=True, text=True)


def refused(name, result, message):
    if result.returncode == 1 and message in result.stderr:
        print(f"ok   {name} refused: {result.stderr.strip()}")
        return 0
    print(f"FAIL {name}: exit {result.returncode}, wanted \"{message}\": {result.stderr.strip()}")
    return 1


def main():
    failed = 0
    base = os.path.join(CASE, "base.v")
    result = run(FIND, "--netlist", base)
    if result.returncode != 0 or result.stdout != open(os.path.join(CASE, "expected.txt")).read():
        print(f"FAIL base: exit {result.returncode}: {result.stderr.strip()}")
        print(result.stdout)
        failed += 1
    else:
        print("ok   base gives every role of expected.txt")
    for name, message in BAD_NETLISTS.items():
        failed += refused(name, run(FIND, "--netlist", os.path.join(CASE, name)), message)

    with tempfile.TemporaryDirectory() as folder:
        out = os.path.join(folder, "template.txt")
        result = run(FIND, "--netlist", base, "--template", os.path.join(CASE, "template.in"), "--out", out)
        if result.returncode != 0 or open(out).read() != open(os.path.join(CASE, "template.txt")).read():
            print(f"FAIL template: exit {result.returncode}: {result.stderr.strip()}")
            failed += 1
        else:
            print("ok   template.in gives template.txt")
        result = run(FIND, "--netlist", base, "--template", os.path.join(ROOT, "eco", "revc_edits.in"), "--out", out)
        if result.returncode != 0:
            print(f"FAIL eco/revc_edits.in: exit {result.returncode}: {result.stderr.strip()}")
            failed += 1
        else:
            print("ok   eco/revc_edits.in takes only roles that the search gives")
        result = run(FIND, "--netlist", base, "--template", os.path.join(CASE, "bad_template.in"), "--out", out)
        failed += refused("bad_template.in", result, "the template names no role symbol6")

        out = os.path.join(folder, "edited.v")
        result = run(APPLY, "--netlist", base, "--edits", os.path.join(CASE, "edits.txt"), "--out", out)
        if result.returncode != 0 or open(out).read() != open(os.path.join(CASE, "edited.v")).read():
            print(f"FAIL edits: exit {result.returncode}: {result.stderr.strip()}")
            failed += 1
        else:
            print("ok   edits.txt gives edited.v")
        for name, message in BAD_EDITS.items():
            result = run(APPLY, "--netlist", base, "--edits", os.path.join(CASE, name), "--out", out)
            failed += refused(name, result, message)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
