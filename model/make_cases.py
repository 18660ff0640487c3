"""Write the unit test vectors of timing_recovery and symbol_align into tests/cases."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from model import channel
from model import receiver

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def hex_of(value, bits):
    return "%0*x" % ((bits + 3) // 4, value & ((1 << bits) - 1))


def timing_line(enable, proportional, integral, inputs, pop, outputs, fifo_clear=0):
    fifo_data, fifo_empty, feedback_valid, slicer, level, locked, peer_frequency, peer_valid = inputs
    symbol_valid, symbol_sample, symbol_instant, frequency = outputs
    fields = [hex_of(enable, 1), hex_of(proportional, 4), hex_of(integral, 4), hex_of(fifo_data, 16),
              hex_of(fifo_empty, 1), hex_of(fifo_clear, 1), hex_of(feedback_valid, 1), hex_of(slicer, 12),
              hex_of(level, 2), hex_of(locked, 1), hex_of(peer_frequency, 24), hex_of(peer_valid, 1),
              hex_of(pop, 1), hex_of(symbol_valid, 1), hex_of(symbol_sample, 8),
              hex_of(symbol_instant, receiver.INSTANT_BITS), hex_of(frequency, 24)]
    return " ".join(fields)


def closed_loop_case(path, cycles, ppm, seed):
    """Channel 1 of the whole receiver model, with the feedback that the equalizer returned."""
    settings = dict(receiver.RECOMMENDED)
    data = channel.generate(7500, ppm, 0.0, [0.1, 0.6, 0.35, 0.85], seed)
    words = channel.fifo_words(data["samples"])
    model = receiver.Receiver(words, settings, trace_channel=1)
    model.run(cycles)
    with open(path, "w") as handle:
        for entry in model.trace:
            inputs = entry[:8]
            pop = entry[8]
            outputs = entry[9:]
            handle.write(timing_line(1, settings["proportional"], settings["integral"],
                                     inputs, pop, outputs) + "\n")


def random_case(path, cycles, seed):
    """Standalone unit with random feedback, FIFO gaps, shifts, peer changes and disable periods."""
    generator = random.Random(seed)
    data = channel.generate(cycles + 200, 300.0, 0.0, [0.3, 0.3, 0.3, 0.3], seed)
    words = [int(word) for word in channel.fifo_words(data["samples"])[0]]
    unit = receiver.TimingRecovery()
    index = 0
    proportional, integral = 4, 12
    enable = 1
    locked = 0
    peer_valid = 0
    peer_frequency = 0
    with open(path, "w") as handle:
        for cycle in range(cycles):
            if cycle % 500 == 499:
                proportional = generator.randrange(16)
                integral = generator.randrange(16)
            if generator.random() < (0.01 if not enable else 0.0007):
                enable ^= 1
            if generator.random() < 0.01:
                locked = generator.randrange(2)
                peer_valid = generator.randrange(2)
                peer_frequency = generator.randrange(-(1 << 23), 1 << 23) >> generator.randrange(12)
            fifo_empty = 1 if generator.random() < 0.15 else 0
            fifo_data = words[index % len(words)] if not fifo_empty else generator.randrange(1 << 16)
            feedback_valid = 1 if generator.random() < 0.85 else 0
            if generator.random() < 0.05:
                slicer = generator.choice([-2048, 2047, generator.randrange(-2048, 2048)])
            else:
                slicer = generator.randrange(-400, 400)
            level = generator.randrange(4)
            fifo_clear = 1 if generator.random() < 0.003 else 0
            outputs = (unit.symbol_valid, unit.symbol_sample, unit.symbol_instant, unit.integrator)
            inputs = (fifo_data, fifo_empty, feedback_valid, slicer, level, locked,
                      peer_frequency, peer_valid)
            pop = unit.clock(enable, proportional, integral, fifo_data, fifo_empty, feedback_valid,
                             slicer, level, locked, peer_frequency, peer_valid, fifo_clear)
            if pop and not fifo_empty:
                index += 1
            handle.write(timing_line(enable, proportional, integral, inputs, 1 if pop else 0,
                                     outputs, fifo_clear) + "\n")


def retry_case(path, cycles, seed):
    """A unit that never locks: integrator limits, retries alone and beside a locked peer.

    Integral shift 0 first drives the integrator against both limits. Then the unit runs unlocked
    with no peer until its first retry clears the integrator, is locked for a while, which restarts
    the timer, and runs unlocked beside a locked peer, whose lock restarts the timer again, until
    its next retry moves only its instant.
    """
    generator = random.Random(seed)
    data = channel.generate(cycles + 200, 0.0, 0.0, [0.3, 0.3, 0.3, 0.3], seed)
    words = [int(word) for word in channel.fifo_words(data["samples"])[0]]
    unit = receiver.TimingRecovery()
    index = 0
    proportional = 4
    peer_frequency = 40000
    retries = 0
    previous_jump = 0
    extremes = set()
    with open(path, "w") as handle:
        for cycle in range(cycles):
            integral = 0 if cycle < 3000 else 12
            locked = 1 if 18500 <= cycle < 19000 else 0
            peer_valid = 1 if cycle >= 19500 else 0
            fifo_empty = 1 if generator.random() < 0.02 else 0
            fifo_data = words[index % len(words)] if not fifo_empty else generator.randrange(1 << 16)
            feedback_valid = 1 if generator.random() < 0.99 else 0
            slicer = generator.randrange(-300, 300)
            level = generator.randrange(4)
            outputs = (unit.symbol_valid, unit.symbol_sample, unit.symbol_instant, unit.integrator)
            inputs = (fifo_data, fifo_empty, feedback_valid, slicer, level, locked,
                      peer_frequency, peer_valid)
            pop = unit.clock(1, proportional, integral, fifo_data, fifo_empty, feedback_valid,
                             slicer, level, locked, peer_frequency, peer_valid)
            if unit.jump and not previous_jump:
                retries += 1
            previous_jump = unit.jump
            limit = 1 << (receiver.INTEGRATOR_BITS - 1)
            if unit.integrator in (-limit, limit - 1):
                extremes.add(unit.integrator)
            if pop and not fifo_empty:
                index += 1
            handle.write(timing_line(1, proportional, integral, inputs, 1 if pop else 0,
                                     outputs) + "\n")
    if retries < 2 or len(extremes) < 2:
        raise SystemExit("%s: %d retries, limits reached %s" % (path, retries, sorted(extremes)))
    return retries


def disable_case(path, cycles, seed):
    """Disables that fall in the cycle of a kept word, with the instant pulled early by a peer.

    A peer frequency at the integrator's upper limit and a proportional shift of 0 make the instant
    wander by up to a quarter sample per symbol, so the unit keeps a word for a second interpolant
    often. The enable falls in such a cycle more than half the time, and while it is low the unit
    must pop every word.
    """
    generator = random.Random(seed)
    data = channel.generate(cycles + 200, 0.0, 0.0, [0.2, 0.2, 0.2, 0.2], seed)
    words = [int(word) for word in channel.fifo_words(data["samples"])[0]]
    unit = receiver.TimingRecovery()
    index = 0
    proportional, integral = 0, 12
    enable = 1
    disabled_for = 0
    on_hold = 0
    peer_frequency = (1 << (receiver.INTEGRATOR_BITS - 1)) - 1
    with open(path, "w") as handle:
        for cycle in range(cycles):
            fifo_empty = 1 if generator.random() < 0.1 else 0
            fifo_data = words[index % len(words)] if not fifo_empty else generator.randrange(1 << 16)
            if enable:
                hold = unit.decide(fifo_empty, 1)[1]
                if (hold and generator.random() < 0.6) or generator.random() < 0.002:
                    enable = 0
                    disabled_for = generator.randrange(1, 6)
                    on_hold += 1 if hold else 0
            elif disabled_for == 0:
                enable = 1
            else:
                disabled_for -= 1
            feedback_valid = 1 if generator.random() < 0.85 else 0
            slicer = generator.randrange(-400, 400)
            level = generator.randrange(4)
            outputs = (unit.symbol_valid, unit.symbol_sample, unit.symbol_instant, unit.integrator)
            inputs = (fifo_data, fifo_empty, feedback_valid, slicer, level, 0, peer_frequency, 1)
            pop = unit.clock(enable, proportional, integral, fifo_data, fifo_empty, feedback_valid,
                             slicer, level, 0, peer_frequency, 1)
            if pop and not fifo_empty:
                index += 1
            handle.write(timing_line(enable, proportional, integral, inputs, 1 if pop else 0,
                                     outputs) + "\n")
    if on_hold < 20:
        raise SystemExit("%s: only %d disables fell on a kept word" % (path, on_hold))
    return on_hold


def boundary_case(path, cycles, seed, gain=0.25, jitter=0.005, limit=2):
    """Symbol instants held on an ADC word boundary by a loop with jitter, FIFO arrivals at 125 MHz.

    The slicer input is built so that the Mueller-Muller error of each symbol pulls its instant
    toward the nearest even sample with the given gain, plus Gaussian jitter in samples. The case
    fails when the FIFO backlog exceeds limit words, because the FIFO would then fill up.
    """
    generator = random.Random(seed)
    data = channel.generate(cycles + 200, 0.0, 0.0, [0.0, 0.0, 0.0, 0.0], seed)
    words = [int(word) for word in channel.fifo_words(data["samples"])[0]]
    arrival = [int(k * receiver.ADC_PERIOD_NS / receiver.CORE_PERIOD_NS) + receiver.FIFO_LATENCY
               for k in range(len(words))]
    unit = receiver.TimingRecovery()
    proportional, integral = 4, 12
    error_scale = 1 << (receiver.FRACTION_BITS - receiver.ERROR_WEIGHT + proportional)
    index = 0
    arrived = 0
    backlog = 0
    returns = []
    slicer = 0
    with open(path, "w") as handle:
        for cycle in range(cycles):
            while arrival[arrived] <= cycle:
                arrived += 1
            fifo_empty = 1 if index == arrived else 0
            backlog = max(backlog, arrived - index)
            fifo_data = words[index] if not fifo_empty else 0

            # feedback ten cycles after each interpolant, for the instant that it was taken at
            feedback_valid = 0
            if returns and returns[0][0] <= cycle:
                _, instant = returns.pop(0)
                late = instant - 2 * round(instant / 2)
                error = gain * late + generator.gauss(0.0, jitter)
                slicer = max(-2048, min(2047, slicer - int(round(error * error_scale / 3))))
                feedback_valid = 1
            if unit.decide(fifo_empty, 1)[0]:
                returns.append((cycle + 10, unit.instant(index)))

            outputs = (unit.symbol_valid, unit.symbol_sample, unit.symbol_instant, unit.integrator)
            inputs = (fifo_data, fifo_empty, feedback_valid, slicer & 0xFFF, 3, 0, 0, 1)
            pop = unit.clock(1, proportional, integral, fifo_data, fifo_empty, feedback_valid,
                             slicer, 3, 0, 0, 1)
            if pop:
                index += 1
            handle.write(timing_line(1, proportional, integral, inputs, 1 if pop else 0,
                                     outputs) + "\n")
    if backlog > limit:
        raise SystemExit("%s: FIFO backlog reached %d words (limit %d), %d of %d words read"
                         % (path, backlog, limit, index, arrived))
    return backlog


def align_line(enable, symbol_valid, symbol_sample, symbol_instant, locked, outputs):
    vector_valid, vector_sample, lane_valid, overflow = outputs
    pack = lambda bits: sum(bit << c for c, bit in enumerate(bits))
    samples = lambda values: sum((value & 0xFF) << (8 * c) for c, value in enumerate(values))
    instants = sum(value << (receiver.INSTANT_BITS * c) for c, value in enumerate(symbol_instant))
    fields = [hex_of(enable, 1), hex_of(pack(symbol_valid), 4), hex_of(samples(symbol_sample), 32),
              hex_of(instants, 4 * receiver.INSTANT_BITS), hex_of(pack(locked), 4),
              hex_of(vector_valid, 1), hex_of(samples(vector_sample), 32), hex_of(pack(lane_valid), 4),
              hex_of(pack(overflow), 4)]
    return " ".join(fields)


def align_closed_case(path, cycles, seed):
    settings = dict(receiver.RECOMMENDED)
    data = channel.generate(cycles + 500, 1000.0, 0.0, [0.1, 0.6, 0.35, 0.85], seed)
    words = channel.fifo_words(data["samples"])
    model = receiver.Receiver(words, settings)
    model.run(cycles)
    with open(path, "w") as handle:
        for symbol_valid, symbol_sample, symbol_instant, locked, *outputs in model.align_trace:
            handle.write(align_line(1, symbol_valid, symbol_sample, symbol_instant, locked, outputs) + "\n")


def align_random_case(path, cycles, seed):
    """Random arrivals with bursts that overflow, lock changes, instant jumps and disable periods."""
    generator = random.Random(seed)
    unit = receiver.SymbolAlign()
    locked = [0, 0, 0, 0]
    enable = 1
    rate = [0.9, 0.9, 0.9, 0.9]
    instant = [0, 0, 0, 0]
    mask = (1 << receiver.INSTANT_BITS) - 1
    with open(path, "w") as handle:
        for cycle in range(cycles):
            if generator.random() < 0.004:
                enable ^= 1
            if generator.random() < 0.01:
                locked[generator.randrange(4)] ^= 1
            if generator.random() < 0.005:
                rate = [generator.choice([0.0, 0.5, 0.9, 0.9, 1.0]) for _ in range(4)]
            if generator.random() < 0.01:
                instant[generator.randrange(4)] += generator.randrange(-12, 13)
            symbol_valid = [1 if generator.random() < rate[c] else 0 for c in range(4)]
            symbol_sample = [generator.randrange(-128, 128) for _ in range(4)]
            for c in range(4):
                if symbol_valid[c]:
                    instant[c] += 8 + generator.randrange(-1, 2)
            symbol_instant = [value & mask for value in instant]
            outputs = (unit.vector_valid, list(unit.vector_sample), list(unit.vector_lane_valid),
                       list(unit.queue_overflow))
            unit.clock(symbol_valid, symbol_sample, symbol_instant, list(locked), enable)
            handle.write(align_line(enable, symbol_valid, symbol_sample, symbol_instant, locked, outputs) + "\n")


def main():
    os.makedirs(CASES, exist_ok=True)
    closed_loop_case(os.path.join(CASES, "timing_recovery_closed_loop.txt"), 7000, 1000.0, 2)
    random_case(os.path.join(CASES, "timing_recovery_random.txt"), 2000, 7)
    boundary_case(os.path.join(CASES, "timing_recovery_boundary.txt"), 3000, 5)
    disable_case(os.path.join(CASES, "timing_recovery_disable.txt"), 6000, 3)
    retry_case(os.path.join(CASES, "timing_recovery_retry.txt"), 30000, 13)
    align_closed_case(os.path.join(CASES, "symbol_align_closed_loop.txt"), 12000, 2)
    align_random_case(os.path.join(CASES, "symbol_align_random.txt"), 2000, 11)


if __name__ == "__main__":
    main()
