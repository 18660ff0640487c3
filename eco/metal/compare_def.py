#!/usr/bin/env python3
"""Compares the DEF of a metal-only ECO with the released one: instances, pins and grid must be equal, and the nets
whose wiring differs are listed as routed again."""

import argparse
import re
import sys

# Sections whose every statement must be unchanged by a metal-only ECO
FROZEN_SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS")
ROUTING_STATUS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class DefError(Exception):
    pass


def read_def(path):
    """Returns the header lines outside sections, and each section as a dict of statement name to text."""
    header = []
    sections = {}
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if not stripped:
                continue
            if section is None:
                match = re.match(r"^([A-Z]+) (\d+) ;$", stripped)
                if match and match.group(1) in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES",
                                                 "VIAS", "REGIONS", "GROUPS", "NONDEFAULTRULES", "FILLS",
                                                 "PINPROPERTIES", "SCANCHAINS", "STYLES"):
                    section = match.group(1)
                    if section in sections:
                        raise DefError(f"{path}: section {section} twice")
                    sections[section] = {"count": int(match.group(2)), "statements": {}}
                    continue
                if not stripped.startswith(("DATE", "#")):
                    header.append(stripped)
                continue
            if stripped == f"END {section}":
                if statement:
                    raise DefError(f"{path}: {section} ends inside a statement")
                found = len(sections[section]["statements"])
                if section != "BLOCKAGES" and found != sections[section]["count"]:
                    raise DefError(f"{path}: {section} announces {sections[section]['count']} and holds {found}")
                section = None
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(statement)
                statement = []
                if not text.startswith("- "):
                    raise DefError(f"{path}: unparsed {section} statement: {text[:80]}")
                if section == "BLOCKAGES":
                    key = str(len(sections[section]["statements"]))
                else:
                    key = text.split()[1]
                if key in sections[section]["statements"]:
                    raise DefError(f"{path}: {section} names {key} twice")
                sections[section]["statements"][key] = text
    if section is not None:
        raise DefError(f"{path}: file ends inside {section}")
    for required in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
        if required not in sections:
            raise DefError(f"{path}: no {required} section")
    return header, sections


def split_net(text):
    """Splits a net statement into its pins, its other attributes and its wire segments, each a sorted list."""
    tokens = text.rstrip(";").split()[2:]
    pins = []
    position = 0
    while position < len(tokens) and tokens[position] == "(":
        close = tokens.index(")", position)
        pins.append(" ".join(tokens[position + 1:close]))
        position = close + 1
    attributes = []
    segments = []
    current = None
    status = None
    while position < len(tokens):
        token = tokens[position]
        if token == "+" and position + 1 < len(tokens):
            key = tokens[position + 1]
            current = [key]
            if key in ROUTING_STATUS:
                status = key
                segments.append(current)
            else:
                status = None
                attributes.append(current)
            position += 2
            continue
        if token == "NEW" and status is not None:
            current = [status]
            segments.append(current)
        elif current is None:
            raise DefError(f"unparsed net statement: {text[:100]}")
        else:
            current.append(token)
        position += 1
    return (sorted(pins), sorted(" ".join(item) for item in attributes),
            sorted(" ".join(segment) for segment in segments))


def compare(base_path, trial_path):
    base_header, base = read_def(base_path)
    trial_header, trial = read_def(trial_path)
    faults = []
    notes = []

    if base_header != trial_header:
        changed = sorted(set(base_header) ^ set(trial_header))
        faults.append(f"header differs: {changed[:4]}")

    # Instances
    components = {}
    for label, sections in (("base", base), ("trial", trial)):
        components[label] = {}
        for name, text in sections["COMPONENTS"]["statements"].items():
            match = re.match(r"^- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)"
                             r"(?: \+ \S+.*)? ;$", text)
            if not match:
                raise DefError(f"{label}: unparsed component: {text[:100]}")
            components[label][name] = match.groups()[1:]
    added = sorted(set(components["trial"]) - set(components["base"]))
    removed = sorted(set(components["base"]) - set(components["trial"]))
    resized = sorted(name for name in components["base"].keys() & components["trial"].keys()
                     if components["base"][name][0] != components["trial"][name][0])
    moved = sorted(name for name in components["base"].keys() & components["trial"].keys()
                   if components["base"][name][1:] != components["trial"][name][1:])
    for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            faults.append(f"{len(names)} instances {kind}: {' '.join(names[:20])}")

    # Pins, grid, blockages and regions
    for section in FROZEN_SECTIONS:
        if section == "COMPONENTS":
            continue
        base_statements = base.get(section, {"statements": {}})["statements"]
        trial_statements = trial.get(section, {"statements": {}})["statements"]
        differ = sorted(name for name in base_statements.keys() | trial_statements.keys()
                        if base_statements.get(name) != trial_statements.get(name))
        if differ:
            faults.append(f"{section} differs in {len(differ)}: {' '.join(differ[:20])}")

    # Signal nets
    base_nets = base["NETS"]["statements"]
    trial_nets = trial["NETS"]["statements"]
    new_nets = sorted(set(trial_nets) - set(base_nets))
    lost_nets = sorted(set(base_nets) - set(trial_nets))
    reconnected = []
    rerouted = []
    for name in sorted(base_nets.keys() & trial_nets.keys()):
        if base_nets[name] == trial_nets[name]:
            continue
        base_pins, base_attributes, base_wiring = split_net(base_nets[name])
        trial_pins, trial_attributes, trial_wiring = split_net(trial_nets[name])
        if base_pins != trial_pins:
            reconnected.append(name)
        if base_wiring != trial_wiring:
            rerouted.append(name)
        if base_attributes != trial_attributes:
            notes.append(f"attributes of {name}: '{base_attributes}' to '{trial_attributes}'")
    rerouted_all = sorted(set(rerouted) | {name for name in new_nets if split_net(trial_nets[name])[2]})
    if lost_nets:
        faults.append(f"{len(lost_nets)} nets removed: {' '.join(lost_nets[:20])}")
    if set(base.get("VIAS", {"statements": {}})["statements"]) - set(trial.get("VIAS", {"statements": {}})["statements"]):
        notes.append("via definitions of the base are missing from the trial")

    return {
        "faults": faults,
        "notes": notes,
        "instances": len(components["base"]),
        "nets": len(base_nets),
        "new_nets": new_nets,
        "reconnected": reconnected,
        "rerouted": rerouted_all,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("trial")
    parser.add_argument("--touched", help="nets that the ECO reconnected, each of which must be routed again")
    parser.add_argument("--report", required=True)
    parser.add_argument("--rerouted", required=True, help="list of the nets whose wiring differs")
    options = parser.parse_args()

    try:
        result = compare(options.base, options.trial)
    except (DefError, OSError) as error:
        print(f"def compare: FAIL {error}")
        return 1

    faults = result["faults"]
    touched = []
    if options.touched:
        with open(options.touched) as listing:
            touched = [line.strip() for line in listing if line.strip()]
        if not touched:
            faults.append(f"{options.touched} names no net")
        kept = [name for name in touched if name not in result["rerouted"]]
        if kept:
            faults.append(f"{len(kept)} touched nets kept their old wiring: {' '.join(kept[:20])}")
    neighbours = sorted(set(result["rerouted"]) - set(touched))

    lines = [
        f"base   {options.base}",
        f"trial  {options.trial}",
        f"instances compared        {result['instances']}",
        f"signal nets compared      {result['nets']}",
        f"new nets                  {len(result['new_nets'])}",
        f"nets reconnected          {len(result['reconnected'])}",
        f"nets routed again         {len(result['rerouted'])}",
        f"  touched by the change   {len(touched)}",
        f"  moved by the router     {len(neighbours)}",
        "",
        "new: " + " ".join(result["new_nets"]),
        "reconnected: " + " ".join(result["reconnected"]),
        "touched: " + " ".join(touched),
        "moved by the router: " + " ".join(neighbours),
        "",
    ]
    lines += [f"note: {note}" for note in result["notes"]]
    lines += [f"fault: {fault}" for fault in faults]
    lines.append("DEF COMPARE " + ("FAIL" if faults else "PASS"))
    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    with open(options.rerouted, "w") as listing:
        listing.write("".join(name + "\n" for name in result["rerouted"]))
    print("\n".join(line for line in lines if not line.startswith(("new:", "reconnected:", "touched:", "moved by"))))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
