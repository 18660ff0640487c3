#!/usr/bin/env python3
"""Area tables of a release in reStructuredText, from its synthesis and its final layout."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow"))
from cell_classes import APART, COUNTED, REPAIR_KINDS, TIE_MASTERS, classify, spare_names  # noqa: E402
from check_floorplan import Netlist, bare, synthesized_instances  # noqa: E402
from floorplan import SCAN_SWAPS  # noqa: E402
from layout_data import CheckError, Def, Lef, liberty_cells  # noqa: E402
from repair_trees import TREE_KINDS, repair_kind, root_net, source  # noqa: E402

REGISTER_KINDS = {"SDFF": "synchronous reset", "SDFFE": "reset and enable", "DFFE": "enable alone", "DFF": "neither"}
REGISTER_NAME = re.compile(r"^(.*)\$_(SDFF|SDFFE|DFFE|DFF)_(PP0|PP1|PP0P|PP1P|PP|P)_$")
RESET_UNITS = {"u_core_reset": "core reset", "u_cfg_reset": "other resets", "u_adc_reset": "other resets"}
CLOCK_SINK_PINS = ("CLK", "A_CLK", "B_CLK")
FUNCTIONAL_CLOCKS = ("core_clk", "adc_clk", "cfg_clk")


# Verilog netlists
class Module:
    def __init__(self, name):
        self.name = name
        self.instances = []


def read_verilog(path):
    if not os.path.isfile(path):
        raise CheckError(f"netlist missing: {path}")
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    module = None
    # Escaped names end at white space and may hold any other character, so they are masked before the split.
    escaped = []

    def mask(found):
        escaped.append(found.group(0))
        return f"\x00{len(escaped) - 1}\x00"

    text = re.sub(r"\\\S+", mask, text)

    def unmask(value):
        return re.sub(r"\x00(\d+)\x00", lambda found: escaped[int(found.group(1))], value).strip()

    for number, statement in enumerate(text.split(";")):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        words = statement.split(None, 1)
        if words[0] == "module":
            module = Module(words[1].split("(")[0].strip())
            modules[module.name] = module
            continue
        if module is None:
            raise CheckError(f"{path}: statement outside a module: {unmask(statement)[:80]}")
        if words[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        found = re.match(r"^(\S+)\s+(\S+)\s*\((.*)\)$", statement, re.S)
        if not found:
            raise CheckError(f"{path}: statement not understood: {unmask(statement)[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", found.group(3)):
            net = unmask(net)
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bare(bit)
            elif net:
                pins[pin] = bare(net)
        module.instances.append((unmask(found.group(1)), bare(unmask(found.group(2))), pins))
    if not modules:
        raise CheckError(f"{path}: no module read")
    return modules


def top_module(modules):
    used = {master for module in modules.values() for master, name, pins in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CheckError(f"netlist has {len(tops)} top modules: {', '.join(tops[:4])}")
    return modules[tops[0]]


def cell_list(path):
    """{master: count} of the synthesis cell report of a flat netlist."""
    if not os.path.isfile(path):
        raise CheckError(f"cell list missing: {path}")
    counts = {}
    total = None
    area = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text or text.startswith("===") or re.match(r"^\d+\s+- port", text) or \
                    text.startswith("of which used for sequential elements"):
                continue
            found = re.match(r"^Chip area for module '\\?\S+': ([\d.]+)$", text)
            if found:
                area = float(found.group(1))
                continue
            found = re.match(r"^(\d+)\s+([\d.]+)\s+(cells|\S+)$", text)
            if not found:
                raise CheckError(f"{path} line {number} not understood: {text}")
            if found.group(3) == "cells":
                total = int(found.group(1))
            else:
                counts[found.group(3)] = int(found.group(1))
    if total is None or total != sum(counts.values()):
        raise CheckError(f"{path}: cell total missing or unequal to the sum of its lines")
    if area is None:
        raise CheckError(f"{path}: no chip area line")
    return counts, area


def bus_directions(path):
    """Directions of the pins and buses of a macro's Liberty, which the cell reader leaves to the bus group."""
    if not os.path.isfile(path):
        raise CheckError(f"Liberty file missing: {path}")
    cell = None
    group = None
    found = {}
    with open(path) as liberty:
        for line in liberty:
            header = re.match(r'\s*(cell|bus|pin)\s*\(\s*"?([\w\[\]:]+)"?\s*\)', line)
            if header:
                if header.group(1) == "cell":
                    cell = header.group(2)
                    found[cell] = {}
                else:
                    group = re.sub(r"\[.*\]$", "", header.group(2))
                continue
            direction = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if direction and cell and group and group not in found[cell]:
                found[cell][group] = direction.group(1)
    if not found:
        raise CheckError(f"{path}: no cells read")
    return found


# Units
def unit_of(name):
    parts = name.split(".")
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return "top level"


def unit_label(unit):
    return re.sub(r"^g_(\w+)\[\d+\]\.", r"g_\1[*].", unit)


def area_of(liberty, master):
    cell = liberty.get(master)
    if cell is None or cell["area"] is None:
        raise CheckError(f"no Liberty area for {master}")
    return cell["area"]


def is_register(liberty, master):
    cell = liberty.get(master)
    return cell is not None and cell["sequential"] and not cell["clock_gate"] and not master.startswith("RM_")


def fmt(value):
    return f"{value:,.0f}" if isinstance(value, float) else f"{value:,d}"


def table(header, rows):
    cells = [[str(value) for value in header]] + [[fmt(value) if isinstance(value, (int, float)) else str(value)
                                                    for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for raw, row in zip(rows, cells[1:]):
        lines.append("  ".join(cell.rjust(width) if isinstance(value, (int, float)) and index else cell.ljust(width)
                               for index, (value, cell, width) in enumerate(zip(raw, row, widths))).rstrip())
    lines.append(rule)
    return lines


def heading(text, mark="~"):
    return ["", text, mark * len(text), ""]


# Synthesis
class FlatNetlist:
    def __init__(self, module, liberty):
        self.cells = {name: (master, pins) for master, name, pins in module.instances}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.outputs = set()
        for name, (master, pins) in self.cells.items():
            if master not in liberty:
                raise CheckError(f"no Liberty cell for {master} ({name})")
            for pin, net in list(pins.items()):
                direction = liberty[master]["pins"].get(re.sub(r"\[\d+\]$", "", pin)) or liberty[master]["pins"].get(pin)
                if direction not in ("input", "output"):
                    raise CheckError(f"{name} ({master}): pin {pin} has no direction in the Liberty")
                if direction == "output":
                    self.outputs.add((name, pin))
                    if net in self.driver:
                        raise CheckError(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.liberty = liberty

    def inputs(self, name):
        return [net for pin, net in self.cells[name][1].items() if (name, pin) not in self.outputs]

    def output(self, name):
        nets = [net for pin, net in self.cells[name][1].items() if (name, pin) in self.outputs]
        return nets[0] if len(nets) == 1 else None

    def behind_repeaters(self, net):
        for _ in range(32):
            driver = self.driver.get(net)
            if driver is None or not re.match(r"sg13g2_(buf|inv)_", self.cells[driver[0]][0]):
                return driver
            net = self.inputs(driver[0])[0]
        raise CheckError(f"repeater chain above {net} is longer than 32 cells")


def register_table(netlist, liberty):
    registers = {}
    for name, (master, pins) in netlist.cells.items():
        if not is_register(liberty, master):
            continue
        found = REGISTER_NAME.match(name)
        if not found:
            raise CheckError(f"register {name} ({master}) carries no kind that synthesis maps")
        registers[name] = {"master": master, "kind": found.group(2), "unit": unit_of(found.group(1))}
    if not registers:
        raise CheckError("no registers in the synthesized netlist")
    return registers


def reset_kind(netlist, net):
    driver = netlist.behind_repeaters(net)
    if driver is None or not is_register(netlist.liberty, netlist.cells[driver[0]][0]):
        return None
    return RESET_UNITS.get(driver[0].split(".")[0])


def register_logic(netlist, registers):
    """Reset gates of the registers with a synchronous reset, enable multiplexers of those with an enable."""
    reset_gates = collections.defaultdict(lambda: {"bits": 0, "drivers": set(), "pure": set()})
    enable_cells = collections.defaultdict(lambda: {"bits": 0, "cells": set()})
    for name, register in registers.items():
        master, pins = netlist.cells[name]
        if "D" not in pins or "Q" not in pins:
            raise CheckError(f"register {name} has no D or no Q")
        unit = unit_label(register["unit"])
        driver = netlist.driver.get(pins["D"])
        if register["kind"] == "SDFF":
            reset_gates[unit]["bits"] += 1
            if driver is None or driver[0] not in netlist.cells or len(netlist.loads[pins["D"]]) != 1 or \
                    is_register(netlist.liberty, netlist.cells[driver[0]][0]):
                continue
            reset_gates[unit]["drivers"].add(driver[0])
            inputs = netlist.inputs(driver[0])
            if len(inputs) == 2 and any(reset_kind(netlist, net) for net in inputs):
                reset_gates[unit]["pure"].add(driver[0])
        elif register["kind"] in ("SDFFE", "DFFE"):
            # The hold path of an enable runs from Q back to D through the gates that serve this register alone.
            enable_cells[unit]["bits"] += 1
            path = set()
            frontier = [(driver[0], 0)] if driver and driver[0] in netlist.cells else []
            while frontier:
                cell, depth = frontier.pop()
                if is_register(netlist.liberty, netlist.cells[cell][0]) or depth > 3:
                    continue
                inputs = netlist.inputs(cell)
                if pins["Q"] in inputs:
                    path.add(cell)
                for net in inputs:
                    upper = netlist.driver.get(net)
                    if upper and upper[0] in netlist.cells and len(netlist.loads[net]) == 1:
                        frontier.append((upper[0], depth + 1))
            if path:
                lead = netlist.output(driver[0])
                if lead and len(netlist.loads[lead]) == 1:
                    path.add(driver[0])
                enable_cells[unit]["cells"] |= path
    return reset_gates, enable_cells


def synthesis_tables(options, liberty):
    flat = read_verilog(options.synth)
    module = top_module(flat)
    netlist = FlatNetlist(module, liberty)
    counts = collections.Counter(master for master, pins in netlist.cells.values())
    listed, listed_area = cell_list(options.cells)
    if dict(counts) != listed:
        differing = sorted(set(counts) ^ set(listed)) or [m for m in counts if counts[m] != listed.get(m)]
        raise CheckError(f"netlist and cell list differ, first at {differing[0]}")
    netlist_area = sum(area_of(liberty, master) * count for master, count in counts.items())
    if abs(netlist_area - listed_area) > 1.0:
        raise CheckError(f"netlist area {netlist_area:,.1f} um2 against {listed_area:,.1f} um2 in the cell list")
    registers = register_table(netlist, liberty)
    lines = []

    # Units
    by_unit = collections.defaultdict(lambda: {"registers": 0, "register_area": 0.0, "swap": 0.0, "channels": set()})
    for name, register in registers.items():
        label = unit_label(register["unit"])
        row = by_unit[label]
        row["registers"] += 1
        row["register_area"] += area_of(liberty, register["master"])
        scan_twin = SCAN_SWAPS.get(register["master"])
        if scan_twin is None:
            raise CheckError(f"register {name} ({register['master']}) has no scan twin")
        row["swap"] += area_of(liberty, scan_twin) - area_of(liberty, register["master"])
        row["channels"].add(register["unit"])
    hier_units = {}
    hier_total = None
    if options.hier:
        hier_units, hier_total = hierarchical_units(options.hier, liberty)
    std_area = sum(area_of(liberty, master) * count for master, count in counts.items() if not master.startswith("RM_"))
    macro_area = sum(area_of(liberty, master) * count for master, count in counts.items() if master.startswith("RM_"))
    register_area = sum(row["register_area"] for row in by_unit.values())
    rows = []
    labels = sorted(set(by_unit) | set(hier_units),
                    key=lambda label: (-round((by_unit[label]["register_area"] if label in by_unit else 0) +
                                              hier_units.get(label, {}).get("logic_area", 0), 3), label))
    for label in labels:
        row = by_unit[label]
        hier = hier_units.get(label)
        logic = hier["logic_area"] if hier else None
        total = row["register_area"] + row["swap"] + (logic or 0.0)
        rows.append([label + (f" ({len(row['channels'])})" if len(row["channels"]) > 1 else ""),
                     hier["cells"] if hier else "", row["registers"], logic if hier else "", row["register_area"],
                     row["swap"], hier["macro_area"] if hier else "", total])
    swap = sum(row["swap"] for row in by_unit.values())
    hier_logic = sum(unit["logic_area"] for unit in hier_units.values())
    rows.append(["**Total**", sum(unit["cells"] for unit in hier_units.values()) if hier_units else "",
                 len(registers), hier_logic if hier_units else "", register_area, swap,
                 sum(unit["macro_area"] for unit in hier_units.values()) if hier_units else "",
                 register_area + swap + hier_logic])
    lines += heading("Units")
    lines += table(["Unit", "Cells", "Registers", "Logic um2", "Registers um2", "Scan swap um2", "SRAM um2",
                    "Total um2"], rows)
    flat_logic = std_area - register_area
    lines += ["", f"The flat netlist holds {sum(counts.values()) - len([m for m in counts.elements() if m.startswith('RM_')]):,d} "
              f"standard cells of {std_area:,.0f} um2 ({len(registers):,d} registers of {register_area:,.0f} um2, "
              f"logic {flat_logic:,.0f} um2) and SRAM macros of {macro_area:,.0f} um2. Registers and the scan swap "
              "are counted on the flat netlist, whose register names carry their unit."]
    if hier_units:
        lines += [f"Cells and logic by unit come from the hierarchical synthesis ({hier_logic:,.0f} um2 of logic in all, "
                  f"{hier_logic - flat_logic:+,.0f} um2 against the flat netlist, total {hier_total:,.0f} um2 with the SRAMs), "
                  "because the flat netlist names no logic cell by unit. A unit of several channels is one row, "
                  "with the channel count in parentheses."]
    else:
        lines += ["No hierarchical synthesis was given, so the logic has no unit here."]

    # Registers by kind
    reset_gates, enable_cells = register_logic(netlist, registers)
    kinds = collections.defaultdict(collections.Counter)
    for register in registers.values():
        kinds[unit_label(register["unit"])][register["kind"]] += 1
    rows = []
    totals = collections.Counter()
    for label in labels:
        if label not in kinds:
            continue
        gate = reset_gates[label]
        drivers = sum(area_of(liberty, netlist.cells[cell][0]) for cell in gate["drivers"])
        pure = sum(area_of(liberty, netlist.cells[cell][0]) for cell in gate["pure"])
        enable = enable_cells[label]
        enable_area = sum(area_of(liberty, netlist.cells[cell][0]) for cell in enable["cells"])
        values = [kinds[label]["SDFF"], kinds[label]["SDFFE"], kinds[label]["DFFE"], kinds[label]["DFF"],
                  len(gate["drivers"]), drivers, len(gate["pure"]), pure, len(enable["cells"]), enable_area]
        totals.update(dict(enumerate(values)))
        rows.append([label] + values)
    rows.append(["**Total**"] + [totals[index] for index in range(10)])
    lines += heading("Registers by kind")
    lines += table(["Unit", "Sync. reset", "Reset and enable", "Enable alone", "Neither", "D gates", "um2",
                    "Reset alone", "um2", "Enable cells", "um2"], rows)
    lines += ["",
              "D gates are the cells that drive D of a register with a synchronous reset and serve no other "
              "load. Synthesis folds the reset into them, often together with a valid or clear, so their area is "
              "the most that taking the reset out could save. Reset alone counts those of them with two inputs, "
              "one of which comes straight from a reset synchronizer through buffers and inverters. These do "
              "nothing but the reset and would go with it, so they are the least it saves. Enable cells are the gates on the hold path of a register with an enable, from "
              "its own Q back to its D within four cells, counting only gates that serve this register alone. They "
              "also carry the reset, so they are an upper bound for what clock gating removes."]

    # Buffers and tie cells of synthesis
    buffers = collections.Counter(master for master, pins in netlist.cells.values() if master.startswith("sg13g2_buf_"))
    ties = collections.defaultdict(collections.Counter)
    tie_cells = collections.Counter()
    for name, (master, pins) in netlist.cells.items():
        if master in TIE_MASTERS:
            tie_cells[master] += 1
            for load, pin in netlist.loads[netlist.output(name)]:
                load_master = netlist.cells[load][0]
                group = "SRAM pins" if load_master.startswith("RM_") else \
                    f"register {pin}" if is_register(liberty, load_master) else "logic inputs"
                ties[master][group] += 1
    rows = [[master, count, count * area_of(liberty, master)] for master, count in sorted(buffers.items())]
    rows.append(["**Total**", sum(buffers.values()), sum(count * area_of(liberty, master) for master, count in buffers.items())])
    lines += heading("Buffers and tie cells of synthesis")
    lines += table(["Buffer", "Cells", "um2"], rows)
    lines += ["", "The floorplan removes every one of these buffers (REMOVE_ABC_BUFFERS), but the starting "
              "utilization counts them. The electrical repair at placement builds its own trees on the same nets."]
    rows = [[master, tie_cells[master], area_of(liberty, master) * tie_cells[master],
             ", ".join(f"{group} {count:,d}" for group, count in groups.most_common())]
            for master, groups in sorted(ties.items())]
    lines += [""] + table(["Tie cell", "Cells", "um2", "Pins held"], rows)
    lines += ["", "Synthesis ties each constant net once. The floorplan splits them into one tie cell per pin, and "
              "the electrical repair at placement merges neighbours again (final layout below)."]
    return lines


def hierarchical_units(path, liberty):
    modules = read_verilog(path)
    top = top_module(modules)
    memo = {}

    def totals(name):
        if name in memo:
            return memo[name]
        cells = 0
        logic = 0.0
        macro = 0.0
        for master, instance, pins in modules[name].instances:
            if master in modules:
                inner = totals(master)
                cells += inner[0]
                logic += inner[1]
                macro += inner[2]
            elif master.startswith("RM_"):
                macro += area_of(liberty, master)
            elif is_register(liberty, master):
                continue
            else:
                cells += 1
                logic += area_of(liberty, master)
        memo[name] = (cells, logic, macro)
        return memo[name]

    def registers(name):
        found = 0
        for master, instance, pins in modules[name].instances:
            if master in modules:
                found += registers(master)
            elif is_register(liberty, master):
                found += 1
        return found

    units = collections.defaultdict(lambda: {"cells": 0, "logic_area": 0.0, "macro_area": 0.0})
    for master, instance, pins in top.instances:
        if master in modules:
            label = unit_label(instance)
            cells, logic, macro = totals(master)
            cells += registers(master)
        else:
            label = "top level"
            cells = 1
            macro = area_of(liberty, master) if master.startswith("RM_") else 0.0
            logic = 0.0 if is_register(liberty, master) or master.startswith("RM_") else area_of(liberty, master)
        units[label]["cells"] += cells
        units[label]["logic_area"] += logic
        units[label]["macro_area"] += macro
    total = sum(area_of(liberty, master) for master, instance, pins in leaf_cells(modules, top))
    return units, total


def leaf_cells(modules, module):
    for master, instance, pins in module.instances:
        if master in modules:
            yield from leaf_cells(modules, modules[master])
        else:
            yield master, instance, pins


# Final layout
def served_net(netlist, name):
    """What a repair cell carries: scan enable, a reset or data."""
    if repair_kind(name) not in TREE_KINDS:
        return "data"
    signal = source(netlist, root_net(netlist, name))
    driver = netlist.driver(signal)
    if driver is None:
        raise CheckError(f"repair cell {bare(name)}: net {bare(signal)} behind its tree has no single driver")
    if driver[0] == "PIN":
        return "scan enable" if driver[1] == "scan_en" else "data"
    return RESET_UNITS.get(bare(driver[0]).split(".")[0], "data") if netlist.is_sequential(driver[0]) else "data"


def port_of(netlist, name):
    """The port behind an input buffer or ahead of an output buffer, through buffers and inverters."""
    if bare(name).startswith("input"):
        net = netlist.pin_net[(name, netlist.inputs(name)[0])]
        for _ in range(16):
            driver = netlist.driver(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            if not netlist.is_repeater(driver[0]):
                return None
            net = netlist.pin_net[(driver[0], netlist.inputs(driver[0])[0])]
        return None
    ports = {pin for output in netlist.outputs(name)
             for inst, pin, inversions in netlist.through_repeaters(netlist.pin_net[(name, output)]) if inst == "PIN"}
    return ports.pop() if len(ports) == 1 else None


def clock_tree(netlist, design, clock_cells):
    """Cells of each clock tree by level and purpose, traced forward from the clock ports."""
    found = {}
    sinks = collections.Counter()

    def tree_cell(inst):
        master = netlist.master_name(inst)
        cell = netlist.cell(inst)
        if cell is not None and cell["clock_gate"]:
            return "clock gate"
        if master.startswith("sg13g2_mux2") and re.match(r"^u_[a-z]+_clock_mux\.", bare(inst)):
            return "test multiplexer"
        if bare(inst) in clock_cells:
            return "tree"
        return None

    for clock in FUNCTIONAL_CLOCKS + ("scan_clk",):
        net = netlist.port_net.get(clock)
        if net is None:
            raise CheckError(f"clock port {clock} has no net")
        frontier = [(net, 0, None)]
        while frontier:
            net, level, above = frontier.pop()
            for inst, pin in netlist.loads.get(net, []):
                if inst == "PIN" or netlist.master_name(inst).startswith("sg13g2_antennanp"):
                    continue
                kind = tree_cell(inst)
                if kind is None:
                    if pin in CLOCK_SINK_PINS:
                        sinks[clock] += 1
                        continue
                    raise CheckError(f"{clock} tree reaches {bare(inst)}/{pin} ({netlist.master_name(inst)}), "
                                     "which is neither a tree cell nor a clock pin")
                if kind == "test multiplexer" and pin == "S":
                    continue
                if kind == "test multiplexer" and (clock == "scan_clk") != (pin == "A1"):
                    raise CheckError(f"{clock} enters {bare(inst)} on {pin}")
                if kind == "clock gate" and pin != "CLK":
                    continue
                # The test multiplexers belong to the functional clock on A0, which is traced first.
                if clock == "scan_clk" and kind == "test multiplexer":
                    if inst not in found:
                        raise CheckError(f"test multiplexer {bare(inst)} has no functional clock on A0")
                    continue
                if inst in found:
                    raise CheckError(f"{bare(inst)} is reached twice from the clock ports")
                found[inst] = {"clock": clock, "level": level + 1, "kind": kind, "above": above}
                for output in netlist.outputs(inst):
                    frontier.append((netlist.pin_net[(inst, output)], level + 1, inst))

    purposes = {}
    for inst, record in found.items():
        if record["kind"] != "tree":
            purposes[inst] = record["kind"]
            continue
        loads = [load for output in netlist.outputs(inst) for load in netlist.loads.get(netlist.pin_net[(inst, output)], [])]
        tree_loads = [load for load in loads if load[0] in found]
        if bare(inst).startswith("adc_clock_delay"):
            purposes[inst] = "adc_clk delay cell"
        elif record["above"] is None or found[record["above"]]["kind"] != "tree":
            purposes[inst] = "root buffer"
        elif len(loads) == 1 and tree_loads:
            purposes[inst] = "single-load stage"
        elif len(tree_loads) == len(loads):
            purposes[inst] = "branch buffer"
        else:
            purposes[inst] = "leaf buffer"
    missing = sorted(bare(name) for name in clock_cells if name not in {bare(inst) for inst in found}
                     and not re.match(r"^u_[a-z]+_clock_mux_select\d+$", name))
    if missing:
        raise CheckError(f"{len(missing)} clock tree cells are not reached from a clock port, first {missing[0]}")
    return found, purposes, sinks


def layout_tables(options, liberty):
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
    netlist = Netlist(design, lef, liberty)

    def area(inst):
        size = lef.master(design.components[inst]["master"])["size"]
        return size[0] * size[1]

    classes = {}
    for name, component in design.components.items():
        label = classify(bare(name), component, lef.master(component["master"]), synthesized, spares)
        if label is None:
            raise CheckError(f"no class fits {bare(name)} ({component['master']})")
        classes[name] = label
    lines = heading("Cells by class")
    counted = sum(area(name) for name, label in classes.items() if label in COUNTED)
    rows = []
    for label in COUNTED + APART:
        members = [name for name, found in classes.items() if found == label]
        share = f"{100 * sum(area(name) for name in members) / counted:.1f}%" if label in COUNTED else "apart"
        rows.append([label, len(members), sum(area(name) for name in members), share])
        if label == COUNTED[-1]:
            rows.append(["**Standard cells, fill and decap aside**",
                         sum(1 for found in classes.values() if found in COUNTED), counted, "100.0%"])
    lines += table(["Class", "Cells", "um2", "Share"], rows)

    # Repair cells by kind and by the net they serve
    repair = collections.defaultdict(lambda: [0, 0.0])
    for name, label in classes.items():
        if label == "repair buffers and rebuilt gates":
            kind = repair_kind(name)
            if kind is None:
                raise CheckError(f"repair cell {bare(name)} has no known kind")
            entry = repair[(kind, served_net(netlist, name))]
            entry[0] += 1
            entry[1] += area(name)
    served = ["scan enable", "core reset", "other resets", "data"]
    rows = []
    for kind in REPAIR_KINDS:
        row = [kind]
        for net in served:
            row.append(f"{repair[(kind, net)][0]:,d} / {repair[(kind, net)][1]:,.0f}")
        row += [sum(repair[(kind, net)][0] for net in served), sum(repair[(kind, net)][1] for net in served)]
        rows.append(row)
    rows.append(["**Total**"] + [f"{sum(repair[(kind, net)][0] for kind in REPAIR_KINDS):,d} / "
                                 f"{sum(repair[(kind, net)][1] for kind in REPAIR_KINDS):,.0f}" for net in served] +
                [sum(entry[0] for entry in repair.values()), sum(entry[1] for entry in repair.values())])
    lines += heading("Repair cells by kind and net")
    lines += table(["Kind"] + [f"{net} (cells / um2)" for net in served] + ["Cells", "um2"], rows)
    lines += ["", "A repair tree is followed up to its root net and on through buffers and inverters to the signal "
              "behind it. The scan enable is the port scan_en, and a reset is the output of a reset synchronizer. "
              "Rebuilt gates (remap) carry logic and count as data."]

    # Clock trees
    clock_cells = {bare(name) for name, label in classes.items() if label == "clock tree buffers and inverters"}
    found, purposes, sinks = clock_tree(netlist, design, clock_cells)
    order = ["test multiplexer", "root buffer", "branch buffer", "single-load stage", "leaf buffer", "clock gate",
             "adc_clk delay cell"]
    rows = []
    for clock in FUNCTIONAL_CLOCKS + ("scan_clk",):
        members = [inst for inst, record in found.items() if record["clock"] == clock]
        for level in sorted({found[inst]["level"] for inst in members}):
            at_level = [inst for inst in members if found[inst]["level"] == level]
            counts = collections.Counter(purposes[inst] for inst in at_level)
            rows.append([clock, level] + [counts[purpose] or "" for purpose in order] +
                        [sum(area(inst) for inst in at_level)])
        rows.append([f"**{clock}**", f"{sinks[clock]:,d} sinks"] +
                    [sum(1 for inst in members if purposes[inst] == purpose) for purpose in order] +
                    [sum(area(inst) for inst in members)])
    # Purposes with their area, what the leaves carry and what sits behind the clock gates
    def sink_pins(inst):
        return [load for output in netlist.outputs(inst) for load in netlist.loads.get(netlist.pin_net[(inst, output)], [])
                if load[0] != "PIN" and load[0] not in found and load[1] in CLOCK_SINK_PINS]

    def gate_of(inst):
        above = found[inst]["above"]
        while above is not None and found[above]["kind"] == "tree":
            above = found[above]["above"]
        return above if above is not None and found[above]["kind"] == "clock gate" else None

    memo = {}

    def reaches_sram(inst):
        if inst not in memo:
            loads = [load for output in netlist.outputs(inst) for load in netlist.loads.get(netlist.pin_net[(inst, output)], [])
                     if load[0] != "PIN"]
            memo[inst] = any(netlist.is_macro(load[0]) for load in loads) or \
                any(reaches_sram(load[0]) for load in loads if load[0] in found and found[load[0]]["kind"] == "tree")
        return memo[inst]

    purpose_rows = []
    for clock in FUNCTIONAL_CLOCKS + ("scan_clk",):
        members = [inst for inst, record in found.items() if record["clock"] == clock]
        for purpose in order:
            chosen = [inst for inst in members if purposes[inst] == purpose]
            if not chosen:
                continue
            note = ""
            if purpose == "leaf buffer":
                pins = sum(len(sink_pins(inst)) for inst in chosen)
                note = f"{pins / len(chosen):.1f} clock pins each"
            elif purpose == "single-load stage":
                note = f"{sum(1 for inst in chosen if reaches_sram(inst)):,d} lead to an SRAM clock pin"
            elif purpose == "clock gate":
                behind = [inst for inst in members if purposes[inst] not in ("clock gate", "test multiplexer") and gate_of(inst)]
                spare = sum(1 for inst in chosen if bare(inst).startswith("spare_"))
                note = (f"{spare:,d} spares among them, {len(behind):,d} tree cells ({sum(area(inst) for inst in behind):,.0f} um2) behind the gates, "
                        f"{len(behind) / max(1, len(chosen) - spare):.1f} a working gate")
            purpose_rows.append([clock, purpose, len(chosen), sum(area(inst) for inst in chosen), note])
    select = sorted(name for name in clock_cells if re.match(r"^u_[a-z]+_clock_mux_select\d+$", name))
    layout_lines = lines
    lines = heading("Cells by level")
    lines += table(["Clock", "Level", "Multiplexer", "Root", "Branch", "Single load", "Leaf", "Gate", "Delay", "um2"], rows)
    tree_area = sum(area(inst) for inst in found if purposes[inst] not in ("clock gate", "test multiplexer"))
    lines += ["", f"The level counts every cell from the port, the test multiplexer and clock gates included. "
              f"A root buffer is the first buffer after a port, multiplexer or clock gate, a single-load stage drives "
              f"one other tree cell and adds only delay, and a leaf buffer drives clock pins. Besides these trees "
              f"the layout holds {len(select)} select buffers of the test multiplexers. Tree buffers and inverters "
              f"(without gates and multiplexers): {sum(1 for inst in found if purposes[inst] not in ('clock gate', 'test multiplexer')):,d} "
              f"cells, {tree_area:,.0f} um2.", ""]
    lines += table(["Clock", "Purpose", "Cells", "um2", "Note"], purpose_rows)
    clock_lines = lines
    lines = layout_lines

    # Hold and port buffers, tie cells
    rows = []
    for label in ("hold buffers", "port buffers"):
        members = [name for name, found_label in classes.items() if found_label == label]
        groups = collections.Counter()
        group_area = collections.Counter()
        for name in members:
            if label == "hold buffers":
                group = re.sub(r"_\d+$", "", design.components[name]["master"])
            else:
                port = port_of(netlist, name)
                if port is None:
                    raise CheckError(f"port buffer {bare(name)} reaches no port through buffers and inverters")
                group = re.sub(r"\[\d+\]$", "", port)
            groups[group] += 1
            group_area[group] += area(name)
        for group, count in groups.most_common():
            rows.append([label, group, count, group_area[group]])
    lines += heading("Hold buffers, port buffers and tie cells")
    lines += table(["Class", "Cell or port", "Cells", "um2"], rows)
    ties = collections.defaultdict(lambda: [set(), 0])
    for name, label in classes.items():
        if label != "tie cells of the logic":
            continue
        outputs = netlist.outputs(name)
        if len(outputs) != 1:
            raise CheckError(f"tie cell {bare(name)} has {len(outputs)} connected outputs")
        for inst, pin in netlist.loads.get(netlist.pin_net[(name, outputs[0])], []):
            if inst == "PIN":
                group = "ports"
            elif netlist.is_macro(inst):
                group = "SRAM pins"
            elif pin == "RESET_B":
                group = "flop RESET_B"
            else:
                group = "other pins"
            ties[group][0].add(name)
            ties[group][1] += 1
    rows = [[group, len(cells), pins, sum(area(name) for name in cells)] for group, (cells, pins) in
            sorted(ties.items(), key=lambda item: -len(item[1][0]))]
    lines += [""] + table(["Tie cells holding", "Tie cells", "Pins", "um2"], rows)
    return lines, clock_lines


# Insertion delay path
def insertion_tables(path):
    if not os.path.isfile(path) or not os.path.isfile(path + ".report"):
        raise CheckError(f"clock insertion figures missing: {path} and its .report")
    figures = {}
    with open(path) as listing:
        for line in listing:
            fields = line.rstrip("\n").split("\t")
            figures[fields[0]] = fields[1:]
    if "latest" not in figures or "registers" not in figures:
        raise CheckError(f"{path}: no latest register")
    stages = []
    started = False
    with open(path + ".report") as report:
        for line in report:
            text = line.rstrip()
            if "clock core_clk (rise edge)" in text:
                if started:
                    break
                started = True
                continue
            if not started or "clock source latency" in text:
                continue
            found = re.match(r"^\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)$", text)
            end = re.match(r"^\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+\^\s+(\S+)/CLK\s+\((\S+)\)$", text)
            if found:
                stages.append(found.groups())
            elif end:
                stages.append(("", "", end.group(1), end.group(2), end.group(3), "^", end.group(4) + "/CLK", end.group(5)))
                break
            else:
                raise CheckError(f"{path}.report: clock path line not understood: {text.strip()}")
    if not stages or not stages[-1][6].endswith("/CLK"):
        raise CheckError(f"{path}.report: no clock path to a register")
    rows = []
    for fanout, capacitance, slew, delay, arrival, edge, pin, master in stages:
        rows.append([pin, master, fanout, delay, arrival])
    latest, sink = figures["latest"]
    if abs(float(stages[-1][4]) - float(latest)) > 0.0015:
        raise CheckError(f"path ends at {stages[-1][4]} ns, the latest register at {latest} ns")
    lines = heading("Insertion delay")
    lines += [f"The latest of the {int(figures['registers'][0]):,d} core_clk registers is {sink} at {latest} ns "
              "(slow corner, extracted parasitics, ideal edge at the port, no derate). Its clock path:", ""]
    lines += table(["Pin", "Cell", "Fanout", "Delay ns", "Arrival ns"], rows)
    parts = []
    gates = [index for index, stage in enumerate(stages) if stage[7].startswith("sg13g2_slgcp")]
    bounds = [1] + [bound for index in gates for bound in (index, index + 1)] + [len(stages) - 1]
    for start, end in zip(bounds[:-1], bounds[1:]):
        group = stages[start:end]
        if not group:
            continue
        delay = sum(float(stage[3]) for stage in group)
        if len(group) == 1 and group[0][7].startswith("sg13g2_slgcp"):
            parts.append(f"the clock gate {delay:.3f} ns")
        else:
            parts.append(f"{len(group)} stages {delay:.3f} ns")
    lines += ["", "By parts: " + ", ".join(parts) + "."]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="synthesized flat netlist")
    parser.add_argument("--cells", required=True, help="its cell list from synthesis")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-liberty", action="append", default=[], help="Liberty of an SRAM macro")
    parser.add_argument("--hier", help="netlist of a synthesis that keeps every module")
    parser.add_argument("--def", dest="def_file", help="final DEF")
    parser.add_argument("--spares", help="spare record (spares.tsv)")
    parser.add_argument("--platform")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF")
    parser.add_argument("--insertion", help="clock path figures of clock_insertion.tcl")
    parser.add_argument("--command", default="", help="command line that the tables name")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    try:
        liberty = liberty_cells(options.liberty)
        for master, cell in liberty.items():
            if cell["area"] is None and not master.startswith("RM_"):
                raise CheckError(f"{options.liberty}: cell {master} has no area")
        for path in options.macro_liberty:
            macros = liberty_cells(path)
            for name, pins in bus_directions(path).items():
                macros[name]["pins"] = pins
            liberty.update(macros)
        lines = [".. Generated by scripts/area_table.py" + (f" ({options.command})" if options.command else "") + "."]
        lines += heading("Synthesis", "-") + synthesis_tables(options, liberty)
        clock_lines = []
        if options.def_file:
            if not options.spares or not options.platform:
                raise CheckError("a DEF needs --spares and --platform")
            layout_lines, clock_lines = layout_tables(options, liberty)
            lines += heading("Final layout", "-") + layout_lines
        if options.insertion:
            clock_lines += insertion_tables(options.insertion)
        if clock_lines:
            lines += heading("Clock tree", "-") + clock_lines
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"area_table: cannot complete: {type(error).__name__}: {error}")
        return 2
    with open(options.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"area_table: {options.output} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
