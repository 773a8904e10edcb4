#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

import check_floorplan

# UNITS
# In the order of the data flow
UNITS = [
    ("reg_port", "register port", 0x8C564B),
    ("reg_bank", "register bank", 0xC49C94),
    ("nco", "carrier NCO", 0xFF9896),
    ("carrier_loop", "carrier loop", 0xD62728),
    ("rate_loop", "rate loop", 0xFF7F0E),
    ("mixer", "mixer", 0xBCBD22),
    ("halfband", "half-band filter", 0x2CA02C),
    ("farrow", "resampler", 0x17BECF),
    ("normalizer", "normalizer", 0x9467BD),
    ("accumulator", "accumulator", 0x1F77B4),
    ("drain", "drain", 0xE377C2),
    ("clock", "clock trees", 0x000000),
    ("other", "scan, resets, ports", 0xB0B0B0),
]
MACRO_COLOR = 0xE0E0E0
LEGEND_COLUMNS = 4
LEGEND_ROW_UM = 65
PIN_GROUPS = ["reg_", "host_", "tone_a", "tone_b", "adc_sample", "clk", "rst_n", "rd_", "scan_"]
PHYSICAL_CELLS = re.compile(r"__(tapvpwrvgnd|fill|decap|fakediode|diode)_")
CLOCK_CELLS = re.compile(r"__clk(buf|inv)_")

# Register and tree pins lead to no unit: following them back would hand the clock, reset and scan
# enable trees to whichever register they reach first.
CONTROL_PINS = {"CLK", "GATE", "RESET_B", "SET_B", "SCE", "SCD", "DE"}


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", match.group(2), re.S | re.M)
            outputs[match.group(1)] = {name for name, body in pins if re.search(r"DIRECTION\s+OUTPUT", body)}
    return outputs


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise check_floorplan.Unreadable(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))

    components = {}
    for statement in check_floorplan.statements(check_floorplan.section(text, "COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if PHYSICAL_CELLS.search(match.group(2)):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        if place:
            components[match.group(1).replace("\\", "")] = (
                match.group(2), int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3))

    nets = []
    for statement in check_floorplan.statements(check_floorplan.section(text, "NETS")):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        nets.append([(instance.replace("\\", ""), pin) for instance, pin in pins])

    pins = {}
    for statement in check_floorplan.statements(check_floorplan.section(text, "PINS")):
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if place and not re.search(r"USE\s+(POWER|GROUND)", statement):
            pins[re.match(r"-\s+(\S+)", statement).group(1)] = int(place.group(1)) / scale
    return [int(value) / scale for value in die.groups()], components, nets, pins


def unit_of_name(name):
    parts = name.split(".")
    if parts[0] == "g_normalizer":
        return "normalizer"
    if len(parts) > 1 and parts[0].startswith("u_"):
        unit = parts[0][2:]
        return unit if any(unit == key for key, _, _ in UNITS) else "other"
    return None


def attribute(components, nets, outputs):
    # Named instances carry their unit. Each unnamed cell takes the unit of the nearest register or
    # macro that its output reaches, else of the nearest one that drives it.
    unit = {}
    for name, (master, _, _, _) in components.items():
        if CLOCK_CELLS.search(master):
            unit[name] = "clock"
        elif unit_of_name(name):
            unit[name] = unit_of_name(name)

    driver = {}
    loads = collections.defaultdict(list)
    for index, pins in enumerate(nets):
        for instance, pin in pins:
            if instance == "PIN" or instance not in components:
                continue
            if pin in outputs.get(components[instance][0], ()):
                driver[index] = instance
            else:
                loads[instance].append((index, pin))
    fanout = collections.defaultdict(list)
    for index, pins in enumerate(nets):
        if index in driver:
            fanout[driver[index]] += [instance for instance, pin in pins if instance in components and instance != driver[index]]

    frontier = [name for name in unit if unit[name] != "clock"]
    while frontier:
        following = []
        for name in frontier:
            for index, pin in loads[name]:
                source = driver.get(index)
                if pin not in CONTROL_PINS and source and source not in unit:
                    unit[source] = unit[name]
                    following.append(source)
        frontier = following

    frontier = [name for name in unit if unit[name] != "clock"]
    while frontier:
        following = []
        for name in frontier:
            for load in fanout[name]:
                if load not in unit:
                    unit[load] = unit[name]
                    following.append(load)
        frontier = following
    return {name: unit.get(name, "other") for name in components}


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))] if ordered else float("nan")


def draw(path, width, die, components, sizes, unit, pins, title):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("band")
    layers = {key: layout.layer(index + 1, 0) for index, (key, _, _) in enumerate(UNITS)}
    macro_layer = layout.layer(100, 0)
    pin_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)

    def rect(layer, left, bottom, right, top_edge):
        top.shapes(layer).insert(db.DBox(left, bottom, right, top_edge))

    rect(text_layer, die[0], die[1], die[2], die[1] + 0.001)
    for name, (master, x, y, orient) in components.items():
        cell_width, cell_height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            cell_width, cell_height = cell_height, cell_width
        layer = macro_layer if master == check_floorplan.SRAM else layers[unit[name]]
        rect(layer, x, y, x + cell_width, y + cell_height)
    for x in pins.values():
        rect(pin_layer, x - 1.0, die[1], x + 1.0, die[1] + 12.0)

    # Legend under the die
    span = die[2] - die[0]
    swatch = span / 90
    present = set(unit.values())
    for index, (key, label, _) in enumerate([entry for entry in UNITS if entry[0] in present]):
        left = die[0] + (index % LEGEND_COLUMNS) * span / LEGEND_COLUMNS
        bottom = die[1] - 80 - (index // LEGEND_COLUMNS) * LEGEND_ROW_UM
        rect(layers[key], left, bottom, left + swatch, bottom + swatch)
        text = db.DText(label, db.DTrans(left + 1.6 * swatch, bottom + swatch / 2))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)
    top.shapes(text_layer).insert(db.DText(title, db.DTrans(die[0], die[3] + 30)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "0.1")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("band").cell_index(), index)
    view.max_hier()

    def show(layer_number, color, frame=None):
        node = lay.LayerPropertiesNode()
        node.source = f"{layer_number}/0"
        node.fill_color = color
        node.frame_color = color if frame is None else frame
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)

    show(100, MACRO_COLOR, 0x808080)
    for index, (_, _, color) in enumerate(UNITS):
        show(index + 1, color)
    show(101, 0x000000)
    show(102, 0x000000)
    rows = -(-len(UNITS) // LEGEND_COLUMNS)
    window = db.DBox(die[0] - 20, die[1] - 100 - rows * LEGEND_ROW_UM, die[2] + 20, die[3] + 110)
    view.zoom_box(window)
    height = int(round(width * window.height() / window.width()))
    view.save_image(path, width, height)


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd")
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=700)
    args = parser.parse_args()
    if not args.lef:
        args.lef = [os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
                    os.path.join(root, "build", "flow", "views", f"{check_floorplan.SRAM}.lef")]

    try:
        sizes = check_floorplan.read_lef_sizes(args.lef)
        outputs = read_lef_outputs(args.lef)
        die, components, nets, pins = read_def(args.def_file)
        missing = sorted({master for master, _, _, _ in components.values() if master not in sizes})
        if missing:
            raise check_floorplan.Unreadable(f"no LEF size for {' '.join(missing[:5])}")
    except (OSError, check_floorplan.Unreadable, AttributeError) as error:
        print(f"cannot read the layout: {error}")
        return 2
    unit = attribute(components, nets, outputs)
    draw(args.image, args.width, die, components, sizes, unit, pins, args.title)

    # Placement of each unit, by cell area
    macros = [y for master, _, y, _ in components.values() if master == check_floorplan.SRAM]
    band_top = min(macros) if macros else die[3]
    print(f"band: {die[1]:.1f} to {band_top:.1f} um")
    print(f"{'unit':22s} {'cells':>6s} {'area um2':>9s} {'x mean':>7s} {'x 10%':>7s} {'x 90%':>7s} "
          f"{'y mean':>7s} {'in band':>7s}")
    for key, label, _ in UNITS:
        cells = [(x + sizes[master][0] / 2, y + sizes[master][1] / 2, sizes[master][0] * sizes[master][1])
                 for name, (master, x, y, _) in components.items()
                 if unit[name] == key and master != check_floorplan.SRAM]
        if not cells:
            continue
        area = sum(weight for _, _, weight in cells)
        x_mean = sum(x * weight for x, _, weight in cells) / area
        y_mean = sum(y * weight for _, y, weight in cells) / area
        in_band = sum(weight for _, y, weight in cells if y < band_top) / area
        xs = [x for x, _, _ in cells]
        print(f"{label:22s} {len(cells):6d} {area:9.0f} {x_mean:7.0f} {percentile(xs, 0.1):7.0f} "
              f"{percentile(xs, 0.9):7.0f} {y_mean:7.0f} {100 * in_band:6.0f}%")

    print("pins (x from, x to):")
    for group in PIN_GROUPS:
        xs = [x for name, x in pins.items() if name.startswith(group)]
        if xs:
            print(f"  {group:12s} {min(xs):7.0f} {max(xs):7.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
