"""Print the block's met5 supply straps from the routed DEF, as a table for the integration notes."""

import argparse
import re
import sys

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"


def read_def(path):
    units = die = None
    rows = []
    macros = []
    straps = []
    section = net = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            elif words[0] == "ROW":
                rows.append(float(words[4]))
            elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and SRAM in words:
                at = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                macros.append((words[1], float(at.group(1)), float(at.group(2)), at.group(3)))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                shape = re.search(r"met5\s+(\d+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
                if shape:
                    width, x0, y0, x1, y1 = shape.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    straps.append((net, float(width), float(x0), float(y0), float(x1), float(y1)))
    if units is None or die is None or not rows:
        raise ValueError(f"{path}: no UNITS, DIEAREA or ROW")
    scale = 1.0 / units
    macros = [(name, x * scale, y * scale, orient) for name, x, y, orient in macros]
    straps = [(net, width * scale, x0 * scale, y0 * scale, x1 * scale, y1 * scale)
              for net, width, x0, y0, x1, y1 in straps]
    return [value * scale for value in die], min(rows) * scale, macros, straps


def macro_height(lef, orient):
    with open(lef) as text:
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text.read())
    width, height = float(size.group(1)), float(size.group(2))
    return width if orient in ("W", "E", "FW", "FE") else height


def print_sources(straps):
    # The chip reaches the block's met5 only where a strap meets the west or east edge of the core.
    west = min(min(x0, x1) for _, _, x0, _, x1, _ in straps)
    east = max(max(x0, x1) for _, _, x0, _, x1, _ in straps)
    points = {}
    for net, _, x0, y, x1, _ in straps:
        for end, inside in ((west, west + 1.0), (east, east - 1.0)):
            if min(x0, x1) <= end <= max(x0, x1):
                points.setdefault(net, set()).add((round(inside, 2), round(y, 2)))
    if not points:
        print("no met5 strap reaches the core edges", file=sys.stderr)
        return 1
    for net in sorted(points):
        listed = ", ".join(f'["met5", {x:.2f}, {y:.2f}]' for x, y in sorted(points[net], key=lambda p: (p[1], p[0])))
        print(f"sources.{net} = [{listed}]")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--sources", action="store_true",
                        help="print the feed points at the strap ends on the west and east edges, as TOML")
    args = parser.parse_args()

    die, core_y, macros, straps = read_def(args.def_file)
    if not straps:
        print(f"no met5 straps in {args.def_file}", file=sys.stderr)
        return 1
    if any(y0 != y1 for _, _, _, y0, _, y1 in straps):
        print("a met5 strap is not horizontal", file=sys.stderr)
        return 1
    if args.sources:
        return print_sources(straps)
    rows = sorted({(round(y, 3), round(y + macro_height(args.sram_lef, orient), 3)) for _, _, y, orient in macros})

    def place(y):
        for number, (bottom, top) in enumerate(rows, 1):
            if bottom <= y <= top:
                return f"over SRAM row {number}", y - bottom
        if y < rows[0][0]:
            return "over the band", y - core_y
        for number in range(1, len(rows)):
            if rows[number - 1][1] < y < rows[number][0]:
                return f"between rows {number} and {number + 1}", y - rows[number - 1][1]
        return f"above row {len(rows)}", y - rows[-1][1]

    table = []
    for net, width, x0, y0, x1, _ in sorted(straps, key=lambda strap: strap[3]):
        where, offset = place(y0)
        table.append((where, net, f"{y0:.2f}", f"{offset:.2f}", f"{width:.2f}", f"{min(x0, x1):.2f} to {max(x0, x1):.2f}"))

    header = ("where", "net", "centre y", "offset", "width", "x extent")
    widths = [max(len(text) for text in column) for column in zip(header, *table)]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print()
    for number, (bottom, top) in enumerate(rows, 1):
        print(f"SRAM row {number}: y {bottom:.2f} to {top:.2f} um")
    band = sorted(y0 for net, _, _, y0, _, _ in straps if y0 < rows[0][0])
    for net in sorted({strap[0] for strap in straps}):
        centres = sorted(y0 for name, _, _, y0, _, _ in straps if name == net and y0 < rows[0][0])
        steps = sorted({round(second - first, 3) for first, second in zip(centres, centres[1:])})
        print(f"band {net}: {len(centres)} straps, pitch {' '.join(f'{step:.2f}' for step in steps)} um, "
              f"first at {centres[0] - core_y:.2f} um above the core edge" if centres else f"band {net}: none")
    print(f"die {die[2]:.2f} x {die[3]:.2f} um; band straps from {band[0]:.2f} to {band[-1]:.2f} um" if band else "")
    return 0


if __name__ == "__main__":
    sys.exit(main())
