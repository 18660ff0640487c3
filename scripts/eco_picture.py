#!/usr/bin/env python3
"""Picture of where an ECO changed the layout, as SVG (convert it to PNG with ImageMagick).

Draws the die, the macros in grey, the cells that the ECO stage added in red, resized or moved in orange,
reconnected in green and removed (at their released place) in blue, from the ECO's final DEF, the
released DEF and the stage's list of changes.

Usage: eco_picture.py RELEASED.def ECO.def CHANGES.txt OUTPUT.svg --lef MACRO.lef ... [--title TEXT]
"""

import argparse
import re

SCALE_PIXELS = 900.0
COLOURS = {"removed": "#1f5fd0", "reconnected": "#20a040", "resized": "#f08000", "added": "#e01010"}


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    if section is None:
        raise SystemExit(f"eco_picture: {path}: no COMPONENTS section")
    cells = {}
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, flags=re.S)
        if found:
            cells[found.group(1).replace("\\", "")] = (found.group(2), float(found.group(3)) / units,
                                                       float(found.group(4)) / units)
    if not cells:
        raise SystemExit(f"eco_picture: {path}: no placed component read")
    return die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("eco")
    parser.add_argument("changes")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    die, released = read_def(arguments.released)
    _, eco = read_def(arguments.eco)
    kinds = {kind: set() for kind in COLOURS}
    for line in open(arguments.changes):
        fields = line.split()
        if fields and fields[0] in ("added", "removed", "reconnected", "resized", "moved"):
            kind = "resized" if fields[0] == "moved" else fields[0]
            kinds[kind].add(fields[1].replace("\\", ""))
    if not kinds["added"]:
        raise SystemExit("eco_picture: the list of changes adds no cell")

    width, height = die[2] - die[0], die[3] - die[1]
    scale = SCALE_PIXELS / max(width, height)
    pixels_x, pixels_y = width * scale, height * scale

    def point(x, y):
        return (x - die[0]) * scale, pixels_y - (y - die[1]) * scale

    body = [f'<rect x="0" y="0" width="{pixels_x:.1f}" height="{pixels_y:.1f}" fill="#ffffff" stroke="#000000"/>']
    # Macros as grey boxes, with the size that their LEF gives (none of them is turned by 90 degrees)
    sizes = {}
    for lef in arguments.lef:
        for master, size_x, size_y in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;",
                                                 open(lef).read(), flags=re.M | re.S):
            sizes[master] = (float(size_x), float(size_y))
    macros = 0
    for name, (master, x, y) in sorted(eco.items()):
        if master in sizes:
            left, top = point(x, y + sizes[master][1])
            body.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{sizes[master][0] * scale:.1f}" '
                        f'height="{sizes[master][1] * scale:.1f}" fill="#d0d0d0" stroke="#808080"/>')
            macros += 1
    if macros == 0:
        raise SystemExit("eco_picture: no macro of the LEFs is placed in the DEF")
    counts = {}
    for kind in ("removed", "reconnected", "resized", "added"):
        cells = released if kind == "removed" else eco
        drawn = 0
        for name in sorted(kinds[kind]):
            if name not in cells:
                raise SystemExit(f"eco_picture: {name} ({kind}) is not in its DEF")
            px, py = point(cells[name][1], cells[name][2])
            body.append(f'<circle cx="{px:.1f}" cy="{py:.1f}" r="2.2" fill="{COLOURS[kind]}"/>')
            drawn += 1
        counts[kind] = drawn
    legend_y = pixels_y + 18
    legend = []
    x = 4
    for kind in ("added", "removed", "resized", "reconnected"):
        legend.append(f'<circle cx="{x + 5}" cy="{legend_y - 4}" r="4" fill="{COLOURS[kind]}"/>')
        legend.append(f'<text x="{x + 12}" y="{legend_y}" font-size="13">{kind} {counts[kind]}</text>')
        x += 150
    title = f'<text x="4" y="{legend_y + 20}" font-size="13">{arguments.title}</text>' if arguments.title else ""
    total_y = legend_y + (28 if title else 8)
    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" font-family="DejaVu Sans" width="{pixels_x + 1:.0f}" height="{total_y:.0f}">'
           + "".join(body + legend) + title + "</svg>\n")
    open(arguments.output, "w").write(svg)
    print("eco_picture: " + ", ".join(f"{kind} {count}" for kind, count in counts.items()))


if __name__ == "__main__":
    main()
