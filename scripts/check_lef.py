#!/usr/bin/env python3
"""The block's abstract against its pin layers and the layers that its layout uses."""

import argparse
import re
import sys

SIGNAL_LAYERS = {"Metal3", "Metal4"}
SUPPLY_LAYERS = {"TopMetal1"}
SUPPLY_USES = {"POWER", "GROUND"}


def read_abstract(path, design):
    macro = {"size": None, "pins": {}, "obstructions": {}}
    found = False
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                found = words[1] == design
                continue
            if not found:
                continue
            if key == "END" and len(words) > 1 and words[1] == design:
                break
            if key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"use": "SIGNAL", "direction": "", "layers": {}}
                macro["pins"][words[1]] = pin
                layer = None
            elif key == "OBS":
                in_obstruction = True
                pin = None
                layer = None
            elif key == "END" and pin is not None and len(words) > 1:
                pin = None
            elif key == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key in ("RECT", "POLYGON") and layer is not None:
                if pin is not None:
                    pin["layers"][layer] = pin["layers"].get(layer, 0) + 1
                elif in_obstruction and key == "RECT":
                    box = tuple(float(value) for value in words[1:5])
                    macro["obstructions"].setdefault(layer, []).append(box)
    if not found:
        raise ValueError(f"{path} has no MACRO {design}")
    return macro


# Routing layers of the DEF's wires, special wires and pins, and the die size
WIRE_LAYER = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER)|\bNEW|\+ (?:RECT|POLYGON|LAYER)) (\w+)")


def read_layout(path):
    layers = set()
    pins = set()
    units = None
    die = None
    section = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS", "PINS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (numbers[0::2], numbers[1::2])
            if section is None:
                continue
            if section == "PINS" and words[0] == "-":
                pins.add(words[1])
            for layer in WIRE_LAYER.findall(line):
                layers.add(layer)
    if units is None or die is None:
        raise ValueError(f"{path} has no UNITS or DIEAREA")
    xs, ys = die
    size = ((max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units)
    layers.discard("VIRTUAL")
    return layers, pins, size


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", default="kenora_rx")
    options = parser.parse_args()

    try:
        macro = read_abstract(options.lef, options.design)
        used_layers, layout_pins, die_size = read_layout(options.def_file)
    except (OSError, ValueError, IndexError) as error:
        print(f"LEF FAIL cannot complete: {error}")
        return 2

    results = []

    def rule(name, problems, passed_text):
        results.append(not problems)
        if problems:
            shown = ", ".join(problems[:8]) + (f" and {len(problems) - 8} more" if len(problems) > 8 else "")
            print(f"{name:<34} FAIL {shown}")
        else:
            print(f"{name:<34} ok   {passed_text}")

    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in SUPPLY_USES}
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in SUPPLY_USES}

    rule("size equals the layout's die",
         [] if macro["size"] and all(abs(a - b) < 0.001 for a, b in zip(macro["size"], die_size))
         else [f"{macro['size']} against {die_size}"],
         f"{die_size[0]:.2f} x {die_size[1]:.2f} um")
    rule("pins equal the layout's pins",
         sorted(set(macro["pins"]) ^ layout_pins),
         f"{len(macro['pins'])} pins")
    rule("signal pins on Metal3 or Metal4",
         sorted(f"{name} on {'/'.join(sorted(pin['layers'])) or 'no shape'}" for name, pin in signals.items()
                if not pin["layers"] or set(pin["layers"]) - SIGNAL_LAYERS),
         f"{len(signals)} pins")
    rule("supply pins on TopMetal1",
         sorted(f"{name} on {'/'.join(sorted(pin['layers'])) or 'no shape'}" for name, pin in supplies.items()
                if not pin["layers"] or set(pin["layers"]) - SUPPLY_LAYERS)
         + [f"no {use.lower()} pin" for use in sorted(SUPPLY_USES) if use not in {pin["use"] for pin in supplies.values()}],
         ", ".join(sorted(supplies)))
    rule("obstructions on every used layer",
         [f"none on {layer}" for layer in sorted(used_layers - set(macro["obstructions"]))],
         "layers " + ", ".join(sorted(used_layers)))
    width, height = macro["size"] or (0.0, 0.0)
    rule("obstructions cover the outline",
         [f"{layer} in part" for layer in sorted(used_layers & set(macro["obstructions"]))
          if not any(x1 <= 0 and y1 <= 0 and x2 >= width and y2 >= height for x1, y1, x2, y2 in macro["obstructions"][layer])],
         "on each of them")

    verdict = "PASS" if all(results) else "FAIL"
    print(f"LEF {verdict} {options.lef}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
