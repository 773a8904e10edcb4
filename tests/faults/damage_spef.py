#!/usr/bin/env python3
import argparse
import os
import re
import sys


def spef_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("instance")
    parser.add_argument("pin")
    parser.add_argument("ohms", type=float)
    args = parser.parse_args()

    with open(args.spef) as handle:
        lines = handle.readlines()

    wanted = spef_name(args.instance)
    index = None
    for line in lines:
        if line.startswith("*D_NET"):
            break
        fields = line.split()
        if len(fields) == 2 and fields[1] == wanted:
            index = fields[0]
            break
    if index is None:
        sys.exit(f"the SPEF names no instance {args.instance}")

    # The resistor that ends at the pin is raised, so that only this pin's clock arrives late.
    node = f"{index}:{args.pin}"
    in_resistors = False
    changed = 0
    for number, line in enumerate(lines):
        if line.startswith("*RES"):
            in_resistors = True
        elif line.startswith("*END") or line.startswith("*D_NET"):
            in_resistors = False
        elif in_resistors:
            fields = line.split()
            if len(fields) == 4 and node in fields[1:3]:
                lines[number] = f"{fields[0]} {fields[1]} {fields[2]} {args.ohms:g}\n"
                changed += 1
    if changed != 1:
        sys.exit(f"{changed} resistors end at {args.instance}/{args.pin}, expected 1")

    temporary = f"{args.spef}.damaged"
    with open(temporary, "w") as handle:
        handle.writelines(lines)
    os.replace(temporary, args.spef)
    print(f"set the wire into {args.instance}/{args.pin} to {args.ohms:g} ohm")


if __name__ == "__main__":
    main()
