"""Compare the block's slacks under the project's constraints and under the hand-off constraints."""

import argparse
import sys

TOLERANCE_NS = 0.0001


def read_slacks(path):
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in ("setup", "hold"):
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            kind, name, slack, sram = fields
            slacks[kind, name] = (None if slack == "none" else float(slack), sram)
    for key in (("setup", "block"), ("hold", "block")):
        if key not in slacks or slacks[key][0] is None:
            raise ValueError(f"{path}: no {key[0]} slack for the block")
    return slacks


def worst_port(slacks, kind):
    values = [slack for (side, name), (slack, _) in slacks.items()
              if side == kind and name not in ("block", "sram") and slack is not None]
    return min(values) if values else None


def cell(value):
    return "none" if value is None else f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of MODE.CORNER.project.tsv and MODE.CORNER.handoff.tsv")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    rows = []
    failures = []
    for mode in args.modes:
        for corner in args.corners:
            try:
                project = read_slacks(f"{args.folder}/{mode}.{corner}.project.tsv")
                handoff = read_slacks(f"{args.folder}/{mode}.{corner}.handoff.tsv")
            except (OSError, ValueError) as error:
                failures.append(f"{mode} {corner}: {error}")
                continue
            largest = 0.0
            for key in sorted(set(project) | set(handoff)):
                first, second = project.get(key, (None, "-"))[0], handoff.get(key, (None, "-"))[0]
                if (first is None) != (second is None):
                    failures.append(f"{mode} {corner}: {key[0]} of {key[1]} is {cell(first)} against {cell(second)}")
                elif first is not None:
                    largest = max(largest, abs(first - second))
            if largest > TOLERANCE_NS:
                failures.append(f"{mode} {corner}: slacks differ by up to {largest * 1000:.3f} ps")
            rows.append([mode, corner,
                         cell(project["setup", "block"][0]), cell(handoff["setup", "block"][0]),
                         cell(project["hold", "block"][0]), cell(handoff["hold", "block"][0]),
                         cell(worst_port(project, "setup")), cell(worst_port(handoff, "setup")),
                         cell(worst_port(project, "hold")), cell(worst_port(handoff, "hold")),
                         f"{largest * 1000:.3f}", str(len(project))])

    header = ["mode", "corner", "setup", "setup", "hold", "hold", "port setup", "port setup",
              "port hold", "port hold", "largest", "slacks"]
    second = ["", "", "project", "hand-off", "project", "hand-off", "project", "hand-off",
              "project", "hand-off", "diff (ps)", "compared"]
    widths = [max(len(text) for text in column) for column in zip(header, second, *rows)]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    for line in (header, second):
        print(" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print()
    if failures:
        print("FAIL  hand-off constraints give the project's slacks")
        for failure in failures:
            print(f"      {failure}")
        return 1
    print(f"PASS  hand-off constraints give the project's slacks: every block, SRAM and port slack of "
          f"{len(rows)} mode and corner pairs within {TOLERANCE_NS * 1000:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
