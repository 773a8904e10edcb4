#!/usr/bin/env python3
import argparse
import os
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
PIN_LIMIT = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*$")
GATE_AREA = "      ANTENNAGATEAREA 0.06 ;\n"


def liberty_copy(source, target):
    with open(source) as handle:
        lines = handle.readlines()
    kept = [line for line in lines if not PIN_LIMIT.match(line)]

    # The limit sits on addr0, addr1 and wmask0 only; any other count means the view changed.
    removed = len(lines) - len(kept)
    if removed != 3:
        sys.exit(f"{source}: expected 3 address and mask slew limits, found {removed}")

    with open(target, "w") as handle:
        handle.writelines(kept)


def lef_copy(source, target):
    with open(source) as handle:
        text = handle.read()

    # Input pins get a gate area, so that antenna repair protects the nets into the macro.
    inputs = 0
    out = []
    for line in text.splitlines(keepends=True):
        out.append(line)
        if re.match(r"^\s*DIRECTION\s+INPUT\s*;", line):
            out.append(GATE_AREA)
            inputs += 1
    if inputs == 0:
        sys.exit(f"{source}: no input pins found")

    with open(target, "w") as handle:
        handle.writelines(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_sram_macros")
    os.makedirs(args.out_dir, exist_ok=True)

    liberty_copy(os.path.join(kit, "lib", f"{MACRO}_TT_1p8V_25C.lib"),
                 os.path.join(args.out_dir, f"{MACRO}.lib"))
    lef_copy(os.path.join(kit, "lef", f"{MACRO}.lef"),
             os.path.join(args.out_dir, f"{MACRO}.lef"))


if __name__ == "__main__":
    main()
