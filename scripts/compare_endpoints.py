#!/usr/bin/env python3
"""Compares the ECO stage's slack with the sign-off's, endpoint by endpoint, and checks the stage's margins.

The sign-off's figures come from its timing folder (timing/MODE/CORNER/sta.tsv, one row a timed endpoint). An
endpoint is compared when the sign-off reads it within the window of a miss: setup at the slow corner, hold at the
fast one. The stage's error on an endpoint is its slack less the sign-off's, so a positive error is optimism, which
the stage's margin must cover.
"""

import argparse
import os
import statistics
import sys

CORNERS = {"slow": ("slow_1p08V_125C", "max"), "fast": ("fast_1p32V_m40C", "min")}


def signoff_slacks(path, side):
    slacks = {}
    with open(path) as rows:
        for row in rows:
            fields = row.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            endpoint = fields[5]
            slack = float(fields[4])
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        sys.exit(f"compare_endpoints: no {side} slack in {path}")
    return slacks


def stage_slacks(path):
    slacks = {}
    with open(path) as rows:
        for row in rows:
            slack, endpoint = row.rstrip("\n").split("\t")
            slacks[endpoint] = float(slack)
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the sign-off's output folder")
    parser.add_argument("--stage", required=True, help="folder of the stage's MODE_CORNER.tsv files")
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--setup-window", type=float, required=True)
    parser.add_argument("--hold-window", type=float, required=True)
    parser.add_argument("--setup-margin", type=float, required=True)
    parser.add_argument("--hold-margin", type=float, required=True)
    parser.add_argument("--run", required=True, help="name of the layout's run, for the table")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    rows = []
    failures = []
    for mode in options.mode:
        for corner, (library, side) in CORNERS.items():
            window = options.setup_window if side == "max" else options.hold_window
            margin = options.setup_margin if side == "max" else options.hold_margin
            signoff = signoff_slacks(os.path.join(options.signoff, "timing", mode, library, "sta.tsv"), side)
            stage = stage_slacks(os.path.join(options.stage, f"{mode}_{corner}.tsv"))
            compared = {endpoint: slack for endpoint, slack in signoff.items() if slack < window}
            missing = sorted(endpoint for endpoint in compared if endpoint not in stage)
            errors = {endpoint: stage[endpoint] - slack for endpoint, slack in compared.items() if endpoint in stage}
            check = "setup" if side == "max" else "hold"
            if missing:
                failures.append(f"{mode} {corner} {check}: {len(missing)} endpoints not timed by the stage, "
                                f"such as {missing[0]}")
            if not errors:
                rows.append((mode, corner, check, str(len(compared)), "0", "-", "-", "-", "-", f"{margin * 1000:.0f}",
                             "no endpoint" if not missing else "FAIL"))
                continue
            worst = max(errors, key=errors.get)
            verdict = "met" if errors[worst] <= margin and not missing else "FAIL"
            if errors[worst] > margin:
                failures.append(f"{mode} {corner} {check}: the stage reads {worst} {errors[worst] * 1000:.1f} ps "
                                f"better than sign-off, beyond its margin of {margin * 1000:.0f} ps")
            rows.append((mode, corner, check, str(len(compared)), str(len(errors)),
                         f"{min(errors.values()) * 1000:+.1f}", f"{statistics.mean(errors.values()) * 1000:+.1f}",
                         f"{errors[worst] * 1000:+.1f}", worst, f"{margin * 1000:.0f}", verdict))

    header = ("mode", "corner", "check", "in window", "compared", "least (ps)", "mean (ps)", "most (ps)",
              "most optimistic endpoint", "margin (ps)", "margin")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f"ECO stage against sign-off, endpoint by endpoint (layout of {options.run})", "",
             f"Setup endpoints within {options.setup_window} ns of a miss at the slow corner and hold endpoints "
             f"within {options.hold_window} ns at the fast corner, as the sign-off reads them. The error is the "
             "stage's slack less the sign-off's.", "", rule,
             "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    lines += [f"- {failure}" for failure in failures] or ["Every margin covers the stage's largest optimism."]
    with open(options.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
