#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import os
import re
import sys

PLATFORM_LEF = "/opt/orfs/flow/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"
LIBRARY = "sky130_fd_sc_hd__"
BUFFER = re.compile(r"(clk)?(buf|inv|bufbuf|bufinv|dlygate|dlymetal|clkdlybuf)")
CLOCK_GATE = re.compile(r"s?dlclkp")
SEQUENTIAL = re.compile(r"(df|sdf|edf|sedf|dl[xr])")  # dlygate, dlymetal and dlclkp are not latches
PHYSICAL = re.compile(r"(fill|tapvpwrvgnd|diode|decap)")
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
SCAN_PINS = {"SCD", "SCE"}
NAMED_KINDS = [
    (re.compile(r"scan_enable_"), "scan enable tree"),
    (re.compile(r"reset_core_"), "reset tree"),
    (re.compile(r"scan_out_buffer_"), "scan-out buffers"),
    (re.compile(r"(rebuffer|load_slew|max_cap|input|output|hold|antbuf|antload|split|wire)\d"), "repair buffers"),
]
KINDS = ["SRAM macros (table)", "SRAM adder (specification)", "flops, functional", "flops, spare", "clock tree",
         "repair buffers", "scan enable tree", "reset tree", "scan-out buffers", "spare gates", "other logic",
         "fill, taps, diodes"]
ATTRIBUTED = {"flops, functional", "other logic", "repair buffers"}
UNIT_COLUMNS = {"flops, functional": "flops", "other logic": "logic", "repair buffers": "repair"}


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def opened(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    return open(path)


# INPUTS

def read_table(path):
    power = {}
    with opened(path) as table:
        header = table.readline().split()
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                power[fields[0]] = (fields[1], *(float(value) * 1e3 for value in fields[2:]))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    return power


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        with opened(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    masters[macro] = {"area": None, "class": None, "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                elif pin is None and words[0] == "SIZE":
                    masters[macro]["area"] = float(words[1]) * float(words[3])
                elif pin is None and words[0] == "CLASS":
                    masters[macro]["class"] = words[1]
                elif pin is not None and words[0] == "DIRECTION":
                    masters[macro]["pins"][pin] = words[1]
    for name, master in masters.items():
        if master["area"] is None:
            raise InputError(f"LEF macro {name} has no SIZE")
    return masters


def read_def(path):
    components, nets, counts, ended = {}, {}, {}, set()
    section = connections = None
    routing = False
    with opened(path) as design:
        for number, line in enumerate(design, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    counts[section] = int(words[1])
                continue
            if words[:2] == ["END", section]:
                if connections is not None:
                    raise InputError(f"{path}:{number}: net statement not closed")
                ended.add(section)
                section = None
                if "NETS" in ended:
                    break
                continue
            if section == "COMPONENTS":
                if len(words) < 4 or words[0] != "-" or words[-1] != ";":
                    raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()}")
                components[unescape(words[1])] = words[2]
                continue
            if words[0] == "-" and connections is None:
                connections = nets[unescape(words[1])] = []
                routing = False
                words = words[2:]
            elif connections is None or (routing and words[0] not in ("NEW", "+")):
                raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            index = 0
            while not routing and index < len(words) and words[index] == "(":
                if index + 3 >= len(words) or words[index + 3] != ")":
                    raise InputError(f"{path}:{number}: unparsed connection: {line.rstrip()}")
                connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
                index += 4
            if not routing and index < len(words):
                if words[index] not in ("+", ";"):
                    raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()}")
                routing = True
            if words[-1] == ";":
                connections = None
    for name in ("COMPONENTS", "NETS"):
        if name not in ended:
            raise InputError(f"{path}: ends before END {name}")
    if len(components) != counts["COMPONENTS"] or len(nets) != counts["NETS"]:
        raise InputError(f"{path}: {len(components)} components and {len(nets)} nets, "
                         f"the header gives {counts['COMPONENTS']} and {counts['NETS']}")
    return components, nets


def read_clocks_log(path):
    groups = collections.defaultdict(set)
    registers = {}
    finished = False
    with opened(path) as log:
        for number, line in enumerate(log, 1):
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP":
                groups[words[1]].add(words[2])
            elif len(words) == 4 and words[0] == "CLOCK":
                registers[words[1]] = int(words[3])
            elif words == ["SCRIPT", "FINISHED"]:
                finished = True
            else:
                raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not finished:
        raise InputError(f"{path}: the clock report did not finish")
    return groups, registers


# NETLIST

def build_graph(components, nets, masters):
    drivers, loads = collections.defaultdict(list), collections.defaultdict(list)
    outputs, inputs = collections.defaultdict(list), collections.defaultdict(list)
    ports = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                ports[pin] = net
                continue
            if instance not in components:
                raise InputError(f"net {net} names {instance}, which is not a component")
            master = masters.get(components[instance])
            if master is None:
                raise InputError(f"no LEF macro for {components[instance]}")
            direction = master["pins"].get(pin)
            if direction is None:
                raise InputError(f"{components[instance]} has no pin {pin} (net {net})")
            if direction == "OUTPUT":
                drivers[net].append(instance)
                outputs[instance].append(net)
            else:
                loads[net].append((instance, pin))
                inputs[instance].append((net, pin))
    return drivers, loads, outputs, inputs, ports


def trace_clocks(roots, components, loads, outputs, ports):
    tree, sinks = {}, []
    for root in roots:
        if root not in ports:
            raise InputError(f"no port {root} in the DEF")
        stack = [(ports[root], None)]
        while stack:
            net, gate = stack.pop()
            for instance, pin in loads[net]:
                base = components[instance].removeprefix(LIBRARY)
                through = BUFFER.match(base) or (CLOCK_GATE.match(base) and pin == "CLK")
                if not through:
                    sinks.append((instance, pin, root, gate))
                elif instance not in tree:
                    tree[instance] = (root, gate)
                    behind = instance if CLOCK_GATE.match(base) else gate
                    stack.extend((out, behind) for out in outputs[instance])
    return tree, sinks


def classify(instance, master, masters, tree):
    base = master.removeprefix(LIBRARY)
    if masters[master]["class"] == "BLOCK":
        return "SRAM macros (table)"
    if instance in tree:
        return "clock tree"
    if PHYSICAL.match(base):
        return "fill, taps, diodes"
    spare = instance.startswith("spare_")
    if SEQUENTIAL.match(base):
        return "flops, spare" if spare else "flops, functional"
    if spare:
        return "spare gates"
    if "." not in instance:
        for pattern, kind in NAMED_KINDS:
            if pattern.match(instance) and (kind != "repair buffers" or BUFFER.match(base)):
                return kind
    return "other logic"


# Flat cells take the unit that most of their fan-out's cells belong to, counting named cells and flat
# cells already placed, and sweeping until nothing changes. The fan-in's units break ties and decide
# for cells whose fan-out reaches no unit (output ports, scan paths). Scan pins cast no vote, because
# the chains cross the units.
def attribute(kinds, drivers, loads, outputs, inputs):
    unit = {instance: instance.split(".")[0] for instance in kinds if "." in instance}
    flat = [instance for instance, kind in kinds.items() if kind in ATTRIBUTED and "." not in instance]
    fanout = {instance: [load for net in outputs[instance] for load, pin in loads[net] if pin not in SCAN_PINS]
              for instance in flat}
    fanin = {instance: [driver for net, pin in inputs[instance] if pin not in SCAN_PINS for driver in drivers[net]]
             for instance in flat}
    for sweep in range(1, 1001):
        changed = 0
        for instance in flat:
            out = collections.Counter(unit[load] for load in fanout[instance] if load in unit)
            into = collections.Counter(unit[driver] for driver in fanin[instance] if driver in unit)
            best = max(out.keys() | into.keys(), key=lambda name: (out[name], into[name], name), default=None)
            if best is not None and unit.get(instance) != best:
                unit[instance] = best
                changed += 1
        if not changed:
            by_fanout = sum(1 for instance in flat if any(load in unit for load in fanout[instance]))
            by_fanin = sum(1 for instance in flat if instance in unit) - by_fanout
            return unit, f"{sweep} sweeps, {by_fanout} by fan-out, {by_fanin} by fan-in, " \
                         f"{len(flat) - by_fanout - by_fanin} unassigned"
    raise InputError("unit attribution did not settle in 1000 sweeps")


# OUTPUT

class Tally:
    def __init__(self):
        self.count = 0
        self.area = 0.0
        self.power = [0.0, 0.0, 0.0, 0.0]

    def add(self, area, power, count=1):
        self.count += count
        self.area += area
        self.power = [total + value for total, value in zip(self.power, power)]


def print_table(title, header, rows, csv_rows):
    csv_rows.append([title] + header)
    csv_rows += [[title] + row for row in rows]
    print(title)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        cells = [str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        print("  " + "  ".join(cells).rstrip())
    print()


def tally_row(name, tally, total):
    internal, switching, leakage, power = tally.power
    share = f"{100 * power / total:.1f}" if total else "-"
    return [name, tally.count, f"{tally.area:.0f}", f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.4f}",
            f"{power:.3f}", share]


TALLY_HEADER = ["name", "cells", "area_um2", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "%"]


def main():
    parser = argparse.ArgumentParser(description="Break a sign-off power table down by kind of cell and by unit.")
    parser.add_argument("table", help="sign-off's per-instance power table (power/instances.tsv)")
    parser.add_argument("def_file", metavar="def", help="routed DEF of the same layout")
    parser.add_argument("--lef", action="append", help="cell and macro LEF (repeatable; the platform LEF if none)")
    parser.add_argument("--report", help="sign-off's report.json (default: beside the power folder)")
    parser.add_argument("--clocks-log", help="sign-off's clocks.log (default: beside the table)")
    parser.add_argument("--clock", action="append", help="clock port to trace (default: clk and host_clk)")
    parser.add_argument("--sram-mw", type=float, default=6.0, help="power that sign-off adds per SRAM macro")
    parser.add_argument("--csv", help="also write every table to this CSV file")
    args = parser.parse_args()
    power_folder = os.path.dirname(os.path.abspath(args.table))
    report_path = args.report or os.path.join(os.path.dirname(power_folder), "report.json")
    clocks_path = args.clocks_log or os.path.join(power_folder, "clocks.log")
    roots = args.clock or ["clk", "host_clk"]

    # READ
    table = read_table(args.table)
    masters = read_lef(args.lef or [PLATFORM_LEF])
    components, nets = read_def(args.def_file)
    with opened(report_path) as report_file:
        figures = json.load(report_file).get("figures", {})
    signoff_groups, signoff_registers = read_clocks_log(clocks_path)
    for instance, (master, *_) in table.items():
        if instance not in components:
            raise InputError(f"{instance} is in the power table but not in the DEF")
        if components[instance] != master:
            raise InputError(f"{instance} is {master} in the power table but {components[instance]} in the DEF")
    missing = [instance for instance in components if instance not in table]
    if missing:
        raise InputError(f"{len(missing)} DEF components are not in the power table, {missing[0]} first")
    unknown = sorted({master for master in components.values() if master not in masters})
    if unknown:
        raise InputError(f"no LEF macro for {', '.join(unknown)}")

    # CLASSIFY
    drivers, loads, outputs, inputs, ports = build_graph(components, nets, masters)
    tree, sinks = trace_clocks(roots, components, loads, outputs, ports)
    kinds = {instance: classify(instance, master, masters, tree) for instance, master in components.items()}
    unit, attribution = attribute(kinds, drivers, loads, outputs, inputs)

    by_kind = collections.defaultdict(Tally)
    by_prefix = collections.defaultdict(Tally)
    prefix_kinds = collections.defaultdict(collections.Counter)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(Tally))
    for instance, master in components.items():
        area = masters[master]["area"]
        power = table[instance][1:]
        kind = kinds[instance]
        by_kind[kind].add(area, power)
        if "." not in instance:
            match = re.match(r"[A-Za-z_]*[A-Za-z]", instance)
            prefix = match.group(0) if match else "_N_ (synthesis)"
            by_prefix[prefix].add(area, power)
            prefix_kinds[prefix][kind] += 1
        if kind in ATTRIBUTED:
            by_unit[unit.get(instance, "unassigned")][UNIT_COLUMNS[kind]].add(area, power)
        else:
            by_unit["(" + kind + ")"]["other"].add(area, power)
    sram_count = by_kind["SRAM macros (table)"].count
    sram_adder = sram_count * args.sram_mw
    by_kind["SRAM adder (specification)"].add(0.0, [0.0, 0.0, 0.0, sram_adder], 0)
    by_unit["(SRAM adder (specification))"]["other"].add(0.0, [0.0, 0.0, 0.0, sram_adder], 0)
    table_total = sum(tally.power[3] for kind, tally in by_kind.items() if kind != "SRAM adder (specification)")
    total = table_total + sram_adder
    if abs(total - figures.get("power_mw", 0.0)) > 0.01:
        raise InputError(f"the table and the SRAM adder give {total:.3f} mW, but {report_path} gives "
                         f"power_mw {figures.get('power_mw')}")
    csv_rows = []

    print(f"# generated by scripts/power_breakdown.py from {args.table} and {args.def_file}")
    print(f"# {len(table)} instances, table total {table_total:.3f} mW, with {sram_count} x {args.sram_mw:g} mW "
          f"for the SRAMs {total:.3f} mW")
    print()

    # BY KIND
    rows = [tally_row(kind, by_kind[kind], total) for kind in KINDS]
    overall = Tally()
    for tally in by_kind.values():
        overall.add(tally.area, tally.power, tally.count)
    rows.append(tally_row("TOTAL", overall, total))
    print_table("BY KIND", TALLY_HEADER, rows, csv_rows)

    # FLAT NAME PREFIXES
    rows = []
    for prefix, tally in sorted(by_prefix.items(), key=lambda item: -item[1].power[3]):
        kind_names = ", ".join(f"{kind} {count}" if len(prefix_kinds[prefix]) > 1 else kind
                               for kind, count in prefix_kinds[prefix].most_common())
        rows.append(tally_row(prefix, tally, total) + [kind_names])
    print_table("FLAT NAME PREFIXES", TALLY_HEADER + ["kind"], rows, csv_rows)

    # BY UNIT
    rows = []
    for name, columns in sorted(by_unit.items(), key=lambda item: (item[0].startswith("("),
                                                                   -sum(t.power[3] for t in item[1].values()))):
        cells = []
        for column in ("flops", "logic", "repair"):
            cells += [columns[column].count, f"{columns[column].power[3]:.3f}"] if column in columns else ["", ""]
        unit_total = sum(tally.power[3] for tally in columns.values())
        count = sum(tally.count for tally in columns.values())
        rows.append([name] + cells + [count, f"{unit_total:.3f}", f"{100 * unit_total / total:.1f}"])
    rows.append(["TOTAL"] + [""] * 6 + [overall.count, f"{total:.3f}", "100.0"])
    header = ["name", "flops", "flops_mw", "logic", "logic_mw", "repair", "repair_mw", "cells", "total_mw", "%"]
    print_table(f"BY UNIT (flat cells placed by connectivity: {attribution})", header, rows, csv_rows)

    # CLOCK NETWORK
    gated = collections.Counter()
    free = collections.Counter()
    spare_clocks = collections.Counter()
    sram_pins = collections.Counter()
    other_sinks = []
    for instance, pin, root, gate in sinks:
        base = components[instance].removeprefix(LIBRARY)
        if kinds[instance] == "SRAM macros (table)" and pin in ("clk0", "clk1"):
            sram_pins[pin] += 1
        elif SEQUENTIAL.match(base) and pin in CLOCK_PINS:
            (gated if gate else free)[root, gate] += 1
            if kinds[instance] == "flops, spare":
                spare_clocks[root, gate] += 1
        else:
            other_sinks.append(f"{instance}/{pin}")
    clock_rows = collections.defaultdict(Tally)
    for instance, (root, gate) in tree.items():
        base = components[instance].removeprefix(LIBRARY)
        if CLOCK_GATE.match(base):
            role = "clock gates"
        elif any(kinds[load] == "SRAM macros (table)" for net in outputs[instance] for load, _ in loads[net]):
            role = "SRAM clock drivers"
        else:
            role = "buffers behind gates" if gate else "buffers, free-running"
        clock_rows[f"{root}: {role}"].add(masters[components[instance]]["area"], table[instance][1:])
    rows = [tally_row(name, clock_rows[name], total) for name in sorted(clock_rows)]
    print_table("CLOCK TREE (traced from " + " and ".join(roots) + ")", TALLY_HEADER, rows, csv_rows)

    rows = []
    for root in roots:
        for gate in sorted({gate for (name, gate) in gated if name == root}):
            rows.append([f"{root}, behind {gate}", gated[root, gate], spare_clocks[root, gate]])
        rows.append([f"{root}, free-running", free[root, None], spare_clocks[root, None]])
    rows.append(["gated, all clocks", sum(gated.values()),
                 sum(count for (_, gate), count in spare_clocks.items() if gate)])
    rows.append(["free-running, all clocks", sum(free.values()),
                 sum(count for (_, gate), count in spare_clocks.items() if not gate)])
    print_table("FLOPS BY CLOCK", ["name", "flops", "of them spare"], rows, csv_rows)

    # SRAM AND SPARES
    macros = by_kind["SRAM macros (table)"]
    drivers_tally = Tally()
    for name, tally in clock_rows.items():
        if name.endswith("SRAM clock drivers"):
            drivers_tally.add(tally.area, tally.power, tally.count)
    spare = by_kind["flops, spare"]
    rows = [
        ["SRAM clock pins", sum(sram_pins.values()),
         ", ".join(f"{pin} {count}" for pin, count in sorted(sram_pins.items()))],
        ["SRAM internal power (Liberty puts it on clk0 and clk1)", f"{macros.power[0]:.3f} mW", ""],
        ["SRAM switching and leakage power", f"{macros.power[1] + macros.power[2]:.3f} mW", ""],
        ["SRAM clock drivers", f"{drivers_tally.power[3]:.3f} mW", f"{drivers_tally.count} cells"],
        ["spare flops", spare.count, f"{spare.power[3]:.3f} mW"],
        ["clock loads that are neither flops nor SRAM clock pins", len(other_sinks), " ".join(other_sinks[:8])],
    ]
    print_table("SRAM CLOCK PINS AND SPARE FLOPS", ["name", "value", "note"], rows, csv_rows)

    # AGAINST SIGN-OFF
    flops = by_kind["flops, functional"].power[3] + spare.power[3]
    clock_tree = by_kind["clock tree"].power[3]
    macro_total = macros.power[3] + sram_adder
    checks = [
        ("power_mw", "table total + SRAM adder", total),
        ("macro_power_mw", "SRAM rows + SRAM adder", macro_total),
        ("sequential_power_mw", "flops, functional and spare", flops),
        ("clock_power_mw", "clock tree", clock_tree),
        ("combinational_power_mw", "everything else", total - macro_total - flops - clock_tree),
        ("internal_power_mw", "table internal", overall.power[0]),
        ("switching_power_mw", "table switching", overall.power[1]),
        ("leakage_power_mw", "table leakage", overall.power[2]),
    ]
    rows = []
    for figure, meaning, value in checks:
        if figure not in figures:
            raise InputError(f"{report_path}: no figure {figure}")
        rows.append([figure, f"{figures[figure]:.3f}", f"{value:.3f}", f"{value - figures[figure]:+.3f}", meaning])
    traced, signoff_clock = set(tree), signoff_groups["clock"]
    rows.append(["clock group cells", len(signoff_clock), len(traced), len(traced) - len(signoff_clock),
                 "only sign-off: " + (" ".join(sorted(signoff_clock - traced)[:4]) or "none")
                 + ", only traced: " + (" ".join(sorted(traced - signoff_clock)[:4]) or "none")])
    for root in roots:
        count = sum(value for (name, _), value in (gated + free).items() if name == root)
        count += sum(1 for instance, pin, name, _ in sinks
                     if name == root and pin == "clk0" and kinds[instance] == "SRAM macros (table)")
        rows.append([f"registers on {root}", signoff_registers.get(root, "-"), count,
                     "", "flops, and SRAMs once each"])
    print_table("AGAINST SIGN-OFF (report.json and clocks.log)",
                ["name", "sign-off", "here", "difference", "here is"], rows, csv_rows)
    if args.csv:
        with open(args.csv, "w", newline="") as out:
            csv.writer(out).writerows(csv_rows)


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        sys.exit(f"power_breakdown: {error}")
