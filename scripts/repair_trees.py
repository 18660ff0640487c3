#!/usr/bin/env python3
"""Repair cells of a layout by the net whose loads they carry, with the tie cells and the buffers of synthesis."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_classes import REPAIR_KINDS  # noqa: E402
from check_floorplan import Netlist, bare  # noqa: E402
from layout_data import CheckError, Def, Lef, liberty_cells  # noqa: E402

TIE_MASTERS = ("sg13g2_tiehi", "sg13g2_tielo")
REPAIR_NAME = re.compile(r"^(" + "|".join(REPAIR_KINDS) + r")\d+$")
# Rebuilt gates carry logic, so a tree is followed through the other kinds only.
TREE_KINDS = [kind for kind in REPAIR_KINDS if kind != "remap"]


def repair_kind(name):
    found = REPAIR_NAME.match(bare(name))
    return found.group(1) if found else None


def single_input(netlist, inst):
    inputs = netlist.inputs(inst)
    if len(inputs) != 1:
        raise CheckError(f"{inst} ({netlist.master_name(inst)}) has {len(inputs)} connected inputs, not one")
    return netlist.pin_net[(inst, inputs[0])]


def root_net(netlist, inst):
    """The net above a repair tree, whose driver no repair step made."""
    while True:
        net = single_input(netlist, inst)
        driver = netlist.driver(net)
        if driver is None:
            raise CheckError(f"net {net} above {inst} has no single driver")
        if driver[0] == "PIN" or repair_kind(driver[0]) not in TREE_KINDS:
            return net
        inst = driver[0]


def sinks(netlist, net):
    found = []
    for inst, pin in netlist.loads.get(net, []):
        if inst != "PIN" and repair_kind(inst) in TREE_KINDS:
            for output in netlist.outputs(inst):
                found += sinks(netlist, netlist.pin_net[(inst, output)])
        else:
            found.append((inst, pin))
    return found


def source(netlist, net):
    """The signal behind a net, through buffers and inverters: a port or the output of a logic cell or flop."""
    for _ in range(16):
        driver = netlist.driver(net)
        if driver is None or driver[0] == "PIN" or not netlist.is_repeater(driver[0]):
            return net
        net = single_input(netlist, driver[0])
    return net


def driver_text(netlist, net):
    driver = netlist.driver(net)
    if driver is None:
        return "no driver"
    if driver[0] == "PIN":
        return f"port {driver[1]}"
    return f"{bare(driver[0])}/{driver[1]} ({netlist.master_name(driver[0])})"


def pin_group(netlist, inst, pin):
    if inst == "PIN":
        return "port"
    if netlist.is_macro(inst):
        return "SRAM " + re.sub(r"\[\d+\]$", "", pin)
    return re.sub(r"_\d+$", "", netlist.master_name(inst)) + "/" + pin


def synthesized_buffers(path):
    """Buffers of the synthesized netlist, with their input and output nets."""
    if not os.path.isfile(path):
        raise CheckError(f"synthesized netlist missing: {path}")
    with open(path) as netlist:
        text = netlist.read()
    buffers = {}
    for master, name, body in re.findall(r"^\s*(sg13g2_buf_\d+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body, re.S))
        if "A" not in pins or "X" not in pins:
            raise CheckError(f"{path}: buffer {name} without both A and X")
        buffers[name.lstrip("\\")] = (master, bare(pins["A"]).lstrip("\\"), bare(pins["X"]).lstrip("\\"))
    if not buffers:
        raise CheckError(f"{path}: no buffers read")
    return buffers


def area_of(lef, master):
    size = lef.master(master)["size"]
    return size[0] * size[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro LEF")
    parser.add_argument("--synth", help="synthesized netlist, for the buffers that the floorplan removes")
    parser.add_argument("--violations", help="nets over a limit before repair (repair_violations.tcl)")
    parser.add_argument("--top", type=int, default=8, help="root nets and sources listed for each kind")
    options = parser.parse_args()

    lines = []
    try:
        lef = Lef()
        lef.read(os.path.join(options.platform, "lef", "sg13g2_tech.lef"))
        lef.read(os.path.join(options.platform, "lef", "sg13g2_stdcell.lef"))
        if not options.lef:
            raise CheckError("no macro LEF given")
        for path in options.lef:
            lef.read(path)
        liberty = liberty_cells(os.path.join(options.platform, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"))
        design = Def(options.def_file)
        netlist = Netlist(design, lef, liberty)

        # Trees by root net and source
        trees = collections.defaultdict(list)
        for name in design.components:
            if repair_kind(name) in TREE_KINDS:
                trees[root_net(netlist, name)].append(name)
        if not trees:
            raise CheckError("no repair cells in the DEF")
        lines.append(f"Repair trees on {options.def_file}")
        for kind in TREE_KINDS:
            by_root = collections.Counter()
            by_source = collections.Counter()
            source_area = collections.Counter()
            for net, cells in trees.items():
                own = [cell for cell in cells if repair_kind(cell) == kind]
                if own:
                    signal = source(netlist, net)
                    by_root[net] += len(own)
                    by_source[signal] += len(own)
                    source_area[signal] += sum(area_of(lef, design.components[cell]["master"]) for cell in own)
            total = sum(by_root.values())
            lines += ["", f"{kind}: {total:,d} cells on {len(by_root):,d} root nets from {len(by_source):,d} sources"]
            for net, count in by_root.most_common(options.top):
                loads = sinks(netlist, net)
                pins = ", ".join(f"{group} {number}" for group, number in
                                 collections.Counter(pin_group(netlist, *load) for load in loads).most_common(3))
                lines.append(f"  {count:6,d} on {bare(net)}, driven by {driver_text(netlist, net)}, {len(loads):,d} sinks: {pins}")
            into_sram = [net for net in by_root if any(inst != "PIN" and netlist.is_macro(inst) for inst, pin in sinks(netlist, net))]
            lines.append(f"  {sum(by_root[net] for net in into_sram):6,d} on {len(into_sram):,d} root nets with SRAM pins among their sinks")
            lines.append("  by source:")
            for signal, count in by_source.most_common(options.top):
                lines.append(f"  {count:6,d} ({source_area[signal]:7,.0f} um2) behind {bare(signal)} ({driver_text(netlist, signal)})")

        # Rules broken before repair
        if options.violations:
            if not os.path.isfile(options.violations):
                raise CheckError(f"violation list missing: {options.violations}")
            rules = collections.defaultdict(set)
            with open(options.violations) as listing:
                if listing.readline().rstrip("\n") != "rule\tnet\tpin":
                    raise CheckError(f"{options.violations}: header is not rule, net, pin")
                for number, line in enumerate(listing, 2):
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) != 3 or fields[0] not in ("slew", "capacitance", "fanout"):
                        raise CheckError(f"{options.violations} line {number} not understood: {line.strip()}")
                    rules[bare(fields[1])].add(fields[0])
            table = collections.Counter()
            cells_table = collections.Counter()
            for net, cells in trees.items():
                broken = " and ".join(sorted(rules.get(bare(net), ()))) or "no limit"
                kinds = " and ".join(sorted(set(repair_kind(cell) for cell in cells)))
                table[(kinds, broken)] += 1
                cells_table[(kinds, broken)] += len(cells)
            lines += ["", "root nets by the kinds on them and the limits they broke before repair:"]
            for (kinds, broken), count in sorted(table.items(), key=lambda item: -item[1]):
                lines.append(f"  {count:6,d} nets, {cells_table[(kinds, broken)]:6,d} cells: {kinds} on {broken}")
            unrepaired = collections.Counter(" and ".join(sorted(broken)) for net, broken in rules.items()
                                             if net not in {bare(name) for name in trees})
            for broken, count in unrepaired.most_common():
                lines.append(f"  {count:6,d} nets over {broken} without a repair tree")

        # Tie cells
        ties = [name for name, component in design.components.items()
                if component["master"] in TIE_MASTERS and not bare(name).startswith("spare_")]
        by_group = collections.Counter()
        ties_by_group = collections.defaultdict(set)
        per_tie = collections.Counter()
        for tie in ties:
            outputs = netlist.outputs(tie)
            if len(outputs) != 1:
                raise CheckError(f"tie cell {tie} has {len(outputs)} connected outputs")
            loads = netlist.loads.get(netlist.pin_net[(tie, outputs[0])], [])
            per_tie[len(loads)] += 1
            for load in loads:
                group = pin_group(netlist, *load)
                group = "flop RESET_B" if group.endswith("/RESET_B") else group
                by_group[(design.components[tie]["master"], group)] += 1
                ties_by_group[(design.components[tie]["master"], group)].add(tie)
        lines += ["", f"tie cells of the logic: {len(ties):,d}, loads per tie cell: " +
                  ", ".join(f"{loads} on {count:,d}" for loads, count in sorted(per_tie.items()))]
        for (master, group), count in by_group.most_common(options.top * 2):
            lines.append(f"  {count:6,d} {group} pins from {len(ties_by_group[(master, group)]):,d} {master}")

        # Buffers of synthesis
        if options.synth:
            buffers = synthesized_buffers(options.synth)
            by_output = {output: name for name, (master, net, output) in buffers.items()}
            roots = collections.defaultdict(list)
            for name, (master, net, output) in buffers.items():
                while net in by_output:
                    net = buffers[by_output[net]][1]
                roots[net].append(name)
            area = sum(area_of(lef, master) for master, net, output in buffers.values())
            kept = sum(1 for name in buffers if name in design.components or "\\" + name in design.components)
            lines += ["", f"synthesized buffers: {len(buffers):,d} ({area:,.0f} um2) on {len(roots):,d} root nets, "
                      f"{kept:,d} of them in this layout"]
            on_roots = collections.Counter()
            repaired = 0
            for net in roots:
                cells = trees.get(net) or trees.get(net.replace("[", "\\[").replace("]", "\\]")) or []
                repaired += bool(cells)
                on_roots.update(repair_kind(cell) for cell in cells)
            lines.append(f"  {repaired:,d} of these root nets carry repair trees in this layout: " +
                         ", ".join(f"{kind} {on_roots[kind]:,d}" for kind in TREE_KINDS))
            for net, names in sorted(roots.items(), key=lambda item: -len(item[1]))[:options.top]:
                lines.append(f"  {len(names):6,d} on {net}")
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print("\n".join(lines))
        print(f"repair_trees: cannot complete on {options.def_file}: {type(error).__name__}: {error}")
        return 2
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
