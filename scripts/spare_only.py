#!/usr/bin/env python3
"""Print the logic cells of a Liberty file that are not among the spare kinds.

A synthesis that bars these cells builds every gate from the kinds that the
spare clusters hold, so that a metal-only change can take its gates from
them. Flops, clock gates and cells without a function stay allowed.
"""
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--spares", required=True, help="the spare script, whose spare_kinds and spare_tie name the kinds")
    args = parser.parse_args()

    script = open(args.spares).read()
    block = re.search(r"set spare_kinds \{(.*?)\}", script, re.S)
    tie = re.search(r"set spare_tie (\S+)", script)
    if not block or not tie:
        raise SystemExit(f"spare_only: no spare_kinds or spare_tie in {args.spares}")
    keep = set(re.findall(r"(sky130_fd_sc_hd__\w+)\s+\d+", block.group(1))) | {tie.group(1)}
    barred = []
    text = open(args.liberty).read()
    for match in re.finditer(r'cell \("(sky130_fd_sc_hd__\w+)"\)', text):
        name = match.group(1)
        body = text[match.end():match.end() + 4000]
        if name in keep or "ff (" in body or "latch (" in body or "clock_gating" in body:
            continue
        if 'function : "' not in text[match.end():text.find('cell ("', match.end())]:
            continue
        barred.append(name)
    print(" ".join(barred))


if __name__ == "__main__":
    main()
