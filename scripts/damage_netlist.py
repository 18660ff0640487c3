#!/usr/bin/env python3
"""Copy of a netlist whose first scan flop has its scan enable tied low, for the scan check's failure test."""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as netlist:
        text = netlist.read()
    pattern = re.compile(r"(^\s*sg13g2_sdf\w+\s+(?:\\\S+|\w+)\s*\([^;]*?\.SCE\()([^()]*?)(\))", re.M | re.S)
    found = pattern.search(text)
    if found is None:
        sys.exit("damage_netlist.py: no scan flop found")
    print(f"damage_netlist.py: SCE of the flop at offset {found.start()} tied low (was {found.group(2).strip()})")
    text = text[:found.start()] + found.group(1) + "1'b0" + found.group(3) + text[found.end():]
    with open(target, "w") as netlist:
        netlist.write(text)


if __name__ == "__main__":
    main()
