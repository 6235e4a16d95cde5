#!/usr/bin/env python3
"""Size the bothwell_md outline from the first synthesis and write outline.mk."""
import argparse
import math
import re
import os
import sys

UTILIZATION = 0.52
ASPECT = 1.6
MARGIN = 1.08          # core to die on every side: 4 rows, 20 sites
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
PLATFORM_LIB = os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM")
MACROS = {"fakeram_256x128": (16.72, 84.0), "fakeram7_256x32": (8.36, 42.0)}


def liberty_area(name):
    text = open(f"{PLATFORM_LIB}/{name}.lib").read()
    return float(re.search(r"^\s*area\s*:\s*([\d.]+)", text, re.M).group(1))


def cell_area_from_stat(path):
    """Standard-cell area of the whole hierarchy from Yosys's stat report."""
    text = open(path).read()
    total = re.findall(r"Chip area for top module '\\?bothwell_md':\s*([\d.]+)", text)
    if not total or "=== design hierarchy ===" not in text:
        sys.exit(f"{path}: no area for the bothwell_md hierarchy")
    hierarchy = text[text.index("=== design hierarchy ==="):]
    # Yosys counts the SRAMs by their Liberty area, which is taken off here
    cells = float(total[-1])
    for name in MACROS:
        count = re.findall(rf"^\s*(\d+)\s+\S+\s+{name}\s*$", hierarchy, re.M)
        if not count or int(count[0]) != 5:
            sys.exit(f"{path}: expected five {name}")
        cells -= int(count[0]) * liberty_area(name)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stat", help="synth_stat.txt of the first synthesis")
    parser.add_argument("--cell-area", type=float, help="standard-cell area in um2, in place of --stat")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macro_area = sum(5 * width * height for width, height in MACROS.values())
    if args.stat:
        cells = cell_area_from_stat(args.stat)
        source = "the first synthesis"
    else:
        cells = args.cell_area
        source = "given cell area"

    core_area = (cells + macro_area) / UTILIZATION
    # (1.6 h - 2m)(h - 2m) = core area, with h the die height
    a, b, c = ASPECT, -2 * MARGIN * (ASPECT + 1), 4 * MARGIN * MARGIN - core_area
    die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    # The SRAM row sits flush with the core's top edge, and its M4 pins must
    # land on the M4 tracks (0.048 um apart, 0.012 um offset). That holds when
    # the core is 8k + 4 rows tall.
    rows = round((die_height - 2 * MARGIN) / ROW_HEIGHT)
    rows += (4 - rows) % 8 if (4 - rows) % 8 <= 4 else (4 - rows) % 8 - 8
    core_height = rows * ROW_HEIGHT
    die_height = core_height + 2 * MARGIN
    core_width = round((ASPECT * die_height - 2 * MARGIN) / SITE_WIDTH) * SITE_WIDTH
    die_width = core_width + 2 * MARGIN

    with open(args.out, "w") as out:
        out.write("# Written by flow/bothwell_md/outline.py from %s; do not edit.\n" % source)
        out.write("# %.0f um2 of cells and %.0f um2 of SRAMs at %.0f%% give %.0f um2 of core,\n"
                  % (cells, macro_area, 100 * UTILIZATION, core_width * core_height))
        out.write("# in a die %.3f um wide and %.3f um tall (%.3f:1).\n"
                  % (die_width, die_height, die_width / die_height))
        out.write("export OUTLINE_CELL_AREA = %.1f\n" % cells)
        out.write("export OUTLINE_UTILIZATION = %.0f\n" % (100 * UTILIZATION))
        out.write("export DIE_AREA = 0 0 %.3f %.3f\n" % (die_width, die_height))
        out.write("export CORE_AREA = %.3f %.3f %.3f %.3f\n"
                  % (MARGIN, MARGIN, die_width - MARGIN, die_height - MARGIN))


if __name__ == "__main__":
    main()
