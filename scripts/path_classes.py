#!/usr/bin/env python3
"""Endpoints of a stage by class (the unit and kind of path): worst slack, and the count and TNS of those that fail."""

import argparse
import csv
import re
import sys
from collections import defaultdict

# Classes in the order in which they are tried: the first that matches a path names it
CLASSES = [
    ("scan", lambda s, e, sc, ec: "scan_clk" in (sc, ec) or e.endswith("/SCE") or e.endswith("/SCD")),
    ("ports", lambda s, e, sc, ec: "/" not in s or "/" not in e),
    ("crossings", lambda s, e, sc, ec: sc != ec and sc != "none" and ec != "none"),
    ("reset distribution", lambda s, e, sc, ec: re.match(r"u_(core|adc|cfg)_reset\.stage_second", s) is not None),
    ("SRAM read", lambda s, e, sc, ec: is_sram(s)),
    ("SRAM input", lambda s, e, sc, ec: is_sram(e)),
    ("FFE products", lambda s, e, sc, ec: e.startswith("u_mimo_ffe.product")),
    ("FFE other", lambda s, e, sc, ec: e.startswith("u_mimo_ffe.")),
    ("DFE loop", lambda s, e, sc, ec: s.startswith("u_dfe_slicer.") and e.startswith("u_dfe_slicer.decided")),
    ("DFE and slicer other", lambda s, e, sc, ec: e.startswith("u_dfe_slicer.")),
    ("LMS read-modify-write", lambda s, e, sc, ec: e.startswith("g_lms")),
    ("timing recovery", lambda s, e, sc, ec: e.startswith("g_timing") or e.startswith("peer_frequency")),
    ("symbol alignment", lambda s, e, sc, ec: e.startswith("u_symbol_align.")),
    ("training lookup", lambda s, e, sc, ec: e.startswith("u_training.")),
    ("capture ring", lambda s, e, sc, ec: e.startswith("u_capture_ring.")),
    ("register bridge", lambda s, e, sc, ec: e.startswith("u_cfg")),
    ("ADC FIFOs", lambda s, e, sc, ec: e.startswith("g_fifo") or e.startswith("u_adc")),
]


def is_sram(pin):
    return bool(re.search(r"\.u_macro/", pin))


def classify(start, end, start_clock, end_clock):
    for name, test in CLASSES:
        if test(start, end, start_clock, end_clock):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints", help="TSV of scripts/path_classes.tcl")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--rst", help="write the table as reStructuredText")
    options = parser.parse_args()

    # An endpoint is listed once for each clock that reaches it, and counts once, by its worst path
    worst = {}
    rows = 0
    with open(options.endpoints) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            rows += 1
            key = (row["check"], row["end"])
            if key not in worst or float(row["slack"]) < float(worst[key]["slack"]):
                worst[key] = row
    table = defaultdict(lambda: {"count": 0, "worst": None, "tns": 0.0, "example": ""})
    for row in worst.values():
        slack = float(row["slack"])
        entry = table[(row["check"], classify(row["start"], row["end"], row["start_clock"], row["end_clock"]))]
        if slack < 0:
            entry["count"] += 1
            entry["tns"] += slack
        if entry["worst"] is None or slack < entry["worst"]:
            entry["worst"] = slack
            entry["example"] = f'{row["start"]} -> {row["end"]}'
    if rows == 0:
        sys.exit(f"path_classes.py: no endpoints read from {options.endpoints}")

    keys = sorted(table, key=lambda key: (key[0] != "setup", table[key]["worst"]))
    lines = [f"Endpoints at {options.stage}" + (f" (run {options.run})" if options.run else "")
             + f", {len(worst)} within the windows", ""]
    header = ("Check", "Class", "Worst (ns)", "Failing", "TNS (ns)", "Worst path")
    body = [(check, name, f'{table[(check, name)]["worst"]:+.3f}', str(table[(check, name)]["count"]),
             f'{table[(check, name)]["tns"]:.2f}', table[(check, name)]["example"]) for check, name in keys]
    if not body:
        body = [("setup and hold", "none", "", "0", "0.00", "")]
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    text.append(rule)
    output = "\n".join(lines + text) + "\n"
    print(output, end="")
    if options.rst:
        open(options.rst, "w").write(output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
