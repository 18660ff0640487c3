#!/usr/bin/env python3
"""Copies of an ECO's layout with one planted fault, on which the metal-only ECO's checks must fail."""

import argparse
import re
import sys

SITE = 480


def move_gds_cell(source, target):
    """Moves the first logic cell of the top cell by one site."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("sg13g2_") and not re.match(r"sg13g2_(fill|decap|tie)", name):
            instance.transform(db.Trans(db.Vector(round(SITE * 0.001 / layout.dbu), 0)))
            layout.write(target)
            return f"{name} at {instance.trans.disp.x * layout.dbu:.2f} {instance.trans.disp.y * layout.dbu:.2f}"
    raise SystemExit(f"damage: no logic cell in {source}")


def shift_net(source, target, skip):
    """Moves the first wire segment of the first routed net that is not in skip by one track."""
    with open(skip) as listing:
        left_alone = {line.strip() for line in listing if line.strip()}
    with open(source) as text:
        lines = text.readlines()
    inside = False
    net = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("NETS "):
            inside = True
        elif stripped == "END NETS":
            break
        elif inside and stripped.startswith("- "):
            net = stripped.split()[1]
        elif inside and net not in left_alone:
            match = re.match(r"^(\s*\+ ROUTED Metal\d \( )(\d+)( \d+ \) \( )(\*|\d+)( \d+ \).*)$", line.rstrip("\n"))
            if match and match.group(4) == "*":
                lines[number] = (f"{match.group(1)}{int(match.group(2)) + SITE}{match.group(3)}*{match.group(5)}\n")
                with open(target, "w") as text:
                    text.writelines(lines)
                return net
    raise SystemExit(f"damage: no routed net to move in {source}")


def move_component(source, target):
    """Moves the first placed logic cell by one site."""
    with open(source) as text:
        content = text.read()
    pattern = re.compile(r"^(    - (\S+) sg13g2_(?!fill|decap)\S+ (?:\+ SOURCE \w+ )?\+ PLACED \( )(\d+)( \d+ \) \w+ ;)$", re.M)
    match = pattern.search(content)
    if not match:
        raise SystemExit(f"damage: no placed cell in {source}")
    moved = f"{match.group(1)}{int(match.group(3)) + SITE}{match.group(4)}"
    with open(target, "w") as text:
        text.write(content[:match.start()] + moved + content[match.end():])
    return match.group(2)


def skip_inverter(source, target):
    """Moves the load of one re-driven net from the second spare inverter to the first, so one inversion remains."""
    with open(source) as text:
        content = text.read()
    pattern = re.compile(r"\.(?!Y\()(\w+)\((spare_\d+)_inv_1_y\)")
    match = pattern.search(content)
    if not match:
        raise SystemExit(f"damage: no load of a second spare inverter in {source}")
    with open(target, "w") as text:
        text.write(content[:match.start()] + f".{match.group(1)}({match.group(2)}_inv_0_y)" + content[match.end():])
    return f"{match.group(2)}_inv_1_y"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=("gds-move-cell", "def-shift-net", "def-move-cell", "verilog-skip-inverter"))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--skip", help="nets that the shifted net must not be one of")
    options = parser.parse_args()
    if options.fault == "gds-move-cell":
        print(move_gds_cell(options.source, options.target))
    elif options.fault == "def-shift-net":
        print(shift_net(options.source, options.target, options.skip))
    elif options.fault == "def-move-cell":
        print(move_component(options.source, options.target))
    else:
        print(skip_inverter(options.source, options.target))
    return 0


if __name__ == "__main__":
    sys.exit(main())
