#!/usr/bin/env python3
"""Write run-time copies of the SRAM views that the flow reads.

The Liberty copy drops the 0.04 ns transition limit of the address and mask
pins, which no standard cell meets at the slow corner; the constraints set the
limit that the layout is held to instead. The LEF copy gives every input pin
a gate area, so that antenna repair sees the nets that end on the macro.
"""

import argparse
import pathlib
import re

MACROS = [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
]

PIN_SLEW = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.MULTILINE)


def liberty_copy(text):
    result, count = PIN_SLEW.subn("", text)
    if count == 0:
        raise SystemExit("no 0.04 ns pin limit found in the SRAM Liberty")
    return result


def lef_copy(text):
    lines = []
    direction = None
    for line in text.splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["PIN"]:
            direction = None
        if words[:1] == ["DIRECTION"]:
            direction = words[1]
        lines.append(line)
        if words[:1] == ["DIRECTION"] and direction == "INPUT":
            indent = line[: len(line) - len(line.lstrip())]
            lines.append(f"{indent}ANTENNAGATEAREA 0.06 ;\n")
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pdk", required=True, help="sky130A folder of the PDK")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()
    kit = pathlib.Path(arguments.pdk) / "libs.ref" / "sky130_sram_macros"
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in MACROS:
        liberty = (kit / "lib" / f"{name}_TT_1p8V_25C.lib").read_text()
        (arguments.out / f"{name}_TT_1p8V_25C.lib").write_text(liberty_copy(liberty))
        lef = (kit / "lef" / f"{name}.lef").read_text()
        (arguments.out / f"{name}.lef").write_text(lef_copy(lef))


if __name__ == "__main__":
    main()
