"""Model runs behind the verification table of the specification."""

import argparse
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from model import channel
from model import receiver

RANDOM_SEEDS = range(1, 17)
PHASE_SETS = (
    (0.02, 0.5, 0.95, 0.97),
    (0.95, 0.0, 0.5, 0.95),
    (0.5, 0.95, 0.02, 0.48),
    (0.98, 0.96, 0.01, 0.03),
    (0.0, 0.0, 0.0, 0.0),
    (0.5, 0.5, 0.5, 0.5),
    (0.95, 0.95, 0.95, 0.95),
    (0.51, 0.95, 0.14, 0.95),
)
PHASE_SET_SEED = 100
CASES = {
    "0": (0.0, 0.0),
    "+1000": (1000.0, 0.0),
    "-1000": (-1000.0, 0.0),
    "precursor": (100.0, 0.15),
}
CROSS_TAP_LIMIT = 8


def expected_cross_tap(victim, aggressor, phases):
    """Cross tap that cancels the coupling of the nearest aggressor symbol, in FFE units."""
    coupling = 0.10 if abs(victim - aggressor) == 1 else 0.05
    distance = (phases[aggressor] - phases[victim] + 0.5) % 1.0 - 0.5
    return -256.0 * coupling * float(channel.raised_cosine(distance))


def run(job):
    case, seed, phases, symbols = job
    ppm, precursor = CASES[case]
    settings = dict(receiver.RECOMMENDED)
    data, model = receiver.simulate(symbols, ppm, precursor, phases, seed, settings)
    taps = model.equalizer.taps
    lanes = []
    for c in range(4):
        first = next((k for k, (_, _, locked) in enumerate(model.decisions[c]) if locked), None)
        lane = {"first": first, "losses": model.lock_losses[c], "errors": 0, "spread": None,
                "low": None, "high": None, "cross_off": 0}
        if first is not None:
            lane["errors"] = receiver.symbol_errors(data["levels"][c], model.decisions[c], first)[0]
        if model.lock_symbol[c] is not None:
            phase = receiver.phase_spread(model.positions[c], data, c, model.lock_symbol[c])
            lane["spread"] = float(np.ptp(phase))
            adapted = [words[c][1:taps + 8] for cycle, words, _ in model.coefficient_history
                       if cycle >= model.lock_cycle[c]]
            if adapted:
                lane["low"] = int(np.min(adapted))
                lane["high"] = int(np.max(adapted))

        # cross taps, words taps to taps + 2, aggressors in channel order
        aggressors = [j for j in range(4) if j != c]
        for word, j in enumerate(aggressors, start=taps):
            value = model.equalizer.coefficient(c, word)
            if abs(value - expected_cross_tap(c, j, data["phases"])) > CROSS_TAP_LIMIT:
                lane["cross_off"] += 1
        lanes.append(lane)
    return case, seed, [round(float(p), 3) for p in data["phases"]], lanes


def jobs(cases, symbols):
    for case in cases:
        for seed in RANDOM_SEEDS:
            yield case, seed, None, symbols
        for index, phases in enumerate(PHASE_SETS):
            yield case, PHASE_SET_SEED + index, list(phases), symbols


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", nargs="+", choices=list(CASES), default=list(CASES))
    parser.add_argument("--symbols", type=int, default=30000)
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--runs", action="store_true", help="print every run")
    arguments = parser.parse_args()

    results = {case: [] for case in arguments.cases}
    with multiprocessing.Pool(arguments.processes) as pool:
        for case, seed, phases, lanes in pool.imap(run, jobs(arguments.cases, arguments.symbols)):
            results[case].append(lanes)
            if arguments.runs:
                print("%-9s seed %3d phases %s lock %s losses %s errors %s" % (
                    case, seed, phases, [lane["first"] for lane in lanes],
                    [lane["losses"] for lane in lanes], [lane["errors"] for lane in lanes]), flush=True)

    # a run whose lane never locks has no lock time, which the table shows as never
    print("%-10s %5s %11s %7s %7s %12s %10s %7s %11s" % (
        "case", "runs", "worst lock", "median", "losses", "errors(runs)", "cross off", "spread",
        "words"))
    for case, runs in results.items():
        last_locks = []
        losses = 0
        errors = 0
        error_runs = 0
        cross_off = 0
        spreads = []
        low = 0
        high = 0
        for lanes in runs:
            firsts = [lane["first"] for lane in lanes]
            last_locks.append(None if None in firsts else max(firsts))
            losses += sum(lane["losses"] for lane in lanes)
            run_errors = sum(lane["errors"] for lane in lanes)
            errors += run_errors
            error_runs += run_errors > 0
            cross_off += sum(lane["cross_off"] for lane in lanes)
            spreads += [lane["spread"] for lane in lanes if lane["spread"] is not None]
            low = min([low] + [lane["low"] for lane in lanes if lane["low"] is not None])
            high = max([high] + [lane["high"] for lane in lanes if lane["high"] is not None])
        locked = [value for value in last_locks if value is not None]
        never = len(last_locks) - len(locked)
        worst = "never (%d)" % never if never else "%d" % max(locked)
        median = "%d" % np.median(locked) if locked else "-"

        # the expected cross taps assume a sampling instant at the symbol centre
        cross = "%d" % cross_off if CASES[case][1] == 0.0 else "-"
        spread = "%.3f" % max(spreads) if spreads else "-"
        words = "%d to %d" % (low, high) if spreads else "-"
        print("%-10s %5d %11s %7s %7d %12s %10s %7s %11s" % (
            case, len(runs), worst, median, losses, "%d (%d)" % (errors, error_runs), cross,
            spread, words))


if __name__ == "__main__":
    main()
