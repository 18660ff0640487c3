"""Writes a case of FFE and slicer vectors with the reference model's decisions."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
from model import receiver


def coefficients(random, taps):
    words = []
    for channel in range(4):
        row = [0] * (taps + 10)
        row[0] = int(random.integers(230, 280))
        for tap in range(1, taps):
            row[tap] = int(random.integers(-40, 41))
        for cross in range(3):
            row[taps + cross] = int(random.integers(-30, 31))
        for source in range(4):
            row[taps + 3 + source] = int(random.integers(20, 81)) if source == channel else int(random.integers(-20, 21))
        row[taps + 7] = int(random.integers(-10, 11))
        row[taps + 8] = int(random.integers(86, 107))
        row[taps + 9] = int(random.integers(278, 299))
        words.append(row)
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, default=3)
    parser.add_argument("--cycles", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    random = np.random.default_rng(arguments.seed)
    taps = arguments.taps

    # Adaptation and lock stay off, so the model's LMS and lock timing do not enter
    settings = dict(receiver.RECOMMENDED, adapt=0, lock_limit=0, lock_count=0)
    equalizer = receiver.Equalizer(taps, settings)
    words = coefficients(random, taps)
    for channel in range(4):
        for index, value in enumerate(words[channel]):
            equalizer.accumulator[channel][index] = value << 14

    inputs = []
    decisions = []
    history = np.zeros((4, 3))
    for _ in range(arguments.cycles):
        valid = int(random.random() < 0.89)
        lanes = [int(random.random() < 0.9) for _ in range(4)]
        samples = []
        for channel in range(4):
            level = receiver.LEVEL_VALUE[int(random.integers(0, 4))] * 24
            value = level + 0.35 * history[channel][0] + 0.1 * history[channel][1] + random.normal(0, 3)
            samples.append(int(np.clip(np.round(value), -128, 127)))
            history[channel] = [level, history[channel][0], history[channel][1]]
        inputs.append((valid, lanes, samples))

    # A few idle cycles flush the model's pipeline
    for valid, lanes, samples in inputs + [(0, [0] * 4, [0] * 4)] * 4:
        equalizer.clock(valid, samples, lanes)
        if equalizer.decision_valid:
            entry = [sum(equalizer.lane_valid[c] << c for c in range(4))]
            for channel in range(4):
                if equalizer.lane_valid[channel]:
                    update = equalizer.update[channel]
                    enable = sum(update[w][0] << w for w in range(taps + 10))
                    direction = sum(int(update[w][1]) << w for w in range(taps + 10))
                    entry += [equalizer.level[channel], equalizer.slicer[channel], enable, direction]
                else:
                    entry += [0, 0, 0, 0]
            decisions.append(entry)

    print(taps, len(inputs), len(decisions))
    print(" ".join(str(value) for row in words for value in row))
    for valid, lanes, samples in inputs:
        print(valid, sum(lanes[c] << c for c in range(4)), " ".join(str(value) for value in samples))
    for entry in decisions:
        print(" ".join(str(value) for value in entry))


if __name__ == "__main__":
    main()
