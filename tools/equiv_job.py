#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys


def real_folder(path):
    folder = os.path.abspath(path)
    if os.path.realpath(folder) != folder:
        sys.exit(f"equiv_job: {path} passes through a symbolic link, give its real path {os.path.realpath(folder)}")
    return folder


def quoted(name):
    return "'" + name.replace("'", "''") + "'"


def yaml_list(names):
    return "[" + ", ".join(quoted(name) for name in names) + "]"


def top_module_span(text, top):
    match = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.MULTILINE)
    if not match:
        sys.exit(f"equiv_job: no module {top} in the netlist")
    end = re.compile(r"^\s*endmodule\b", re.MULTILINE).search(text, match.end())
    if not end:
        sys.exit(f"equiv_job: module {top} has no endmodule")
    return match.start(), end.start()


# outputs of the top module become inner wires
def remove_ports(text, top, ports):
    start, end = top_module_span(text, top)
    body = text[start:end]

    # port list of the header
    header_end = body.index(";")
    header = body[:header_end]
    open_paren = header.index("(")
    close_paren = header.rindex(")")
    names = [name.strip() for name in header[open_paren + 1:close_paren].split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"equiv_job: module {top} has no port {port}")
    kept = [name for name in names if name not in ports]
    header = header[:open_paren + 1] + ",\n    ".join(kept) + header[close_paren:]
    body = header + body[header_end:]

    # declarations
    for port in ports:
        output = re.compile(r"^(\s*)output\s+((?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.MULTILINE)
        found = output.search(body)
        if not found:
            sys.exit(f"equiv_job: port {port} of {top} is not declared as an output on a line of its own")
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.MULTILINE)
        if wire.search(body):
            body = body[:found.start()] + body[found.end():]
        else:
            width = found.group(2).replace("wire", "").strip()
            declaration = f"{found.group(1)}wire {width + ' ' if width else ''}{port};"
            body = body[:found.start()] + declaration + body[found.end():]

    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Stage the inputs of an eqcheck run and write its job file.")
    parser.add_argument("--work", required=True, help="real working folder of the run")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="reference written by gatesyn ref, with its .boxes beside it")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--remove-port", action="append", default=[], help="output of the netlist's top to drop")
    parser.add_argument("--hints", help="stage folder of the synthesis")
    parser.add_argument("--lib", action="append", default=[], required=True)
    parser.add_argument("--clock", action="append", default=[], required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=0 or NAME=1, an input held")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1200, help="budget_wall_s")
    parser.add_argument("--memory", type=int, default=16, help="budget_rss_gb")
    args = parser.parse_args()

    if args.hints and not os.path.isdir(args.hints):
        sys.exit(f"equiv_job: no stage folder {args.hints}; the synthesis writes it")
    work = real_folder(args.work)
    inputs = os.path.join(work, "in")
    if os.path.isdir(inputs):
        shutil.rmtree(inputs)
    os.makedirs(inputs)
    for stale in ("job.yaml", "report.json", "eqcheck.log", "run.log"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))

    # eqcheck refuses inputs in its working folder and paths through a
    # symbolic link, so the design files are copied one folder below it
    shutil.copyfile(args.reference, os.path.join(inputs, "reference.v"))
    shutil.copyfile(args.reference + ".boxes", os.path.join(inputs, "reference.v.boxes"))
    with open(args.netlist) as source:
        netlist = source.read()
    if args.remove_port:
        netlist = remove_ports(netlist, args.top, args.remove_port)
    with open(os.path.join(inputs, "netlist.v"), "w") as copy:
        copy.write(netlist)
    hints = []
    if args.hints:
        shutil.copytree(args.hints, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    constants = {}
    for item in args.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"equiv_job: constant {item} is not NAME=0 or NAME=1")
        constants[name] = value

    lines = [
        "input_paths:",
        "  - " + yaml_list(["in/reference.v", "in/reference.v.boxes"]),
        "  - " + yaml_list(["in/netlist.v", "in/reference.v.boxes"]),
        f"verilog_design1_top: {quoted(args.top)}",
        f"verilog_design2_top: {quoted(args.top)}",
        "liberty_files: " + yaml_list([os.path.realpath(lib) for lib in args.lib]),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: " + yaml_list(args.clock),
    ]

    # the clocks are asynchronous, so pulses and crossings are left to the crossing check
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if hints:
        lines.append("hints: " + yaml_list(hints))
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"budget_rss_gb: {args.memory}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
