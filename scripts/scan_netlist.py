#!/usr/bin/env python3
"""Cell models from the Liberty functions, SRAM stand-ins and the scan chains of a gate-level netlist."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_data import CheckError, Lef, liberty_cells  # noqa: E402

HAND_WRITTEN = {"sg13g2_slgcp_1"}
CHAINS = 8


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"netlist missing: {path}")
    with open(path) as netlist:
        text = netlist.read()
    module = re.search(r"^module\s+(\w+)", text, re.M)
    if module is None:
        raise CheckError(f"{path}: no module")
    instances = []
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for found in pattern.finditer(text):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", found.group(3)):
            connections[pin] = net.strip()
        instances.append((found.group(1), found.group(2).strip(), connections))
    if not instances:
        raise CheckError(f"{path}: no cell instances")
    assigns = re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", text, re.M)
    return module.group(1), instances, assigns


# Liberty expressions into Verilog
def expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = either()
            if take() != ")":
                raise CheckError(f"unbalanced expression: {text}")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise CheckError(f"unexpected '{token}' in expression: {text}")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = f"({value} ^ {both()})"
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    result = either()
    if position != len(tokens):
        raise CheckError(f"expression not read to its end: {text}")
    return result


def cell_model(name, cell):
    inputs = sorted(pin for pin, direction in cell["pins"].items() if direction == "input")
    outputs = sorted(pin for pin, direction in cell["pins"].items() if direction == "output")
    ports = ", ".join([f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in outputs])
    lines = [f"module {name} ({ports});"]
    flop = cell["ff"]
    if flop is not None:
        names = re.findall(r"\w+", flop["line"].split("(", 1)[1])
        state, inverse = names[0], names[1]
        lines.append(f"    reg {state};")
        lines.append(f"    wire {inverse} = ~{state};")
        if flop["kind"] == "ff":
            clock = flop.get("clocked_on", "")
            if not re.match(r"^\w+$", clock):
                raise CheckError(f"{name}: clock '{clock}' is not a plain pin")
            clear = flop.get("clear")
            preset = flop.get("preset")
            if preset:
                raise CheckError(f"{name}: a preset is not handled")
            if clear:
                low = re.match(r"^\s*(\w+)\s*'\s*$", clear) or re.match(r"^\s*!\s*(\w+)\s*$", clear)
                if low is None:
                    raise CheckError(f"{name}: clear '{clear}' is not an active-low pin")
                pin = low.group(1)
                lines.append(f"    always @(posedge {clock} or negedge {pin})")
                lines.append(f"        if (!{pin}) {state} <= 1'b0;")
                lines.append(f"        else {state} <= {expression(flop['next_state'])};")
            else:
                lines.append(f"    always @(posedge {clock}) {state} <= {expression(flop['next_state'])};")
        else:
            enable = expression(flop["enable"])
            lines.append(f"    always @* if ({enable}) {state} = {expression(flop['data_in'])};")
    for pin in outputs:
        if pin not in cell["functions"]:
            raise CheckError(f"{name}: output {pin} has no function")
        lines.append(f"    assign {pin} = {expression(cell['functions'][pin])};")
    lines.append("endmodule")
    return "\n".join(lines)


def macro_model(name, master):
    buses = {}
    for pin, data in master["pins"].items():
        if data["use"] in ("POWER", "GROUND"):
            continue
        found = re.match(r"^(\w+)\[(\d+)\]$", pin)
        base, index = (found.group(1), int(found.group(2))) if found else (pin, None)
        entry = buses.setdefault(base, {"direction": data["direction"], "width": 0, "bus": index is not None})
        entry["width"] = max(entry["width"], (index or 0) + 1)
    ports = []
    body = []
    for base, entry in sorted(buses.items()):
        width = f"[{entry['width'] - 1}:0] " if entry["bus"] else ""
        if entry["direction"] == "OUTPUT":
            ports.append(f"output {width}{base}")
            body.append(f"    assign {base} = '0;")
        else:
            ports.append(f"input {width}{base}")
    return "\n".join([f"module {name} ({', '.join(ports)});", *body, "endmodule"])


# Chains from scan_in to scan_out
def chains(instances, liberty, assigns):
    instance_pins = {name: connections for master, name, connections in instances}
    loads = {}
    for master, name, connections in instances:
        cell = liberty.get(master)
        for pin, net in connections.items():
            if not net or net.startswith("{"):
                continue
            if not cell or cell["pins"].get(pin, "") != "output":
                loads.setdefault(net, []).append((name, pin, master))
    aliases = {}
    for left, right in assigns:
        aliases.setdefault(right.strip(), []).append(left.strip())
    found = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops = []
        inversions = 0
        visited = set()
        while True:
            if net in visited:
                raise CheckError(f"chain {chain} loops at net {net}")
            visited.add(net)
            frontier = [(net, 0)]
            reached = []
            ends = []
            while frontier:
                current, parity = frontier.pop()
                if current == f"scan_out[{chain}]":
                    ends.append(parity)
                frontier.extend((alias, parity) for alias in aliases.get(current, []))
                for name, pin, master in loads.get(current, []):
                    if re.match(r"sg13g2_(buf|dlygate|inv)_?", master):
                        output = [found for found, direction in liberty[master]["pins"].items() if direction == "output"][0]
                        inverting = 1 if master.startswith("sg13g2_inv") else 0
                        frontier.append((instance_pins[name][output], parity ^ inverting))
                    elif pin == "SCD":
                        reached.append((name, parity))
            if len(reached) + len(ends) != 1:
                raise CheckError(f"chain {chain}: after {len(flops)} flops the chain reaches {len(reached)} scan inputs"
                                 f" and {len(ends)} scan_out pins")
            if ends:
                inversions ^= ends[0]
                break
            name, parity = reached[0]
            inversions ^= parity
            flops.append(name)
            net = instance_pins[name].get("Q")
            if net is None:
                raise CheckError(f"{name} has no Q net")
        found.append((len(flops), inversions))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro LEF")
    parser.add_argument("--output", required=True, help="folder for cells.v and chains.args")
    options = parser.parse_args()

    try:
        module, instances, assigns = read_netlist(options.netlist)
        liberty = liberty_cells(options.liberty)
        lef = Lef()
        for path in options.lef:
            lef.read(path)
        models = []
        for master in sorted({master for master, name, connections in instances}):
            if master in HAND_WRITTEN:
                continue
            if master in lef.macros:
                models.append(macro_model(master, lef.macros[master]))
            elif master in liberty:
                models.append(cell_model(master, liberty[master]))
            else:
                raise CheckError(f"no Liberty or LEF for {master}")
        found = chains(instances, liberty, assigns)
    except (CheckError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"scan_netlist: cannot complete on {options.netlist}: {type(error).__name__}: {error}")
        return 2

    os.makedirs(options.output, exist_ok=True)
    with open(os.path.join(options.output, "cells.v"), "w") as output:
        output.write("// Generated from the Liberty functions and the macro LEFs\n")
        output.write("\n\n".join(models) + "\n")
    with open(os.path.join(options.output, "chains.args"), "w") as output:
        output.write(" ".join(f"+chain_length{chain}={length} +chain_inversion{chain}={parity}"
                              for chain, (length, parity) in enumerate(found)) + "\n")
    print(f"{module}: {len(instances)} cells, {len(models)} models, chain lengths "
          f"{' '.join(str(length) for length, parity in found)}, inverting chains "
          f"{[chain for chain, (length, parity) in enumerate(found) if parity] or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
