#!/usr/bin/env python3
"""Cells of a layout by the step that made them, with the synthesized count beside them."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import bare, synthesized_instances  # noqa: E402
from layout_data import CheckError, Def, Lef  # noqa: E402

TIE_MASTERS = ("sg13g2_tiehi", "sg13g2_tielo")

# Repair cells by the prefix of their names, with the steps that were seen to give it (run record
# "Repair cells by kind"). A prefix that is not listed fails the count until its step has been traced.
REPAIR_KINDS = {
    "fanout": "electrical repair at placement and global route, setup repair after CTS",
    "load_slew": "electrical repair at placement and global route, setup repair after CTS",
    "max_cap": "electrical repair at placement",
    "rebuffer": "setup repair after CTS and at global route",
    "remap": "setup repair after CTS and at global route, gates of rebuilt cones",
    "eco_slew": "ECO stage, a buffer at an SRAM input whose driver has no stronger twin",
}
REPAIR_LIKE = re.compile(r"^([a-z][a-z_]*[a-z])\d+$")

# Instance names of the cells that layout adds, by the step that adds them. Besides the tree builder's buffers, the
# clock trees hold the late adc_clk delay cells and the select buffers of the clock multiplexers, which the flow's
# clock tree scripts insert. The timing repair at global routing names the gates of the cones it rebuilds remap<number>.
# The scan enable tree is built at placement (flow/scan_enable_tree.tcl).
ADDED = [
    ("clock tree buffers and inverters", re.compile(r"^clkbuf_\S+$")),
    ("clock tree buffers and inverters", re.compile(r"^(adc_clock_delay|u_[a-z]+_clock_mux_select)\d+$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("scan enable tree", re.compile(r"^scan_enable_buffer_\d+_\d+$")),
    ("repair buffers and rebuilt gates", re.compile(r"^(" + "|".join(REPAIR_KINDS) + r")\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("antenna diodes", re.compile(r"^(sram_diode_|ANTENNA_)\d+$")),
    ("tap cells", re.compile(r"^(TAP|PHY)_\S+$")),
]

COUNTED = ["synthesized logic", "tie cells of the logic", "spares with their tie cells", "clock tree buffers and inverters",
           "scan enable tree", "repair buffers and rebuilt gates", "hold buffers", "port buffers", "antenna diodes", "tap cells"]
APART = ["decap cells", "fill cells", "SRAM macros"]


def classify(name, component, master, synthesized, spares):
    if master["class"].startswith("BLOCK"):
        return "SRAM macros"
    # The final stage fills gaps with decap cells first, so some decap cells carry filler names.
    if master["class"] == "CORE SPACER":
        if not re.match(r"^(DECAP_\d+|FILLER_\d+_\d+|FILLER_ANT_\d+)$", name):
            return None
        if component["master"].startswith("sg13g2_decap"):
            return "decap cells"
        if component["master"].startswith("sg13g2_fill"):
            return "fill cells"
        return None
    if name.startswith("spare_"):
        return "spares with their tie cells" if name in spares else None
    if name in synthesized:
        return "tie cells of the logic" if component["master"] in TIE_MASTERS else "synthesized logic"
    # The tie cells of the logic take the name of the cell whose pin they hold.
    if component["master"] in TIE_MASTERS:
        return "tie cells of the logic"
    for label, pattern in ADDED:
        if pattern.match(name):
            return label
    return None


def spare_names(path):
    if not os.path.isfile(path):
        raise CheckError(f"spare record missing: {path}")
    with open(path) as record:
        header = record.readline().rstrip("\n").split("\t")
        if not header or header[0] != "name":
            raise CheckError(f"{path}: no header line starting with 'name'")
        names = {line.split("\t")[0] for line in record if line.strip()}
    if not names:
        raise CheckError(f"{path}: no spare cells listed")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--spares", required=True, help="spare record (spares.tsv)")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro LEF")
    parser.add_argument("--run", default="", help="name of the run, for the report's title")
    parser.add_argument("--output", help="write the report here as well")
    options = parser.parse_args()

    try:
        lef = Lef()
        lef.read(os.path.join(options.platform, "lef", "sg13g2_tech.lef"))
        lef.read(os.path.join(options.platform, "lef", "sg13g2_stdcell.lef"))
        if not options.lef:
            raise CheckError("no macro LEF given")
        for path in options.lef:
            lef.read(path)
        synthesized = synthesized_instances(options.synth)
        spares = spare_names(options.spares)
        design = Def(options.def_file)

        counts = {label: 0 for label in COUNTED + APART}
        areas = {label: 0.0 for label in COUNTED + APART}
        kind_counts = {kind: 0 for kind in REPAIR_KINDS}
        kind_areas = {kind: 0.0 for kind in REPAIR_KINDS}
        unknown = []
        unknown_kinds = {}
        names = set()
        for raw_name, component in design.components.items():
            name = bare(raw_name)
            names.add(name)
            master = lef.master(component["master"])
            label = classify(name, component, master, synthesized, spares)
            if label is None:
                unknown.append(f"{name} ({component['master']})")
                repair_like = REPAIR_LIKE.match(name)
                if repair_like and master["class"] == "CORE":
                    unknown_kinds.setdefault(repair_like.group(1), []).append(name)
                continue
            area = master["size"][0] * master["size"][1]
            counts[label] += 1
            areas[label] += area
            if label == "repair buffers and rebuilt gates":
                kind = re.match(r"^([a-z_]+)\d+$", name).group(1)
                kind_counts[kind] += 1
                kind_areas[kind] += area
        missing_spares = sorted(spares - names)
        if missing_spares:
            raise CheckError(f"{len(missing_spares)} spares of the record are not in the DEF, first {missing_spares[0]}")
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"cell_classes: cannot complete on {options.def_file}: {type(error).__name__}: {error}")
        return 2

    synthesized_cells = sum(1 for master in synthesized.values() if not master.startswith("RM_"))
    synthesized_kept = counts["synthesized logic"] + sum(1 for name in names if name in synthesized and
                                                          synthesized[name] in TIE_MASTERS)
    total = sum(counts[label] for label in COUNTED)
    total_area = sum(areas[label] for label in COUNTED)
    width = max(len(label) for label in COUNTED + APART + ["standard cells, fill and decap aside"])
    lines = [f"Cells by class on {options.def_file}" + (f" (run {options.run})" if options.run else ""), "",
             f"{'class':{width}} {'cells':>8} {'area um2':>12} {'share':>7}"]
    for label in COUNTED:
        lines.append(f"{label:{width}} {counts[label]:8,d} {areas[label]:12,.0f} {100 * areas[label] / total_area:6.1f}%")
    lines.append(f"{'standard cells, fill and decap aside':{width}} {total:8,d} {total_area:12,.0f} {100.0:6.1f}%")
    for label in APART:
        lines.append(f"{label:{width}} {counts[label]:8,d} {areas[label]:12,.0f} {'apart':>7}")
    repair = "repair buffers and rebuilt gates"
    if sum(kind_counts.values()) != counts[repair]:
        print(f"cell_classes: cannot complete on {options.def_file}: repair kinds hold {sum(kind_counts.values()):,d} "
              f"cells, their class {counts[repair]:,d}")
        return 2
    lines += ["", f"{'repair kind':{width}} {'cells':>8} {'area um2':>12} {'share':>7}  made by"]
    for kind, steps in REPAIR_KINDS.items():
        lines.append(f"{kind:{width}} {kind_counts[kind]:8,d} {kind_areas[kind]:12,.0f} "
                     f"{100 * kind_areas[kind] / total_area:6.1f}%  {steps}")
    lines.append(f"{'all repair kinds':{width}} {counts[repair]:8,d} {areas[repair]:12,.0f} "
                 f"{100 * areas[repair] / total_area:6.1f}%")
    lines += ["",
              f"synthesized netlist: {synthesized_cells:,d} standard cells, {synthesized_kept:,d} of them in this layout "
              f"and {synthesized_cells - synthesized_kept:,d} removed by the flow"]
    for kind, found in sorted(unknown_kinds.items()):
        lines.append(f"cell_classes: repair cells of unknown kind {kind}: {len(found):,d}, first {found[0]}")
    if unknown:
        lines.append(f"cell_classes: no class fits {len(unknown):,d} of the {len(design.components):,d} instances, "
                     f"first {', '.join(unknown[:5])}")
    else:
        lines.append(f"cell_classes: all {len(design.components):,d} instances classified")
    text = "\n".join(lines)
    print(text)
    if options.output:
        with open(options.output, "w") as output:
            output.write(text + "\n")
    return 1 if unknown else 0


if __name__ == "__main__":
    sys.exit(main())
