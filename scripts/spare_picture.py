#!/usr/bin/env python3
"""Marks the spare groups of a DEF on a layout picture that covers exactly the die at 2 um a pixel."""

import argparse
import re
import subprocess
import sys

MICRONS_PER_PIXEL = 2.0
MARGIN = 5
COLOURS = {"gates": "#00e5ff", "flop": "#ff30ff", "clock_gate": "#ffe000"}


def spare_groups(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    groups = {}
    for found in re.finditer(r"^\s*- (spare_(\d+)_(\S+)) (\S+) \+ FIXED \( (\d+) (\d+) \)", text, re.M):
        name, group, kind, master, x, y = found.groups()
        entry = groups.setdefault(group, {"x": [], "y": [], "kinds": set()})
        entry["x"].append(float(x) / units)
        entry["y"].append(float(y) / units)
        entry["kinds"].add(kind)
    if not groups:
        sys.exit(f"spare_picture: no FIXED spare_* component in {path}")
    return die, groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("picture")
    parser.add_argument("output")
    options = parser.parse_args()

    die, groups = spare_groups(options.def_file)
    height = (die[3] - die[1]) / MICRONS_PER_PIXEL
    commands = ["-fill", "none", "-strokewidth", "2"]
    for entry in groups.values():
        x0 = (min(entry["x"]) - die[0]) / MICRONS_PER_PIXEL - MARGIN
        x1 = (max(entry["x"]) - die[0]) / MICRONS_PER_PIXEL + 8 + MARGIN
        y1 = height - (min(entry["y"]) - die[1]) / MICRONS_PER_PIXEL + MARGIN
        y0 = height - (max(entry["y"]) - die[1]) / MICRONS_PER_PIXEL - 2 - MARGIN
        kind = "clock_gate" if "clock_gate" in entry["kinds"] else "flop" if "flop" in entry["kinds"] else "gates"
        commands += ["-stroke", COLOURS[kind], "-draw", f"rectangle {x0:.0f},{y0:.0f} {x1:.0f},{y1:.0f}"]
    subprocess.run(["convert", options.picture] + commands + [options.output], check=True)
    counts = {kind: 0 for kind in COLOURS}
    for entry in groups.values():
        counts["gates"] += 1
        counts["flop"] += "flop" in entry["kinds"]
        counts["clock_gate"] += "clock_gate" in entry["kinds"]
    print(f"spare_picture: {len(groups)} groups marked ({counts['flop']} with a flop, {counts['clock_gate']} with a "
          f"clock gate) in {options.output}")


if __name__ == "__main__":
    main()
