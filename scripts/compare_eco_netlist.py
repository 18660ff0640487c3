#!/usr/bin/env python3
"""Compare the released layout's netlist with the ECO layout's, cell by cell.

Every cell that the ECO stage's list of changes does not name must keep its master and the net on each
of its pins. A cell may be missing only if the list removes it, new only if the list adds it, of another
master only if the list resizes it, and joined to other nets only if the list reconnects, adds or
resizes it. The module's ports and assignments must be the same. Any other difference fails, and so does
a netlist in which no cell can be read.

The list of changes is the stage's changes.txt together with the edit script, whose changed endpoints
may take another net on the named pin only.

Usage: compare_eco_netlist.py RELEASED.v ECO.v CHANGES.txt --edits EDITS.tcl [--report FILE]
"""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\(|\)|\.|,|;|[^\s]")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}


def name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """Cells as {instance: (master, {pin: net})}, and the port and assignment statements as a set."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    other = set()
    for statement in re.split(r";(?=\s)", text):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] in KEYWORDS:
            if tokens[0] != "wire":
                other.add(" ".join(tokens))
            continue
        if len(tokens) < 4 or tokens[2] != "(":
            raise SystemExit(f"compare_eco_netlist: {path}: statement not understood: {' '.join(tokens[:8])}")
        master, instance = tokens[0], name(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise SystemExit(f"compare_eco_netlist: {path}: pin of {instance} not understood")
            pin = tokens[position + 1]
            end = tokens.index(")", position + 3)
            pins[pin] = " ".join(name(token) for token in tokens[position + 3:end])
            position = end + 1
        if instance in cells:
            raise SystemExit(f"compare_eco_netlist: {path}: {instance} appears twice")
        cells[instance] = (master, pins)
    if not cells:
        raise SystemExit(f"compare_eco_netlist: {path}: no cell read")
    return cells, other


def read_changes(path):
    """The stage's list names cells with backslashes before brackets and dollars."""
    changes = {"added": set(), "removed": set(), "resized": set(), "reconnected": set(), "moved": set()}
    for line in open(path):
        fields = line.split()
        if fields and fields[0] in changes:
            changes[fields[0]].add(fields[1].replace("\\", ""))
    return changes


def read_edits(path):
    """Pins of released cells that the edit script connects to another net, as {instance: {pin}}."""
    endpoints = {}
    for instance, pin in re.findall(r"^set iterm \[\[\$block findInst \{([^}]*)\}\] findITerm (\S+)\]$",
                                    open(path).read(), flags=re.M):
        endpoints.setdefault(instance, set()).add(pin)
    if not endpoints:
        raise SystemExit(f"compare_eco_netlist: {path}: no changed endpoint read")
    return endpoints


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("eco")
    parser.add_argument("changes")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    before, before_other = read_netlist(arguments.released)
    after, after_other = read_netlist(arguments.eco)
    changes = read_changes(arguments.changes)
    endpoints = read_edits(arguments.edits)
    problems = []

    gone = set(before) - set(after)
    new = set(after) - set(before)
    for instance in sorted(gone - changes["removed"]):
        problems.append(f"{instance} is missing but not removed by the ECO")
    for instance in sorted(changes["removed"] - gone):
        problems.append(f"{instance} is listed as removed but is still there")
    for instance in sorted(new - changes["added"]):
        problems.append(f"{instance} is new but not added by the ECO")
    for instance in sorted(changes["added"] - new):
        problems.append(f"{instance} is listed as added but is missing")

    same = 0
    remastered = 0
    rewired = 0
    for instance in sorted(set(before) & set(after)):
        master_before, pins_before = before[instance]
        master_after, pins_after = after[instance]
        if master_before != master_after:
            remastered += 1
            if instance not in changes["resized"]:
                problems.append(f"{instance} changed from {master_before} to {master_after} but is not resized by the ECO")
        if pins_before != pins_after:
            rewired += 1
            pins = sorted(pin for pin in set(pins_before) | set(pins_after)
                          if pins_before.get(pin) != pins_after.get(pin))
            if instance in changes["reconnected"] | changes["resized"]:
                pass
            elif set(pins) - endpoints.get(instance, set()):
                problems.append(f"{instance} changed nets on {', '.join(pins)} but is not reconnected by the ECO")
        if master_before == master_after and pins_before == pins_after:
            same += 1
    for statement in sorted(before_other ^ after_other):
        problems.append(f"port or assignment differs: {statement[:120]}")

    lines = [
        f"released cells: {len(before)}, ECO cells: {len(after)}",
        f"unchanged cells (same master, same net on every pin): {same}",
        f"removed: {len(gone)} (listed {len(changes['removed'])}), added: {len(new)} (listed {len(changes['added'])})",
        f"other master: {remastered} (listed as resized {len(changes['resized'])}), "
        f"other nets: {rewired} (listed as reconnected {len(changes['reconnected'])}, "
        f"changed endpoints of the edits {sum(len(pins) for pins in endpoints.values())})",
        f"differences outside the list of changes: {len(problems)}",
    ] + [f"  {problem}" for problem in problems]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        open(arguments.report, "w").write(text)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
