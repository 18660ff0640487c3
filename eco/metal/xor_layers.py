#!/usr/bin/env python3
"""XOR of a metal-only ECO's GDS against the released one, layer by layer, named from the kit's layer table."""

import argparse
import collections
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers that a metal-only change may alter. Every other layer of the kit is a base layer.
METAL_LAYERS = re.compile(r"^(Metal[1-5]|TopMetal[12]|Via[1-4]|TopVia[12])\.")


def layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        match = re.match(r"^(\d+)/(\d+)", source.strip())
        if match:
            names[int(match.group(1)), int(match.group(2))] = name
    if not names:
        raise ValueError(f"{path} names no layer")
    return names


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        raise ValueError(f"{path} has {len(layout.top_cells())} top cells")
    return layout


def texts(layout, layer, datatype):
    """Labels of one layer over the whole hierarchy, as a count of (text, x, y)."""
    found = collections.Counter()
    index = layout.find_layer(layer, datatype)
    if index is None:
        return found
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[text.string, text.x, text.y] += 1
        shapes.next()
    return found


def text_difference(base, trial, layer, datatype):
    """Labels are no polygons, so the XOR leaves them out; they are compared as a list."""
    base_texts = texts(base, layer, datatype)
    trial_texts = texts(trial, layer, datatype)
    return sum(((base_texts - trial_texts) + (trial_texts - base_texts)).values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("trial")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    start = time.time()
    names = layer_names(options.layers)
    base = read_layout(options.base)
    trial = read_layout(options.trial)
    faults = []
    if base.dbu != trial.dbu:
        faults.append(f"database units differ: {base.dbu} and {trial.dbu}")
    if base.top_cell().name != trial.top_cell().name:
        faults.append(f"top cells differ: {base.top_cell().name} and {trial.top_cell().name}")

    numbers = sorted({(info.layer, info.datatype) for layout in (base, trial) for info in layout.layer_infos()})
    unnamed = [f"{layer}/{datatype}" for layer, datatype in numbers if (layer, datatype) not in names]
    if unnamed:
        faults.append(f"layers that the kit's table does not name: {' '.join(unnamed)}")

    # Both layouts go into one deep store, so the XOR works cell by cell where the hierarchy allows.
    store = db.DeepShapeStore()
    store.threads = options.threads
    rows = []
    for layer, datatype in numbers:
        name = names.get((layer, datatype), f"{layer}/{datatype}")
        kind = "metal" if METAL_LAYERS.match(name) else "base"
        regions = []
        for layout in (base, trial):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count() + text_difference(base, trial, layer, datatype)
        area = difference.area() * base.dbu * base.dbu if count else 0.0
        rows.append((name, f"{layer}/{datatype}", kind, count, area))
        if kind == "base" and count:
            fault = f"base layer {name} ({layer}/{datatype}) differs: {count} shapes, {area:.3f} um2"
            if not difference.is_empty():
                box = difference.bbox()
                fault += (f", within ({box.left * base.dbu:.2f} {box.bottom * base.dbu:.2f})"
                          f" ({box.right * base.dbu:.2f} {box.top * base.dbu:.2f})")
            faults.append(fault)

    base_rows = [row for row in rows if row[2] == "base"]
    metal_rows = [row for row in rows if row[2] == "metal"]
    changed_metal = [row for row in metal_rows if row[3]]
    if not base_rows:
        faults.append("no base layer in either layout")
    lines = [f"base   {options.base}", f"trial  {options.trial}", "",
             f"{'layer':<24} {'GDS':<8} {'kind':<6} {'shapes':>9} {'area um2':>12}"]
    lines += [f"{name:<24} {number:<8} {kind:<6} {count:>9} {area:>12.3f}" for name, number, kind, count, area in rows]
    lines += ["",
              f"base layers compared      {len(base_rows)}, differing {sum(1 for row in base_rows if row[3])}",
              f"metal and via layers      {len(metal_rows)}, differing {len(changed_metal)}"
              + (f" ({' '.join(row[0] for row in changed_metal)})" if changed_metal else ""),
              f"time                      {time.time() - start:.0f} s"]
    lines += [f"fault: {fault}" for fault in faults]
    lines.append("XOR " + ("FAIL" if faults else "PASS"))
    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[-(4 + len(faults)):]))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        print(f"xor: FAIL {error}")
        sys.exit(1)
