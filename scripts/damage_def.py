#!/usr/bin/env python3
"""Copy of a DEF with planted faults, for the checks' own failure tests."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--orient", action="append", default=[], help="INSTANCE=ORIENTATION")
    parser.add_argument("--move-pin", action="append", default=[], help="PIN=X,Y in DEF units")
    parser.add_argument("--cut-section", action="append", default=[], help="drop a section such as PINS")
    parser.add_argument("--swap-master", action="append", default=[],
                        help="NAME_PREFIX:MASTER_PREFIX=MASTER, for every matching instance")
    parser.add_argument("--swap-driver", action="append", default=[],
                        help="INSTANCE/PIN=MASTER, for the cell whose output X drives that pin")
    parser.add_argument("--add-cells", action="append", default=[], help="PREFIX:MASTER:COUNT, placed at the die origin")
    parser.add_argument("--shift", action="append", default=[], help="INSTANCE=DX,DY in DEF units")
    parser.add_argument("--connect", action="append", default=[], help="NET=INSTANCE/PIN, a pin added to the net")
    options = parser.parse_args()

    with open(options.source) as source:
        text = source.read()
    changed = 0

    for item in options.orient:
        name, orient = item.split("=")
        pattern = re.compile(r"^(\s*- " + re.escape(name) + r" \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \)) \w+", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)} {orient}", text)
        changed += count

    for item in options.move_pin:
        name, place = item.split("=")
        x, y = place.split(",")
        pattern = re.compile(r"(^\s*- " + re.escape(name) + r" \+ NET .*?\+ PLACED \( )-?\d+ -?\d+( \))", re.M | re.S)
        text, count = pattern.subn(lambda match: f"{match.group(1)}{x} {y}{match.group(2)}", text, count=1)
        changed += count

    for section in options.cut_section:
        pattern = re.compile(r"^" + section + r" \d+ ;.*?^END " + section + r"\n", re.M | re.S)
        text, count = pattern.subn("", text)
        changed += count

    for item in options.swap_master:
        names, rest = item.split(":")
        masters, master = rest.split("=")
        pattern = re.compile(r"^(\s*- " + re.escape(names) + r"\S*) " + re.escape(masters) + r"\S*( \+)", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)} {master}{match.group(2)}", text)
        changed += 1 if count else 0

    for item in options.swap_driver:
        sink, master = item.split("=")
        instance, pin = sink.rsplit("/", 1)
        net = re.search(r"^\s*- \S+(?:(?!;).)*?\( " + re.escape(instance) + " " + re.escape(pin) + r" \)(?:(?!;).)*;",
                        text[text.index("\nNETS "):], re.M | re.S)
        driver = re.search(r"\( (\S+) X \)", net.group(0)) if net else None
        if driver:
            pattern = re.compile(r"^(\s*- " + re.escape(driver.group(1)) + r") \S+( \+)", re.M)
            text, count = pattern.subn(lambda match: f"{match.group(1)} {master}{match.group(2)}", text, count=1)
            changed += count

    for item in options.add_cells:
        prefix, master, count = item.split(":")
        lines = "".join(f"    - {prefix}{index} {master} + PLACED ( 0 0 ) N ;\n" for index in range(int(count)))
        text, found = re.subn(r"^END COMPONENTS", lambda match: lines + "END COMPONENTS", text, flags=re.M)
        changed += found

    for item in options.shift:
        name, offset = item.split("=")
        dx, dy = (int(value) for value in offset.split(","))
        pattern = re.compile(r"^(\s*- " + re.escape(name) + r" \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + dx} {int(match.group(3)) + dy}",
                                   text, count=1)
        changed += count

    for item in options.connect:
        net, sink = item.split("=")
        instance, pin = sink.rsplit("/", 1)
        start = text.index("\nNETS ")
        pattern = re.compile(r"^(\s*- " + re.escape(net) + r") ", re.M)
        tail, count = pattern.subn(lambda match: f"{match.group(1)} ( {instance} {pin} ) ", text[start:], count=1)
        text = text[:start] + tail
        changed += count

    wanted = (len(options.orient) + len(options.move_pin) + len(options.cut_section) + len(options.add_cells)
              + len(options.swap_master) + len(options.swap_driver) + len(options.shift) + len(options.connect))
    if changed != wanted:
        sys.exit(f"damage_def.py: {changed} of {wanted} changes applied")
    with open(options.target, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
