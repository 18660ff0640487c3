#!/usr/bin/env python3
"""Area of the hold-fixing cells against the specification's share of the standard-cell area."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Netlist, bare  # noqa: E402
from layout_data import CheckError, Def, Lef, liberty_cells  # noqa: E402

BUDGET = 0.08
CLOCK_PINS = ("CLK", "A_CLK", "B_CLK", "GATE")

# Timing repair names each cell that it inserts for hold "hold<number>". Delay cells under other names are counted too,
# unless they sit in a clock tree, where they are the deliberate late adc_clk of the skew schedule.
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_MASTER = re.compile(r"^sg13g2_dlygate")


def in_clock_tree(netlist, inst):
    for output in netlist.outputs(inst):
        for load, pin, inversions in netlist.through_repeaters(netlist.pin_net[(inst, output)]):
            if load != "PIN" and pin in CLOCK_PINS:
                return True
            if load != "PIN" and netlist.master_name(load).startswith("sg13g2_mux2") and pin in ("A0", "A1"):
                return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro LEF")
    parser.add_argument("--log", action="append", default=[], help="a layout log whose hold repair is summed")
    parser.add_argument("--table", help="write the table here as well")
    options = parser.parse_args()

    try:
        lef = Lef()
        lef.read(os.path.join(options.platform, "lef", "sg13g2_tech.lef"))
        lef.read(os.path.join(options.platform, "lef", "sg13g2_stdcell.lef"))
        if not options.lef:
            raise CheckError("no macro LEF given")
        for path in options.lef:
            lef.read(path)
        liberty = liberty_cells(os.path.join(options.platform, "lib", "sg13g2_stdcell_fast_1p32V_m40C.lib"))
        design = Def(options.def_file)
        netlist = Netlist(design, lef, liberty)

        # Hold repair in the logs
        logged = 0
        for path in options.log:
            if not os.path.isfile(path):
                raise CheckError(f"log missing: {path}")
            with open(path) as log:
                counts = [int(found) for found in re.findall(r"Inserted (\d+) hold buffers", log.read())]
            logged += sum(counts)

        # Cells by kind
        cell_area = 0.0
        hold = {}
        delay = {}
        clock_delay = {}
        for name, component in design.components.items():
            master = lef.master(component["master"])
            if master["class"].startswith("BLOCK") or component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
                continue
            area = liberty[component["master"]]["area"] if component["master"] in liberty else None
            if area is None:
                raise CheckError(f"no Liberty area for {component['master']}")
            cell_area += area
            if HOLD_NAME.match(bare(name)):
                hold.setdefault(component["master"], []).append(area)
            elif DELAY_MASTER.match(component["master"]):
                target = clock_delay if in_clock_tree(netlist, name) else delay
                target.setdefault(component["master"], []).append(area)
        if cell_area == 0.0:
            raise CheckError("no standard cells found")
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"hold_buffers: cannot complete on {options.def_file}: {type(error).__name__}: {error}")
        return 2

    hold_count = sum(len(areas) for areas in hold.values())
    hold_area = sum(sum(areas) for areas in hold.values())
    delay_count = sum(len(areas) for areas in delay.values())
    delay_area = sum(sum(areas) for areas in delay.values())
    share = (hold_area + delay_area) / cell_area
    lines = [
        f"Hold-fixing cells on {options.def_file}",
        "",
        f"{'kind':44} {'master':24} {'count':>6} {'area um2':>10}",
    ]
    for label, table in (("inserted by hold repair (hold*)", hold), ("other delay cells off the clock trees", delay),
                         ("clock-tree delay cells (not counted)", clock_delay)):
        for master in sorted(table):
            lines.append(f"{label:44} {master:24} {len(table[master]):6d} {sum(table[master]):10.1f}")
        if not table:
            lines.append(f"{label:44} {'-':24} {0:6d} {0.0:10.1f}")
    lines += [
        "",
        f"standard-cell area {cell_area:.0f} um2, fill cells and macros aside",
        f"hold repair in the logs: {logged} cells inserted, {hold_count} of them still in this layout" if options.log
        else "hold repair in the logs: not read",
        "",
        f"{'figure':40} {'measured':>14} {'target':>10} result",
        f"{'hold cells (count)':40} {hold_count + delay_count:14d} {'report':>10} -",
        f"{'hold cells (area)':40} {hold_area + delay_area:11.1f} um2 {'report':>10} -",
        f"{'share of standard-cell area':40} {100 * share:12.2f} % {'< 8 %':>10} {'pass' if share < BUDGET else 'FAIL'}",
    ]
    if options.log and logged < hold_count:
        lines.append(f"hold_buffers: the logs account for {logged} hold cells, fewer than the {hold_count} in the layout")
    text = "\n".join(lines)
    print(text)
    if options.table:
        with open(options.table, "w") as table:
            table.write(text + "\n")
    if options.log and logged < hold_count:
        return 2
    return 0 if share < BUDGET else 1


if __name__ == "__main__":
    sys.exit(main())
