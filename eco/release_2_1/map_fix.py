#!/usr/bin/env python3
"""Maps the training fix of release 2.1 onto the release 2.0 netlist and its spare cells.

The patched RTL gates each lane's reference with lane_ready, a register per lane that holds the lane's sync_lanes
bit of the cycle before while frame sync is held, in place of index_stale, which gated every lane. Per lane the fix
takes one spare flop on core_clk and three gates of its group:

    lane_ready D   = NOR2(NAND2(frame_sync, sync_lanes[c]), reset)     NAND2, NOR2 of the group
    enable term    = NAND2(~term, lane_ready)                          OAI21 with both OR inputs joined
    term           = the shared gate of train, frame_sync, sync_found, apply and index_stale

and one inverter makes ~term for the four lanes. The shared gate's index_stale input moves to frame_sync, which the
gate reads already. Writes the change for eco/metal/metal_eco.tcl and a report with the spares used and their reach.
"""
import argparse
import collections
import csv
import re
import sys

SEQUENTIAL = ("sg13g2_sdf", "sg13g2_df", "sg13g2_slgcp", "sg13g2_dl", "RM_")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK"}
REFERENCE_USE = "u_training.reference_use[{}]$"
SYNC_LANES = "u_training.sync_lanes[{}]"
FRAME_SYNC = "u_training.frame_sync"
INDEX_STALE = "u_training.index_stale"
RESET_SYNC = "u_core_reset.stage_second"
# Reach, specification "Spare cells"
REACH_GATE_UM = 130.0
REACH_FLOP_UM = 260.0
MAX_FANOUT = 8


def fail(message):
    print(f"map fix: FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    if len(instances) < 1000:
        fail(f"{path}: only {len(instances)} instances read")
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS or (cell.startswith("RM_") and "DOUT" in pin):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return instances, drivers, loads


def read_places(path):
    places = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("spares")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    instances, drivers, loads = read_netlist(options.netlist)
    places = read_places(options.def_file)
    spares = {row["name"]: row for row in csv.DictReader(open(options.spares), delimiter="\t")}

    def register(prefix):
        found = [name for name, (cell, _) in instances.items() if name.startswith(prefix) and cell.startswith("sg13g2_sdf")]
        if len(found) != 1:
            fail(f"{len(found)} registers named {prefix}*")
        return found[0]

    def polarity(net, root, limit=16):
        sign = 1
        for _ in range(limit):
            if net == root:
                return sign
            driver = drivers.get(net)
            if driver is None:
                return 0
            cell, pins = instances[driver[0]]
            if "_buf_" in cell:
                net = pins["A"]
            elif "_inv_" in cell:
                net = pins["A"]
                sign = -sign
            else:
                return 0
        return 0

    def copies(root, sign):
        """Nets equal to root (sign 1) or to its inverse (-1), through buffers and inverters."""
        nets = [root]
        for net in nets:
            nets += [instances[gate][1][[pin for pin in instances[gate][1] if pin in OUTPUTS][0]]
                     for gate, _ in loads.get(net, []) if "_buf_" in instances[gate][0] or "_inv_" in instances[gate][0]]
        return [net for net in nets if polarity(net, root) == sign]

    def distance(first, second):
        return abs(places[first][0] - places[second][0]) + abs(places[first][1] - places[second][1])

    def nearest_net(candidates, spare):
        """The net whose driver is nearest the spare, among those that can take one more load."""
        usable = [net for net in candidates if len(loads.get(net, [])) + added[net] + 1 < MAX_FANOUT and net in drivers]
        if not usable:
            fail(f"no net among {candidates[:3]} can take another load")
        chosen = min(usable, key=lambda net: distance(drivers[net][0], spare))
        added[chosen] += 1
        return chosen

    added = collections.Counter()
    changes = []
    report = []
    used = collections.Counter()
    joined = collections.defaultdict(list)

    # The shared enable term of the four lanes, and its index_stale input
    final_gates = []
    for lane in range(4):
        data = instances[register(REFERENCE_USE.format(lane))][1]["D"]
        final_gates.append(drivers[data][0])
    terms = set.intersection(*[set(net for pin, net in instances[gate][1].items() if pin not in OUTPUTS)
                               for gate in final_gates])
    if len(terms) != 1:
        fail(f"the four reference enables share {len(terms)} inputs, not one")
    term = terms.pop()
    term_gate = drivers[term][0]
    cell, pins = instances[term_gate]
    stale_pins = [pin for pin, net in pins.items() if pin not in OUTPUTS and polarity(net, INDEX_STALE) == -1]
    sync_pins = [net for pin, net in pins.items() if pin not in OUTPUTS and polarity(net, FRAME_SYNC) == 1]
    if not cell.startswith("sg13g2_nand") or len(stale_pins) != 1 or not sync_pins:
        fail(f"{term_gate} ({cell}) does not take ~index_stale beside frame_sync")
    changes.append(f"connect {term_gate}/{stale_pins[0]} {sync_pins[0]}")
    report.append(f"{term_gate}/{stale_pins[0]}: from ~index_stale to frame_sync ({sync_pins[0]})")

    # Spares of each lane, chosen from the groups within reach (eco/README.rst "Metal-only ECOs"): the two gates of
    # lane_ready's data beside the lane's sync_lanes register, the flop, and the gate of the enable term beside the
    # lane's reference enable, where group 010 is the only one in reach. A NAND2 function is taken from a NAND2, an
    # OAI21 with its OR inputs joined, or an AOI21 whose B1 stays on its tie net. Lane 0's term is an OR made by a
    # multiplexer that selects the inverse of lane_ready with itself.
    lanes = {
        0: {"flop": "001", "data": [("092", "nand2"), ("009", "oai21")], "term": ("010", "mux2"), "inverse": ("010", "inv_1")},
        1: {"flop": "092", "data": [("092", "oai21"), ("009", "aoi21")], "term": ("010", "nand2")},
        2: {"flop": "013", "data": [("013", "nand2"), ("013", "oai21")], "term": ("010", "oai21")},
        3: {"flop": "014", "data": [("013", "aoi21"), ("092", "aoi21")], "term": ("010", "aoi21")},
    }
    term_inverter = ("010", "inv_0")

    def spare(group, kind):
        name = f"spare_{group}_{kind}"
        if name not in spares or spares[name]["kind"] != kind:
            fail(f"no spare {name} in the record")
        used[(group, kind)] += 1
        if used[(group, kind)] > 1:
            fail(f"{name} is used twice")
        return name

    def nand(cell, first, second, output):
        kind = spares[cell]["kind"]
        if kind == "nand2":
            pins = [f"connect {cell}/A {first}", f"connect {cell}/B {second}"]
        elif kind == "oai21":
            pins = [f"connect {cell}/A1 {first}", f"connect {cell}/A2 {first}", f"connect {cell}/B1 {second}"]
        elif kind == "aoi21":
            pins = [f"connect {cell}/A1 {first}", f"connect {cell}/A2 {second}"]
        else:
            fail(f"{cell} cannot make a NAND2")
        return [f"net {output}"] + pins + [f"connect {cell}/Y {output}"]

    inverter = spare(*term_inverter)
    term_inverse = "eco21_reference_term_n"
    changes += [f"net {term_inverse}", f"connect {inverter}/A {term}", f"connect {inverter}/Y {term_inverse}"]
    joined[inverter].append(term_gate)
    reset_nets = copies(instances[register(RESET_SYNC)][1]["Q"], 1)
    frame_sync_nets = copies(FRAME_SYNC, 1)

    for lane, plan in lanes.items():
        gate = final_gates[lane]
        sync_lane = SYNC_LANES.format(lane)
        flop = spare(plan["flop"], "flop")
        if spares[flop]["domain"] != "core_clk":
            fail(f"{flop} is on {spares[flop]['domain']}, not core_clk")
        first, second = (spare(*cell) for cell in plan["data"])
        term_cell = spare(*plan["term"])
        frame_sync = nearest_net(frame_sync_nets, first)
        reset = nearest_net(reset_nets, second)
        ready = instances[flop][1]["Q"]
        not_both, data, enable = f"eco21_lane_{lane}_sync_n", f"eco21_lane_{lane}_ready_d", f"eco21_reference_term_{lane}"
        changes.append(f"# lane {lane}")
        changes += nand(first, frame_sync, sync_lane, not_both)
        changes += nand(second, not_both, reset, data)
        changes.append(f"connect {flop}/D {data}")
        if "inverse" in plan:
            lane_inverter = spare(*plan["inverse"])
            not_ready = f"eco21_lane_{lane}_ready_n"
            changes += [f"net {not_ready}", f"connect {lane_inverter}/A {ready}", f"connect {lane_inverter}/Y {not_ready}",
                        f"net {enable}", f"connect {term_cell}/A0 {term}", f"connect {term_cell}/A1 {not_ready}",
                        f"connect {term_cell}/S {not_ready}", f"connect {term_cell}/X {enable}"]
            joined[lane_inverter] += [term_cell]
            joined[term_cell] += [gate, term_gate]
        else:
            changes += nand(term_cell, term_inverse, ready, enable)
            joined[term_cell] += [gate]
        term_pin = [pin for pin, net in instances[gate][1].items() if net == term][0]
        changes.append(f"connect {gate}/{term_pin} {enable}")
        joined[first] += [drivers[frame_sync][0], drivers[sync_lane][0]]
        joined[second] += [drivers[reset][0]]
        joined[flop] += [second, term_cell]
        report.append(f"lane {lane}: flop {flop} (Q {ready} stays on its scan chain and clock), data {first} and "
                      f"{second} (frame_sync {frame_sync}, reset {reset}), term {term_cell} into {gate}/{term_pin}")

    for spare, cells in sorted(joined.items()):
        bound = REACH_FLOP_UM if spares[spare]["kind"] == "flop" else REACH_GATE_UM
        far = max(distance(spare, cell) for cell in cells)
        report.append(f"{spare} ({spares[spare]['master']}): farthest joined cell at {far:.0f} um, bound {bound:.0f}")
        if far > bound:
            fail(f"{spare} joins a cell {far:.0f} um away, beyond {bound:.0f} um")
    kinds = collections.Counter(kind for group, kind in used)
    report.append("spares used by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    report.append("groups: " + " ".join(sorted({group for group, _ in used})))

    with open(options.changes, "w") as listing:
        listing.write("# Release 2.1 training fix on the release 2.0 layout, written by eco/release_2_1/map_fix.py\n")
        listing.write("\n".join(changes) + "\n")
    with open(options.report, "w") as listing:
        listing.write("\n".join(report) + f"\nchange lines: {len(changes)}\n")
    print(open(options.report).read(), end="")
    print("map fix: PASS")


if __name__ == "__main__":
    main()
