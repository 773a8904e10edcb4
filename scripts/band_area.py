#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import check_floorplan
import power_breakdown

LIBRARY = "sky130_fd_sc_hd__"
CLOCKS = ["clk", "host_clk"]

# KINDS OF CELLS THAT THE LAYOUT ADDS
# Matched by instance name, in this order, for cells that synthesis did not make
ADDED_KINDS = [
    ("logic rebuilt by repair", ["remap*"], r"remap\d+"),
    ("repair buffers", ["rebuffer*", "load_slew*", "max_cap*", "max_length*", "split*", "wire*"],
     r"(rebuffer|load_slew|max_cap|max_length|split|wire)\d+"),
    ("hold buffers", ["hold*"], r"hold\d+"),
    ("glitch filter delays", ["even*"], r"even\d+"),
    ("antenna repair", ["ANTENNA_*", "antbuf*", "antload*"], r"ANTENNA_\d+|antbuf\d+|antload\d+"),
    ("clock tree", ["clkbuf_*", "clkload*", "eco_np_clock_leaf*", "any other cell that the clock nets pass through"],
     r"(clkbuf_|clkload|eco_np_clock_leaf).*"),
    ("SRAM pin drivers", ["u_*.u_sram_*_driver"], r"u_\w+\.u_sram_\w+_driver"),
    ("reset tree", ["reset_core_*"], r"reset_core_.*"),
    ("scan enable tree", ["scan_enable_*", "eco_np_scan_enable*"], r"(scan_enable_|eco_np_scan_enable).*"),
    ("port buffers", ["input*", "output*", "*_port*", "scan_out_buffer_*"],
     r"input\d+|output\d+|\w+_port\d*|scan_out_buffer_\d+"),
    ("tie cells split by the layout", ["u_*_N with a conb master"], None),
    ("ECO cone cells", ["eco_np_cell*"], r"eco_np_cell\d+"),
    ("spare groups", ["spare_*"], r"spare_.*"),
]
TIE = re.compile(r"__conb_\d+$")
SCAN_FLOP = re.compile(r"(s?)(e?df\w*?)_(\d+)")


class Failure(Exception):
    pass


# INPUTS

def read_netlist(path, sizes):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*endmodule\b", text, re.M):
        raise Failure(f"{path} has no endmodule")
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    masters = {}
    pins = {}
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words or words[0] in ("module", "endmodule", "input", "output", "inout", "wire", "assign"):
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise Failure(f"{path}: cannot read the statement {statement.strip()[:80]}")
        master, name = match.group(1), power_breakdown.unescape(match.group(2))
        if master not in sizes:
            raise Failure(f"{path}: no LEF size for {master} ({name})")
        masters[name] = master
        pins[name] = [(pin, [power_breakdown.unescape(net) for net in re.findall(r"\\\S+|[^\s{},]+", value)])
                      for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))]
    if not masters:
        raise Failure(f"{path} instantiates no cells")
    return masters, pins


def netlist_units(masters, pins, directions):
    drivers, loads = collections.defaultdict(list), collections.defaultdict(list)
    outputs, inputs = collections.defaultdict(list), collections.defaultdict(list)
    for instance, connections in pins.items():
        known = directions[masters[instance]]["pins"]
        for pin, nets in connections:
            # A bus is connected by a concatenation, most significant bit first
            bits = [pin] if pin in known else [f"{pin}[{index}]" for index in reversed(range(len(nets)))]
            if len(bits) != len(nets) or any(bit not in known for bit in bits):
                raise Failure(f"{masters[instance]} has no pin {pin} of width {len(nets)} ({instance})")
            for bit, net in zip(bits, nets):
                if known[bit] == "OUTPUT":
                    drivers[net].append(instance)
                    outputs[instance].append(net)
                else:
                    loads[net].append((instance, pin))
                    inputs[instance].append((net, pin))
    kinds = {instance: "other logic" for instance in masters}
    unit, summary = power_breakdown.attribute(kinds, drivers, loads, outputs, inputs)
    return {instance: unit.get(instance, "unattributed") for instance in masters}, summary


def clock_tree_cells(design, masters):
    components = {power_breakdown.unescape(name): component["master"]
                  for name, component in design["components"].items()}
    nets = {name: [(power_breakdown.unescape(instance), pin) for instance, pin in net["pins"]]
            for name, net in design["nets"].items()}
    _, loads, outputs, _, ports = power_breakdown.build_graph(components, nets, masters)
    tree, _ = power_breakdown.trace_clocks(CLOCKS, components, loads, outputs, ports)
    return set(tree)


# BAND
# The band and its cells are those of the floorplan check. A cell counts where its centre lies below
# the lowest SRAM's halo, and a tap cell where its origin does.
def band_cells(design, settings, sizes):
    core = [float(value) for value in settings["CORE_AREA"].split()]
    halo = float(settings["SRAM_HALO"])
    macros = [check_floorplan.box(component, sizes) for component in design["components"].values()
              if component["master"] == check_floorplan.SRAM]
    if not macros:
        raise Failure("the DEF places no SRAM")
    band_top = min(bottom for _, bottom, _, _ in macros) - halo
    if band_top <= core[1]:
        raise Failure(f"the lowest SRAM's halo ends at {band_top:.2f} um, below the core's bottom edge")
    cells = {}
    for name, component in design["components"].items():
        master = component["master"]
        if master == check_floorplan.SRAM or component["y"] is None:
            continue
        if master not in sizes:
            raise Failure(f"no LEF size for {master} ({name})")
        height = sizes[master][1]
        if "tapvpwrvgnd" in master:
            inside = component["y"] < band_top
        elif check_floorplan.PHYSICAL_CELLS.search(master):
            inside = False
        else:
            inside = component["y"] + height / 2 < band_top
        if inside:
            cells[power_breakdown.unescape(name)] = master
    return cells, (core[2] - core[0]) * (band_top - core[1]), band_top - core[1]


class Figures(check_floorplan.Report):
    def __init__(self):
        super().__init__()
        self.values = {}

    def figure(self, name, value, passed, limit=""):
        self.values[name] = str(value)


# The floorplan check's own figure
def check_density(design, settings, sizes, netlist):
    figures = Figures()
    check_floorplan.check_area(design, settings, sizes, check_floorplan.netlist_cell_area(netlist, sizes), figures)
    return figures.values["band_density_pct"]


# TALLY

def area(sizes, master):
    if master not in sizes:
        raise Failure(f"no LEF size for {master}")
    width, height = sizes[master]
    return width * height


def function(master):
    return re.sub(r"_\d+$", "", master.removeprefix(LIBRARY))


def scan_master(netlist_master, layout_master):
    # The scan version of a flop at the drive that synthesis gave it
    before = SCAN_FLOP.fullmatch(netlist_master.removeprefix(LIBRARY))
    after = SCAN_FLOP.fullmatch(layout_master.removeprefix(LIBRARY))
    if not before or not after or before.group(1) or not after.group(1) or before.group(2) != after.group(2):
        return None
    return f"{LIBRARY}s{before.group(2)}_{before.group(3)}"


def added_kind(instance, master, clock_cells):
    for label, _, pattern in ADDED_KINDS:
        if pattern and re.fullmatch(pattern, instance):
            return label
    if instance in clock_cells:
        return "clock tree"
    if TIE.search(master) and re.fullmatch(r"u_\w+\..*_\d+", instance):
        return "tie cells split by the layout"
    return None


def tally_layout(name, def_file, netlist, settings_file, sizes, directions):
    settings = check_floorplan.read_settings(settings_file)
    with open(def_file, "rb") as handle:
        handle.seek(0, 2)
        handle.seek(max(0, handle.tell() - 256))
        if b"END DESIGN" not in handle.read():
            raise Failure(f"{def_file} has no END DESIGN")
    design = check_floorplan.read_def(def_file)
    masters, pins = read_netlist(netlist, sizes)
    units, attribution = netlist_units(masters, pins, directions)
    clock_cells = clock_tree_cells(design, directions)
    cells, band, height = band_cells(design, settings, sizes)

    rows = collections.defaultdict(lambda: [0, 0.0])
    resizing = collections.defaultdict(lambda: [0.0, 0.0])
    unclassified = collections.Counter()
    matched = same = 0
    for instance, master in cells.items():
        placed = area(sizes, master)
        if "tapvpwrvgnd" in master:
            rows["taps"][0] += 1
            rows["taps"][1] += placed
            continue
        if instance not in masters:
            kind = added_kind(instance, master, clock_cells)
            if kind is None:
                kind = "unclassified"
                unclassified[re.sub(r"\d+", "N", instance)] += 1
            rows[kind][0] += 1
            rows[kind][1] += placed
            continue

        # Netlist cells at their synthesized size, then the scan swap and the repairs' sizing
        unit = units[instance]
        before = area(sizes, masters[instance])
        rows["logic", unit][0] += 1
        rows["logic", unit][1] += before
        matched += 1
        scan = scan_master(masters[instance], master)
        if scan:
            same += 1
            rows["scan flop swap"][0] += 1
            rows["scan flop swap"][1] += area(sizes, scan) - before
            before = area(sizes, scan)
        elif function(master) == function(masters[instance]):
            same += 1
        if placed != before:
            kind = "resized up" if placed > before else "resized down"
            rows[kind][0] += 1
            rows[kind][1] += placed - before
            resizing[unit][placed < before] += placed - before

    # A netlist of another synthesis run shares the flat names but not the cells behind them.
    if not matched or same < 0.5 * matched:
        raise Failure(f"{name}: only {same} of the {matched} band cells named in {netlist} keep their function, "
                      f"so the netlist is not this layout's")
    total = sum(area(sizes, master) for master in cells.values())
    if rows["unclassified"][1] > 0.01 * total:
        raise Failure(f"{name}: {rows['unclassified'][1]:.0f} um2 of the band is unclassified "
                      f"({', '.join(sorted(unclassified))})")
    kinds_total = sum(value for _, value in rows.values())
    if abs(kinds_total - total) > 1e-3:
        raise Failure(f"{name}: the kinds sum to {kinds_total:.3f} um2, the band's cells to {total:.3f} um2")
    density = 100.0 * total / band
    checked = check_density(design, settings, sizes, netlist)
    if f"{density:.1f}" != checked:
        raise Failure(f"{name}: {density:.2f}% of the band here, but the floorplan check gives {checked}%")
    placed_names = {power_breakdown.unescape(component) for component in design["components"]}
    removed = [instance for instance in masters if instance not in placed_names]
    return {
        "rows": rows, "resizing": resizing, "unclassified": unclassified, "band": band, "height": height,
        "total": total, "cells": len(cells), "density": density, "checked": checked, "attribution": attribution,
        "matched": (matched, same),
        "removed": (len(removed), sum(area(sizes, masters[instance]) for instance in removed)),
    }


# OUTPUT

def signed(value, digits=0):
    text = f"{value:+.{digits}f}"
    return text[1:] if float(text) == 0 else text


def table(header, groups, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    spans = []
    column = 1
    for label, count in groups:
        spans.append((label, column, column + count))
        column += count
    for label, first, last in spans:
        need = len(label) - (sum(widths[first:last]) + 2 * (last - first - 1))
        if need > 0:
            widths[last - 1] += need

    def line(values):
        return "  ".join(str(value).ljust(widths[0]) if index == 0 else str(value).rjust(widths[index])
                         for index, value in enumerate(values)).rstrip()

    # A blank first cell would join the header to the row above, so it holds a backslash
    rule = "  ".join("=" * width for width in widths)
    top = ["\\".ljust(widths[0])]
    under = ["-" * widths[0]]
    for label, first, last in spans:
        span = sum(widths[first:last]) + 2 * (last - first - 1)
        top.append(label.ljust(span))
        under.append("-" * span)
    lines = [rule, "  ".join(top).rstrip(), "  ".join(under), line(header), rule]
    lines += [line(row) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Tabulate the band's cell area by kind for two routed layouts.")
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEF (repeatable)")
    parser.add_argument("--layout", nargs=4, action="append", required=True,
                        metavar=("NAME", "DEF", "NETLIST", "SETTINGS"),
                        help="routed DEF, the synthesized netlist of its cells and its layout settings")
    args = parser.parse_args()
    if len(args.layout) != 2:
        parser.error("give --layout exactly twice")

    try:
        sizes = check_floorplan.read_lef_sizes(args.lef)
        directions = power_breakdown.read_lef(args.lef)
        layouts = [(name, tally_layout(name, def_file, netlist, settings, sizes, directions))
                   for name, def_file, netlist, settings in args.layout]
    except (OSError, check_floorplan.Unreadable, power_breakdown.InputError, Failure,
            AttributeError, KeyError, ValueError, IndexError) as error:
        print(f"band_area: {error}", file=sys.stderr)
        return 2
    (first_name, first), (second_name, second) = layouts

    # BY KIND
    units = sorted({key[1] for _, layout in layouts for key in layout["rows"] if key[0] == "logic"},
                   key=lambda unit: (unit == "unattributed", unit))
    order = [("logic", unit) for unit in units] + ["scan flop swap", "resized up", "resized down"]
    order += [label for label, _, _ in ADDED_KINDS] + ["taps", "unclassified"]
    rows = []
    for key in order:
        if not any(key in layout["rows"] for _, layout in layouts):
            continue
        row = [f"logic, {key[1]}" if key[0] == "logic" else key]
        shares = []
        for _, layout in layouts:
            count, value = layout["rows"].get(key, (0, 0.0))
            shares.append(100 * value / layout["band"])
            row += [count, f"{value:.0f}", f"{shares[-1]:.2f}"]
        change = second["rows"].get(key, (0, 0.0))[1] - first["rows"].get(key, (0, 0.0))[1]
        rows.append(row + [signed(change), signed(shares[1] - shares[0], 2)])
    row = ["band total"]
    for _, layout in layouts:
        row += [layout["cells"], f"{layout['total']:.0f}", f"{layout['density']:.2f}"]
    rows.append(row + [signed(second["total"] - first["total"]), signed(second["density"] - first["density"], 2)])
    header = ["Kind"] + ["Cells", "Area (um2)", "Band (%)"] * 2 + ["Area (um2)", "Points"]
    groups = [(first_name, 3), (second_name, 3), (f"{second_name} less {first_name}", 2)]
    print(f".. generated by scripts/band_area.py from {args.layout[0][1]} and {args.layout[1][1]}")
    print()
    print(table(header, groups, rows))
    print()

    # SIZING BY UNIT
    print("The sizing rows by unit:")
    print()
    rows = []
    for unit in units:
        row = [unit]
        for _, layout in layouts:
            up, down = layout["resizing"].get(unit, (0.0, 0.0))
            row += [signed(up), signed(down), signed(up + down)]
        net = [sum(layout["resizing"].get(unit, (0.0, 0.0))) for _, layout in layouts]
        rows.append(row + [signed(net[1] - net[0])])
    header = ["Unit"] + ["Up (um2)", "Down (um2)", "Net (um2)"] * 2 + ["Net (um2)"]
    groups = [(first_name, 3), (second_name, 3), ("Difference", 1)]
    print(table(header, groups, rows))
    print()

    # NOTES
    for label, patterns, _ in ADDED_KINDS:
        print(f"* {label}: {', '.join(patterns)}")
    found = sorted({pattern for _, layout in layouts for pattern in layout["unclassified"]})
    print(f"* unclassified: {', '.join(found) if found else 'none'}")
    print()
    for name, layout in layouts:
        matched, same = layout["matched"]
        removed, removed_area = layout["removed"]
        print(f"* {name}: the band is {layout['height']:.2f} um tall ({layout['band']:.0f} um2), and the floorplan "
              f"check gives band_density_pct {layout['checked']}. {matched} band cells are in the netlist by name, "
              f"{same} of them with the same function. Flat cells by connectivity: {layout['attribution']}. "
              f"{removed} netlist cells ({removed_area:.0f} um2) are not in the layout.")
    print("* Logic rows hold netlist cells at the size that synthesis gave them. The scan swap and sizing rows add "
          "the change to the placed cell, and count the cells changed.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
