#!/usr/bin/env python3
"""Idle against sustained standard-cell power: windows from the workload's timeline and the verdict."""

import argparse
import json
import sys

def read_timeline(path):
    """Sequencer changes (time, samples, window, extension, prediction, gates) and the first and last sample."""
    changes = []
    samples = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["timeline"]:
                changes.append((float(fields[1]), int(fields[2]), fields[3] == "1", fields[4] == "1",
                                fields[5] == "1", fields[6]))
            elif fields[:1] == ["samples"]:
                samples = (float(fields[1]), float(fields[2]))
    if not changes or samples is None:
        sys.exit(f"{path}: no timeline")
    return changes, samples


def busy_ns(changes, begin, end):
    """Time within a window during which a window is open, an extension runs or a prediction is pending."""
    total = 0.0
    for change, following in zip(changes, changes[1:] + [(float("inf"),)]):
        if change[2] or change[3] or change[4]:
            total += max(0.0, min(end, following[0]) - max(begin, change[0]))
    return total


def choose_windows(arguments):
    """Sustained: the first prediction to the final idle start. Idle: from when every root gate has closed after it to the last sample."""
    changes, (_, last_sample) = read_timeline(arguments.timeline)
    busy = [change for change in changes if change[2] or change[3] or change[4]]
    if not busy:
        sys.exit("the run has no burst")
    final_busy = changes.index(busy[-1])
    idle_start = changes[final_busy + 1][0] if final_busy + 1 < len(changes) else last_sample
    closed = [change for change in changes[final_busy + 1:] if "1" not in change[5]]
    idle_begin = closed[0][0] if closed else last_sample
    windows = {
        "sustained": (busy[0][0], idle_start),
        "idle": (idle_begin, last_sample),
    }
    if arguments.idle_begin is not None:
        windows["idle"] = (arguments.idle_begin, arguments.idle_end)
    print(f"idle from {idle_start:.3f} ns, root gates all closed from {idle_begin:.3f} ns, last sample at {last_sample:.3f} ns")
    for name, (begin, end) in windows.items():
        if end <= begin or end > last_sample:
            sys.exit(f"{name} window {begin} to {end} ns is empty or outlasts the samples")
        samples = (end - begin) / (4 * arguments.period_ns)
        print(f"{name}_window_ns {begin:.3f} {end:.3f} ({samples:.0f} samples, {busy_ns(changes, begin, end):.1f} ns busy)")
    busy_in_idle = busy_ns(changes, *windows["idle"])
    if busy_in_idle > 0:
        sys.exit(f"the idle window is busy for {busy_in_idle:.1f} ns, so it is not idle by the specification")
    with open(arguments.output, "w") as handle:
        for name, (begin, end) in windows.items():
            handle.write(f"{name} {begin:.3f} {end:.3f}\n")


def cell_power_mw(path):
    """Standard-cell power of one report: the total less macros and pads."""
    with open(path) as handle:
        report = json.load(handle)
    groups = {name.lower(): values for name, values in report.items()}
    total = groups["total"]["total"]
    macros = groups.get("macro", {}).get("total", 0.0)
    pads = groups.get("pad", {}).get("total", 0.0)
    return 1000.0 * (total - macros - pads)


def verdict(arguments):
    idle = cell_power_mw(arguments.idle)
    sustained = cell_power_mw(arguments.sustained)
    ratio = 100.0 * idle / sustained
    print(f"idle_power_mw {idle:.3f}")
    print(f"sustained_power_mw {sustained:.3f}")
    print(f"idle_ratio_pct {ratio:.1f}")
    passed = ratio <= arguments.limit_pct
    print(f"idle power {'PASS' if passed else 'FAIL'} against {arguments.limit_pct:g}%")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    windows = steps.add_parser("windows", help="choose the windows from the timeline")
    windows.add_argument("--timeline", required=True)
    windows.add_argument("--period-ns", type=float, default=9.765625)
    windows.add_argument("--idle-begin", type=float, help="an idle window of one's own, in ns")
    windows.add_argument("--idle-end", type=float)
    windows.add_argument("--output", required=True)

    result = steps.add_parser("verdict", help="the ratio against its limit")
    result.add_argument("--idle", required=True)
    result.add_argument("--sustained", required=True)
    result.add_argument("--limit-pct", type=float, default=15.0)

    arguments = parser.parse_args()
    if arguments.step == "windows":
        choose_windows(arguments)
    else:
        return verdict(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
