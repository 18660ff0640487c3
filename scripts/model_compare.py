#!/usr/bin/env python3
"""The block's timing model in a small top against flat timing of its netlist, port by port and corner by corner."""

import argparse
import csv
import glob
import os
import re
import sys

CHECKS = ("setup", "hold", "clock_to_output_max", "clock_to_output_min")
CHECK_NAMES = {
    "setup": "input setup",
    "hold": "input hold",
    "clock_to_output_max": "clock to output, late",
    "clock_to_output_min": "clock to output, early",
}

# The model's input arcs were written with the constraints' derates and its output arcs without them, so each is held
# to the flat figure that it stands for. A change of the writer shows here first.
REFERENCE = {"setup": "flat_ocv", "hold": "flat_ocv", "clock_to_output_max": "flat", "clock_to_output_min": "flat"}
TOLERANCE_NS = 0.010


def port_group(port):
    return re.sub(r"\[\d+\]$", "", port)


def read_sessions(paths):
    figures = {}
    loaded = []
    for path in paths:
        tool = ""
        files = []
        with open(path) as source:
            for row in csv.reader(source):
                if not row:
                    continue
                if row[0] == "# tool":
                    tool = row[1]
                elif row[0] == "# loaded":
                    files.append(row[1])
                else:
                    name, corner, port, clock, check, value = row
                    figures[(name, corner, port, check)] = (clock, float(value) if value else None)
        session = os.path.basename(path)
        loaded.append((session, tool, files))
    return figures, loaded


def liberty_pins(path):
    with open(path) as liberty:
        text = liberty.read()
    return set(re.findall(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)', text))


def lef_pins(path, design):
    pins = set()
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", design]:
                inside = True
            elif inside and words[:2] == ["END", design]:
                break
            elif inside and words and words[0] == "PIN":
                pins.add(words[1])
    return pins


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), border]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(border)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, help="folder of the sessions' figure files (*.csv)")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--design", default="kenora_rx")
    parser.add_argument("--run", default="unnamed")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    libraries = dict(entry.split("=", 1) for entry in options.liberty)
    order = list(libraries)

    def session_order(path):
        kind, _, corner = os.path.basename(path).rpartition(".")[0].partition("_")
        return (order.index(corner) if corner in order else len(order), kind != "model", path)

    paths = sorted(glob.glob(os.path.join(options.figures, "*.csv")), key=session_order)
    problems = []
    try:
        figures, loaded = read_sessions(paths)
        abstract_pins = lef_pins(options.lef, options.design)
        model_pins = {corner: liberty_pins(path) for corner, path in libraries.items()}
    except (OSError, ValueError) as error:
        print(f"MODEL FAIL cannot complete: {error}")
        return 2
    supplies = {"VDD", "VSS"}
    for corner, pins in model_pins.items():
        differing = sorted((abstract_pins - supplies) ^ pins)
        if differing:
            problems.append(f"{corner} Liberty and LEF pins differ: {', '.join(differing[:6])}")

    corners = list(libraries)
    keys = sorted({(corner, port, check) for (name, corner, port, check) in figures if name == "flat"},
                  key=lambda key: (corners.index(key[0]) if key[0] in corners else 9, CHECKS.index(key[2]), key[1]))
    for corner in corners:
        if not any(key[0] == corner for key in keys):
            problems.append(f"{corner}: no flat figures")
    rows = []
    groups = {}
    for corner, port, check in keys:
        clock = figures[("flat", corner, port, check)][0]
        values = {name: figures.get((name, corner, port, check), (clock, None))[1] for name in ("model", "flat", "flat_ocv")}
        if None in values.values():
            missing = ", ".join(name for name, value in values.items() if value is None)
            problems.append(f"{corner} {port} {check}: no figure from {missing}")
            continue
        reference = values[REFERENCE[check]]
        difference = values["model"] - values["flat"]
        difference_ocv = values["model"] - values["flat_ocv"]
        if abs(values["model"] - reference) > TOLERANCE_NS:
            problems.append(f"{corner} {port} {check}: model {values['model']:.3f} against {REFERENCE[check]} {reference:.3f} ns")
        rows.append([port, corner, CHECK_NAMES[check], clock, f"{values['model']:.3f}", f"{values['flat']:.3f}",
                     f"{difference:+.3f}", f"{values['flat_ocv']:.3f}", f"{difference_ocv:+.3f}"])
        group = groups.setdefault((corner, check, port_group(port)), {"ports": 0, "model": [], "flat": [], "diff": [], "diff_ocv": []})
        group["ports"] += 1
        group["model"].append(values["model"])
        group["flat"].append(values["flat"])
        group["diff"].append(difference)
        group["diff_ocv"].append(difference_ocv)

    def span(values, sign=False):
        low, high = min(values), max(values)
        text = f"{low:+.3f}" if sign else f"{low:.3f}"
        if abs(high - low) >= 0.0005:
            text += f" to {high:+.3f}" if sign else f" to {high:.3f}"
        return text

    summary = [[corner, CHECK_NAMES[check], group, str(entry["ports"]), span(entry["model"]), span(entry["flat"]),
                span(entry["diff"], True), span(entry["diff_ocv"], True)]
               for (corner, check, group), entry in groups.items()]
    verdict = "MODEL PASS" if not problems else f"MODEL FAIL {len(problems)} problems"

    lines = [
        "Timing model against flat timing",
        "================================",
        "",
        f"Run {options.run}. Written by scripts/model_compare.py from the sessions of flow/model_check.tcl (make views).",
        "Each functional port is timed from its own clock at zero delay, with no uncertainty, in two ways: through the",
        "block's LEF and Liberty in a top of one instance, and flat on the block's netlist with its SPEF. The flat figures",
        "come without derates and with the constraints' 5% derates (OCV). Setup and hold are counted before the clock",
        "edge at the block's clock pin, and clock to output from that edge. Times are in ns. A model figure must lie",
        f"within {TOLERANCE_NS * 1000:.0f} ps of the flat figure with OCV for inputs and without OCV for outputs.",
        "",
        "Loaded",
        "------",
        "",
        table(["Session", "Tool", "Files"],
              [[session, tool, os.path.basename(path)] if index == 0 else ["", "", os.path.basename(path)]
               for session, tool, files in loaded for index, path in enumerate(files)]),
        "",
        "Summary",
        "-------",
        "",
        table(["Corner", "Figure", "Ports", "Count", "Liberty", "Flat", "Difference", "Against OCV"], summary),
        "",
        "Every port",
        "----------",
        "",
        table(["Port", "Corner", "Figure", "Clock", "Liberty", "Flat", "Difference", "Flat, OCV", "Difference"], rows),
        "",
        "Result",
        "------",
        "",
    ]
    lines += [f"- {problem}" for problem in problems] or ["Every port is within the tolerance, and the LEF and Liberty pins agree."]
    lines += ["", verdict]
    with open(options.output, "w") as output:
        output.write("\n".join(lines) + "\n")

    print(table(["Corner", "Figure", "Ports", "Count", "Liberty", "Flat", "Difference", "Against OCV"], summary))
    for problem in problems[:20]:
        print(f"  {problem}")
    print(f"{verdict} ({len(rows)} figures, {options.output})")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
