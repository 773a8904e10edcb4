#!/usr/bin/env python3
"""Derive the die and core from the base netlist's cell area at the plan's utilization."""
import argparse
import math
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from check_floorplan import netlist_cell_area, read_lef_sizes, read_settings  # noqa: E402

# GEOMETRY OF THE FLOORPLAN HOOKS
MACRO_WIDTH = 416.54          # rotated by 90 degrees
MACRO_HEIGHT = 683.1
COLUMNS = 4
CHANNELS = 5
NORTH_GAP = 36.0
GRID = 6.9
TOP_OFFSET = 0.8
SITE = 0.46
ROW = 2.72
MARGIN_X = 22 * SITE          # core inset from the die
MARGIN_Y = 4 * ROW

# WIDE DERIVATIVE
# Macros unrotated, lower edges 0.15 um above a multiple of the met3 pitch
WIDE_MACRO_WIDTH = 683.1
WIDE_MACRO_HEIGHT = 416.54
WIDE_GRID = 0.68
WIDE_BOTTOM_OFFSET = 0.15
WIDE_ASPECT_RANGE = (2.4, 2.6)


def placeable_area(core_width, core_height, row_gap, halo):
    """Core less macros, halos, channels and gaps, as scripts/check_floorplan.py counts it."""
    core_top = MARGIN_Y + core_height
    upper_top = math.floor((core_top - NORTH_GAP - TOP_OFFSET) / GRID) * GRID + TOP_OFFSET
    lower_bottom = upper_top - 2 * MACRO_HEIGHT - row_gap
    channel = (core_width - COLUMNS * MACRO_WIDTH) / CHANNELS
    band = lower_bottom - halo - MARGIN_Y
    return core_width * band, channel, band


def wide_outline(aspect, low_area, high_area):
    """Die and core of the locked area with the aspect nearest the one asked for."""
    best = None
    for rows in range(100, 2000):
        die_height = rows * ROW + 2 * MARGIN_Y
        first = max(1, math.floor((low_area / die_height - 2 * MARGIN_X) / SITE))
        last = math.ceil((high_area / die_height - 2 * MARGIN_X) / SITE)
        for sites in range(first, last + 1):
            die_width = sites * SITE + 2 * MARGIN_X
            ratio = die_width / die_height
            if not low_area <= die_width * die_height <= high_area:
                continue
            if not WIDE_ASPECT_RANGE[0] <= ratio <= WIDE_ASPECT_RANGE[1]:
                continue
            if best is None or abs(ratio - aspect) < abs(best[0] - aspect):
                best = (ratio, die_width, die_height)
    return best


def wide_band(core_height, settings):
    """Lower edges of both rows and the band's height, as flow/macros_wide.tcl places them."""
    halo = float(settings["SRAM_HALO"])
    core_top = MARGIN_Y + core_height
    upper_bottom = math.floor((core_top - float(settings["SRAM_NORTH_GAP"]) - WIDE_MACRO_HEIGHT - WIDE_BOTTOM_OFFSET)
                              / WIDE_GRID) * WIDE_GRID + WIDE_BOTTOM_OFFSET
    lower_bottom = upper_bottom - float(settings["SRAM_ROW_GAP"]) - WIDE_MACRO_HEIGHT
    return upper_bottom, lower_bottom, lower_bottom - halo - MARGIN_Y


def main_wide(args, settings, area):
    for key in ("SRAM_CHANNELS", "SRAM_ROW_GAP", "SRAM_NORTH_GAP"):
        if key not in settings:
            print(f"FAIL  {args.settings} does not set {key}")
            return 1
    if not args.die_area_range:
        print("FAIL  the wide derivative needs --die-area-range")
        return 1
    found = wide_outline(args.aspect, *args.die_area_range)
    if found is None:
        print(f"FAIL  no outline of {args.die_area_range[0]:.0f} to {args.die_area_range[1]:.0f} um2 has an aspect "
              f"of {WIDE_ASPECT_RANGE[0]} to {WIDE_ASPECT_RANGE[1]}")
        return 1
    ratio, die_width, die_height = found
    core_width = die_width - 2 * MARGIN_X
    core_height = die_height - 2 * MARGIN_Y
    upper_bottom, lower_bottom, band = wide_band(core_height, settings)
    placeable = core_width * band

    # The channels must fill the core's width beside the four macros.
    channels = [float(value) for value in settings["SRAM_CHANNELS"].split()]
    spare = core_width - 4 * WIDE_MACRO_WIDTH - sum(channels)
    if len(channels) != 5 or abs(spare) > 0.005 or band <= 0:
        print(f"FAIL  the channels {' '.join(f'{value:g}' for value in channels)} leave {spare:.2f} um of a "
              f"{core_width:.2f} um core, and the band is {band:.2f} um tall")
        return 1
    row_gap = upper_bottom - lower_bottom - WIDE_MACRO_HEIGHT
    north_gap = MARGIN_Y + core_height - upper_bottom - WIDE_MACRO_HEIGHT

    print(f"netlist_cell_area_um2  {area:.0f}")
    print(f"placeable_area_um2     {placeable:.0f}")
    print(f"utilization_pct        {100.0 * area / placeable:.2f}")
    print(f"channels_um            {' '.join(f'{value:.2f}' for value in channels)}")
    print(f"row_gap_um             {row_gap:.2f}")
    print(f"north_gap_um           {north_gap:.2f}")
    print(f"lower_row_y_um         {lower_bottom:.2f}")
    print(f"upper_row_y_um         {upper_bottom:.2f}")
    print(f"band_um                {band:.2f}")
    print(f"aspect                 {ratio:.3f}")
    print(f"die_area_um2           {die_width * die_height:.1f}")
    print(f"DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}")
    print(f"CORE_AREA = {MARGIN_X:.2f} {MARGIN_Y:.2f} {MARGIN_X + core_width:.2f} {MARGIN_Y + core_height:.2f}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--utilization", type=float, default=43.0)
    parser.add_argument("--aspect", type=float, default=1.2)
    parser.add_argument("--settings", default=__file__.rsplit("/", 2)[0] + "/flow/config.mk")
    parser.add_argument("--layout", choices=("rotated", "wide"), default="rotated")
    parser.add_argument("--die-area-range", type=float, nargs=2, metavar=("LOW", "HIGH"),
                        help="the wide derivative's locked die area in um2")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    row_gap = float(settings["SRAM_ROW_GAP"])
    halo = float(settings["SRAM_HALO"])

    sizes = read_lef_sizes(args.lefs)
    area = netlist_cell_area(args.netlist, sizes)
    if area <= 0:
        print(f"FAIL  no cell area read from {args.netlist}")
        return 1
    if args.layout == "wide":
        return main_wide(args, settings, area)

    best = None
    for rows in range(500, 900):
        core_height = rows * ROW
        die_height = core_height + 2 * MARGIN_Y
        sites = round(args.aspect * die_height / SITE)
        die_width = sites * SITE
        core_width = die_width - 2 * MARGIN_X
        placeable, channel, band = placeable_area(core_width, core_height, row_gap, halo)
        utilization = 100.0 * area / placeable
        if utilization <= args.utilization and (best is None or utilization > best[0]):
            best = (utilization, die_width, die_height, core_width, core_height, channel, band, placeable)

    if best is None:
        print(f"FAIL  no outline reaches {args.utilization}% for {area:.0f} um2")
        return 1
    utilization, die_width, die_height, core_width, core_height, channel, band, placeable = best
    print(f"netlist_cell_area_um2  {area:.0f}")
    print(f"placeable_area_um2     {placeable:.0f}")
    print(f"utilization_pct        {utilization:.2f}")
    print(f"channel_um             {channel:.2f}")
    print(f"band_um                {band:.2f}")
    print(f"aspect                 {die_width / die_height:.3f}")
    print(f"die_area_um2           {die_width * die_height:.0f}")
    print(f"DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}")
    print(f"CORE_AREA = {MARGIN_X:.2f} {MARGIN_Y:.2f} {MARGIN_X + core_width:.2f} {MARGIN_Y + core_height:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
