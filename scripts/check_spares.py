#!/usr/bin/env python3
"""Spare cells of a layout against the record that the flow wrote when it placed them."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CLOCK_PORTS, Netlist, Report, bare  # noqa: E402
from layout_data import CheckError, Def, Lef, liberty_cells, place_box, statements, tokens_of  # noqa: E402

COMBINATIONAL = {"inv_0": "sg13g2_inv_1", "inv_1": "sg13g2_inv_1", "nand2": "sg13g2_nand2_1",
                 "nor2": "sg13g2_nor2_1", "aoi21": "sg13g2_a21oi_1", "oai21": "sg13g2_o21ai_1",
                 "xor2": "sg13g2_xor2_1", "mux2": "sg13g2_mux2_1", "buf1": "sg13g2_buf_1", "buf4": "sg13g2_buf_4"}
SEQUENTIAL = {"flop": "sg13g2_sdfrbpq_1", "clock_gate": "sg13g2_slgcp_1"}
TIES = {"tielo": ("sg13g2_tielo", "L_LO"), "tiehi": ("sg13g2_tiehi", "L_HI")}
REACH = [("inverter", ("inv_0", "inv_1")), ("nand2", ("nand2",)), ("nor2", ("nor2",)), ("aoi21", ("aoi21",)),
         ("oai21", ("oai21",)), ("xor2", ("xor2",)), ("mux2", ("mux2",)), ("buf1", ("buf1",)), ("buf4", ("buf4",)),
         ("flop", ("flop",)), ("clock_gate", ("clock_gate",))]
LOW_NET_PINS = 8
NAME = re.compile(r"^spare_(\d{3})_(inv_0|inv_1|nand2|nor2|aoi21|oai21|xor2|mux2|buf1|buf4|flop|clock_gate|tielo_(\d+)|tiehi)$")
TIE_NET = re.compile(r"^spare_(\d{3})_(low_(\d+)|high)$")
COLUMNS = ["name", "master", "kind", "group", "x_um", "y_um", "orient", "domain"]

# The layout database writes orientations as rotations, DEF as compass names.
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}
LOCATION_TOLERANCE = 0.0005
NOT_LOGIC_CLASSES = ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "CORE TIEHIGH", "CORE TIELOW")
TIE_MASTERS = ("sg13g2_tiehi", "sg13g2_tielo")


def first(items, count=2):
    shown = ", ".join(items[:count])
    return shown + (" ..." if len(items) > count else "")


# Record
def read_record(path):
    if not os.path.isfile(path):
        raise CheckError(f"spare record missing: {path}")
    with open(path) as record:
        lines = record.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise CheckError(f"{path}: the header is not the columns {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise CheckError(f"{path} line {number}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        row["x_um"] = float(row["x_um"])
        row["y_um"] = float(row["y_um"])
        row["orient"] = ORIENTS.get(row["orient"], row["orient"])
        if row["name"] in rows:
            raise CheckError(f"{path} line {number}: {row['name']} is listed twice")
        rows[row["name"]] = row
    if not rows:
        raise CheckError(f"{path}: no spares listed")
    return rows


def read_used(path, record):
    if not os.path.isfile(path):
        raise CheckError(f"list of used spares missing: {path}")
    used = set()
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            name = line.strip()
            if not name:
                continue
            if name not in record:
                raise CheckError(f"{path} line {number}: {name} is not in the spare record")
            if convention(name)[1].startswith(("tielo", "tiehi")):
                raise CheckError(f"{path} line {number}: {name} is a tie cell, which a change never uses")
            used.add(name)
    return used


def convention(name):
    """Group, kind as the record writes it, and the master that the naming convention asks for."""
    found = NAME.match(name)
    if not found:
        return None
    group, kind = found.group(1), found.group(2)
    if kind in COMBINATIONAL:
        return group, kind, COMBINATIONAL[kind]
    if kind in SEQUENTIAL:
        return group, kind, SEQUENTIAL[kind]
    tie = "tielo" if kind.startswith("tielo") else "tiehi"
    return group, kind, TIES[tie][0]


def check_record(report, record):
    wrong = []
    groups = {}
    for name, row in record.items():
        expected = convention(name)
        if expected is None:
            wrong.append(f"{name} (name)")
            continue
        group, kind, master = expected
        if row["kind"] not in (kind, re.sub(r"_\d+$", "", kind), "tie" if kind.startswith("tie") else kind):
            wrong.append(f"{name} (kind {row['kind']})")
        if not row["group"].isdigit() or int(row["group"]) != int(group):
            wrong.append(f"{name} (group {row['group']})")
        if row["master"] != master:
            wrong.append(f"{name} (master {row['master']})")
        if kind in SEQUENTIAL and row["domain"] not in CLOCK_PORTS:
            wrong.append(f"{name} (domain '{row['domain']}')")
        groups.setdefault(group, set()).add(kind)
    report.add("record names, kinds, groups, masters and domains",
               f"{len(wrong)} wrong" + (f": {first(wrong)}" if wrong else ""), "0 wrong", not wrong)

    incomplete = []
    for group, kinds in sorted(groups.items()):
        lows = sorted(int(kind.split("_")[1]) for kind in kinds if kind.startswith("tielo_"))
        missing = sorted(set(COMBINATIONAL) - kinds)
        if "flop" in kinds and "tiehi" not in kinds:
            missing.append("tiehi")
        if lows != list(range(len(lows))) or not lows:
            missing.append("tielo_0 onwards")
        if missing:
            incomplete.append(f"{group} lacks {' '.join(missing)}")
    with_flops = sum(1 for kinds in groups.values() if "flop" in kinds)
    with_gates = sum(1 for kinds in groups.values() if "clock_gate" in kinds)
    report.add("groups with every combinational kind, tie-low cells, and tie-high with a flop",
               f"{len(groups) - len(incomplete)} of {len(groups)}" + (f" ({first(incomplete)})" if incomplete else ""),
               "all", not incomplete)
    report.note("groups with a flop, with a clock gate", f"{with_flops}, {with_gates}")


# Placement at every stage
def placed_components(path):
    """The COMPONENTS section alone, which is all that a stage needs and a small part of a routed DEF."""
    if not os.path.isfile(path):
        raise CheckError(f"DEF file missing: {path}")
    units = None
    body = []
    state = "before"
    with open(path) as source:
        for line in source:
            if state == "inside":
                if line.startswith("END COMPONENTS"):
                    state = "after"
                    break
                body.append(line)
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                state = "inside"
    if units is None or state != "after":
        raise CheckError(f"{path}: no UNITS statement or no complete COMPONENTS section")
    components = {}
    for words in statements(tokens_of("".join(body))):
        if not words or words[0] != "-":
            continue
        component = {"name": words[1], "master": words[2], "status": "UNPLACED", "origin": None, "orient": None}
        for index in range(3, len(words) - 1):
            if words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                component["status"] = words[index + 1]
                component["origin"] = (int(words[index + 3]) / units, int(words[index + 4]) / units)
                component["orient"] = words[index + 6]
        components[bare(words[1])] = component
    if not components:
        raise CheckError(f"{path}: empty COMPONENTS section")
    return components


def check_placement(report, label, components, record):
    missing = sorted(name for name in record if name not in components)
    others = sorted(name for name in components if name.startswith("spare_") and name not in record)
    present = [name for name in record if name in components]
    masters = [f"{name} is {components[name]['master']}" for name in present
               if components[name]["master"] != record[name]["master"]]
    moved = []
    turned = []
    loose = []
    for name in present:
        component = components[name]
        row = record[name]
        if component["origin"] is None:
            moved.append(f"{name} unplaced")
            continue
        dx = component["origin"][0] - row["x_um"]
        dy = component["origin"][1] - row["y_um"]
        if abs(dx) > LOCATION_TOLERANCE or abs(dy) > LOCATION_TOLERANCE:
            moved.append(f"{name} by {dx:+.3f}, {dy:+.3f} um")
        if component["orient"] != row["orient"]:
            turned.append(f"{name} {component['orient']} not {row['orient']}")
        if component["status"] != "FIXED":
            loose.append(f"{name} {component['status']}")
    total = len(record)
    report.add(f"recorded spares present, {label}",
               f"{len(present)} of {total}" + (f", missing {first(missing)}" if missing else ""), "all", not missing)
    report.add(f"other spare_* instances, {label}", f"{len(others)}" + (f" ({first(others)})" if others else ""), "0",
               not others)
    report.add(f"spare masters as recorded, {label}", f"{len(present) - len(masters)} of {len(present)}"
               + (f" ({first(masters)})" if masters else ""), "all", not masters)
    report.add(f"spare locations as recorded, {label}", f"{len(present) - len(moved)} of {len(present)}"
               + (f" ({first(moved)})" if moved else ""), "all", not moved)
    report.add(f"spare orientations as recorded, {label}", f"{len(present) - len(turned)} of {len(present)}"
               + (f" ({first(turned)})" if turned else ""), "all", not turned)
    report.add(f"spares FIXED, {label}", f"{len(present) - len(loose)} of {len(present)}"
               + (f" ({first(loose)})" if loose else ""), "all", not loose)


# Connections
def trace_back(netlist, net):
    """Driver behind a net through buffers and inverters, with the count of inversions."""
    inversions = 0
    for _ in range(64):
        driver = netlist.driver(net)
        if driver is None or driver[0] == "PIN" or not netlist.is_repeater(driver[0]):
            return driver, inversions
        inversions += 1 if netlist.is_inverter(driver[0]) else 0
        net = netlist.pin_net[(driver[0], netlist.inputs(driver[0])[0])]
    raise CheckError(f"repeater chain behind net {net} is longer than 64 cells")


def clock_driver(netlist, net, tree_built):
    """Empty when a clock buffer, a clock gate or, before the tree is built, a clock multiplexer drives the net."""
    driver = netlist.driver(net)
    if driver is None:
        return "no single driver"
    inst, _ = driver
    if inst == "PIN":
        return f"port {driver[1]}"
    cell = netlist.cell(inst)
    if inst.startswith("clkbuf_") or (cell is not None and cell["clock_gate"]):
        return ""
    if not tree_built and netlist.master_name(inst).startswith("sg13g2_mux2") and "clock_mux" in inst:
        return ""
    return f"{inst} ({netlist.master_name(inst)})"


def check_connections(report, design, netlist, record, used):
    present = {name: row for name, row in record.items() if name in design.components}
    spare_list = used is not None
    used = used or set()
    groups = {name: convention(name)[0] for name in present}

    # Tie cells and their nets
    ties = [name for name in present if convention(name)[1].startswith(("tielo", "tiehi"))]
    tie_nets = {}
    tie_problems = []
    for name in ties:
        kind = convention(name)[1]
        level = "low" if kind.startswith("tielo") else "high"
        pin = TIES[kind[:5]][1]
        net = netlist.pin_net.get((name, pin))
        if net is None:
            tie_problems.append(f"{name}/{pin} open")
            continue
        wanted = f"spare_{groups[name]}_" + (f"low_{kind.split('_')[1]}" if level == "low" else "high")
        if bare(net) != wanted:
            tie_problems.append(f"{name} drives {bare(net)}")
        tie_nets[net] = (groups[name], level)
    report.add("tie cells drive their own spare_<group>_low_<k> or _high net",
               f"{len(ties) - len(tie_problems)} of {len(ties)}" + (f" ({first(tie_problems)})" if tie_problems else ""),
               "all", not tie_problems)

    named = [bare(net) for net in design.nets if TIE_NET.match(bare(net)) and net not in tie_nets]
    report.add("nets named as tie nets without their tie cell", f"{len(named)}" + (f" ({first(named)})" if named else ""),
               "0", not named)

    foreign = []
    crowded = []
    busiest = 0
    for net, (group, level) in tie_nets.items():
        for inst, pin in netlist.drivers.get(net, []) + netlist.loads.get(net, []):
            if inst == "PIN" or groups.get(inst) != group:
                foreign.append(f"{inst}/{pin} on {bare(net)}")
        if level == "low":
            pins = len(netlist.loads.get(net, []))
            busiest = max(busiest, pins)
            if pins > LOW_NET_PINS:
                crowded.append(f"{bare(net)} {pins}")
    report.add("pins on spare tie nets that are not their group's spares", f"{len(foreign)}"
               + (f" ({first(foreign)})" if foreign else ""), "0", not foreign)
    report.add("pins per low tie net", f"at most {busiest}" + (f" ({first(crowded)})" if crowded else ""),
               f"<= {LOW_NET_PINS}", not crowded)

    def off_own_tie(name, pin, levels):
        net = netlist.pin_net.get((name, pin))
        if net is None:
            return f"{name}/{pin} open"
        if tie_nets.get(net, (None, None))[0] != groups[name] or tie_nets[net][1] not in levels:
            return f"{name}/{pin} on {bare(net)}"
        return None

    # Combinational spares
    stray_inputs = []
    driven = []
    on_outputs = []
    combinational = [name for name in present if convention(name)[1] in COMBINATIONAL and name not in used]
    for name in combinational:
        master = netlist.lef.master(netlist.master_name(name))
        for pin, data in master["pins"].items():
            if data["use"] in ("POWER", "GROUND"):
                continue
            if data["direction"] == "INPUT":
                problem = off_own_tie(name, pin, ("low", "high"))
                if problem:
                    stray_inputs.append(problem)
            elif (name, pin) in netlist.pin_net:
                net = netlist.pin_net[(name, pin)]
                driven.append(f"{name}/{pin} on {bare(net)}")
                on_outputs += [f"{bare(inst)}/{load}" for inst, load in netlist.loads.get(net, [])]
    unused = " unused" if spare_list else ""
    report.add("combinational spare inputs on their group's tie nets",
               f"{len(stray_inputs)} elsewhere" + (f" ({first(stray_inputs)})" if stray_inputs else ""), "0 elsewhere",
               not stray_inputs)
    report.add("combinational spare outputs open", f"{len(combinational) - len(driven)} of {len(combinational)}{unused}"
               + (f" ({first(driven)})" if driven else ""), "all", not driven)

    # Flops and clock gates
    tree_built = any(bare(name).startswith("clkbuf_") for name in design.components)
    flop_problems = []
    chain_problems = []
    gate_problems = []
    for name, row in present.items():
        kind = convention(name)[1]
        if kind not in SEQUENTIAL or name in used:
            continue
        problems = flop_problems if kind == "flop" else gate_problems
        for pin, level in ((("D", "low"), ("RESET_B", "high")) if kind == "flop" else (("GATE", "low"), ("SCE", "low"))):
            problem = off_own_tie(name, pin, (level,))
            if problem:
                problems.append(problem)
        clock = netlist.pin_net.get((name, "CLK"))
        if clock is None:
            problems.append(f"{name}/CLK open")
        else:
            problem = clock_driver(netlist, clock, tree_built)
            if problem:
                problems.append(f"{name}/CLK driven by {problem}")
            domain = netlist.clock_port(clock)
            if domain != row["domain"]:
                problems.append(f"{name}/CLK in {domain}, recorded {row['domain']}")
        if kind == "clock_gate":
            if (name, "GCLK") in netlist.pin_net:
                net = netlist.pin_net[(name, "GCLK")]
                problems.append(f"{name}/GCLK on {bare(net)}")
                on_outputs += [f"{bare(inst)}/{load}" for inst, load in netlist.loads.get(net, [])]
            continue

        enable = netlist.pin_net.get((name, "SCE"))
        source, inversions = trace_back(netlist, enable) if enable else (None, 0)
        if source != ("PIN", "scan_en") or inversions % 2:
            chain_problems.append(f"{name}/SCE not from scan_en")
        data = netlist.pin_net.get((name, "SCD"))
        source, _ = trace_back(netlist, data) if data else (None, 0)
        if source is None or not ((source[0] == "PIN" and source[1].startswith("scan_in"))
                                  or (source[0] != "PIN" and netlist.is_scan_flop(source[0]) and source[1] == "Q")):
            chain_problems.append(f"{name}/SCD not from a scan flop or scan_in")
        output = netlist.pin_net.get((name, "Q"))
        reached = netlist.through_repeaters(output) if output else []
        chain = [(inst, pin) for inst, pin, _ in reached
                 if (inst == "PIN" and pin.startswith("scan_out")) or (inst != "PIN" and pin == "SCD")]
        if len(chain) != 1 or len(reached) != 1:
            chain_problems.append(f"{name}/Q reaches {len(reached)} pins, {len(chain)} of them scan inputs or scan_out")
    flops = sum(1 for name in present if convention(name)[1] == "flop" and name not in used)
    gates = sum(1 for name in present if convention(name)[1] == "clock_gate" and name not in used)
    for label, problems, count in (("spare flops: D low, RESET_B high, CLK on a clock of their domain", flop_problems,
                                    f"{flops}{unused} flops"),
                                   ("spare flops on a scan chain (SCE, SCD, Q)", chain_problems, f"{flops}{unused} flops"),
                                   ("spare clock gates: GATE and SCE low, CLK on their domain, GCLK open", gate_problems,
                                    f"{gates}{unused} gates")):
        report.add(label, f"{len(problems)} faults on {count}" + (f" ({first(problems)})" if problems else ""), "0",
                   not problems)
    report.add("pins of other cells on spare outputs", f"{len(on_outputs)}"
               + (f" ({first(on_outputs)})" if on_outputs else ""), "0", not on_outputs)
    if spare_list:
        return check_used(report, netlist, present, used, tie_nets, tree_built)
    return []


def check_used(report, netlist, present, used, tie_nets, tree_built):
    """Rules of the spares that a change took, and the tie nets that it left without a load."""
    by_kind = {}
    for name in sorted(used):
        group, kind, _ = convention(name)
        by_kind.setdefault(kind, []).append(group)
    order = list(COMBINATIONAL) + list(SEQUENTIAL)
    listed = "; ".join(f"{kind} {len(groups)} ({' '.join(groups)})"
                       for kind, groups in sorted(by_kind.items(), key=lambda item: order.index(item[0])))
    report.note("used spares by kind (groups)", f"{len(used)}" + (f": {listed}" if listed else ""))

    missing = sorted(name for name in used if name not in present)
    input_problems = []
    output_problems = []
    clock_problems = []
    held_resets = []
    constants = []
    inputs = 0
    for name in sorted(used):
        if name not in present:
            continue
        master = netlist.lef.master(netlist.master_name(name))
        for pin, data in master["pins"].items():
            if data["use"] in ("POWER", "GROUND"):
                continue
            net = netlist.pin_net.get((name, pin))
            if data["direction"] == "INPUT":
                inputs += 1
                if net is None:
                    input_problems.append(f"{name}/{pin} open")
                elif net in tie_nets:
                    tie = TIE_NET.match(bare(net))
                    own = tie is not None and tie.group(1) == convention(name)[0]
                    if own and pin == "RESET_B" and tie.group(2) == "high":
                        held_resets.append(f"{name}/{pin}")
                    elif own and tie.group(2).startswith("low") and convention(name)[1] in COMBINATIONAL:
                        constants.append(f"{name}/{pin}")
                    else:
                        input_problems.append(f"{name}/{pin} still on {bare(net)}")
                elif len(netlist.drivers.get(net, [])) != 1:
                    input_problems.append(f"{name}/{pin} on {bare(net)} with {len(netlist.drivers.get(net, []))} drivers")
            elif net is None:
                output_problems.append(f"{name}/{pin} open")
            elif not netlist.loads.get(net):
                output_problems.append(f"{name}/{pin} on {bare(net)} without a load")
            elif len(netlist.drivers.get(net, [])) != 1:
                output_problems.append(f"{name}/{pin} on {bare(net)} with {len(netlist.drivers[net])} drivers")
        if convention(name)[1] in SEQUENTIAL:
            clock = netlist.pin_net.get((name, "CLK"))
            problem = clock_driver(netlist, clock, tree_built) if clock else "nothing"
            if problem:
                clock_problems.append(f"{name}/CLK driven by {problem}")
            elif netlist.clock_port(clock) != present[name]["domain"]:
                clock_problems.append(f"{name}/CLK in {netlist.clock_port(clock)}, recorded {present[name]['domain']}")
    report.add("used spares present", f"{len(used) - len(missing)} of {len(used)}"
               + (f", missing {first(missing)}" if missing else ""), "all", not missing)
    report.add("used spare inputs off the tie nets, each on a net with one driver",
               f"{len(input_problems)} faults on {inputs} inputs"
               + (f" ({first(input_problems)})" if input_problems else ""), "0", not input_problems)
    report.add("used spare outputs on a net with one driver and a load", f"{len(output_problems)} faults"
               + (f" ({first(output_problems)})" if output_problems else ""), "0", not output_problems)
    # A used flop keeps its asynchronous reset held inactive by its tie-high cell, and takes its reset through its
    # data logic. A gate may keep an input on its own group's tie-low net as a constant 0 of the change (an AOI21
    # with B1 low is a NAND2), which the report lists.
    flops_used = [name for name in used if convention(name)[1] == "flop" and name in present]
    unheld = [name for name in flops_used if f"{name}/RESET_B" not in held_resets]
    report.add("used spare flops with RESET_B held by their tie-high cell", f"{len(flops_used) - len(unheld)} of {len(flops_used)}"
               + (f" ({first(unheld)})" if unheld else ""), "all", not unheld)
    report.note("used spare inputs kept on their group's tie-low net as a constant 0",
                f"{len(constants)}" + (f": {' '.join(constants)}" if constants else ""))
    sequential = sum(1 for name in used if convention(name)[1] in SEQUENTIAL)
    report.add("used spare flops and clock gates on a clock of their domain",
               f"{len(clock_problems)} faults on {sequential}" + (f" ({first(clock_problems)})" if clock_problems else ""),
               "0", not clock_problems)

    # A tie net that lost its last load is harmless: the tie cell stays, with its output on a net of one pin.
    unloaded = sorted((bare(net), bare(netlist.drivers[net][0][0])) for net in tie_nets
                      if not netlist.loads.get(net) and len(netlist.drivers.get(net, [])) == 1)
    report.rows.append(("spare tie nets without a load", f"{len(unloaded)}"
                        + (f" ({first([net for net, _ in unloaded])})" if unloaded else ""),
                        "allowed", "-"))
    return [f"tie net {net} has no load left: allowed, the tie cell {tie} stays" for net, tie in unloaded]


# Reach and area
class Nearest:
    """Nearest point by bucket search, for Manhattan or Euclidean distance."""

    def __init__(self, points, metric):
        self.metric = metric
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        self.step = max(10.0, math.sqrt((max(xs) - min(xs) + 1.0) * (max(ys) - min(ys) + 1.0) / len(points)))
        step = self.step
        self.buckets = {}
        for point in points:
            self.buckets.setdefault((int(point[0] // step), int(point[1] // step)), []).append(point)
        keys = list(self.buckets)
        self.low = (min(key[0] for key in keys), min(key[1] for key in keys))
        self.high = (max(key[0] for key in keys), max(key[1] for key in keys))

    def distance(self, x, y):
        column, line = int(x // self.step), int(y // self.step)
        reach = max(column - self.low[0], self.high[0] - column, line - self.low[1], self.high[1] - line)
        best = math.inf
        for ring in range(reach + 1):
            for key in self.ring(column, line, ring):
                for px, py in self.buckets.get(key, ()):
                    if self.metric == "manhattan":
                        distance = abs(px - x) + abs(py - y)
                    else:
                        distance = math.hypot(px - x, py - y)
                    best = min(best, distance)
            # Every bucket of the next ring lies at least ring * step away along one axis.
            if best <= ring * self.step:
                break
        return best

    @staticmethod
    def ring(column, line, ring):
        if ring == 0:
            return [(column, line)]
        keys = [(column + step, line - ring) for step in range(-ring, ring + 1)]
        keys += [(column + step, line + ring) for step in range(-ring, ring + 1)]
        keys += [(column - ring, line + step) for step in range(-ring + 1, ring)]
        keys += [(column + ring, line + step) for step in range(-ring + 1, ring)]
        return keys


def centre(component, lef):
    if component["origin"] is None:
        raise CheckError(f"{component['name']} is not placed")
    box = place_box(component, lef.master(component["master"])["size"])
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def worst_reach(cells, spares, metric, bound):
    finder = Nearest(spares, metric)
    worst = (-1.0, None, None)
    beyond = 0
    for name, point in cells:
        distance = finder.distance(*point)
        beyond += distance > bound
        if distance > worst[0]:
            worst = (distance, name, point)
    return worst + (beyond,)


def check_reach(report, design, netlist, lef, record, bounds, metric, used):
    logic = []
    flops_by_domain = {}
    for name, component in design.components.items():
        master = lef.master(component["master"])
        if not master["class"].startswith("CORE") or master["class"].startswith(NOT_LOGIC_CLASSES):
            continue
        if bare(name).startswith("spare_") or component["master"] in TIE_MASTERS:
            continue
        point = centre(component, lef)
        logic.append((bare(name), point))
        if netlist.is_sequential(name):
            flops_by_domain.setdefault(netlist.domain(name), []).append((bare(name), point))
    if not logic:
        raise CheckError("no logic cells found")

    spares = {}
    for name, row in record.items():
        if name in design.components:
            kind = convention(name)[1]
            spares.setdefault(kind, []).append((centre(design.components[name], lef), row["domain"], name))
    for label, kinds in REACH:
        points = [point for kind in kinds for point, _, _ in spares.get(kind, [])]
        bound = bounds["sequential"] if label in SEQUENTIAL else bounds["combinational"]
        if not points:
            report.add(f"reach of spare {label}", "no spare of this kind", f"<= {bound:g} um", False)
            continue
        distance, cell, point, beyond = worst_reach(logic, points, metric, bound)
        report.add(f"reach of spare {label}", f"{distance:.1f} um from {cell} at ({point[0]:.1f}, {point[1]:.1f}), "
                   f"{beyond} of {len(logic)} cells beyond", f"<= {bound:g} um", distance <= bound)
        if used is None:
            continue

        # Reach left for a later fix, from the spares that no change has taken
        points = [point for kind in kinds for point, _, name in spares.get(kind, []) if name not in used]
        taken = sum(1 for kind in kinds for _, _, name in spares.get(kind, []) if name in used)
        if not points:
            report.note(f"reach left of spare {label}", f"no unused spare of this kind ({taken} used)")
            continue
        distance, cell, point, beyond = worst_reach(logic, points, metric, bound)
        report.note(f"reach left of spare {label}", f"{distance:.1f} um from {cell} at ({point[0]:.1f}, {point[1]:.1f}), "
                    f"{beyond} of {len(logic)} cells beyond {bound:g} um, {taken} used")

    for domain in CLOCK_PORTS:
        flops = flops_by_domain.get(domain, [])
        for kind in SEQUENTIAL:
            points = [point for point, owner, _ in spares.get(kind, []) if owner == domain]
            label = f"reach of {domain} spare {kind} from {domain} flops"
            if not flops:
                report.note(label, "no flops in this domain")
            elif not points:
                report.note(label, f"no spare {kind} in this domain for {len(flops)} flops")
            else:
                distance, cell, point, beyond = worst_reach(flops, points, metric, bounds["sequential"])
                report.note(label, f"{distance:.1f} um from {cell} at ({point[0]:.1f}, {point[1]:.1f}), "
                            f"{beyond} of {len(flops)} flops beyond {bounds['sequential']:g} um")
    return logic


def area_table(design, lef, logic_names):
    counts = {}
    spare_area = 0.0
    cell_area = 0.0
    logic_area = 0.0
    for name, component in design.components.items():
        master = lef.master(component["master"])
        if not master["class"].startswith("CORE") or master["class"].startswith("CORE SPACER"):
            continue
        area = master["size"][0] * master["size"][1]
        if name.startswith("spare_"):
            kind = re.sub(r"_\d+$", "", convention(name)[1]) if convention(name) else "unnamed"
            kind = "inverter" if kind == "inv" else kind
            count, total = counts.get(kind, (0, 0.0))
            counts[kind] = (count + 1, total + area)
            spare_area += area
        else:
            cell_area += area
            if name in logic_names:
                logic_area += area
    if cell_area == 0.0 or logic_area == 0.0:
        raise CheckError("no standard-cell area found")
    order = [label for label, _ in REACH] + ["tielo", "tiehi"]
    lines = [f"{'kind':12} {'count':>6} {'area um2':>10}"]
    for kind in sorted(counts, key=lambda kind: order.index(kind) if kind in order else len(order)):
        lines.append(f"{kind:12} {counts[kind][0]:6d} {counts[kind][1]:10.1f}")
    lines.append(f"{'all spares':12} {sum(count for count, _ in counts.values()):6d} {spare_area:10.1f}")
    return lines, spare_area, cell_area, logic_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="layout whose connections and reach are measured")
    parser.add_argument("--stage-def", action="append", default=[], help="an earlier stage's DEF, checked for placement")
    parser.add_argument("--record", required=True, help="spares.tsv written at insertion")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro LEF")
    parser.add_argument("--bound-combinational", type=float, required=True, help="um")
    parser.add_argument("--bound-sequential", type=float, required=True, help="um")
    parser.add_argument("--metric", choices=("manhattan", "euclidean"), default="manhattan")
    parser.add_argument("--used", help="spares that a metal-only change took, one instance name a line")
    options = parser.parse_args()

    report = Report()
    try:
        lef = Lef()
        lef.read(os.path.join(options.platform, "lef", "sg13g2_tech.lef"))
        lef.read(os.path.join(options.platform, "lef", "sg13g2_stdcell.lef"))
        if not options.lef:
            raise CheckError("no macro LEF given")
        for path in options.lef:
            lef.read(path)
        liberty = liberty_cells(os.path.join(options.platform, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"))
        record = read_record(options.record)
        check_record(report, record)
        used = read_used(options.used, record) if options.used else None

        for path in options.stage_def:
            if os.path.abspath(path) != os.path.abspath(options.def_file):
                check_placement(report, os.path.basename(path), placed_components(path), record)
        design = Def(options.def_file)
        design.components = {bare(name): dict(component, name=bare(name))
                             for name, component in design.components.items()}
        design.nets = {net: [(bare(inst) if inst != "PIN" else inst, pin) for inst, pin in connections]
                       for net, connections in design.nets.items()}
        check_placement(report, os.path.basename(options.def_file), design.components, record)
        netlist = Netlist(design, lef, liberty)
        tie_lines = check_connections(report, design, netlist, record, used)
        bounds = {"combinational": options.bound_combinational, "sequential": options.bound_sequential}
        logic = check_reach(report, design, netlist, lef, record, bounds, options.metric, used)
        lines, spare_area, cell_area, logic_area = area_table(design, lef, {name for name, _ in logic})
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        if report.rows:
            report.print()
        print(f"check_spares: cannot complete on {options.def_file}: {type(error).__name__}: {error}")
        return 2

    report.note("spare area", f"{spare_area:.0f} um2")
    report.note("share of the standard-cell area (other cells, fill and decap aside)",
                f"{100 * spare_area / cell_area:.2f} % of {cell_area:.0f} um2")
    report.note("share of the logic area (ties, diodes, fill and decap aside)",
                f"{100 * spare_area / logic_area:.2f} % of {logic_area:.0f} um2")
    print(f"Spare cells on {options.def_file} against {options.record} ({options.metric} distances, centre to centre)"
          + (f", used spares from {options.used}" if options.used else ""))
    report.print()
    print("\n".join(lines + tie_lines))
    failed = report.failed()
    print(f"check_spares: {len(failed)} of {len([row for row in report.rows if row[3] != '-'])} rules missed"
          if failed else "check_spares: all rules met")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
