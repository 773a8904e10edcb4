"""Write the notes that go with one revision's hand-off views."""

import argparse
import json
import os
import re
import sys
import textwrap

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
TYPICAL_CORNER = "tt_025C_1v80"


def heading(text):
    return [text, "-" * len(text), ""]


def paragraph(text, indent=""):
    return textwrap.wrap(text, 100, initial_indent=indent, subsequent_indent=" " * len(indent)) + [""]


def table(header, rows):
    widths = [max(len(str(text)) for text in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def read_slacks(path):
    slacks = {}
    with open(path) as lines:
        for line in lines:
            kind, name, slack, sram = line.rstrip("\n").split("\t")
            slacks[kind, name] = (slack, sram)
    return slacks


def clock_arrivals(path):
    """(clock, register, early, late, mean) from the comments of a hand-off SDC."""
    with open(path) as sdc:
        text = sdc.read()
    found = re.findall(r"^# (\S+) at \S+ reaches (\S+)\n# ([-0-9.]+) ns early and ([-0-9.]+) ns late "
                       r"\(mean of the registers ([-0-9.]+) ns\)", text, re.MULTILINE)
    if not found:
        raise ValueError(f"{path} states no clock arrival")
    if re.search(r"^\s*source\s|at_mean_arrival|clock_tree_built", text, re.MULTILINE):
        raise ValueError(f"{path} still needs the sign-off helper")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    with open(args.design) as design:
        top = json.load(design).get("top", "cpa_engine")
    files = [(f"{top}.gds", "layout, with the SRAMs' own GDS merged"),
             (f"{top}.lef", "abstract: outline, pins, met5 supply straps, obstructions"),
             (f"{top}.v", "scan-inserted gate netlist, without fill, tap and decap cells"),
             (f"{top}.pg.v", "the same with every cell and the VDD and VSS connections"),
             ("pin_order.csv", "the south edge's pins, west to east")]
    for corner in args.corners:
        files.append((f"{top}.{corner}.lib", f"timing model at {corner}"))
        files.append((f"{top}.{corner}.spef", f"parasitics at {corner}"))
    for mode in args.modes:
        for corner in args.corners:
            files.append((f"{top}.{mode}.{corner}.sdc", f"{mode} mode constraints at {corner}"))
    files.append(("sdc_slacks.txt", "slacks under the project's and the hand-off constraints"))
    files.append(("met5_straps.txt", "the met5 supply straps, from the routed DEF"))
    missing = [name for name, _ in files if not os.path.isfile(os.path.join(args.folder, name))]
    if missing:
        print(f"missing in {args.folder}: {' '.join(missing)}", file=sys.stderr)
        return 1

    out = [f"{top} hand-off views", "=" * len(f"{top} hand-off views"), ""]
    out += paragraph(f"These views of the design in ``{args.design}`` were written from its routed layout by "
                     "``make views``. Every file was made from the routed database and the project's "
                     "constraints, and none is edited by hand.")
    out += heading("Files")
    out += table(["file", "contents", "bytes"],
                 [(name, text, f"{os.path.getsize(os.path.join(args.folder, name)):,}") for name, text in files])
    out += [""]

    out += heading("Constraints")
    out += paragraph("Each hand-off SDC stands alone. The project's port budgets count from the mean clock arrival "
            "at the registers, and here they are written as plain delays against the clock at its port: "
            "the budget plus the arrival at the register nearest the mean for inputs, and the budget less "
            "it for outputs, late for -max and early for -min. The arrivals differ between corners, so "
            "each corner has its own file. Their arrivals, in ns after the clock port's edge:")
    rows = []
    for corner in args.corners:
        for clock, register, early, late, mean in clock_arrivals(
                os.path.join(args.folder, f"{top}.{args.modes[0]}.{corner}.sdc")):
            rows.append((corner, clock, register.replace("$", "\\$"), early, late, mean))
    out += table(["corner", "clock", "register", "early", "late", "mean"], rows)
    out += [""] + paragraph("``sdc_slacks.txt`` compares every slack of the block under both sets of constraints.")

    out += heading("Supply straps")
    out += paragraph("VDD and VSS are pins on met5, the kit's top metal, as horizontal straps. Their centres, "
                     "in um from the die's lower edge, and their offsets from the lower edge of the core, of the "
                     "SRAM row or of the space they lie in:")
    with open(os.path.join(args.folder, "met5_straps.txt")) as straps:
        strap_lines = straps.read().rstrip("\n").split("\n")
    out += strap_lines[:strap_lines.index("")] + [""]
    out += [f"- {line}" for line in strap_lines[strap_lines.index("") + 1:] if line] + [""]

    out += heading("Estimates")
    out += paragraph(f"The SRAM ({SRAM}) has a Liberty view at {TYPICAL_CORNER} only, which the other corners "
                     "use with a 10% derate on its delays. The following figures therefore rest on that typical "
                     "view and are estimates at every corner but the typical one:")
    through = []
    block_through = []
    ports_through = set()
    for mode in args.modes:
        for corner in args.corners:
            slacks = read_slacks(os.path.join(args.folder, "sdc_slacks", f"{mode}.{corner}.project.tsv"))
            for kind in ("setup", "hold"):
                slack, pin = slacks[kind, "sram"]
                through.append((mode, corner, kind, f"{float(slack):+.3f}", pin))
                slack, pin = slacks[kind, "block"]
                if pin != "-" and corner != TYPICAL_CORNER:
                    block_through.append(f"{mode} {kind} at {corner} ({float(slack):+.3f} ns)")
                for (side, name), (_, sram) in slacks.items():
                    if side == kind and name not in ("block", "sram") and sram != "-":
                        ports_through.add(name)
    estimated = [row for row in through if row[1] != TYPICAL_CORNER]
    out += ["- the slack of every path through an SRAM pin; the worst of them:", ""]
    out += ["  " + line for line in table(["mode", "corner", "check", "slack (ns)", "through"], estimated)]
    out += [""]
    if block_through:
        out += paragraph("the block's worst slack where its path passes an SRAM: " + ", ".join(block_through),
                         "- ")
    if ports_through:
        out += paragraph("the timing model's arcs of these ports, whose worst paths pass through an SRAM: "
                         f"{', '.join(sorted(ports_through))}", "- ")
    else:
        out += paragraph("in the timing models, only through the SRAMs' typical pin capacitance on the nets and "
                         "clock branches that reach them: no port's worst path passes through an SRAM, so no arc "
                         "holds an SRAM delay", "- ")
    out += paragraph("the clock arrivals above, through the same pin capacitance on the clock tree", "- ")
    out += paragraph("Power and static IR drop, which are not among these views, rest on the specification's "
                     "6 mW per SRAM and are estimates too.")

    sys.stdout.write("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
