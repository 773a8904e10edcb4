import argparse
import collections
import re
import sys


def bus(name):
    """A register or port name without its bit number, its cell suffix and its pin."""
    name = re.sub(r"/[A-Z0-9_]+$", "", name)
    name = re.sub(r"\$_[A-Za-z0-9_]+$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    return name


def unit(name):
    name = bus(name)
    parts = name.split(".")
    if parts[0].startswith("g_") and len(parts) > 1:
        return parts[1]
    return parts[0] if len(parts) > 1 else "(port)"


def main():
    parser = argparse.ArgumentParser(description="Groups a setup path profile by unit and by start and end register.")
    parser.add_argument("profile")
    parser.add_argument("--groups", type=int, default=40)
    args = parser.parse_args()
    rows = []
    with open(args.profile) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"unparsed line: {line.rstrip()}")
            rows.append((float(fields[0]), fields[1], fields[2], int(fields[3])))
    if not rows:
        sys.exit("no end points in the profile")
    units = collections.defaultdict(list)
    groups = collections.defaultdict(list)
    for slack, start, end, cells in rows:
        units[unit(end)].append(slack)
        groups[(bus(start), bus(end))].append((slack, cells))
    print(f"{len(rows)} end points, worst {min(r[0] for r in rows):.3f} ns")
    print()
    print(f"{'unit':28} {'end points':>10} {'worst ns':>9}")
    for name, slacks in sorted(units.items(), key=lambda item: -len(item[1])):
        print(f"{name:28} {len(slacks):10d} {min(slacks):9.3f}")
    print()
    print(f"{'worst ns':>9} {'ends':>5} {'cells':>5}  start -> end")
    ordered = sorted(groups.items(), key=lambda item: min(item[1])[0])
    for (start, end), paths in ordered[:args.groups]:
        worst = min(paths)
        print(f"{worst[0]:9.3f} {len(paths):5d} {worst[1]:5d}  {start} -> {end}")


if __name__ == "__main__":
    main()
