#!/usr/bin/env python3
"""Outline of kenora_rx from the synthesized cell area."""

import argparse
import math
import re
import sys

UTILIZATION = 0.56
ASPECT = 1.5
RING_MARGIN = 25.0
CORE_X = math.ceil(RING_MARGIN / 0.48) * 0.48
CORE_Y = math.ceil(RING_MARGIN / 3.78) * 3.78
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
CORRIDOR = 300.0

SCAN_SWAPS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}


def liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as liberty:
        for line in liberty:
            found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def cell_counts(path):
    counts = {}
    with open(path) as report:
        for line in report:
            found = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
            if found and found.group(3) != "cells":
                counts[found.group(3)] = (int(found.group(1)), float(found.group(2)))
    if not counts:
        sys.exit(f"floorplan.py: no cells found in {path}")
    return counts


def snap(value, step):
    return math.ceil(value / step) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("liberty")
    parser.add_argument("output")
    options = parser.parse_args()

    areas = liberty_areas(options.liberty)
    counts = cell_counts(options.cells)
    macro_area = sum(area for name, (count, area) in counts.items() if name.startswith("RM_IHPSG13"))
    cell_area = sum(area for name, (count, area) in counts.items() if not name.startswith("RM_IHPSG13"))
    scan_area = sum(count * (areas[SCAN_SWAPS[name]] - areas[name])
                    for name, (count, area) in counts.items() if name in SCAN_SWAPS)
    cells = sum(count for name, (count, area) in counts.items() if not name.startswith("RM_IHPSG13"))

    # Cells after the scan swap and macros fill the starting utilization
    core_area = (cell_area + scan_area + macro_area) / UTILIZATION
    width = snap(math.sqrt(core_area / ASPECT), SITE_WIDTH)
    height = snap(core_area / width, ROW_HEIGHT)
    die_width = width + 2 * CORE_X
    die_height = height + 2 * CORE_Y
    utilization = (cell_area + scan_area + macro_area) / (width * height)

    with open(options.output, "w") as output:
        output.write(f"# {cells} cells of {cell_area:.0f} um2, {scan_area:.0f} um2 more after the scan swap, "
                     f"macros {macro_area:.0f} um2\n")
        output.write(f"# core {width:.2f} x {height:.2f} um, utilization {utilization:.3f}, "
                     f"corridor east of the coefficient memories {width - 702.83:.0f} um\n")
        output.write(f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}\n")
        output.write(f"export CORE_AREA = {CORE_X:.2f} {CORE_Y:.2f} {CORE_X + width:.2f} {CORE_Y + height:.2f}\n")
    if width - 833.28 < CORRIDOR:
        print(f"floorplan.py: the corridor beside the north capture row is only {width - 833.28:.0f} um", file=sys.stderr)
    print(open(options.output).read(), end="")


if __name__ == "__main__":
    main()
