#!/usr/bin/env python3
"""Clock gates of kenora_rx with the flops behind each, their duty and power in the workload run."""

import argparse
import collections
import csv
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d$")
GATE = re.compile(r"^sg13g2_s?lgcp_\d$")
CLOCK_ROOTS = {"u_core_clock_mux.u_cell": "core_clk", "u_adc_clock_mux.u_cell": "adc_clk",
               "u_cfg_clock_mux.u_cell": "cfg_clk"}


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def read_netlist(path):
    """Cells of the netlist as name -> (cell, {pin: net})."""
    cells = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            found = INSTANCE.match(line)
            if found:
                current = plain(found.group(2))
                cells[current] = (found.group(1), {})
                continue
            if current is None:
                continue
            found = PIN.match(line)
            if found:
                cells[current][1][found.group(1)] = found.group(2).strip()
            elif line.strip() == ");":
                current = None
    if not cells:
        sys.exit(f"clock_gating_table.py: no cells read from {path}")
    return cells


def unit_of(name):
    parts = name.split(".")
    unit = parts[0] if len(parts) > 1 else "kenora_rx"
    return re.sub(r"\[\d+\]", "[*]", unit)


def bank_of(gate):
    return re.sub(r"\.u_cell$", "", gate)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist, before the clock trees")
    parser.add_argument("--signoff", help="a whole sign-off run's folder, for duty and power")
    parser.add_argument("--output", help="write the table here as well")
    parser.add_argument("--rst", help="write the gates grouped by bank as a reStructuredText table here")
    options = parser.parse_args()

    cells = read_netlist(options.netlist)
    driver = {}
    for name, (cell, pins) in cells.items():
        if GATE.match(cell):
            driver[pins["GCLK"]] = name
        elif name in CLOCK_ROOTS:
            driver[pins["X"]] = name

    behind = collections.defaultdict(list)
    free = collections.Counter()
    enable_free = collections.Counter()
    flops = 0
    for name, (cell, pins) in cells.items():
        if not FLOP.match(cell):
            continue
        flops += 1
        source = driver.get(pins.get("CLK"))
        if source is None:
            sys.exit(f"clock_gating_table.py: the clock of {name} comes from no clock root or gate")
        if source in CLOCK_ROOTS:
            free[unit_of(name)] += 1
            if "DFFE" in name:
                enable_free[unit_of(name)] += 1
        else:
            behind[source].append(name)

    duty = {}
    power = {}
    totals = collections.Counter()
    if options.signoff:
        with open(f"{options.signoff}/activity/activity.tcl") as activity:
            for line in activity:
                found = ACTIVITY.match(line.strip())
                if found:
                    duty[found.group(1).replace("\\", "")] = float(found.group(3))
        if not duty:
            sys.exit(f"clock_gating_table.py: no activity read from {options.signoff}")
        with open(f"{options.signoff}/power/instances.tsv") as table:
            for row in csv.DictReader(table, delimiter="\t"):
                power[row["instance"]] = float(row["total_w"])
                for part in ("internal_w", "switching_w", "leakage_w", "total_w"):
                    totals[part] += float(row[part])
                if row["instance"].startswith(("clkbuf", "clkload")):
                    totals["clock_tree_w"] += float(row["total_w"])

    lines = []
    lines.append(f"flops {flops}, behind clock gates {sum(len(names) for names in behind.values())}, "
                 f"clock gates {len(behind)}")
    lines.append("")
    lines.append("gate\tclock\tflops\tduty\tgate_uw\tflops_uw")
    for gate in sorted(behind):
        clock = CLOCK_ROOTS.get(driver.get(cells[gate][1]["CLK"]), "gated")
        names = behind[gate]
        fields = [bank_of(gate), clock, str(len(names))]
        if options.signoff:
            pin = f"{gate}.GATE"
            if pin not in duty:
                sys.exit(f"clock_gating_table.py: no activity for {pin}")
            missing = [name for name in names + [gate] if name not in power]
            if missing:
                sys.exit(f"clock_gating_table.py: no power for {missing[0]}")
            fields += [f"{duty[pin]:.4f}", f"{power[gate] * 1e6:.1f}",
                       f"{sum(power[name] for name in names) * 1e6:.1f}"]
        else:
            fields += ["-", "-", "-"]
        lines.append("\t".join(fields))
    lines.append("")
    lines.append("unit\tfree_flops\tof_which_with_enable")
    for unit in sorted(free):
        lines.append(f"{unit}\t{free[unit]}\t{enable_free[unit]}")

    if options.signoff:
        units = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
        for name, value in power.items():
            cell = cells.get(name, ("",))[0]
            entry = units[unit_of(name)]
            if FLOP.match(cell):
                entry[0] += 1
                entry[1] += value
            elif GATE.match(cell):
                entry[2] += 1
                entry[3] += value
        lines.append("")
        lines.append("power_mw\t" + "\t".join(f"{part[:-2]} {totals[part] * 1e3:.3f}" for part in
                                                ("total_w", "internal_w", "switching_w", "leakage_w", "clock_tree_w")))
        lines.append("")
        lines.append("unit\tflops\tflops_mw\tgates\tgates_mw")
        for unit in sorted(units):
            flop_count, flop_power, gate_count, gate_power = units[unit]
            if flop_count or gate_count:
                lines.append(f"{unit}\t{flop_count}\t{flop_power * 1e3:.3f}\t{gate_count}\t{gate_power * 1e3:.3f}")

    if options.rst:
        if not options.signoff:
            sys.exit("clock_gating_table.py: --rst needs --signoff")
        groups = {}
        for gate in sorted(behind):
            key = re.sub(r"\[\d+\]", "[*]", bank_of(gate))
            entry = groups.setdefault(key, [0, 0, [], 0.0, 0.0])
            entry[0] += 1
            entry[1] += len(behind[gate])
            entry[2].append(duty[f"{gate}.GATE"])
            entry[3] += power[gate]
            entry[4] += sum(power[name] for name in behind[gate])
        rows = [("Gate", "Gates", "Flops", "Duty", "Gates (uW)", "Flops (uW)")]
        for key, (count, flops_behind, duties, gate_power, flop_power) in groups.items():
            low, high = min(duties), max(duties)
            span = f"{low:.3f}" if high - low < 0.0005 else f"{low:.3f}-{high:.3f}"
            rows.append((key, str(count), str(flops_behind), span, f"{gate_power * 1e6:.1f}", f"{flop_power * 1e6:.1f}"))
        widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
        rule = "  ".join("=" * width for width in widths)
        table = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
        table += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
        table.append(rule)
        with open(options.rst, "w") as output:
            output.write(".. Generated by scripts/clock_gating_table.py (make gating-table) from the synthesized netlist and\n"
                         "   a whole sign-off run's workload activity and power report.\n\n")
            output.write("\n".join(table) + "\n")

    text = "\n".join(lines) + "\n"
    if options.output:
        with open(options.output, "w") as output:
            output.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
