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

# Each figure is taken with zero transition at the clock ports and with the transition of the constraints
TRANSITIONS = ("zero", "constraints")
TRANSITION_NAMES = {"zero": "Zero clock transition", "constraints": "Constraints' clock transition"}
PROBLEM_SUFFIX = {"zero": "", "constraints": " at the constraints' clock transition"}
SELECT_WRITINGS = {
    "free": "with test_mode free and the scan clock arc (A1 to X) of each clock multiplexer disabled",
    "held": "with test_mode held at 0 by case analysis, the older writing, kept for comparison",
}


def port_group(port):
    return re.sub(r"\[\d+\]$", "", port)


def read_sessions(paths):
    figures = {}
    transitions = {}
    selects = {}
    loaded = []
    for path in paths:
        tool = ""
        files = []
        with open(path) as source:
            for number, row in enumerate(csv.reader(source), 1):
                if not row:
                    continue
                if row[0] == "# tool":
                    tool = row[1]
                elif row[0] == "# loaded":
                    files.append(row[1])
                elif row[0] == "# transition" and len(row) == 7:
                    corner, port, clock, rise, fall, origin = row[1:]
                    transitions[(corner, port)] = (clock, float(rise), float(fall), origin)
                elif row[0] == "# select" and len(row) == 5:
                    corner, pin, rise, fall = row[1:]
                    selects[(corner, pin)] = (float(rise), float(fall))
                elif len(row) == 7 and not row[0].startswith("#"):
                    name, corner, transition, port, clock, check, value = row
                    figures[(name, corner, transition, port, check)] = (clock, float(value) if value else None)
                else:
                    raise ValueError(f"{path} line {number} not understood: {','.join(row)}")
        session = os.path.basename(path)
        loaded.append((session, tool, files))
    return figures, transitions, selects, loaded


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
    parser.add_argument("--select", required=True, choices=sorted(SELECT_WRITINGS),
                        help="how the models were written at the clock multiplexers")
    options = parser.parse_args()

    libraries = dict(entry.split("=", 1) for entry in options.liberty)
    order = list(libraries)
    kinds = ["transitions", "model", "flat"]

    def session_order(path):
        kind, _, corner = os.path.basename(path).rpartition(".")[0].partition("_")
        return (order.index(corner) if corner in order else len(order), kinds.index(kind) if kind in kinds else 9, path)

    paths = sorted(glob.glob(os.path.join(options.figures, "*.csv")), key=session_order)
    problems = []
    try:
        figures, transitions, selects, loaded = read_sessions(paths)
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
    keys = sorted({(transition, corner, port, check) for (name, corner, transition, port, check) in figures
                   if name == "flat" and transition in TRANSITIONS},
                  key=lambda key: (TRANSITIONS.index(key[0]), corners.index(key[1]) if key[1] in corners else 9,
                                   CHECKS.index(key[3]), key[2]))
    for corner in corners:
        for transition in TRANSITIONS:
            if not any(key[:2] == (transition, corner) for key in keys):
                problems.append(f"{corner}: no flat figures{PROBLEM_SUFFIX[transition]}")
        clocks = {figures[("flat", corner, transition, port, check)][0] for transition, key_corner, port, check in keys
                  if key_corner == corner}
        given = {entry[0] for (key_corner, port), entry in transitions.items() if key_corner == corner}
        for clock in sorted(clocks - given):
            problems.append(f"{corner}: no transition for the port of clock {clock}")
        if not any(key[0] == corner for key in selects):
            problems.append(f"{corner}: no select slew at the clock multiplexers")

    rows = []
    groups = {}
    worst = {}
    for transition, corner, port, check in keys:
        clock = figures[("flat", corner, transition, port, check)][0]
        values = {name: figures.get((name, corner, transition, port, check), (clock, None))[1]
                  for name in ("model", "flat", "flat_ocv")}
        if None in values.values():
            missing = ", ".join(name for name, value in values.items() if value is None)
            problems.append(f"{corner} {port} {check}{PROBLEM_SUFFIX[transition]}: no figure from {missing}")
            continue
        reference = values[REFERENCE[check]]
        difference = values["model"] - values["flat"]
        difference_ocv = values["model"] - values["flat_ocv"]
        error = values["model"] - reference
        if abs(error) > TOLERANCE_NS:
            problems.append(f"{corner} {port} {check}{PROBLEM_SUFFIX[transition]}: model {values['model']:.3f} "
                            f"against {REFERENCE[check]} {reference:.3f} ns")
        entry = worst.setdefault(transition, {"count": 0, "outside": 0, "error": 0.0, "where": ""})
        entry["count"] += 1
        entry["outside"] += abs(error) > TOLERANCE_NS
        if abs(error) >= abs(entry["error"]):
            entry["error"] = error
            entry["where"] = f"{corner} {port}, {CHECK_NAMES[check]}"
        rows.append([port, corner, transition, CHECK_NAMES[check], clock, f"{values['model']:.3f}", f"{values['flat']:.3f}",
                     f"{difference:+.3f}", f"{values['flat_ocv']:.3f}", f"{difference_ocv:+.3f}"])
        group = groups.setdefault((transition, corner, check, port_group(port)),
                                  {"ports": 0, "model": [], "flat": [], "diff": [], "diff_ocv": []})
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

    summary = [[corner, transition, CHECK_NAMES[check], group, str(entry["ports"]), span(entry["model"]),
                span(entry["flat"]), span(entry["diff"], True), span(entry["diff_ocv"], True)]
               for (transition, corner, check, group), entry in groups.items()]
    summary_header = ["Corner", "Clock transition", "Figure", "Ports", "Count", "Liberty", "Flat", "Difference",
                      "Against OCV"]
    verdict = "MODEL PASS" if not problems else f"MODEL FAIL {len(problems)} problems"

    transition_rows = [[corner, port, clock, f"{rise:.4f}", f"{fall:.4f}", origin]
                       for (corner, port), (clock, rise, fall, origin) in
                       sorted(transitions.items(), key=lambda item: (corners.index(item[0][0])
                                                                     if item[0][0] in corners else 9, item[0][1]))]
    select_rows = [[corner, pin, f"{rise:.4f}", f"{fall:.4f}"]
                   for (corner, pin), (rise, fall) in
                   sorted(selects.items(), key=lambda item: (corners.index(item[0][0])
                                                             if item[0][0] in corners else 9, item[0][1]))]
    outcomes = []
    for transition in TRANSITIONS:
        entry = worst.get(transition)
        if entry is None:
            outcomes.append(f"{TRANSITION_NAMES[transition]}: no figures.")
            continue
        outside = "none" if not entry["outside"] else str(entry["outside"])
        outcomes.append(f"{TRANSITION_NAMES[transition]}: {entry['count']} figures, {outside} outside the bound, "
                        f"largest difference {entry['error'] * 1000:+.1f} ps ({entry['where']}).")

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
        "Every figure is taken twice, once with zero transition at the clock ports and once with the transition that",
        "the constraints give each clock port. The data inputs stay at zero transition in both. The models were",
        f"written {SELECT_WRITINGS[options.select]}.",
        "",
        "Clock transitions",
        "-----------------",
        "",
        "The transition of each clock port comes from the resolved functional constraints of its corner. One given by",
        "a driving cell is the slew at the port while that cell drives the port's load, in flat timing with the SPEF.",
        "The model and the flat sessions both set it on the clock port with set_input_transition, so the cell's own",
        "delay stays out of the figures.",
        "",
        table(["Corner", "Port", "Clock", "Rise", "Fall", "From the constraints"], transition_rows),
        "",
        "Clock multiplexer select",
        "------------------------",
        "",
        "Slew of test_mode at the select pin of each clock multiplexer in flat timing with the SPEF. The net is held",
        "at 0 in mode func.",
        "",
        table(["Corner", "Pin", "Rise", "Fall"], select_rows),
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
        table(summary_header, summary),
        "",
        "Every port",
        "----------",
        "",
        table(["Port", "Corner", "Clock transition", "Figure", "Clock", "Liberty", "Flat", "Difference", "Flat, OCV",
               "Difference"], rows),
        "",
        "Result",
        "------",
        "",
    ]
    lines += outcomes + [""]
    lines += [f"- {problem}" for problem in problems] or ["Every port is within the tolerance, and the LEF and Liberty pins agree."]
    lines += ["", verdict]
    with open(options.output, "w") as output:
        output.write("\n".join(lines) + "\n")

    print(table(["Corner", "Port", "Clock", "Rise", "Fall", "From the constraints"], transition_rows))
    print(table(["Corner", "Pin", "Rise", "Fall"], select_rows))
    print(table(summary_header, summary))
    for problem in problems[:20]:
        print(f"  {problem}")
    for outcome in outcomes:
        print(outcome)
    print(f"{verdict} ({len(rows)} figures, models written with the select {options.select}, {options.output})")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
