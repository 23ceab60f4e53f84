#!/usr/bin/env python3

import argparse
import os
import subprocess
import sys
import time

STEPS = [
    ("model", "python3 tests/test_model.py"),
    ("atan2-table", "python3 scripts/gen_atan2.py --check"),
    ("unit", "make unit"),
    ("cases-current", "python3 tests/gen_cases.py --out build/ci/cases > /dev/null && diff -r -q -x trim -x revc_names tests/cases build/ci/cases"),
    ("trim-check", "python3 tests/test_trim.py"),
    ("revision-c-patch-tools", "python3 tests/test_revc_patch.py"),
    ("sign-off-function", "signoff run signoff/etrk.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-function"),
    ("revision-b-function", "make eco-rtl && signoff run signoff/etrk-eco.toml --only lock,design,bench --out build/signoff-ci-revb"),
    ("revision-c-model", "make revc-rtl && cd build/revc/src && python3 tests/test_model.py"),
    ("revision-c-function", "make revc-rtl && signoff run signoff/etrk-revc.toml --only lock,design,bench --out build/signoff-ci-revc"),
    ("flow-place", "make place"),
    ("floorplan", "make check-floorplan"),
    ("sign-off-early", "signoff run signoff/etrk.toml --early build/etrk/3_place.def --out build/signoff-ci-early"),
    ("flow-route", "make route"),
    ("route-check", "make check-route"),
    ("equivalence", "make equiv-final EQUIV_FINAL_DB=build/etrk/6_final.odb"),
    ("scan-shift", "make scan-sim"),
    ("four-state", "make xcheck"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="names of steps to run")
    args = parser.parse_args()

    os.makedirs("build/ci", exist_ok=True)
    passed = 0
    failed = 0
    for name, command in STEPS:
        if args.only and name not in args.only:
            continue
        log = os.path.join("build/ci", name + ".log")
        start = time.time()
        with open(log, "w") as handle:
            result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        with open(log) as handle:
            lines = handle.read().splitlines()
        # the sign-off exits 0 on a partial or open verdict, so a failed verdict is read too
        verdict_failed = any(line.startswith(("SIGNOFF FAIL", "SIGNOFF ERROR")) for line in lines)
        ok = result.returncode == 0 and not verdict_failed
        if ok:
            passed += 1
        else:
            failed += 1
        print(f"{'PASS' if ok else 'FAIL'}  {name:20s} {seconds:7.0f} s  {log}")
        for line in lines[-8:] if not ok else [line for line in lines if line.startswith("SIGNOFF")]:
            print(f"      {line}")
        sys.stdout.flush()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
