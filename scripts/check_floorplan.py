#!/usr/bin/env python3
"""Floorplan, pin, layer and scan-chain rules of the specification, measured on a placed or routed DEF."""

import argparse
import glob
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_data import (CheckError, Def, Lef, grow, liberty_cells, make_variables, overlap, place_box,  # noqa: E402
                         place_point)

START_UTILIZATION = 0.56
START_UTILIZATION_MAX = 0.565
PLACED_TOLERANCE = 0.04
ASPECT = 1.5
ASPECT_TOLERANCE = 0.05
FLUSH_TOLERANCE = 0.5
CORRIDOR = 300.0
TOP_SIGNAL_LAYER = "Metal5"
PIN_LAYERS = ("Metal3", "Metal4")
CHAINS = {0: "core_clk", 1: "core_clk", 2: "core_clk", 3: "core_clk", 4: "core_clk", 5: "core_clk",
          6: "adc_clk", 7: "cfg_clk"}
CLOCK_PORTS = ("core_clk", "adc_clk", "cfg_clk")
RESET_PORTS = ("core_rst_n", "adc_rst_n", "cfg_rst_n")

# Read flops need a row of cells and their fan-out in front of the macro pins. The plan's channel is about 70 um
# between two facing pin edges, so 50 um beyond the macro's own halo is kept clear of every other macro and halo.
PIN_STRIP = 50.0
PIN_CELL_STRIP = 15.0
READ_FLOP_MEDIAN = 60.0
READ_FLOP_WORST = 200.0


class Report:
    def __init__(self):
        self.rows = []

    def add(self, name, measured, target, passed):
        self.rows.append((name, measured, target, "pass" if passed else "FAIL"))

    def note(self, name, measured):
        self.rows.append((name, measured, "report", "-"))

    def failed(self):
        return [row for row in self.rows if row[3] == "FAIL"]

    def print(self):
        widths = [max(len(str(row[index])) for row in self.rows + [("check", "measured", "target", "result")])
                  for index in range(4)]
        line = "  ".join("-" * width for width in widths)
        print(line)
        print("  ".join(word.ljust(width) for word, width in zip(("check", "measured", "target", "result"), widths)))
        print(line)
        for row in self.rows:
            print("  ".join(str(word).ljust(width) for word, width in zip(row, widths)))
        print(line)


def bare(name):
    return name.replace("\\", "")


# Netlist view of the DEF
class Netlist:
    def __init__(self, design, lef, liberty):
        self.design = design
        self.lef = lef
        self.liberty = liberty
        self.pin_net = {}
        self.drivers = {}
        self.loads = {}
        self.port_net = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.port_net[bare(pin)] = net
                    port = design.pins.get(pin) or design.pins.get(bare(pin))
                    if port is None:
                        raise CheckError(f"net {net} names port {pin}, which has no PINS entry")
                    if port["direction"] == "INPUT":
                        self.drivers.setdefault(net, []).append(("PIN", bare(pin)))
                    else:
                        self.loads.setdefault(net, []).append(("PIN", bare(pin)))
                    continue
                if inst not in design.components:
                    raise CheckError(f"net {net} names instance {inst}, which has no COMPONENTS entry")
                master = lef.master(design.components[inst]["master"])
                if pin not in master["pins"]:
                    raise CheckError(f"net {net}: {inst} ({master['name']}) has no pin {pin}")
                self.pin_net[(inst, pin)] = net
                direction = master["pins"][pin]["direction"]
                if direction == "OUTPUT":
                    self.drivers.setdefault(net, []).append((inst, pin))
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        self.clock_memo = {}

    def master_name(self, inst):
        return self.design.components[inst]["master"]

    def cell(self, inst):
        return self.liberty.get(self.master_name(inst))

    def is_macro(self, inst):
        return self.lef.master(self.master_name(inst))["class"].startswith("BLOCK")

    def is_sequential(self, inst):
        cell = self.cell(inst)
        return self.is_macro(inst) or (cell is not None and cell["sequential"] and not cell["clock_gate"])

    def is_scan_flop(self, inst):
        return self.master_name(inst).startswith("sg13g2_sdf")

    def is_repeater(self, inst):
        return re.match(r"sg13g2_(buf|inv|dlygate|dlygate4sd)", self.master_name(inst)) is not None

    def is_inverter(self, inst):
        return self.master_name(inst).startswith("sg13g2_inv")

    def inputs(self, inst):
        master = self.lef.master(self.master_name(inst))
        return [pin for pin, data in master["pins"].items()
                if data["direction"] == "INPUT" and data["use"] not in ("POWER", "GROUND") and (inst, pin) in self.pin_net]

    def outputs(self, inst):
        master = self.lef.master(self.master_name(inst))
        return [pin for pin, data in master["pins"].items() if data["direction"] == "OUTPUT" and (inst, pin) in self.pin_net]

    def driver(self, net):
        found = self.drivers.get(net, [])
        if len(found) != 1:
            return None
        return found[0]

    def clock_port(self, net, depth=0):
        """The functional clock port behind a clock net, through repeaters, clock gates and test multiplexers."""
        if net in self.clock_memo:
            return self.clock_memo[net]
        if depth > 64:
            raise CheckError(f"clock trace from net {net} is deeper than 64 cells")
        driver = self.driver(net)
        result = None
        if driver is None:
            result = None
        elif driver[0] == "PIN":
            result = driver[1]
        else:
            inst = driver[0]
            cell = self.cell(inst)
            master = self.master_name(inst)
            if cell is not None and cell["clock_gate"]:
                result = self.clock_port(self.pin_net[(inst, "CLK")], depth + 1)
            elif master.startswith("sg13g2_mux2"):
                result = self.clock_port(self.pin_net[(inst, "A0")], depth + 1)
            elif self.is_repeater(inst):
                result = self.clock_port(self.pin_net[(inst, self.inputs(inst)[0])], depth + 1)
            else:
                found = [self.clock_port(self.pin_net[(inst, pin)], depth + 1) for pin in self.inputs(inst)]
                found = sorted({port for port in found if port in CLOCK_PORTS})
                result = found[0] if len(found) == 1 else None
        self.clock_memo[net] = result
        return result

    def domain(self, inst):
        for pin in ("CLK", "A_CLK", "B_CLK"):
            if (inst, pin) in self.pin_net:
                return self.clock_port(self.pin_net[(inst, pin)])
        return None

    def through_repeaters(self, net, limit=24):
        """Loads reached from a net through buffers and inverters, with the count of inversions."""
        reached = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inversions = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > limit * 64:
                raise CheckError(f"repeater tree behind net {net} is too large to follow")
            for inst, pin in self.loads.get(current, []):
                if inst != "PIN" and self.is_repeater(inst):
                    for output in self.outputs(inst):
                        frontier.append((self.pin_net[(inst, output)], inversions + (1 if self.is_inverter(inst) else 0)))
                else:
                    reached.append((inst, pin, inversions))
        return reached

    def sources_near(self, net, levels):
        """Sequential cells, macros and ports that drive a net through repeaters and up to levels other cells."""
        found = set()
        frontier = [(net, levels)]
        seen = set()
        while frontier:
            current, left = frontier.pop()
            if (current, left) in seen:
                continue
            seen.add((current, left))
            driver = self.driver(current)
            if driver is None:
                continue
            inst, pin = driver
            if inst == "PIN":
                found.add(("PIN", pin))
            elif self.is_sequential(inst):
                found.add((inst, pin))
            elif self.is_repeater(inst):
                frontier.append((self.pin_net[(inst, self.inputs(inst)[0])], left))
            elif left > 0:
                for input_pin in self.inputs(inst):
                    frontier.append((self.pin_net[(inst, input_pin)], left - 1))
        return found


def read_inputs(options):
    environment = dict(os.environ)
    environment["FLOW_BUILD"] = os.path.abspath(options.flow_build)
    settings = make_variables(options.config, ["CORE_AREA", "DIE_AREA", "MACRO_HALO", "MAX_ROUTING_LAYER",
                                               "MIN_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V", "PLATFORM",
                                               "ADDITIONAL_LEFS", "FASTROUTE_TCL", "PRE_GLOBAL_ROUTE_TCL"],
                              environment)
    for name in ("CORE_AREA", "MACRO_HALO", "MAX_ROUTING_LAYER"):
        if not settings[name]:
            raise CheckError(f"the flow settings give no {name}")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", settings["PLATFORM"])
    lef = Lef()
    lef.read(os.path.join(platform, "lef", "sg13g2_tech.lef"))
    lef.read(os.path.join(platform, "lef", "sg13g2_stdcell.lef"))
    additional = settings["ADDITIONAL_LEFS"].split()
    if not additional:
        raise CheckError("the flow settings give no ADDITIONAL_LEFS for the macros")
    for path in additional:
        lef.read(path)
    liberty = liberty_cells(os.path.join(platform, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"))
    design = Def(options.def_file)
    return settings, lef, liberty, design


def check_outline(report, design, core):
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    ratio = height / width
    report.add("outline height / width (die)", f"{width:.1f} x {height:.1f} um, {ratio:.3f}",
               f"{ASPECT} +- {ASPECT_TOLERANCE}, taller than wide",
               abs(ratio - ASPECT) <= ASPECT_TOLERANCE and height > width)
    core_ratio = (core[3] - core[1]) / (core[2] - core[0])
    report.note("outline height / width (core)", f"{core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, {core_ratio:.3f}")


def layout_area(design, lef):
    """Standard cells but fill and decap (CORE SPACER), and macros, of one layout."""
    cells = 0.0
    macros = 0.0
    for component in design.components.values():
        master = lef.master(component["master"])
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif master["class"] != "CORE SPACER":
            cells += area
    return cells, macros


def start_area(synthesized, floorplan, placed, lef):
    """Synthesized netlist with its flops swapped for scan, the spare cells and the macros."""
    floorplan_masters = {bare(name): component["master"] for name, component in floorplan.components.items()}
    cells = 0.0
    macros = 0.0
    for name, synthesized_master in synthesized.items():
        # Flops count as the scan flops that the floorplan made of them, and every other cell as synthesis wrote it,
        # also the tie cells that the floorplan splits, but not the buffers that it removes.
        master_name = synthesized_master
        if synthesized_master.startswith("sg13g2_buf_") and name not in floorplan_masters:
            continue
        if synthesized_master.startswith("sg13g2_df") and floorplan_masters.get(name, "").startswith("sg13g2_sdf"):
            master_name = floorplan_masters[name]
        master = lef.master(master_name)
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        else:
            cells += area
    spares = [component for name, component in placed.components.items() if name.startswith("spare_")]
    if not spares:
        raise CheckError(f"{placed.path}: no spare cells (spare_*)")
    for component in spares:
        size = lef.master(component["master"])["size"]
        cells += size[0] * size[1]
    return cells, macros


def utilization_text(cells, macros, core_area):
    return f"{100 * (cells + macros) / core_area:.1f} % ({cells + macros:,.0f} of {core_area:,.0f} um2)"


def check_utilization(report, lef, core, synthesized, floorplan, placed, final):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells, macros = start_area(synthesized, floorplan, placed, lef)
    start = (cells + macros) / core_area
    report.add("utilization at start (synthesized netlist after scan swap less removed buffers, spares, macros)",
               utilization_text(cells, macros, core_area),
               f"{100 * START_UTILIZATION:.1f} to {100 * START_UTILIZATION_MAX:.1f} %",
               START_UTILIZATION <= start <= START_UTILIZATION_MAX)
    cells, macros = layout_area(placed, lef)
    placed_share = (cells + macros) / core_area
    report.add("utilization placed (all cells but fill and decap, macros)", utilization_text(cells, macros, core_area),
               f"{100 * START_UTILIZATION:.0f} +- {100 * PLACED_TOLERANCE:.0f} %",
               abs(placed_share - START_UTILIZATION) <= PLACED_TOLERANCE)
    if final is None:
        report.note("utilization final (all cells but fill and decap, macros)", "not measured, no final DEF given")
    else:
        cells, macros = layout_area(final, lef)
        report.note("utilization final (all cells but fill and decap, macros)", utilization_text(cells, macros, core_area))


def synthesized_instances(path):
    if not os.path.isfile(path):
        raise CheckError(f"synthesized netlist missing: {path}")
    masters = {}
    with open(path) as netlist:
        for line in netlist:
            found = re.match(r"\s*(sg13g2_\w+|RM_IHPSG13\w+)\s+(\\\S+|\S+)\s*\(", line)
            if found:
                name = found.group(2)
                masters[name[1:] if name.startswith("\\") else name] = found.group(1)
    if not masters:
        raise CheckError(f"{path}: no cell instances read")
    return masters


def macro_boxes(design, lef):
    boxes = {}
    for name, component in design.components.items():
        master = lef.master(component["master"])
        if master["class"].startswith("BLOCK"):
            if component["origin"] is None:
                raise CheckError(f"macro {name} is not placed")
            boxes[name] = place_box(component, master["size"])
    if not boxes:
        raise CheckError("the DEF has no macros")
    return boxes


def pin_edges(component, master):
    """The compass sides of the placed macro that carry its signal pins."""
    width, height = master["size"]
    sides = set()
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for rect in pin["rects"]:
            if rect[1] <= 0.5:
                sides.add("bottom")
            if rect[3] >= height - 0.5:
                sides.add("top")
            if rect[0] <= 0.5:
                sides.add("left")
            if rect[2] >= width - 0.5:
                sides.add("right")
    flip = {"N": {}, "FS": {"bottom": "top", "top": "bottom"}, "S": {"bottom": "top", "top": "bottom", "left": "right", "right": "left"},
            "FN": {"left": "right", "right": "left"}}
    if component["orient"] not in flip:
        raise CheckError(f"{component['name']}: orientation {component['orient']} is not handled")
    compass = {"bottom": "south", "top": "north", "left": "west", "right": "east"}
    return {compass[flip[component["orient"]].get(side, side)] for side in sides}


def check_macros(report, design, lef, core, halo):
    boxes = macro_boxes(design, lef)
    orientations = {name: design.components[name]["orient"] for name in boxes}
    wrong = [f"{bare(name)} {orient}" for name, orient in orientations.items() if orient not in ("N", "FS")]
    report.add("macro orientations (R0 = N, MX = FS)", ", ".join(sorted(set(orientations.values()))) + f" on {len(boxes)} macros",
               "R0 or MX only", not wrong)
    # A shelf row is flush west when its first macro touches the core edge and each next one follows within two halos.
    flush = {name for name, box in boxes.items() if abs(box[0] - core[0]) <= FLUSH_TOLERANCE}
    growing = True
    while growing:
        growing = False
        for name, box in boxes.items():
            if name in flush:
                continue
            for other in list(flush):
                neighbour = boxes[other]
                gap = box[0] - neighbour[2]
                if 0 <= gap <= 2 * halo + FLUSH_TOLERANCE and box[1] < neighbour[3] and neighbour[1] < box[3]:
                    flush.add(name)
                    growing = True
                    break
    loose = sorted(set(boxes) - flush)
    offsets = [abs(boxes[name][0] - core[0]) for name in flush if abs(boxes[name][0] - core[0]) <= FLUSH_TOLERANCE]
    report.add("macros flush west (at the core edge, or in a row that is)",
               f"{len(flush)} of {len(boxes)}, worst edge offset {max(offsets, default=0):.2f} um"
               + (f", loose {bare(loose[0])}" if loose else ""),
               f"all, offset <= {FLUSH_TOLERANCE} um, row gap <= {2 * halo + FLUSH_TOLERANCE:g} um", not loose)
    outside = [name for name, box in boxes.items()
               if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6]
    report.add("macros inside the core", f"{len(boxes) - len(outside)} of {len(boxes)}", "all", not outside)
    return boxes


def check_keepouts(report, design, lef, boxes, halo):
    halos = {name: grow(box, halo) for name, box in boxes.items()}
    hard = [blockage["rect"] for blockage in design.blockages if not blockage["soft"] and not blockage["partial"]]
    in_halo = []
    in_blockage = []
    cell_boxes = []
    for name, component in design.components.items():
        if name in boxes or component["origin"] is None:
            continue
        if component["master"].startswith("sg13g2_fill"):
            continue
        box = place_box(component, lef.master(component["master"])["size"])
        cell_boxes.append((name, box))
        if any(overlap(box, halo_box) for halo_box in halos.values()):
            in_halo.append(name)
        elif any(overlap(box, rect) for rect in hard):
            in_blockage.append(name)
    report.add(f"cells inside macro halos ({halo:g} um)", f"{len(in_halo)}" + (f" ({bare(in_halo[0])} ...)" if in_halo else ""),
               "0", not in_halo)
    report.add(f"cells inside the {len(hard)} hard placement blockages", f"{len(in_blockage)}", "0", not in_blockage)
    soft = [blockage["rect"] for blockage in design.blockages if blockage["soft"]]
    in_soft = [name for name, box in cell_boxes if name not in in_halo and any(overlap(box, rect) for rect in soft)]
    report.note(f"cells inside the {len(soft)} soft keep-outs, halos aside", f"{len(in_soft)}")
    return cell_boxes


def check_pin_strips(report, design, lef, core, boxes, halo):
    keepouts = {name: grow(box, halo) for name, box in boxes.items()}
    soft = [(blockage["component"], blockage["rect"]) for blockage in design.blockages if blockage["soft"]]
    for name, box in sorted(boxes.items()):
        component = design.components[name]
        for direction in sorted(pin_edges(component, lef.master(component["master"]))):
            if direction == "south":
                room = box[1] - halo - core[1]
                reach = (box[0], core[1], box[2], box[1] - halo)
            elif direction == "north":
                room = core[3] - box[3] - halo
                reach = (box[0], box[3] + halo, box[2], core[3])
            elif direction == "west":
                room = box[0] - halo - core[0]
                reach = (core[0], box[1], box[0] - halo, box[3])
            else:
                room = core[2] - box[2] - halo
                reach = (box[2] + halo, box[1], core[2], box[3])
            # Free depth in front of the pin edge, to the core edge or the next macro's halo, and the part of it that
            # is open to cells, up to a soft keep-out
            free = room
            blocked_by = ""
            for other, rect in ((other, keepouts[other]) for other in keepouts if other != name):
                if not overlap(reach, rect):
                    continue
                distance = edge_distance(direction, box, rect, halo)
                if distance < free:
                    free = max(distance, 0.0)
                    blocked_by = bare(other)
            report.add(f"free strip before pins of {bare(name)} ({direction})",
                       f"{free:.1f} um" + (f" to {blocked_by}" if blocked_by else " to the core edge"),
                       f">= {PIN_STRIP:g} um", free >= PIN_STRIP)
            cells = free
            for owner, rect in soft:
                if overlap(reach, rect):
                    cells = min(cells, max(edge_distance(direction, box, rect, halo), 0.0))
            report.add(f"cell rows before pins of {bare(name)} ({direction})", f"{cells:.1f} um",
                       f">= {PIN_CELL_STRIP:g} um", cells >= PIN_CELL_STRIP)


def edge_distance(direction, box, rect, halo):
    return {"south": box[1] - halo - rect[3], "north": rect[1] - box[3] - halo,
            "west": box[0] - halo - rect[2], "east": rect[0] - box[2] - halo}[direction]


def check_corridors(report, core, boxes, halo):
    middle = (core[1] + core[3]) / 2
    shelves = {"north": [name for name, box in boxes.items() if (box[1] + box[3]) / 2 > middle],
               "south": [name for name, box in boxes.items() if (box[1] + box[3]) / 2 <= middle]}
    for shelf, names in shelves.items():
        if not names:
            report.add(f"corridor east of the {shelf} shelf", "no macros on this shelf", f">= {CORRIDOR:g} um", False)
            continue
        low = min(boxes[name][1] for name in names)
        high = max(boxes[name][3] for name in names)
        east = max(boxes[name][2] for name in names) + halo
        intruders = [name for name, box in boxes.items()
                     if name not in names and overlap(grow(box, halo), (east, low, core[2], high))]
        width = core[2] - east
        report.add(f"straight corridor east of the {shelf} shelf ({len(names)} macros, halo included)",
                   f"{width:.1f} um over {high - low:.1f} um" + (f", crossed by {bare(intruders[0])}" if intruders else ""),
                   f">= {CORRIDOR:g} um", width >= CORRIDOR and not intruders)


def edge_of(pin, die):
    x, y = pin["origin"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(report, design):
    die = design.die
    width = die[2] - die[0]
    height = die[3] - die[1]
    signal = {bare(name): pin for name, pin in design.pins.items() if not pin["special"] and pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal.items() if pin["origin"] is None]
    report.add("signal pins placed", f"{len(signal) - len(unplaced)} of {len(signal)}", "all", not unplaced and signal)
    if unplaced:
        return
    groups = [
        ("ADC pins (adc_*)", lambda name: name.startswith("adc_"), "west", (height / 3, 2 * height / 3)),
        ("decision, register, core clock and reset pins", lambda name: name.startswith(("dec_", "cfg_")) or name in ("core_clk", "core_rst_n"),
         "east", (height / 3, 2 * height / 3)),
        ("test pins", lambda name: name in ("scan_clk", "test_mode", "scan_en") or name.startswith(("scan_in", "scan_out")),
         "south", None),
    ]
    grouped = set()
    for label, member, side, span in groups:
        names = sorted(name for name in signal if member(name))
        grouped.update(names)
        if not names:
            report.add(f"{label} on the {side} edge", "none found", "present", False)
            continue
        wrong = [name for name in names if edge_of(signal[name], die) != side]
        along = [signal[name]["origin"][1] for name in names]
        measured = f"{len(names) - len(wrong)} of {len(names)} on {side}"
        target = f"all on {side}"
        passed = not wrong
        if span is not None:
            low, high = min(along), max(along)
            measured += f", y {low:.0f} to {high:.0f} um"
            target += f", y {span[0]:.0f} to {span[1]:.0f} um"
            passed = passed and low >= span[0] and high <= span[1]
        report.add(f"{label}", measured + (f" (first off: {wrong[0]})" if wrong else ""), target, passed)
    others = sorted(set(signal) - grouped)
    report.add("pins outside the planned groups", ", ".join(others) if others else "none", "none", not others)
    layers = {}
    for name, pin in signal.items():
        for layer in pin["layers"]:
            layers.setdefault(layer, []).append(name)
    wrong = {layer: names for layer, names in layers.items() if layer not in PIN_LAYERS}
    report.add("pin layers", ", ".join(f"{layer} {len(names)}" for layer, names in sorted(layers.items())),
               " or ".join(PIN_LAYERS), not wrong)


def layer_order(lef):
    routing = [layer for layer in lef.layers if layer.startswith(("Metal", "TopMetal"))]
    return {layer: index for index, layer in enumerate(routing)}


def check_layers(report, settings, design, lef, tcl_files):
    order = layer_order(lef)
    top = order[TOP_SIGNAL_LAYER]
    maximum = settings["MAX_ROUTING_LAYER"]
    if maximum not in order:
        raise CheckError(f"MAX_ROUTING_LAYER {maximum} is no routing layer of the technology LEF")
    report.add("MAX_ROUTING_LAYER in the flow settings", maximum, f"<= {TOP_SIGNAL_LAYER}", order[maximum] <= top)
    found = []
    for path in tcl_files:
        with open(path) as script:
            text = script.read()
        for line in text.splitlines():
            if line.strip().startswith("#"):
                continue
            for option, low, high in re.findall(r"-(signal|clock)\s+(\w+)-(\w+)", line) if "set_routing_layers" in line else []:
                if high not in order:
                    raise CheckError(f"{path}: layer {high} is no routing layer of the technology LEF")
                found.append((os.path.basename(path), option, high))
            for high in re.findall(r"-max_routing_layer\s+(\w+)", line):
                found.append((os.path.basename(path), "max_routing_layer", high))
    if not found:
        raise CheckError("no set_routing_layers line found in the flow scripts")
    worst = max(found, key=lambda item: order.get(item[2], 99))
    report.add(f"set_routing_layers in the flow scripts ({len(found)} settings)", f"highest {worst[2]} ({worst[0]} {worst[1]})",
               f"<= {TOP_SIGNAL_LAYER}", order.get(worst[2], 99) <= top)
    if not design.routed_layers:
        report.note("signal wires in the DEF", "none (not routed yet)")
        return
    above = {}
    for net, (layers, vias) in design.routed_layers.items():
        used = set(layers)
        for via in vias:
            if via in design.vias:
                used.update(design.vias[via])
            elif via in lef.vias:
                used.update(lef.vias[via])
            else:
                raise CheckError(f"net {net} uses via {via}, which neither the DEF nor the technology LEF defines")
        for layer in used:
            if layer in order and order[layer] > top:
                above.setdefault(layer, []).append(net)
    report.add(f"signal wires above {TOP_SIGNAL_LAYER} ({len(design.routed_layers)} routed nets)",
               ", ".join(f"{layer} on {len(nets)} nets" for layer, nets in above.items()) or "none", "none", not above)


def check_scan(report, netlist, design):
    scan_flops = [name for name in design.components if netlist.is_scan_flop(name)]
    plain_flops = [name for name in design.components
                   if netlist.is_sequential(name) and not netlist.is_macro(name) and not netlist.is_scan_flop(name)]
    named_first = {name for name in scan_flops if ".stage_first" in bare(name)}
    structural_first = set()
    for name in scan_flops:
        own = netlist.domain(name)
        for inst, pin in netlist.sources_near(netlist.pin_net[(name, "D")], 1):
            if inst == "PIN" and pin in RESET_PORTS:
                structural_first.add(name)
            elif inst != "PIN" and netlist.domain(inst) not in (own, None):
                structural_first.add(name)
    first_stages = named_first | structural_first
    report.note("synchronizer first stages (wrapper name, structure)", f"{len(named_first)}, {len(structural_first)}")
    on_chain = {}
    for chain in range(8):
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        if scan_in not in netlist.port_net or scan_out not in netlist.port_net:
            report.add(f"chain {chain}", "scan_in or scan_out not connected", "stitched", False)
            continue
        order = []
        inversions = 0
        net = netlist.port_net[scan_in]
        problem = ""
        while True:
            reached = netlist.through_repeaters(net)
            following = [(inst, parity) for inst, pin, parity in reached if inst != "PIN" and pin == "SCD"]
            ending = [(pin, parity) for inst, pin, parity in reached if inst == "PIN" and pin == scan_out]
            if len(following) + len(ending) != 1:
                problem = f"after {len(order)} flops the chain reaches {len(following)} scan inputs and {len(ending)} scan_out pins"
                break
            if ending:
                inversions += ending[0][1]
                break
            inst, parity = following[0]
            if inst in on_chain or inst in order:
                problem = f"{bare(inst)} is on a chain twice"
                break
            inversions += parity
            order.append(inst)
            net = netlist.pin_net.get((inst, "Q"))
            if net is None:
                problem = f"{bare(inst)} has no Q net"
                break
        for inst in order:
            on_chain[inst] = chain
        domains = sorted({str(netlist.domain(inst)) for inst in order})
        last = order[-1] if order else None
        ends_on_first = last in first_stages
        expected = CHAINS[chain]
        passed = not problem and domains == [expected] and not ends_on_first
        measured = problem or (f"{len(order)} flops, {'/'.join(domains)}, {inversions} inversions, last "
                               f"{'a synchronizer first stage ' if ends_on_first else ''}{bare(last) if last else '-'}")
        report.add(f"chain {chain}", measured, f"{expected} only, not ending on a first stage", passed)
    missing = [name for name in scan_flops if name not in on_chain]
    report.add("scan flops on a chain", f"{len(on_chain)} of {len(scan_flops)}" + (f" (first missing {bare(missing[0])})" if missing else ""),
               "all", not missing and bool(scan_flops))
    report.add("flops without scan", f"{len(plain_flops)}" + (f" ({bare(plain_flops[0])} ...)" if plain_flops else ""), "0",
               not plain_flops)
    lengths = [list(on_chain.values()).count(chain) for chain in range(8)]
    if any(lengths):
        report.note("chain lengths 0 to 7", " ".join(str(length) for length in lengths))


def check_read_flops(report, netlist, design, lef, boxes):
    for macro in sorted(boxes):
        component = design.components[macro]
        master = lef.master(component["master"])
        distances = []
        flops = set()
        for pin_name, pin in master["pins"].items():
            if pin["direction"] != "OUTPUT" or (macro, pin_name) not in netlist.pin_net or not pin["rects"]:
                continue
            rect = pin["rects"][0]
            x, y = place_point(component, master["size"], ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2))
            frontier = [(netlist.pin_net[(macro, pin_name)], 3)]
            seen = set()
            while frontier:
                net, left = frontier.pop()
                if (net, left) in seen:
                    continue
                seen.add((net, left))
                for inst, load_pin in netlist.loads.get(net, []):
                    if inst == "PIN":
                        continue
                    if netlist.is_sequential(inst):
                        if load_pin == "D" and not netlist.is_macro(inst):
                            flop_box = place_box(design.components[inst], lef.master(netlist.master_name(inst))["size"])
                            centre = ((flop_box[0] + flop_box[2]) / 2, (flop_box[1] + flop_box[3]) / 2)
                            distances.append(abs(centre[0] - x) + abs(centre[1] - y))
                            flops.add(inst)
                        continue
                    step = 0 if netlist.is_repeater(inst) else 1
                    if left - step < 0:
                        continue
                    for output in netlist.outputs(inst):
                        frontier.append((netlist.pin_net[(inst, output)], left - step))
        if not distances:
            report.add(f"read flops of {bare(macro)}", "none found within three cells of the data outputs", "found", False)
            continue
        median = statistics.median(distances)
        report.add(f"read flop to pin distance, {bare(macro)}",
                   f"{len(flops)} flops, median {median:.1f} um, worst {max(distances):.1f} um",
                   f"median <= {READ_FLOP_MEDIAN:g} um, worst <= {READ_FLOP_WORST:g} um",
                   median <= READ_FLOP_MEDIAN and max(distances) <= READ_FLOP_WORST)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan stage, before placement")
    parser.add_argument("--final-def", help="DEF of the final layout, for its utilization")
    parser.add_argument("--config", required=True, help="the flow's settings (flow/config.mk)")
    parser.add_argument("--flow-build", required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--scripts", required=True, help="folder of the flow's Tcl scripts")
    options = parser.parse_args()

    report = Report()
    try:
        settings, lef, liberty, design = read_inputs(options)
        core = tuple(float(value) for value in settings["CORE_AREA"].split())
        if len(core) != 4:
            raise CheckError(f"CORE_AREA '{settings['CORE_AREA']}' is not four numbers")
        halo = float(settings["MACRO_HALO"])
        netlist = Netlist(design, lef, liberty)
        check_outline(report, design, core)
        final = Def(options.final_def) if options.final_def else None
        check_utilization(report, lef, core, synthesized_instances(options.synth), Def(options.floorplan_def), design, final)
        boxes = check_macros(report, design, lef, core, halo)
        check_keepouts(report, design, lef, boxes, halo)
        check_pin_strips(report, design, lef, core, boxes, halo)
        check_corridors(report, core, boxes, halo)
        check_pins(report, design)
        tcl_files = sorted(glob.glob(os.path.join(options.scripts, "*.tcl")))
        check_layers(report, settings, design, lef, tcl_files)
        check_scan(report, netlist, design)
        check_read_flops(report, netlist, design, lef, boxes)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        if report.rows:
            report.print()
        print(f"check_floorplan: cannot complete on {options.def_file}: {type(error).__name__}: {error}")
        return 2
    print(f"Floorplan rules on {options.def_file}")
    report.print()
    failed = report.failed()
    print(f"check_floorplan: {len(failed)} of {len([row for row in report.rows if row[3] != '-'])} rules missed"
          if failed else "check_floorplan: all rules met")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
