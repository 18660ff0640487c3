#!/usr/bin/env python3
"""Picture of a metal-only ECO: the used spares and the wires routed again, on the die and around the change."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

DIE_PIXELS = 900.0
ZOOM_PIXELS = 900.0
ZOOM_MARGIN = 12.0
LAYER_COLOURS = {"Metal1": "#1f77b4", "Metal2": "#d62728", "Metal3": "#2ca02c", "Metal4": "#9467bd",
                 "Metal5": "#ff7f0e", "TopMetal1": "#8c564b", "TopMetal2": "#17becf"}
GROUP_COLOUR = "#9fd8e8"
USED_COLOUR = "#e000e0"
MACRO_FILL = "#d8d8d8"


class PictureError(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\b", text, flags=re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, flags=re.M)
            kind = re.search(r"^\s*CLASS (\w+)", body, flags=re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    if not sizes:
        raise PictureError("no MACRO with a SIZE in the LEF files")
    return sizes


def section(text, name, path):
    found = re.search(r"^" + name + r" \d+ ;(.*?)^END " + name, text, flags=re.M | re.S)
    if found is None:
        raise PictureError(f"{path}: no {name} section")
    return found.group(1)


def read_components(text, path, units):
    components = {}
    for found in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)",
                             section(text, "COMPONENTS", path), flags=re.M):
        name, master, x, y, orient = found.groups()
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    return components


def routed_segments(words, units):
    """Wire centre lines of one net's ROUTED statement as (layer, x0, y0, x1, y1) in um."""
    segments = []
    layer = None
    previous = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER"):
            layer, previous = words[index + 2], None
            index += 3
        elif word == "NEW":
            layer, previous = words[index + 1], None
            index += 2
        elif word == "+":
            if layer is not None:
                break
            index += 2
        elif word == "RECT":
            index = words.index(")", index) + 1
        elif word in ("MASK", "STYLE"):
            index += 2
        elif word == "(" and layer is not None:
            end = words.index(")", index)
            values = words[index + 1:end]
            x = previous[0] if values[0] == "*" else int(values[0]) / units
            y = previous[1] if values[1] == "*" else int(values[1]) / units
            if previous is not None and (x, y) != previous:
                segments.append((layer, previous[0], previous[1], x, y))
            previous = (x, y)
            index = end + 1
        else:
            index += 1
    return segments


def read_layout(path, nets):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, flags=re.M)
    if units is None or die is None:
        raise PictureError(f"{path}: no UNITS or DIEAREA statement")
    units = int(units.group(1))
    die = [int(value) / units for value in die.groups()]
    components = read_components(text, path, units)

    wires = {}
    for found in re.finditer(r"^\s*- (\S+) (.*?);", section(text, "NETS", path), flags=re.M | re.S):
        if found.group(1) in nets:
            words = found.group(2).replace("(", " ( ").replace(")", " ) ").split()
            wires[found.group(1)] = routed_segments(words, units)
    missing = sorted(nets - set(wires))
    if missing:
        raise PictureError(f"{path}: {len(missing)} listed nets are not in NETS, first {missing[0]}")
    return die, components, wires


def read_names(path):
    if not os.path.isfile(path):
        raise PictureError(f"list missing: {path}")
    return {line.strip() for line in open(path) if line.strip() and not line.startswith("#")}


def cell_box(component, sizes):
    master, x, y, orient = component
    width, height, _ = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def quoted(words):
    return "'" + words.replace("\\", "\\\\").replace("'", "\\'") + "'"


def text_command(x, y, words, size, colour="#000000", under="none"):
    return (f"fill '{colour}' stroke none text-undercolor '{under}' font-size {size} "
            f"text {x:.1f},{y:.1f} {quoted(words)}")


class Panel:
    """One view of the layout, from a window in um to a place on the canvas in pixels."""

    def __init__(self, window, left, top, pixels):
        self.window = window
        self.scale = pixels / max(window[2] - window[0], window[3] - window[1])
        self.left = left
        self.top = top
        self.width = (window[2] - window[0]) * self.scale
        self.height = (window[3] - window[1]) * self.scale
        self.commands = []

    def point(self, x, y):
        return self.left + (x - self.window[0]) * self.scale, self.top + (self.window[3] - y) * self.scale

    def box(self, box, fill, stroke, width=1.0):
        x0, y0 = max(box[0], self.window[0]), max(box[1], self.window[1])
        x1, y1 = min(box[2], self.window[2]), min(box[3], self.window[3])
        if x0 > x1 or y0 > y1:
            return
        left, top = self.point(x0, y1)
        right, bottom = self.point(x1, y0)
        self.commands.append(f"fill '{fill}' stroke '{stroke}' stroke-width {width} "
                             f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}")

    def line(self, x0, y0, x1, y1, colour, width):
        # Routed wires run along x or y, so clipping to the window is clipping of both ends.
        if x0 != x1 and y0 != y1:
            raise PictureError(f"diagonal wire from ({x0}, {y0}) to ({x1}, {y1})")
        low_x, high_x = max(min(x0, x1), self.window[0]), min(max(x0, x1), self.window[2])
        low_y, high_y = max(min(y0, y1), self.window[1]), min(max(y0, y1), self.window[3])
        if low_x > high_x or low_y > high_y:
            return
        start, end = self.point(low_x, low_y), self.point(high_x, high_y)
        self.commands.append(f"stroke '{colour}' stroke-width {width:.1f} "
                             f"line {start[0]:.1f},{start[1]:.1f} {end[0]:.1f},{end[1]:.1f}")

    def text(self, x, y, words, size, colour="#000000"):
        if self.window[0] <= x <= self.window[2] and self.window[1] <= y <= self.window[3]:
            self.commands.append(text_command(*self.point(x, y), words, size, colour, "#ffffff"))

    def frame(self):
        return (f"fill none stroke '#000000' stroke-width 1 rectangle {self.left:.1f},{self.top:.1f} "
                f"{self.left + self.width:.1f},{self.top + self.height:.1f}")


def draw(panel, die, components, sizes, groups, used, wires, wire_width, labels):
    panel.box(die, "#ffffff", "#000000")
    for component in components.values():
        if sizes.get(component[0], (0, 0, ""))[2] == "BLOCK":
            panel.box(cell_box(component, sizes), MACRO_FILL, "#808080")
    for box in groups.values():
        panel.box(box, GROUP_COLOUR, GROUP_COLOUR)
    for net in sorted(wires):
        for layer, x0, y0, x1, y1 in wires[net]:
            panel.line(x0, y0, x1, y1, LAYER_COLOURS.get(layer, "#000000"), wire_width)
    for name in sorted(used):
        panel.box(cell_box(components[name], sizes), USED_COLOUR, USED_COLOUR)
    for x, y, words in labels.values():
        panel.text(x, y, words, 14, USED_COLOUR)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="final DEF of the ECO")
    parser.add_argument("record", help="spares.tsv of the release")
    parser.add_argument("used", help="used spare instances, one a line")
    parser.add_argument("rerouted", help="nets routed again, one a line as the DEF names them")
    parser.add_argument("output", help="PNG")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF")
    parser.add_argument("--title", default="")
    options = parser.parse_args()

    try:
        sizes = read_lef_sizes(options.lef)
        used = read_names(options.used)
        nets = read_names(options.rerouted)
        if not used or not nets:
            raise PictureError("no used spare or no net routed again")
        die, components, wires = read_layout(options.def_file, nets)
        unknown = sorted(name for name in used if name not in components)
        if unknown:
            raise PictureError(f"used spare {unknown[0]} is not placed in {options.def_file}")
        groups = {}
        for line in open(options.record).read().splitlines()[1:]:
            name, group = line.split("\t")[0], line.split("\t")[3]
            if name not in components:
                raise PictureError(f"recorded spare {name} is not placed in {options.def_file}")
            box = cell_box(components[name], sizes)
            old = groups.get(group, box)
            groups[group] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    except (PictureError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"metal_eco_picture: {type(error).__name__}: {error}")
        return 2

    # Group numbers beside the used spares, once a group
    used_groups = {}
    for name in sorted(used):
        group = re.match(r"spare_(\d+)_", name).group(1)
        kinds = used_groups.setdefault(group, [])
        kinds.append(name.split("_", 2)[2])
    die_labels = {group: (groups[group][2] + 6, groups[group][1], group) for group in used_groups}
    zoom_labels = {group: (groups[group][0], groups[group][3] + 2, f"{group}: {', '.join(sorted(kinds))}")
                   for group, kinds in used_groups.items()}

    # The zoom covers the used spares and every wire routed again
    xs = [value for name in used for value in cell_box(components[name], sizes)[0::2]]
    ys = [value for name in used for value in cell_box(components[name], sizes)[1::2]]
    for segments in wires.values():
        for _, x0, y0, x1, y1 in segments:
            xs += [x0, x1]
            ys += [y0, y1]
    window = (min(xs) - ZOOM_MARGIN, min(ys) - ZOOM_MARGIN, max(xs) + ZOOM_MARGIN, max(ys) + ZOOM_MARGIN + 6)

    whole = Panel(die, 10, 30, DIE_PIXELS)
    zoom = Panel(window, whole.left + whole.width + 20, 30, ZOOM_PIXELS)
    draw(whole, die, components, sizes, groups, used, wires, 1.0, die_labels)
    whole.box(window, "none", "#000000", 1.5)
    draw(zoom, die, components, sizes, groups, used, wires, max(1.0, 0.2 * zoom.scale), zoom_labels)

    layers = sorted({layer for segments in wires.values() for layer, *_ in segments}, key=list(LAYER_COLOURS).index)
    legend_y = 30 + max(whole.height, zoom.height) + 22
    commands = ["font DejaVu-Sans", text_command(10, 20, options.title, 15)] + whole.commands + zoom.commands
    commands += [whole.frame(), zoom.frame()]
    x = 10
    for label, colour in ([("used spare", USED_COLOUR), ("spare group", GROUP_COLOUR), ("macro", MACRO_FILL)]
                          + [(layer, LAYER_COLOURS[layer]) for layer in layers]):
        commands.append(f"fill '{colour}' stroke '#606060' stroke-width 1 rectangle {x},{legend_y - 11:.0f} "
                        f"{x + 12},{legend_y + 1:.0f}")
        commands.append(text_command(x + 17, legend_y, label, 13))
        x += 40 + 8 * len(label)
    wire_count = sum(len(segments) for segments in wires.values())
    caption = (f"{len(used)} used spares in groups {', '.join(sorted(used_groups))}; {len(wires)} nets routed again, "
               f"{wire_count} wire segments; zoom {window[2] - window[0]:.0f} by {window[3] - window[1]:.0f} um "
               f"at ({window[0]:.0f}, {window[1]:.0f})")
    commands.append(text_command(10, legend_y + 20, caption, 13))
    width = zoom.left + zoom.width + 10
    height = legend_y + 28
    # The drawing goes in as an MVG file, because the security policy refuses -draw @file.
    commands = [f"viewbox 0 0 {width:.0f} {height:.0f}", f"fill '#ffffff' rectangle 0,0 {width:.0f},{height:.0f}"] + commands
    with tempfile.NamedTemporaryFile("w", suffix=".mvg", delete=False) as drawing:
        drawing.write("\n".join(commands) + "\n")
    try:
        subprocess.run(["convert", f"mvg:{drawing.name}", "-strip", options.output], check=True)
    finally:
        os.unlink(drawing.name)
    print(f"metal_eco_picture: {caption}, written to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
