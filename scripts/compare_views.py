#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_ROW = re.compile(r"^\s*(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
INPUT_ROW = re.compile(r"^\s*([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
NET_ROW = re.compile(r"^\s+(\S+) \(net\)\s*$")
TERM_ROW = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v]\s+)?(clock uncertainty|clock reconvergence pessimism|"
                      r"library setup time|library hold time|clock source latency|output external delay|"
                      r"input external delay)\s*$")
SLACK_ROW = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)\s*$")
IGNORED = re.compile(r"^\s*$|^Startpoint|^Endpoint|^Path Group|^Path Type|^Fanout|^-+$|^\s+\(|^\s+-?[\d.]+\s+-?[\d.]+\s+"
                     r"clock \S+ \((rise|fall) edge\)|^\s+-?[\d.]+\s+-?[\d.]+\s+data (arrival|required) time|"
                     r"^\s+-?[\d.]+\s+data (arrival|required) time|^\s+-?[\d.]+\s+-?[\d.]+\s+time borrowed|^\s*$")


class Unreadable(Exception):
    pass


def read_report(path):
    paths = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            start = re.match(r"^PATH (\d+) (\S+) (\S+)$", line)
            if start:
                current = {"start": start.group(2), "end": start.group(3), "rows": [], "terms": {}, "slack": None}
                paths[int(start.group(1))] = current
                continue
            if re.match(r"^END PATH \d+$", line):
                if current is None or current["slack"] is None:
                    raise Unreadable(f"{path}:{number}: path without a slack")
                current = None
                continue
            if line.startswith("[ERROR") or line.startswith("Error"):
                raise Unreadable(f"{path}:{number}: {line}")
            if current is None or line.startswith("[INFO") or line.startswith("[WARNING"):
                continue
            match = OUTPUT_ROW.match(line)
            if match:
                current["rows"].append({"kind": "cell", "pin": match.group(7), "cell": match.group(8),
                                        "slew": float(match.group(3)), "delay": float(match.group(4)),
                                        "time": float(match.group(5)), "net": None})
                continue
            match = INPUT_ROW.match(line)
            if match:
                current["rows"].append({"kind": "wire", "pin": match.group(5), "cell": match.group(6),
                                        "slew": float(match.group(1)), "delay": float(match.group(2)),
                                        "time": float(match.group(3)), "net": None})
                continue
            match = NET_ROW.match(line)
            if match:
                if not current["rows"]:
                    raise Unreadable(f"{path}:{number}: net before any pin")
                current["rows"][-1]["net"] = match.group(1)
                continue
            match = TERM_ROW.match(line)
            if match:
                current["terms"][match.group(3)] = float(match.group(1))
                continue
            match = SLACK_ROW.match(line)
            if match:
                current["slack"] = float(match.group(1))
                continue
            if not IGNORED.match(line):
                raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
    if current is not None:
        raise Unreadable(f"{path}: last path has no end")
    if not paths:
        raise Unreadable(f"{path}: no paths")
    return paths


def read_spef(path, wanted):
    names = {}
    totals = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*") and line[1:2].isdigit() and current is None and section != "net":
                key, _, value = line.partition(" ")
                names[key] = value.strip()
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1]).replace("\\", "")
                current = name if name in wanted else None
                if current:
                    totals[current] = [float(fields[2]), 0.0]
                section = "net"
                continue
            if current is None:
                continue
            if line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "net"
            elif line.startswith("*END"):
                current = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    totals[current][1] += float(fields[3])
    missing = wanted - set(totals)
    if missing:
        raise Unreadable(f"{path} has no parasitics for {len(missing)} nets, such as {sorted(missing)[0]}")
    return totals


def sums(rows, kind):
    return sum(row["delay"] for row in rows if row["kind"] == kind)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_report")
    parser.add_argument("views_report")
    parser.add_argument("--signoff-spef", required=True)
    parser.add_argument("--views-spef", required=True)
    parser.add_argument("--tolerance", type=float, default=0.05)
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()
    try:
        signoff = read_report(arguments.signoff_report)
        views = read_report(arguments.views_report)
        if sorted(signoff) != sorted(views):
            raise Unreadable("the two reports hold different paths")
        nets = {row["net"] for report in (signoff, views) for path in report.values() for row in path["rows"] if row["net"]}
        signoff_rc = read_spef(arguments.signoff_spef, nets)
        views_rc = read_spef(arguments.views_spef, nets)
    except (OSError, ValueError, Unreadable) as error:
        print(f"COMPARE ERROR {error}", file=sys.stderr)
        return 2

    worst = 0.0
    print(f"VIEWS AGAINST SIGN-OFF {arguments.label}")
    print(f"{'path':<70} {'sign-off':>9} {'views':>9} {'diff':>8}")
    for index in sorted(signoff):
        a, b = signoff[index], views[index]
        diff = b["slack"] - a["slack"]
        worst = max(worst, abs(diff))
        print(f"{a['start'] + ' -> ' + a['end']:<70} {a['slack']:9.4f} {b['slack']:9.4f} {diff:+8.4f}")
    print()
    for index in sorted(signoff):
        a, b = signoff[index], views[index]
        print(f"PATH {index}: {a['start']} -> {a['end']}")
        if [row["pin"] for row in a["rows"]] != [row["pin"] for row in b["rows"]]:
            print("  the two sessions time the path through different pins")
            worst = max(worst, float("inf"))
            continue
        print(f"  cell delay {sums(a['rows'], 'cell'):.4f} / {sums(b['rows'], 'cell'):.4f} ns, "
              f"net delay {sums(a['rows'], 'wire'):.4f} / {sums(b['rows'], 'wire'):.4f} ns (sign-off / views)")
        path_nets = sorted({row["net"] for row in a["rows"] if row["net"]})
        capacitance = [sum(rc[net][0] for net in path_nets) for rc in (signoff_rc, views_rc)]
        resistance = [sum(rc[net][1] for net in path_nets) for rc in (signoff_rc, views_rc)]
        print(f"  {len(path_nets)} nets: capacitance {capacitance[0]:.4f} / {capacitance[1]:.4f} pF, "
              f"resistance {resistance[0]:.0f} / {resistance[1]:.0f} ohm")
        for term in sorted(set(a["terms"]) | set(b["terms"])):
            print(f"  {term}: {a['terms'].get(term, float('nan')):.4f} / {b['terms'].get(term, float('nan')):.4f} ns")
        stages = []
        for row_a, row_b in zip(a["rows"], b["rows"]):
            stages.append((abs(row_b["delay"] - row_a["delay"]) + abs(row_b["slew"] - row_a["slew"]), row_a, row_b))
        print(f"  {'stage':<48} {'delay':>17} {'slew':>17} {'net C (pF)':>17} {'net R (ohm)':>15}")
        shown = set()
        for _, row_a, row_b in sorted(stages, key=lambda stage: -stage[0]):
            if row_a["pin"] in shown:
                continue
            shown.add(row_a["pin"])
            if len(shown) > 6:
                break
            net = row_a["net"]
            rc = ""
            if net:
                rc = (f"{signoff_rc[net][0]:8.5f}/{views_rc[net][0]:8.5f} "
                      f"{signoff_rc[net][1]:7.1f}/{views_rc[net][1]:7.1f}")
            print(f"  {row_a['pin'] + ' ' + row_a['kind']:<48} {row_a['delay']:8.4f}/{row_b['delay']:8.4f} "
                  f"{row_a['slew']:8.4f}/{row_b['slew']:8.4f} {rc}")
        print()
    verdict = "PASS" if worst <= arguments.tolerance else "FAIL"
    print(f"{verdict} largest slack difference {worst:.4f} ns, tolerance {arguments.tolerance} ns")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
