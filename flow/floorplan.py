#!/usr/bin/env python3
"""Outline of kenora_rx from the synthesized cell area, and the starting utilization of the fixed outline."""

import argparse
import math
import re
import sys

UTILIZATION = 0.56
UTILIZATION_MAX = 0.565
ASPECT = 1.5
RING_MARGIN = 25.0
CORE_X = math.ceil(RING_MARGIN / 0.48) * 0.48
CORE_Y = math.ceil(RING_MARGIN / 3.78) * 3.78
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
CORRIDOR = 300.0
ASPECT_TOLERANCE = 0.01
REMOVED_CELLS = "sg13g2_buf_"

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



def fixed_area(path, name):
    with open(path) as settings:
        for line in settings:
            found = re.match(rf"\s*export\s+{name}\s*=\s*(.*)$", line)
            if found:
                values = [float(value) for value in found.group(1).split()]
                if len(values) == 4:
                    return values
    sys.exit(f"floorplan.py: no {name} of four numbers in {path}")


def spare_area(path, areas):
    """Area of the planned spare cells, from the spare settings."""
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for found in re.finditer(r"^\s*export\s+(SPARE_\w+)\s*=\s*(.*)$", text, re.M):
        settings[found.group(1)] = found.group(2).split()
    try:
        group_cells = settings["SPARE_GROUP_CELLS"][1::2]
        group = sum(areas[name] for name in group_cells) + int(settings["SPARE_TIES"][0]) * areas[settings["SPARE_TIE_LOW"][0]]
        flop = areas[settings["SPARE_FLOP"][0]] + areas[settings["SPARE_TIE_HIGH"][0]]
        gate = areas[settings["SPARE_CLOCK_GATE"][0]]
        counts = [int(settings[name][0]) for name in ("SPARE_GROUPS", "SPARE_FLOPS", "SPARE_CLOCK_GATES")]
    except (KeyError, IndexError, ValueError) as missing:
        sys.exit(f"floorplan.py: spare settings in {path} incomplete ({missing})")
    return counts[0] * group + counts[1] * flop + counts[2] * gate, counts


def derive_core(placed_area, die_limit):
    """Core at the starting utilization and 3:2, or the largest such core whose die stays within the limit."""
    core_area = placed_area / UTILIZATION
    width = math.floor(math.sqrt(core_area / ASPECT) / SITE_WIDTH) * SITE_WIDTH
    height = math.floor(core_area / width / ROW_HEIGHT) * ROW_HEIGHT
    if die_limit is None or (width + 2 * CORE_X) * (height + 2 * CORE_Y) <= die_limit:
        return width, height, False
    best = None
    for sites in range(int(width / SITE_WIDTH), 0, -1):
        width = sites * SITE_WIDTH
        for height in (math.floor(width * ASPECT / ROW_HEIGHT) * ROW_HEIGHT,
                       math.ceil(width * ASPECT / ROW_HEIGHT) * ROW_HEIGHT):
            if abs(height / width - ASPECT) > ASPECT_TOLERANCE * ASPECT:
                continue
            if (width + 2 * CORE_X) * (height + 2 * CORE_Y) > die_limit:
                continue
            if best is None or width * height > best[0] * best[1]:
                best = (width, height)
    if best is None:
        sys.exit("floorplan.py: no 3:2 core fits the die limit")
    return best[0], best[1], True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("liberty")
    parser.add_argument("settings", help="floorplan settings that hold the fixed DIE_AREA and CORE_AREA")
    parser.add_argument("output")
    parser.add_argument("--spares", required=True, help="spare cell settings")
    parser.add_argument("--die-limit", type=float, help="largest die area in um2")
    options = parser.parse_args()

    areas = liberty_areas(options.liberty)
    counts = cell_counts(options.cells)
    macro_area = sum(area for name, (count, area) in counts.items() if name.startswith("RM_IHPSG13"))
    # The floorplan removes every buffer that synthesis writes (REMOVE_ABC_BUFFERS), so they take no place
    removed_area = sum(area for name, (count, area) in counts.items() if name.startswith(REMOVED_CELLS))
    removed = sum(count for name, (count, area) in counts.items() if name.startswith(REMOVED_CELLS))
    cell_area = sum(area for name, (count, area) in counts.items()
                    if not name.startswith("RM_IHPSG13") and not name.startswith(REMOVED_CELLS))
    scan_area = sum(count * (areas[SCAN_SWAPS[name]] - areas[name])
                    for name, (count, area) in counts.items() if name in SCAN_SWAPS)
    cells = sum(count for name, (count, area) in counts.items()
                if not name.startswith("RM_IHPSG13") and not name.startswith(REMOVED_CELLS))
    spares, spare_counts = spare_area(options.spares, areas)
    placed_area = cell_area + scan_area + spares + macro_area

    # Outline that the area would give: cells after the scan swap and macros fill the starting utilization,
    # unless its die would pass the limit, which then bounds the core
    width, height, bounded = derive_core(placed_area, options.die_limit)

    # The fixed outline must hold the same area at the starting utilization
    die = fixed_area(options.settings, "DIE_AREA")
    core = fixed_area(options.settings, "CORE_AREA")
    fixed_width = core[2] - core[0]
    fixed_height = core[3] - core[1]
    utilization = placed_area / (fixed_width * fixed_height)
    problems = []
    if not UTILIZATION <= utilization <= UTILIZATION_MAX:
        problems.append(f"starting utilization {utilization:.4f} in the fixed core, outside {UTILIZATION} to {UTILIZATION_MAX}")
    if abs(core[0] - CORE_X) > 0.005 or abs(core[1] - CORE_Y) > 0.005 or abs(die[2] - core[2] - CORE_X) > 0.005 \
            or abs(die[3] - core[3] - CORE_Y) > 0.005:
        problems.append("the core does not sit at the ring margin inside the die")
    die_area = die[2] * die[3]
    if options.die_limit is not None and die_area > options.die_limit:
        problems.append(f"die of {die_area:.0f} um2 over the limit of {options.die_limit:.0f} um2")
    if fixed_width - 833.28 < CORRIDOR:
        problems.append(f"the corridor beside the north capture row is only {fixed_width - 833.28:.0f} um")

    with open(options.output, "w") as output:
        output.write(f"{cells} cells of {cell_area:.0f} um2 once the floorplan has removed {removed} buffers "
                     f"of {removed_area:.0f} um2, {scan_area:.0f} um2 more after the scan swap, macros {macro_area:.0f} um2\n")
        output.write(f"spares {spares:.0f} um2 ({spare_counts[0]} groups, {spare_counts[1]} flops, "
                     f"{spare_counts[2]} clock gates), {100 * spares / (cell_area + scan_area):.2f}% of the cell area\n")
        derived_die = (width + 2 * CORE_X) * (height + 2 * CORE_Y)
        output.write(f"derived core {width:.2f} x {height:.2f} um, die {width + 2 * CORE_X:.2f} x {height + 2 * CORE_Y:.2f} um "
                     f"({derived_die:.0f} um2), "
                     + (f"bounded by the die limit, utilization {placed_area / (width * height):.3f}" if bounded
                        else f"at {UTILIZATION}") + "\n")
        output.write(f"fixed core {fixed_width:.2f} x {fixed_height:.2f} um, die {die[2]:.2f} x {die[3]:.2f} um, "
                     f"starting utilization {utilization:.4f}\n")
        headroom = UTILIZATION_MAX * fixed_width * fixed_height - placed_area
        output.write(f"area to {UTILIZATION_MAX} in the fixed core: {headroom:.0f} um2 more\n")
        for problem in problems:
            output.write(f"FAIL {problem}\n")
        output.write("floorplan.py: " + ("fixed outline fails" if problems else "fixed outline holds") + "\n")
    print(open(options.output).read(), end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
