#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

import numpy

import scan_shift

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
UTILIZATION_MAX_PCT = 43.0
BAND_DENSITY_MAX_PCT = 68.0
SCAN_CHAINS = 9
SCAN_ENABLE_FANOUT_MAX = 50
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
GRID_LAYERS = {"met1", "met4", "met5"}
MACRO_GRID_UM = 6.9
MACRO_TOP_OFFSET_UM = 0.8
WRITE_EDGE = {"W": "east", "E": "west"}
WIDE_GRID_UM = 0.68
WIDE_BOTTOM_OFFSET_UM = 0.15
# Unrotated, both S and FS put the read data on the south edge and the write data on the north edge.
WIDE_WRITE_EDGE = {"S": "east", "FS": "west"}
PHYSICAL_CELLS = re.compile(r"__(tapvpwrvgnd|fill|decap|fakediode)_")
ROUTE_ENTRY = re.compile(r"\b(?:ROUTED|NEW)\s+(\S+)(.*?)(?=\bNEW\b|\Z)", re.S)
ROUTE_POINT = re.compile(r"\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)")
VIA_NAME = re.compile(r"\)\s*([A-Za-z_]\w*)")
BUFFERS = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTERS = re.compile(r"__(inv|clkinv)_\d+$")


class Unreadable(Exception):
    pass


def read_exports(path):
    # A revision's settings include the shared file by its folder and then add to it.
    settings = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        included = re.match(r"^\s*include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)\s*$", line)
        if included:
            settings.update(read_exports(os.path.join(os.path.dirname(path), included.group(1))))
            continue
        if re.match(r"^\s*-?include\b", line):
            raise Unreadable(f"{path} includes a file that is not beside it: {line.strip()}")
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def wide_layout(settings):
    # The wide derivative alone sets its channels, and its macros are not rotated.
    return "SRAM_CHANNELS" in settings


def read_settings(path):
    settings = read_exports(path)
    for key in ("DIE_AREA", "CORE_AREA", "SRAM_HALO", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if key not in settings:
            raise Unreadable(f"{path} does not set {key}")
    return settings


def read_lef_vias(paths):
    vias = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^VIA\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            vias[match.group(1)] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M))
    if not vias:
        raise Unreadable("no LEF defines a via")
    return vias


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if SRAM not in sizes:
        raise Unreadable(f"no LEF gives the size of {SRAM}")
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        raise Unreadable(f"DEF has no {name} section")
    return match.group(1)


def statements(body):
    return [part.strip() for part in body.split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable("DEF has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"scale": scale, "die": [int(value) / scale for value in die.groups()]}

    components = {}
    for statement in statements(section(text, "COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for statement in statements(section(text, "PINS")):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        if re.search(r"USE\s+(POWER|GROUND)", statement):
            continue
        layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not layer or not place:
            pins[name] = None
            continue
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        px, py = int(place.group(2)), int(place.group(3))
        pins[name] = {"layer": layer.group(1), "x": px / scale,
                      "ymin": (py + min(y0, y1)) / scale, "ymax": (py + max(y0, y1)) / scale}
    design["pins"] = pins

    blockages = []
    match = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.S | re.M)
    for statement in statements(match.group(1) if match else ""):
        rect = re.search(r"PLACEMENT\s+\+\s+SOFT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if rect:
            blockages.append([int(value) / scale for value in rect.groups()])
    design["soft_blockages"] = blockages

    # A routing entry is wiring on its layer where it has two points or a patch. A lone point with a
    # via is only the via's landing.
    nets = {}
    for statement in statements(section(text, "NETS")):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        wires, vias = set(), set()
        for layer, entry in ROUTE_ENTRY.findall(statement):
            if len(ROUTE_POINT.findall(entry)) >= 2 or re.search(r"\b(RECT|VIRTUAL)\b", entry):
                wires.add(layer)
            vias |= set(VIA_NAME.findall(entry)) - {"RECT", "VIRTUAL", "MASK"}
        nets[name] = {
            "pins": re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]),
            "layers": wires,
            "vias": vias,
        }
    design["nets"] = nets

    via_layers = {}
    match = re.search(r"^VIAS\s+\d+\s*;(.*?)^END\s+VIAS", text, re.S | re.M)
    for statement in statements(match.group(1) if match else ""):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)
        via_layers[name] = set(layers.groups()) if layers else set(re.findall(r"\+\s*RECT\s+(\S+)", statement))
    design["via_layers"] = via_layers

    grid_layers = set()
    for statement in statements(section(text, "SPECIALNETS")):
        for layer, width, shape in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)", statement):
            if int(width) > 0 and shape != "DRCFILL":
                grid_layers.add(layer)
    design["grid_layers"] = grid_layers
    return design


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def mark(mask, rect, origin):
    x0, y0 = origin
    left, bottom, right, top = (int(round(value)) for value in (rect[0] - x0, rect[1] - y0, rect[2] - x0, rect[3] - y0))
    mask[max(bottom, 0):max(top, 0), max(left, 0):max(right, 0)] = True


class Report:
    def __init__(self):
        self.misses = 0

    def figure(self, name, value, passed, limit=""):
        if not passed:
            self.misses += 1
        print(f"{'PASS' if passed else 'FAIL'}  {name:32s} {value}  {limit}")


def check_area(design, settings, sizes, netlist_area, report, max_utilization=UTILIZATION_MAX_PCT):
    wide = wide_layout(settings)
    core = [float(value) for value in settings["CORE_AREA"].split()]
    halo = float(settings["SRAM_HALO"])
    die = [float(value) for value in settings["DIE_AREA"].split()]
    report.figure("die_area_um", " ".join(f"{value:g}" for value in design["die"]),
                  all(abs(a - b) < 0.01 for a, b in zip(design["die"], die)), f"config {settings['DIE_AREA']}")

    macros = [box(component, sizes) for component in design["components"].values() if component["master"] == SRAM]
    origin = (core[0], core[1])
    shape = (int(round(core[3] - core[1])), int(round(core[2] - core[0])))
    blocked = numpy.zeros(shape, dtype=bool)
    for left, bottom, right, top in macros:
        mark(blocked, (left - halo, bottom - halo, right + halo, top + halo), origin)
    for rect in design["soft_blockages"]:
        mark(blocked, rect, origin)

    # The gaps between the macro rows and along the north edge count as channels too.
    if macros:
        rows = sorted({(round(bottom, 3), round(top, 3)) for _, bottom, _, top in macros})
        for (_, lower_top), (upper_bottom, _) in zip(rows, rows[1:]):
            mark(blocked, (core[0], lower_top, core[2], upper_bottom), origin)
        mark(blocked, (core[0], rows[-1][1], core[2], core[3]), origin)
    placeable = float(shape[0] * shape[1] - blocked.sum())
    band_top = min(bottom for _, bottom, _, _ in macros) - halo if macros else core[3]

    cell_area = 0.0
    band_area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master == SRAM or master not in sizes or component["x"] is None or PHYSICAL_CELLS.search(master):
            continue
        width, height = sizes[master]
        cell_area += width * height
        if component["y"] + height / 2 < band_top:
            band_area += width * height
    for component in design["components"].values():
        if "tapvpwrvgnd" in component["master"] and component["y"] is not None and component["y"] < band_top:
            band_area += sizes[component["master"]][0] * sizes[component["master"]][1]
    band = (core[2] - core[0]) * (band_top - core[1])

    # In the wide derivative the plan counts the band alone as placeable. The strips of channel
    # between the macro halos and the channel blockages are left out.
    if wide:
        placeable = max(band, 0.0)
        report.figure("placeable_area_um2", f"{placeable:.0f}", placeable > 0, "the band below the lower row's halo")
    else:
        report.figure("placeable_area_um2", f"{placeable:.0f}", placeable > 0)
    report.figure("netlist_cell_area_um2", f"{netlist_area:.0f}", netlist_area > 0)
    report.figure("placed_cell_area_um2", f"{cell_area:.0f}", cell_area > 0)
    utilization = 100.0 * netlist_area / placeable if placeable else 100.0
    report.figure("utilization_pct", f"{utilization:.1f}", utilization <= max_utilization,
                  f"max {max_utilization}")

    # The usual figure, over the core less the macros, is only reported beside the plan's
    free = (core[2] - core[0]) * (core[3] - core[1]) - sum((right - left) * (top - bottom)
                                                           for left, bottom, right, top in macros)
    for name, area in (("utilization_core_pct", netlist_area), ("placed_utilization_core_pct", cell_area)):
        usual = 100.0 * area / free if free > 0 else 100.0
        report.figure(name, f"{usual:.1f}", free > 0, "over the core less the macros, no limit")
    placed_utilization = 100.0 * cell_area / placeable if placeable else 100.0
    report.figure("placed_utilization_pct", f"{placed_utilization:.1f}", placeable > 0,
                  "layout's cells over the placeable area, no limit")
    spare_area = sum(sizes[component["master"]][0] * sizes[component["master"]][1]
                     for name, component in design["components"].items()
                     if name.startswith("spare_") and component["master"] in sizes)
    spare_count = sum(1 for name in design["components"] if name.startswith("spare_"))
    spare_points = 100.0 * spare_area / placeable if placeable else 0.0
    report.figure("spare_cell_area_um2", f"{spare_area:.0f}", spare_area > 0 and placeable > 0,
                  f"{spare_count} cells, {spare_points:.1f} points of the layout's figure")
    density = 100.0 * band_area / band if band > 0 else 100.0
    report.figure("band_density_pct", f"{density:.1f}", density <= BAND_DENSITY_MAX_PCT,
                  f"max {BAND_DENSITY_MAX_PCT} over a band {band_top - core[1]:.1f} um tall")
    return core, macros


def covered_share(rect, blockages):
    left, bottom, right, top = rect
    overlap = 0.0
    for b_left, b_bottom, b_right, b_top in blockages:
        width = min(right, b_right) - max(left, b_left)
        height = min(top, b_top) - max(bottom, b_bottom)
        if width > 0 and height > 0:
            overlap += width * height
    area = (right - left) * (top - bottom)
    return overlap / area if area > 0 else 0.0


def check_channels(design, core, macros, report, wide=False):
    columns = sorted({(round(left, 3), round(right, 3)) for left, _, right, _ in macros})
    edges = [core[0]] + [value for column in columns for value in column] + [core[2]]
    band_top = min(bottom for _, bottom, _, _ in macros) if macros else core[3]
    channels = [(edges[i], band_top, edges[i + 1], core[3]) for i in range(0, len(edges), 2)]
    covered = sum(1 for channel in channels if covered_share(channel, design["soft_blockages"]) >= 0.99)
    report.figure("channels_with_soft_blockage", f"{covered} of {len(channels)}", covered == 5 and len(channels) == 5,
                  "need 5 of 5")

    # ROW GAP AND NORTH GAP
    if wide:
        rows = sorted({(round(bottom, 3), round(top, 3)) for _, bottom, _, top in macros})
        gaps = [(core[0], lower[1], core[2], upper[0]) for lower, upper in zip(rows, rows[1:])]
        if rows:
            gaps.append((core[0], rows[-1][1], core[2], core[3]))
        covered = sum(1 for gap in gaps if covered_share(gap, design["soft_blockages"]) >= 0.99)
        report.figure("gaps_with_soft_blockage", f"{covered} of {len(gaps)}", covered == 2 and len(gaps) == 2,
                      "row gap and north gap")


def check_macros(design, sizes, report, wide=False):
    write_edge = WIDE_WRITE_EDGE if wide else WRITE_EDGE
    macros = {name: component for name, component in design["components"].items() if component["master"] == SRAM}
    report.figure("srams", len(macros), len(macros) == 8, "need 8")
    placed = {}
    for name, component in macros.items():
        match = re.search(r"u_sram_p([01])_([iq])_(lo|hi)\.u_macro$", name.replace("\\", ""))
        if not match or component["x"] is None:
            report.figure(f"sram {name}", "unnamed or unplaced", False)
            continue
        placed[name] = (match.group(2), box(component, sizes), component)

    oriented = sum(1 for _, _, component in placed.values() if component["orient"] in write_edge)
    if wide:
        report.figure("srams_unrotated", f"{oriented} of {len(placed)}", oriented == 8 and len(placed) == 8,
                      "R180 or MX, read data south")
    else:
        report.figure("srams_rotated_90", f"{oriented} of {len(placed)}", oriented == 8 and len(placed) == 8,
                      "R90 or R270")
    fixed = sum(1 for _, _, component in placed.values() if component["status"] == "FIXED")
    report.figure("srams_fixed", f"{fixed} of {len(placed)}", fixed == len(placed) and fixed == 8)

    rows = sorted({round(rect[1], 3) for _, rect, _ in placed.values()})
    columns = sorted({round(rect[0], 3) for _, rect, _ in placed.values()})
    per_row = [sum(1 for _, rect, _ in placed.values() if round(rect[1], 3) == row) for row in rows]
    report.figure("sram_rows", f"{len(rows)} rows of {per_row}", len(rows) == 2 and per_row == [4, 4])
    report.figure("sram_columns", len(columns), len(columns) == 4)

    if len(columns) == 4:
        wrong_side = [name for name, (part, rect, _) in placed.items()
                      if (columns.index(round(rect[0], 3)) < 2) != (part == "i")]
        report.figure("i_west_q_east", "ok" if not wrong_side else " ".join(wrong_side), not wrong_side)
        facing = []
        for name, (_, rect, component) in placed.items():
            column = columns.index(round(rect[0], 3))
            wanted = "east" if column in (0, 2) else "west"
            if write_edge.get(component["orient"]) != wanted:
                facing.append(name)
        report.figure("write_edges_face_shared_channel", "ok" if not facing else " ".join(facing), not facing)

    # The rotated macros keep their north edge pins on the 6.9 um pin grid. The wide derivative's keep
    # their east and west edge pins on met3 tracks, which hang from the lower edge.
    if wide:
        name, edge, offset, grid = "sram_bottom_edges_on_grid", 1, WIDE_BOTTOM_OFFSET_UM, WIDE_GRID_UM
    else:
        name, edge, offset, grid = "sram_top_edges_on_grid", 3, MACRO_TOP_OFFSET_UM, MACRO_GRID_UM
    off_grid = []
    for instance, (_, rect, _) in placed.items():
        steps = (rect[edge] - offset) / grid
        if abs(steps - round(steps)) * grid > 0.01:
            off_grid.append(instance)
    report.figure(name, "ok" if not off_grid else " ".join(off_grid), not off_grid,
                  f"{offset} um above a multiple of {grid} um")


def check_pins(design, order_file, report):
    with open(order_file) as handle:
        order = [row["pin"] for row in csv.DictReader(handle)]
    pins = design["pins"]
    report.figure("pins", len(pins), len(pins) == len(order) == 218 and set(pins) == set(order),
                  f"{len(order)} in the pin-order file")
    south = [name for name, pin in pins.items() if pin and abs(pin["ymin"] - design["die"][1]) < 0.01]
    report.figure("pins_on_south_edge", f"{len(south)} of {len(pins)}", len(south) == len(pins))
    placed = [name for name in order if name in pins and pins[name]]
    by_x = sorted(placed, key=lambda name: pins[name]["x"])
    first_wrong = next((name for name, expected in zip(by_x, placed) if name != expected), None)
    report.figure("pins_in_file_order", "ok" if first_wrong is None else f"out of order at {first_wrong}",
                  first_wrong is None and len(placed) == len(order))


def check_scan(design, report):
    components = design["components"]
    loads = {}
    drivers = {}
    port_nets = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["pins"]:
            if instance == "PIN":
                port_nets[pin] = net_name
            loads.setdefault(net_name, []).append((instance, pin))
            if pin in ("Q", "X", "Y"):
                drivers[(instance, pin)] = net_name

    def is_scan_flop(instance):
        return re.search(r"__se?df\w+_\d+$", components.get(instance, {}).get("master", "")) is not None

    scan_flops = {name for name in components if is_scan_flop(name)}
    chained = set()
    chains = 0
    ends_on_first_stage = []
    ends_without_reset = []
    pin_nets = {pin: net_name for net_name, pins in loads.items() for pin in pins}

    def has_reset(instance):
        # A reset pin counts only where a signal drives it, not a tie cell.
        for pin in ("RESET_B", "SET_B"):
            net = pin_nets.get((instance, pin))
            if net and not any(tie_pin in ("HI", "LO") for _, tie_pin in loads[net]):
                return True
        return False

    def next_stops(net):
        # The flops and ports that a net reaches through the buffers and inverter pairs that repair
        # may have put on it, each with the number of inversions on the way.
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                master = components.get(instance, {}).get("master", "")
                if instance == "PIN" and pin.startswith("scan_out["):
                    stops.append(("PIN", pin, inversions))
                elif pin == "SCD" and is_scan_flop(instance):
                    stops.append((instance, "SCD", inversions))
                elif pin == "A" and BUFFERS.search(master):
                    pending.append((drivers.get((instance, "X")), inversions))
                elif pin == "A" and INVERTERS.search(master):
                    pending.append((drivers.get((instance, "Y")), inversions + 1))
        return stops

    for index in range(SCAN_CHAINS):
        net = port_nets.get(f"scan_in[{index}]")
        length = 0
        last = None
        complete = False
        inversions = 0
        for _ in range(len(scan_flops) + 1):
            stops = next_stops(net)
            ends = [stop for stop in stops if stop[:2] == ("PIN", f"scan_out[{index}]")]
            if ends:
                complete = length > 0
                inversions += ends[0][2]
                break
            flops = [(instance, count) for instance, pin, count in stops if pin == "SCD"]
            if len(flops) != 1 or flops[0][0] in chained:
                break
            chained.add(flops[0][0])
            last = flops[0][0]
            length += 1
            inversions += flops[0][1]
            net = drivers.get((last, "Q"))
        if complete:
            chains += 1
            if last and "meta_q" in last:
                ends_on_first_stage.append(last)
            if last and not has_reset(last):
                ends_without_reset.append(last)
        state = ", inverted" if complete and inversions % 2 else ""
        print(f"      scan chain {index}: {length} flops{state}{'' if complete else ', not stitched to scan_out'}")
    masters = {name: component["master"] for name, component in components.items()}
    spares = scan_shift.tied_spares(scan_flops - chained, masters, pin_nets, loads)
    report.figure("scan_chains", chains, chains == SCAN_CHAINS, f"need {SCAN_CHAINS}")
    left_out = sorted(scan_flops - chained - spares)
    report.figure("scan_flops_on_chains", f"{len(chained)} of {len(scan_flops)}, {len(spares)} tied spares off them",
                  bool(scan_flops) and not left_out, " ".join(left_out[:3]))
    report.figure("chains_ending_on_first_stage", len(ends_on_first_stage), not ends_on_first_stage)
    report.figure("chains_ending_without_reset", len(ends_without_reset), not ends_without_reset,
                  " ".join(ends_without_reset[:3]))

    # scan_en must reach its pins through a buffer tree.
    worst = 0
    pending = [port_nets.get("scan_en")]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        net_loads = [(instance, pin) for instance, pin in loads.get(net, []) if instance != "PIN" and pin not in ("Q", "X", "Y")]
        worst = max(worst, len(net_loads))
        for instance, pin in net_loads:
            master = components.get(instance, {}).get("master", "")
            if BUFFERS.search(master) or INVERTERS.search(master):
                pending.append(drivers.get((instance, "X")) or drivers.get((instance, "Y")))
    report.figure("scan_en_largest_fanout", worst, 0 < worst <= SCAN_ENABLE_FANOUT_MAX, f"max {SCAN_ENABLE_FANOUT_MAX}")


def check_layers(design, settings, via_definitions, report):
    low = SIGNAL_LAYERS.index(settings["MIN_ROUTING_LAYER"]) if settings["MIN_ROUTING_LAYER"] in SIGNAL_LAYERS else -1
    high = SIGNAL_LAYERS.index(settings["MAX_ROUTING_LAYER"]) if settings["MAX_ROUTING_LAYER"] in SIGNAL_LAYERS else -1
    report.figure("signal_layers", f"{settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}",
                  low == 0 and high == 3, "met1 to met4")
    used = set()
    via_names = set()
    for net in design["nets"].values():
        used |= net["layers"]
        via_names |= net["vias"]
    pin_layers = {pin["layer"] for pin in design["pins"].values() if pin}
    report.figure("signal_layers_used", " ".join(sorted(used | pin_layers)) or "none yet",
                  (used | pin_layers) <= set(SIGNAL_LAYERS))

    # Vias may land on li1, where the cells' pins are, but reach no layer above met4.
    definitions = dict(via_definitions)
    definitions.update(design["via_layers"])
    unknown = sorted(via_names - set(definitions))
    if unknown:
        raise Unreadable(f"no LEF or DEF defines the vias {' '.join(unknown[:5])}")
    reached = set()
    for name in via_names:
        reached |= {layer for layer in definitions[name] if layer == "li1" or layer.startswith("met")}
    report.figure("signal_via_layers", " ".join(sorted(reached)) or "none yet",
                  reached <= set(SIGNAL_LAYERS) | {"li1"}, "li1 to met4")

    grid = {layer for layer in design["grid_layers"] if layer.startswith("met")}
    report.figure("grid_layers", " ".join(sorted(grid)), grid == GRID_LAYERS, "met1 rails, met4 and met5 straps")


def netlist_cell_area(path, sizes):
    area = 0.0
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(sky130_fd_sc_hd__\w+)\s+\S", line)
            if match:
                if match.group(1) not in sizes:
                    raise Unreadable(f"{path}: no LEF size for {match.group(1)}")
                area += sizes[match.group(1)][0] * sizes[match.group(1)][1]
    return area


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd")
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--netlist", default=os.path.join(root, "build", "synth", "cpa_engine.v"))
    parser.add_argument("--settings", default=os.path.join(root, "flow", "config.mk"))
    parser.add_argument("--pin-order", default=os.path.join(root, "flow", "pin_order.csv"))
    parser.add_argument("--lef", action="append")
    parser.add_argument("--tech-lef", default=os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"))
    parser.add_argument("--max-utilization", type=float, default=UTILIZATION_MAX_PCT)
    args = parser.parse_args()
    if not args.lef:
        args.lef = [os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
                    os.path.join(root, "build", "flow", "views", f"{SRAM}.lef")]

    try:
        settings = read_settings(args.settings)
        sizes = read_lef_sizes(args.lef)
        vias = read_lef_vias([args.tech_lef])
        design = read_def(args.def_file)
        netlist_area = netlist_cell_area(args.netlist, sizes)
        report = Report()
        core, macros = check_area(design, settings, sizes, netlist_area, report, args.max_utilization)
        check_channels(design, core, macros, report, wide_layout(settings))
        check_macros(design, sizes, report, wide_layout(settings))
        check_pins(design, args.pin_order, report)
        check_scan(design, report)
        check_layers(design, settings, vias, report)
    except (OSError, Unreadable, AttributeError, KeyError, ValueError) as error:
        print(f"FAIL  cannot read the placed design or the settings: {error}")
        return 2

    print(f"FLOORPLAN CHECK {'PASS' if report.misses == 0 else 'FAIL'} ({report.misses} missed)")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
