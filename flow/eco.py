#!/usr/bin/env python3
"""ECO stage of kenora_rx: time the routed layout, repair what misses, route the changes and report."""

import argparse
import concurrent.futures
import os
import shlex
import shutil
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
CORNERS = ("slow", "fast")
ELECTRICAL = ("max_slew", "max_capacitance", "max_fanout")


def run_layout(script, log, environment, threads):
    command = shlex.split(os.environ["ECO_PNR"]) + ["-threads", str(threads), script]
    with open(log, "w") as output:
        status = subprocess.run(command, env={**os.environ, **environment}, stdout=output,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"eco: {os.path.basename(script)} failed with exit {status}, see {log}")


def read_figures(path):
    figures = {"setup_ends": [], "hold_ends": []}
    with open(path) as lines:
        for line in lines:
            key, value = line.split(maxsplit=1)
            if key.endswith("_end"):
                figures[key[:-4] + "_ends"].append(value.strip())
            else:
                figures[key] = float(value)
    return figures


def time_layout(odb, folder, label, modes, threads):
    """Times every mode at every corner, one session each, and returns the figures by (mode, corner)."""
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        for mode, sdc in modes.items():
            for corner in CORNERS:
                stem = os.path.join(folder, f"{label}_{mode}_{corner}")
                environment = {"ECO_ODB": odb, "ECO_SDC": sdc, "ECO_FIGURES": stem + ".figures",
                               "ECO_SPEF": stem, "ECO_CORNER": corner,
                               "ECO_LIBRARIES": os.environ[f"ECO_{corner.upper()}_LIBRARIES"]}
                jobs[mode, corner] = pool.submit(run_layout, os.path.join(SCRIPTS, "eco_timing.tcl"),
                                                 stem + ".log", environment, 1)
        for job in jobs.values():
            job.result()
    return {key: read_figures(os.path.join(folder, f"{label}_{key[0]}_{key[1]}.figures")) for key in jobs}


def misses(figures):
    return figures["setup_failing"] + figures["hold_failing"] + sum(figures[key] for key in ELECTRICAL)


def count_violations(drc_report):
    """Violations in a DRC report; a report that holds anything else counts as one at least."""
    with open(drc_report) as report:
        lines = [line for line in report if line.strip()]
    return max(sum(1 for line in lines if line.startswith("violation type")), 1 if lines else 0)


def figure_table(title, figures):
    """One row a mode and corner: setup and hold as worst slack, total negative slack and ends that miss."""
    rows = [("mode", "corner", "setup", "TNS", "misses", "hold", "TNS", "misses", "slew", "cap", "fanout")]
    for (mode, corner), values in figures.items():
        rows.append((mode, corner) + tuple(
            f"{values[key]:+.3f}" if key.endswith(("wns", "tns")) else f"{values[key]:.0f}"
            for key in ("setup_wns", "setup_tns", "setup_failing", "hold_wns", "hold_tns", "hold_failing")
            + ELECTRICAL))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule, ""]


def failing_ends(figures):
    lines = []
    for (mode, corner), values in figures.items():
        for side in ("setup", "hold"):
            for end in values[f"{side}_ends"]:
                lines.append(f"{side} {mode} {corner} {end}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed database, left as it is")
    parser.add_argument("output", help="database after the ECO")
    parser.add_argument("folder", help="folder for logs, figures and the report")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC",
                        help="a mode and its constraints, in the order of the repair rounds")
    options = parser.parse_args()

    modes = dict(mode.split("=", 1) for mode in options.mode)
    threads = int(os.environ.get("ECO_THREADS", "4"))
    margins = {side: float(os.environ[f"ECO_{side.upper()}_MARGIN"]) for side in ("setup", "hold")}
    edits = os.environ.get("ECO_EDIT_TCL", "")
    os.makedirs(options.folder, exist_ok=True)
    report_path = os.path.join(options.folder, "eco_report.txt")
    changes_path = os.path.join(options.folder, "changes.txt")
    if os.path.exists(changes_path):
        os.remove(changes_path)
    # Files of an earlier run's rounds would be taken for this run's, so they go first
    for name in os.listdir(options.folder):
        if name.startswith("round"):
            os.remove(os.path.join(options.folder, name))

    report = [f"ECO stage on {options.routed}",
              f"setup margin {margins['setup']:.3f} ns, hold margin {margins['hold']:.3f} ns, "
              f"edits {edits or 'none'}", ""]
    before = time_layout(options.routed, options.folder, "before", modes, threads)

    # Closed layout without edits
    if not edits and not any(misses(figures) for figures in before.values()):
        shutil.copyfile(options.routed, options.output)
        report += figure_table("Timing (ns) and limit violations", before)
        report += ["no violation, nothing changed"]
        with open(report_path, "w") as output:
            output.write("\n".join(report) + "\n")
        print("eco: no violation, nothing changed")
        return 0

    # Repair rounds, one a mode that misses
    current = options.routed
    drc = 0
    figures = before
    for number, (mode, sdc) in enumerate(modes.items(), start=1):
        mode_misses = sum(misses(figures[mode, corner]) for corner in CORNERS)
        if mode_misses == 0 and not (edits and number == 1):
            continue
        round_output = os.path.join(options.folder, f"round{number}_{mode}.odb")
        drc_report = os.path.join(options.folder, f"round{number}_{mode}_drc.rpt")
        environment = {"ECO_IN": current, "ECO_OUT": round_output, "ECO_SDC": sdc,
                       "ECO_SPEF": os.path.join(options.folder, f"round{number}_{mode}"),
                       "ECO_CHANGES": changes_path, "ECO_DRC_REPORT": drc_report,
                       "ECO_ROUTER_REPORT": os.path.join(options.folder, f"round{number}_{mode}_router.rpt"),
                       "ECO_ANTENNA_REPORT": os.path.join(options.folder, f"round{number}_{mode}_antennas.rpt"),
                       "ECO_EDIT_TCL": edits if number == 1 else "",
                       "ECO_SETUP_MARGIN": str(margins["setup"]), "ECO_HOLD_MARGIN": str(margins["hold"])}
        with open(changes_path, "a") as changes:
            changes.write(f"round {number} {mode}\n")
        run_layout(os.path.join(SCRIPTS, "eco.tcl"), os.path.join(options.folder, f"round{number}_{mode}.log"),
                   environment, threads)
        drc += count_violations(drc_report)
        current = round_output
        figures = time_layout(current, options.folder, f"round{number}", modes, threads)

    with open(changes_path) as changes:
        change_lines = [line.rstrip() for line in changes]
    antennas = sum(int(line.split()[1]) for line in change_lines if line.startswith("antennas "))
    unrouted = sum(1 for line in change_lines if line.startswith("unrouted "))
    counts = {}
    for line in change_lines:
        kind = line.split()[0]
        if kind not in ("round", "antennas", "unrouted"):
            counts[kind] = counts.get(kind, 0) + 1
    remaining = int(sum(misses(values) for values in figures.values()))
    shutil.copyfile(current, options.output)

    report += figure_table("Timing (ns) and limit violations before", before)
    report += figure_table("After", figures)
    report += ["Changes: " + (", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())) or "none"),
               f"DRC violations after routing: {drc}", f"Antenna violations: {antennas}",
               f"Changed nets left without wire: {unrouted}", ""]
    report += ["Failing endpoints before (up to 50 a mode, corner and side):"] + failing_ends(before) + [""]
    report += ["Failing endpoints after:"] + (failing_ends(figures) or ["none"]) + [""]
    report += ["List of changes:"] + change_lines + [""]
    passed = remaining == 0 and drc == 0 and antennas == 0 and unrouted == 0
    verdict = ("ECO PASS: no miss remains, and the routes are complete and free of DRC violations" if passed
               else f"ECO FAIL: {remaining} misses remain, {drc} DRC violations, {antennas} antenna violations, "
                    f"{unrouted} changed nets without wire")
    report.append(verdict)
    with open(report_path, "w") as output:
        output.write("\n".join(report) + "\n")
    print(f"eco: {verdict} (report {report_path})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
