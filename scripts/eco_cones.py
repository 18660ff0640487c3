#!/usr/bin/env python3
"""Writes the netlist edits of a functional ECO: the changed fan-in cones of the patched netlist, copied into the
routed layout, and the gates that the change leaves without a load.

Registers, clock gates and macros keep their names from synthesis to layout, so they are the fixed points. Both
synthesized netlists are simulated on the same random values of those points and of the ports. An input pin of a
register, gate or macro whose values differ between the released and the patched netlist is a changed endpoint.
Synthesis of the patched RTL restructures logic that the patch did not touch, so equal values alone are not taken
as proof: a cone of the patched netlist is reused from the layout only where a released net has the same structure
(cell functions and inputs, buffers and inverter pairs looked through), or where both depend on the same 16 points
at most and agree on every combination of them. Everything else in a changed endpoint's cone is copied, and cells
left without a load are removed.
"""

import argparse
import collections
import hashlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
MACRO_OUTPUT = re.compile(r"DOUT")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_name(name):
    """A register's name without the suffix that tells its reset and enable style, which a patch can change."""
    return REGISTER_SUFFIX.sub("", name)


def read_liberty(paths):
    """Pin directions and output functions of each cell, and which cells hold state."""
    directions = {}
    functions = {}
    stateful = set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as lines:
            for line in lines:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions[cell] = {}
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin is not None:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and pin is not None:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell, pin] = compile(expression, f"{cell}/{pin}", "eval")
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                    stateful.add(cell)
    return directions, functions, stateful


class Netlist:
    """A flat gate-level netlist: instances with their pins and nets, and the ports."""

    def __init__(self, path, directions):
        text = open(path).read()
        body = text[text.index(";") + 1:]
        self.ports = {}
        for match in PORT.finditer(body):
            kind, width, high, low, names = match.groups()
            for name in names.split(","):
                name = plain(name)
                if width:
                    step = -1 if int(high) >= int(low) else 1
                    for bit in range(int(high), int(low) + step, step):
                        self.ports[f"{name}[{bit}]"] = kind
                else:
                    self.ports[name] = kind
        self.cells = {}
        self.pins = {}
        for match in INSTANCE.finditer(body):
            cell, name, connections = match.groups()
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = plain(name)
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, net in PIN.findall(connections):
                if net.startswith("{"):
                    bits = [plain(bit) for bit in re.findall(r"\\\S+\s|[^,{}\s]+", net)]
                    for index, bit in enumerate(bits):
                        self.pins[name][f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    self.pins[name][pin] = plain(net)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, pins in self.pins.items():
            cell = self.cells[name]
            for pin, net in pins.items():
                if pin_direction(directions, cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("PORT", port)


def pin_direction(directions, cell, pin):
    if cell in directions and pin in directions[cell]:
        return directions[cell][pin]
    if cell.startswith("RM_"):
        return "output" if MACRO_OUTPUT.search(pin) else "input"
    if pin.split("[")[0] in directions.get(cell, {}):
        return directions[cell][pin.split("[")[0]]
    raise SystemExit(f"eco_cones: no direction for {cell}/{pin}")


def function_of(cell):
    """The cell's function without its drive strength."""
    return re.sub(r"_\d+$", "", cell)


class Signatures:
    """Structural signature of each net of a netlist, computed on demand."""

    def __init__(self, netlist, stateful):
        self.netlist = netlist
        self.stateful = stateful
        self.memo = {}

    def fixed(self, net):
        """Signature of a net driven by a port, register, gate, macro or tie cell, or None."""
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        if name == "PORT":
            return ("port", net)
        cell = self.netlist.cells[name]
        if cell.endswith("tiehi"):
            return ("const", 1)
        if cell.endswith("tielo"):
            return ("const", 0)
        if cell in self.stateful or cell.startswith("RM_"):
            return ("state", register_name(name), pin)
        return None

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            fixed = self.fixed(current)
            if fixed is not None:
                self.memo[current] = digest(fixed)
                stack.pop()
                continue
            name, _ = self.netlist.driver[current]
            cell = self.netlist.cells[name]
            inputs = sorted((pin, input_net) for pin, input_net in self.netlist.pins[name].items()
                            if input_net != current)
            pending = [input_net for _, input_net in inputs if input_net not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            kind = function_of(cell)
            if kind in ("sg13g2_buf", "sg13g2_dlygate4sd1", "sg13g2_dlygate4sd3"):
                value = self.memo[inputs[0][1]]
            elif kind == "sg13g2_inv" and self.inverted_source(inputs[0][1]) is not None:
                value = self.memo[self.inverted_source(inputs[0][1])]
            else:
                value = digest((kind,) + tuple((pin, self.memo[input_net]) for pin, input_net in inputs))
            self.memo[current] = value
            stack.pop()
        return self.memo[net]

    def inverted_source(self, net):
        """The input of the inverter that drives net, if one does."""
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] == "PORT":
            return None
        cell = self.netlist.cells[driver[0]]
        if function_of(cell) != "sg13g2_inv":
            return None
        return self.netlist.pins[driver[0]]["A"]


WIDTH = 1024
MASK = (1 << WIDTH) - 1
EXHAUSTIVE_LIMIT = 16


def random_value(key):
    return int.from_bytes(hashlib.shake_256(repr(key).encode()).digest(WIDTH // 8), "little")


class Values:
    """Simulated values of a netlist's nets, from given values of its fixed points."""

    def __init__(self, netlist, signatures, functions, point_value, mask):
        self.netlist = netlist
        self.signatures = signatures
        self.functions = functions
        self.point_value = point_value
        self.mask = mask
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            fixed = self.signatures.fixed(current)
            if fixed is not None:
                if fixed[0] == "const":
                    self.memo[current] = self.mask if fixed[1] else 0
                else:
                    self.memo[current] = self.point_value(fixed)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            inputs = {input_pin: input_net for input_pin, input_net in self.netlist.pins[name].items()
                      if input_net != current}
            pending = [input_net for input_net in inputs.values() if input_net not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            function = self.functions[self.netlist.cells[name], pin]
            self.memo[current] = eval(function, {}, {input_pin: self.memo[input_net]
                                                      for input_pin, input_net in inputs.items()}) & self.mask
            stack.pop()
        return self.memo[net]


def support(netlist, signatures, net, limit):
    """Fixed points that a net depends on, or None if more than limit."""
    points = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        fixed = signatures.fixed(current)
        if fixed is not None:
            if fixed[0] != "const":
                points.add(fixed)
                if len(points) > limit:
                    return None
            continue
        name, _ = netlist.driver[current]
        stack.extend(input_net for input_net in netlist.pins[name].values() if input_net != current)
    return points


def equal_everywhere(first, second, points):
    """Two nets (netlist, signatures, functions, net) agree on every combination of the given points."""
    order = sorted(points, key=repr)
    width = 1 << len(order)
    mask = (1 << width) - 1
    patterns = {}
    for index, key in enumerate(order):
        block = (1 << (1 << index)) - 1
        period = 1 << (index + 1)
        pattern = 0
        for start in range(1 << index, width, period):
            pattern |= block << start
        patterns[key] = pattern
    results = []
    for netlist, signatures, functions, net in (first, second):
        values = Values(netlist, signatures, functions, lambda key: patterns[key], mask)
        results.append(values.of(net))
    return results[0] == results[1]


def digest(value):
    return hashlib.sha1(repr(value).encode()).hexdigest()


def endpoints(netlist, stateful):
    """Input pins of registers, gates and macros, and output ports, keyed by the register's name and the pin."""
    result = {}
    for name, cell in netlist.cells.items():
        if cell in stateful or cell.startswith("RM_"):
            for pin, net in netlist.pins[name].items():
                if netlist.driver.get(net) != (name, pin):
                    result[register_name(name), pin] = (name, net)
    for port, kind in netlist.ports.items():
        if kind == "output":
            result["PORT", port] = ("PORT", port)
    return result


def read_places(def_path, names):
    """Placement of the named instances in the layout's DEF, in database units."""
    places = {}
    wanted = set(names)
    in_components = False
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in wanted:
                    places[name] = (int(match.group(3)), int(match.group(4)))
    return places


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="released synthesized netlist")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released routed layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the released routed layout")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty for pin directions")
    parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    parser.add_argument("--output", required=True, help="edit script to write")
    parser.add_argument("--report", required=True, help="list of endpoints, cells and nets")
    options = parser.parse_args()

    directions, functions, stateful = read_liberty(options.liberty)
    released = Netlist(options.released, directions)
    patched = Netlist(options.patched, directions)
    layout = Netlist(options.layout, directions)
    old = Signatures(released, stateful)
    new = Signatures(patched, stateful)
    old_values = Values(released, old, functions, random_value, MASK)
    new_values = Values(patched, new, functions, random_value, MASK)

    # Changed, added and removed endpoints
    released_ends = endpoints(released, stateful)
    patched_ends = endpoints(patched, stateful)
    changed = []
    simulated_only = []
    for key, (name, net) in sorted(patched_ends.items()):
        if key not in released_ends:
            changed.append(key)
            continue
        released_net = released_ends[key][1]
        if new.of(net) == old.of(released_net):
            continue
        if new_values.of(net) != old_values.of(released_net):
            changed.append(key)
            continue
        points = support(patched, new, net, EXHAUSTIVE_LIMIT)
        other = support(released, old, released_net, EXHAUSTIVE_LIMIT)
        if points is None or other is None or len(points | other) > EXHAUSTIVE_LIMIT:
            simulated_only.append(key)
        elif not equal_everywhere((patched, new, functions, net), (released, old, functions, released_net),
                                  points | other):
            changed.append(key)
    removed_ends = sorted(key for key in released_ends if key not in patched_ends)
    released_registers = {register_name(name) for name, cell in released.cells.items()
                          if cell in stateful or cell.startswith("RM_")}
    patched_registers = {register_name(name): name for name, cell in patched.cells.items()
                         if cell in stateful or cell.startswith("RM_")}
    added_registers = sorted(set(patched_registers) - released_registers)
    removed_registers = sorted(released_registers - set(patched_registers))
    if added_registers or removed_registers:
        sys.exit(f"eco_cones: registers added {added_registers[:5]} or removed {removed_registers[:5]}; "
                 "this script edits cones only")
    clock_pins = [key for key in changed if key[1] in ("CLK",)]
    if clock_pins:
        sys.exit(f"eco_cones: clock pins changed {clock_pins[:5]}; this script edits cones only")

    # Layout names of registers, gates and macros
    layout_state = {register_name(name): name for name, cell in layout.cells.items()
                    if cell in stateful or cell.startswith("RM_")}

    # Released nets by signature, for reuse
    by_signature = collections.defaultdict(list)
    by_value = collections.defaultdict(list)
    for net in released.driver:
        by_signature[old.of(net)].append(net)
        by_value[old_values.of(net)].append(net)

    def layout_net(released_net):
        """The layout's net that carries a released net's signal, from its driver, or None."""
        name, pin = released.driver[released_net]
        if name == "PORT":
            return released_net if released_net in layout.driver else None
        cell = released.cells[name]
        if cell in stateful or cell.startswith("RM_"):
            name = layout_state.get(register_name(name))
            if name is None:
                return None
        if name not in layout.pins or pin not in layout.pins[name]:
            return None
        return layout.pins[name][pin]

    # Copy of the new cones
    new_cells = {}
    new_nets = {}
    mapped = {}
    counter = [0]
    proven_reuse = [0]

    def materialize(net):
        if net in mapped:
            return mapped[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in mapped:
                stack.pop()
                continue
            signature = new.of(current)
            found = None
            for candidate in by_signature.get(signature, []):
                found = layout_net(candidate)
                if found is not None:
                    break
            if found is None:
                points = support(patched, new, current, EXHAUSTIVE_LIMIT)
                for candidate in by_value.get(new_values.of(current), []) if points is not None else []:
                    other = support(released, old, candidate, EXHAUSTIVE_LIMIT)
                    if other is None or len(points | other) > EXHAUSTIVE_LIMIT or layout_net(candidate) is None:
                        continue
                    if equal_everywhere((patched, new, functions, current), (released, old, functions, candidate),
                                        points | other):
                        found = layout_net(candidate)
                        proven_reuse[0] += 1
                        break
            if found is not None:
                mapped[current] = found
                stack.pop()
                continue
            name, pin = patched.driver[current]
            if name == "PORT":
                sys.exit(f"eco_cones: port {current} not in the layout")
            cell = patched.cells[name]
            if cell in stateful or cell.startswith("RM_"):
                layout_name = layout_state.get(register_name(name))
                if layout_name is None:
                    sys.exit(f"eco_cones: register {name} not in the layout")
                mapped[current] = layout.pins[layout_name][pin]
                stack.pop()
                continue
            inputs = {input_pin: input_net for input_pin, input_net in patched.pins[name].items()
                      if input_net != current}
            pending = [input_net for input_net in inputs.values() if input_net not in mapped]
            if pending:
                stack.extend(pending)
                continue
            counter[0] += 1
            cell_name = f"{options.prefix}_cell_{counter[0]}"
            net_name = f"{options.prefix}_net_{counter[0]}"
            new_cells[cell_name] = (cell, {input_pin: mapped[input_net] for input_pin, input_net in inputs.items()},
                                    pin, net_name)
            new_nets[net_name] = cell_name
            mapped[current] = net_name
            stack.pop()
        return mapped[net]

    reconnect = []
    for key in changed:
        name, net = patched_ends[key]
        if name == "PORT":
            sys.exit(f"eco_cones: output port {key[1]} changed; this script edits cones only")
        layout_name = layout_state[key[0]]
        target = materialize(net)
        current = layout.pins[layout_name].get(key[1])
        if current != target:
            reconnect.append((layout_name, key[1], current, target))

    # Loads of each layout net after the edits, and the gates left without one
    loads = {net: set(pins) for net, pins in layout.loads.items()}
    for layout_name, pin, current, target in reconnect:
        if current is not None:
            loads[current].discard((layout_name, pin))
        loads.setdefault(target, set()).add((layout_name, pin))
    for cell_name, (cell, inputs, out_pin, net_name) in new_cells.items():
        for input_pin, input_net in inputs.items():
            loads.setdefault(input_net, set()).add((cell_name, input_pin))
    outputs = {port for port, kind in layout.ports.items() if kind == "output"}
    dead = []
    queue = [current for _, _, current, _ in reconnect if current is not None]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in outputs or net not in layout.driver:
            continue
        name, pin = layout.driver[net]
        if name == "PORT" or name in dead:
            continue
        cell = layout.cells[name]
        if cell in stateful or cell.startswith("RM_"):
            continue
        dead.append(name)
        for input_pin, input_net in layout.pins[name].items():
            if input_net == net:
                continue
            loads[input_net].discard((name, input_pin))
            queue.append(input_net)

    # Places: each new cell at the centre of the layout cells that it reads from or feeds, found by relaxation
    neighbours = collections.defaultdict(set)
    for cell_name, (cell, inputs, out_pin, net_name) in new_cells.items():
        for input_net in inputs.values():
            if input_net in new_nets:
                neighbours[cell_name].add(new_nets[input_net])
                neighbours[new_nets[input_net]].add(cell_name)
            else:
                driver = layout.driver.get(input_net)
                if driver and driver[0] != "PORT":
                    neighbours[cell_name].add(driver[0])
    for layout_name, pin, current, target in reconnect:
        if target in new_nets:
            neighbours[new_nets[target]].add(layout_name)
    fixed_names = {name for names in neighbours.values() for name in names if name not in new_cells}
    places = read_places(options.def_path, fixed_names)
    position = {}
    for name in new_cells:
        known = [places[other] for other in neighbours[name] if other in places]
        position[name] = tuple(sum(axis) / len(known) for axis in zip(*known)) if known else None
    for _ in range(50):
        for name in new_cells:
            points = [places[other] if other in places else position.get(other) for other in neighbours[name]]
            points = [point for point in points if point is not None]
            if points:
                position[name] = tuple(sum(axis) / len(points) for axis in zip(*points))
    unplaced = [name for name in new_cells if position[name] is None]
    if unplaced:
        sys.exit(f"eco_cones: no place for {unplaced[:5]}")

    # Edit script
    added = collections.Counter(cell for cell, _, _, _ in new_cells.values())
    removed = collections.Counter(layout.cells[name] for name in dead)
    lines = [f"# Netlist edits of the ECO, written by scripts/eco_cones.py; do not edit by hand",
             f"# {len(changed)} changed endpoints, {len(reconnect)} pins reconnected, {len(new_cells)} cells added, "
             f"{len(dead)} removed",
             "set block [ord::get_db_block]",
             "set db [ord::get_db]",
             "",
             "# New nets and cells, placed beside what they connect",
             ]
    for net_name in new_nets:
        lines.append(f"odb::dbNet_create $block {tcl_name(net_name)}")
    for cell_name, (cell, inputs, out_pin, net_name) in new_cells.items():
        x, y = position[cell_name]
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {cell}] {tcl_name(cell_name)}]")
        lines.append(f"$inst setLocation {int(x)} {int(y)}")
        lines.append("$inst setPlacementStatus PLACED")
        lines.append(f"[$inst findITerm {out_pin}] connect [$block findNet {tcl_name(net_name)}]")
        for input_pin, input_net in sorted(inputs.items()):
            lines.append(f"[$inst findITerm {input_pin}] connect [$block findNet {tcl_name(input_net)}]")
    lines += ["", "# Changed endpoints"]
    for layout_name, pin, current, target in reconnect:
        lines.append(f"set iterm [[$block findInst {tcl_name(layout_name)}] findITerm {pin}]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [$block findNet {tcl_name(target)}]")
    lines += ["", "# Gates left without a load"]
    dead_nets = set()
    for name in dead:
        lines.append(f"odb::dbInst_destroy [$block findInst {tcl_name(name)}]")
        dead_nets.update(net for pin, net in layout.pins[name].items() if (name, pin) == layout.driver.get(net))
    for net in sorted(dead_nets):
        lines.append(f"odb::dbNet_destroy [$block findNet {tcl_name(net)}]")
    lines.append(f"puts \"ECO edits: {len(new_cells)} cells added, {len(dead)} removed, "
                 f"{len(reconnect)} endpoint pins reconnected\"")
    with open(options.output, "w") as output:
        output.write("\n".join(lines) + "\n")

    report = [f"changed endpoints: {len(changed)}"] + [f"  {key[0]} {key[1]}" for key in changed]
    report += [f"endpoints restructured by synthesis, equal in simulation only: {len(simulated_only)}"]
    report += [f"  {key[0]} {key[1]}" for key in simulated_only]
    report += [f"nets reused by an exhaustive comparison: {proven_reuse[0]}"]
    report += [f"removed endpoints: {len(removed_ends)}"] + [f"  {key[0]} {key[1]}" for key in removed_ends]
    report += [f"cells added: {len(new_cells)}"] + [f"  {cell} {count}" for cell, count in sorted(added.items())]
    report += [f"cells removed: {len(dead)}"] + [f"  {cell} {count}" for cell, count in sorted(removed.items())]
    report += [f"nets added: {len(new_nets)}", f"nets removed: {len(dead_nets)}"]
    with open(options.report, "w") as output:
        output.write("\n".join(report) + "\n")
    print("\n".join(report[:1] + [line for line in report if not line.startswith("  ")][1:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
