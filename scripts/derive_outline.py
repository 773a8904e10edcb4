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


def placeable_area(core_width, core_height, row_gap, halo):
    """Core less macros, halos, channels and gaps, as scripts/check_floorplan.py counts it."""
    core_top = MARGIN_Y + core_height
    upper_top = math.floor((core_top - NORTH_GAP - TOP_OFFSET) / GRID) * GRID + TOP_OFFSET
    lower_bottom = upper_top - 2 * MACRO_HEIGHT - row_gap
    channel = (core_width - COLUMNS * MACRO_WIDTH) / CHANNELS
    band = lower_bottom - halo - MARGIN_Y
    return core_width * band, channel, band


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--utilization", type=float, default=43.0)
    parser.add_argument("--aspect", type=float, default=1.2)
    parser.add_argument("--settings", default=__file__.rsplit("/", 2)[0] + "/flow/config.mk")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    row_gap = float(settings["SRAM_ROW_GAP"])
    halo = float(settings["SRAM_HALO"])

    sizes = read_lef_sizes(args.lefs)
    area = netlist_cell_area(args.netlist, sizes)
    if area <= 0:
        print(f"FAIL  no cell area read from {args.netlist}")
        return 1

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
