import argparse
import json
import os
import re
import shlex
import subprocess
import sys


def relocate(args):
    with open(args.design) as handle:
        design = json.load(handle)
    folder = os.path.dirname(args.design)
    design["files"] = [os.path.join(folder, name) for name in design["files"]]
    design["bench"]["files"] = [os.path.join(folder, name) for name in design["bench"]["files"]]
    design["bench"]["data"] = [os.path.join(folder, name) if os.path.exists(os.path.join(folder, name)) else name
                               for name in design["bench"].get("data", [])]
    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


def bench(args):
    with open(args.design) as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]
    files = design["files"] + args.model + design["bench"]["files"]
    os.makedirs(args.out, exist_ok=True)
    failed = 0
    for plusargs in runs:
        name = re.sub(r"[^A-Za-z0-9_]+", "_", plusargs.replace("+", " ").strip())
        path = os.path.join(args.out, f"{name}.log")
        command = args.simulate.format(timescale=design["bench"]["timescale"], top=design["bench"]["top"],
                                       files=" ".join(files), plusargs=f"{plusargs} +period_ns={period}")
        with open(path, "w") as log:
            code = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                  timeout=600).returncode
        with open(path) as log:
            lines = log.read().splitlines()
        for line in lines:
            if line.startswith(("run ", "FIGURE ")):
                print(line)
        verdict = [line for line in lines if line.startswith("BENCH ")]
        passed = code == 0 and verdict[-1:] == ["BENCH PASS"] and "BENCH FAIL" not in verdict
        print(f"{plusargs}: {'PASS' if passed else f'FAIL, see {path}'}")
        failed += not passed
    print(f"{len(runs) - failed} of {len(runs)} runs pass")
    return 1 if failed else 0


def count_cells(netlist, top):
    masters = {}
    inside = False
    with open(netlist) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["module"]:
                inside = words[1].split("(")[0] == top
            elif inside and words and re.match(r"sky130_fd_sc_hd__\w+$", words[0]):
                masters[words[0]] = masters.get(words[0], 0) + 1
    cells = sum(masters.values())
    flops = sum(number for name, number in masters.items() if re.match(r"sky130_fd_sc_hd__(e|s|se)?df", name))
    return cells, flops


def synthesize(args, folder, top, name):
    files = [os.path.join(folder, "rtl", "etrk_pkg.sv")]
    files += sorted(os.path.join(folder, "rtl", file) for file in os.listdir(os.path.join(folder, "rtl"))
                    if file.endswith(".sv") and file not in ("etrk_pkg.sv", "etrk.sv"))
    netlist = os.path.join(args.out, f"{name}.v")
    settings = dict(os.environ, TOP=top, PARAMETERS="N_LANES=20" if top == "etrk_sequencer" else "",
                    RTL_FILES=" ".join(files), LIBERTY=args.liberty, THREADS=str(args.threads), NETLIST=netlist)
    if os.path.exists(netlist):
        os.remove(netlist)
    with open(os.path.join(args.out, f"{name}.log"), "w") as log:
        if subprocess.run(shlex.split(args.synthesize), env=settings, stdout=log,
                          stderr=subprocess.STDOUT).returncode != 0 or not os.path.exists(netlist):
            raise SystemExit(f"synthesis of {top} failed, see {log.name}")
    cells, flops = count_cells(netlist, top)
    if cells == 0:
        raise SystemExit(f"no cells of {top} in {netlist}")
    return cells, flops


def cells(args):
    os.makedirs(args.out, exist_ok=True)
    for top in ("etrk_extend", "etrk_sequencer"):
        figures = {}
        for side, folder in (("base", args.base), ("revised", args.revised)):
            figures[side] = synthesize(args, folder, top, f"{top}.{side}")
        (base_cells, base_flops), (new_cells, new_flops) = figures["base"], figures["revised"]
        print(f"{top}: {base_cells} cells ({base_flops} flops) before, {new_cells} ({new_flops}) after, "
              f"{new_cells - base_cells:+d} cells, {new_flops - base_flops:+d} flops")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    design = commands.add_parser("relocate", help="point a copied design description at its own folder")
    design.add_argument("--design", required=True)
    runs = commands.add_parser("bench", help="build the testbench and play each run of the design description")
    runs.add_argument("--design", required=True)
    runs.add_argument("--model", action="append", default=[])
    runs.add_argument("--out", required=True)
    runs.add_argument("--simulate", required=True, help="simulator command with the fields {timescale}, {top}, "
                      "{files} and {plusargs}")
    count = commands.add_parser("cells", help="synthesize the changed units before and after, and count cells")
    count.add_argument("--base", required=True)
    count.add_argument("--revised", required=True)
    count.add_argument("--liberty", required=True)
    count.add_argument("--out", required=True)
    count.add_argument("--synthesize", required=True, help="synthesis command, which takes TOP, PARAMETERS, "
                       "RTL_FILES, LIBERTY, THREADS and NETLIST from the environment")
    count.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if args.command == "cells":
        return cells(args)
    if args.command == "relocate":
        relocate(args)
        return 0
    return bench(args)


if __name__ == "__main__":
    sys.exit(main())
