"""Cycle model of the receiver datapath, bit-exact for timing recovery and symbol alignment."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from model import channel

FRACTION_BITS = 26
ERROR_WEIGHT = 16
INTEGRATOR_BITS = 19
PROPORTIONAL_BITS = 25
RETRY_BITS = 13
LEVEL_VALUE = (-3, -1, 1, 3)
CORE_PERIOD_NS = 1000.0 / 140.0
ADC_PERIOD_NS = 8.0
FIFO_LATENCY = 3
INSTANT_FRACTION_BITS = 2
INSTANT_BITS = 5 + INSTANT_FRACTION_BITS


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class TimingRecovery:
    """NCO, cubic Lagrange Farrow interpolator and Mueller-Muller PI loop of one channel."""

    def __init__(self):
        self.word_count = 0
        self.reset()

    def reset(self):
        self.position = 2 << FRACTION_BITS
        self.history = [0, 0, 0, 0, 0]
        self.stage1 = (0, 0, 0, 0, 0, 0, 0)
        self.stage2 = (0, 0, 0, 0, 0, 0)
        self.stage3 = (0, 0, 0, 0, 0)
        self.stage4 = (0, 0, 0)
        self.symbol_valid = 0
        self.symbol_sample = 0
        self.symbol_instant = 0
        self.previous_slicer = 0
        self.previous_level = 0
        self.error_valid = 0
        self.error = 0
        self.integrator = 0
        self.proportional = 0
        self.pending = 0
        self.retry_count = 0
        self.retry_waiting = 0
        self.peer_before = 0
        self.jump = 0
        self.correction = 0

    def decide(self, fifo_empty, enable):
        """Combinational NCO decision: (emit, hold, pop, difference)."""
        difference = self.position - self.correction
        emit = (not fifo_empty) and enable and self.position < (4 << FRACTION_BITS)
        hold = emit and difference < 0
        pop = (not fifo_empty) and not hold
        return emit, hold, pop, difference

    def clock(self, enable, proportional_shift, integral_shift, fifo_data, fifo_empty,
              feedback_valid, feedback_slicer, feedback_level, locked, peer_frequency, peer_valid,
              fifo_clear=0, lock_near=0):
        emit, hold, pop, difference = self.decide(fifo_empty, enable)

        # the word count runs while disabled, so every lane keeps the ADC word index
        instant = ((self.word_count << (INSTANT_FRACTION_BITS + 1))
                   + ((self.position >> (FRACTION_BITS - INSTANT_FRACTION_BITS))
                      & ((4 << INSTANT_FRACTION_BITS) - 1))) & ((1 << INSTANT_BITS) - 1)
        if fifo_clear:
            self.word_count = 0
        elif pop:
            self.word_count = (self.word_count + 1) % 16
        if not enable:
            self.reset()
            return pop

        low = signed(fifo_data, 8)
        high = signed(fifo_data >> 8, 8)
        window_all = self.history + [low, high]

        # output and Horner stages
        valid4, t0, instant4 = self.stage4
        self.symbol_valid = valid4
        self.symbol_sample = saturate((t0 * 683 + 2048) >> 12, 8)
        self.symbol_instant = instant4
        valid3, t1, v0, mu3, instant3 = self.stage3
        self.stage4 = (valid3, v0 + ((t1 * mu3) >> 8), instant3)
        valid2, t2, v1, v0, mu2, instant2 = self.stage2
        self.stage3 = (valid2, v1 + ((t2 * mu2) >> 8), v0, mu2, instant2)
        valid1, v3, v2, v1, v0, mu1, instant1 = self.stage1
        self.stage2 = (valid1, v2 + ((v3 * mu1) >> 8), v1, v0, mu1, instant1)

        # window and Farrow coefficients
        start = (self.position >> FRACTION_BITS) & 3
        xm1, x0, x1, x2 = window_all[start:start + 4]
        mu = (self.position >> (FRACTION_BITS - 8)) & 0xFF
        self.stage1 = (1 if emit else 0,
                       -xm1 + 3 * x0 - 3 * x1 + x2,
                       3 * xm1 - 6 * x0 + 3 * x1,
                       -2 * xm1 - 3 * x0 + 6 * x1 - x2,
                       6 * x0,
                       mu,
                       instant)

        # retry timer: an unlocked lane moves its instant one sample later after 2^RETRY_BITS symbols
        # beside a locked peer and after twice that with no peer, and the timer restarts whenever the
        # peer flag rises or falls
        period = (1 << RETRY_BITS) - 1
        due = (self.error_valid and not locked and (self.retry_count & period) == period
               and (peer_valid or self.retry_count > period))
        # a retry that falls due while the lane's last lock window was good waits for one that was not
        retry = self.error_valid and not locked and not lock_near and (due or self.retry_waiting)
        restart = locked or (bool(peer_valid) != bool(self.peer_before))
        if restart:
            self.retry_count = 0
        elif self.error_valid:
            self.retry_count = (self.retry_count + 1) % (2 << RETRY_BITS)
        if restart or retry:
            self.retry_waiting = 0
        elif due:
            self.retry_waiting = 1
        self.peer_before = 1 if peer_valid else 0

        # loop filter
        follow = (not locked) and peer_valid
        if follow:
            integrator = signed(peer_frequency, INTEGRATOR_BITS)
        elif retry:
            integrator = 0
        elif self.error_valid:
            integrator = saturate(self.integrator + (self.error << (ERROR_WEIGHT - integral_shift)),
                                  INTEGRATOR_BITS)
        else:
            integrator = self.integrator
        if self.error_valid:
            self.proportional = saturate(self.error << (ERROR_WEIGHT - proportional_shift),
                                         PROPORTIONAL_BITS)
            self.pending = 1
        elif emit:
            self.pending = 0
        if retry:
            self.jump = 1
        elif emit:
            self.jump = 0

        # the correction register sees the integrator one cycle late
        self.correction = (self.integrator + (self.proportional if self.pending else 0)
                           - ((1 << FRACTION_BITS) if self.jump else 0))
        self.integrator = integrator

        # Mueller-Muller detector
        self.error_valid = 1 if feedback_valid else 0
        if feedback_valid:
            self.error = (self.previous_slicer * LEVEL_VALUE[feedback_level]
                          - feedback_slicer * LEVEL_VALUE[self.previous_level])
            self.previous_slicer = feedback_slicer
            self.previous_level = feedback_level

        # NCO
        if not fifo_empty:
            if emit:
                self.position = difference + ((2 << FRACTION_BITS) if hold else 0)
            else:
                self.position -= 2 << FRACTION_BITS
            if pop:
                self.history = self.history[2:] + [low, high]
        return pop

    def instant(self, index):
        """Sample index of the next symbol instant while FIFO word index is at hand."""
        return 2 * index - 4 + self.position / (1 << FRACTION_BITS)


class SymbolAlign:
    """Four eight-deep queues of interpolants and instants that release vectors grouped by instant."""

    DEPTH = 8
    SLACK = 2
    LATE_LIMIT = 10
    SYMBOL = 8
    BACKLOG = 4

    def __init__(self, newest_unlocked=True, late_limit=None):
        self.newest_unlocked = newest_unlocked
        if late_limit is not None:
            self.LATE_LIMIT = late_limit
        self.reset()

    def reset(self):
        self.queues = [[] for _ in range(4)]
        self.vector_valid = 0
        self.vector_sample = [0, 0, 0, 0]
        self.vector_lane_valid = [0, 0, 0, 0]
        self.queue_overflow = [0, 0, 0, 0]
        self.centre_valid = 0
        self.expected = 0
        self.span = 0
        self.captured_valid = 0
        self.captured_instant = [0, 0, 0, 0]
        self.captured_member = [False] * 4
        self.lane_placed = [0] * 4

    def clock(self, symbol_valid, symbol_sample, symbol_instant, locked, enable):
        if not enable:
            self.reset()
            return
        queues = self.queues
        nonempty = [len(queue) > 0 for queue in queues]
        grouped = any(locked)
        member = [bool(locked[c]) and nonempty[c] for c in range(4)]
        newest = [nonempty[c] and not grouped and self.newest_unlocked and len(queues[c]) > self.SLACK
                  for c in range(4)]
        candidate = [(queues[c][-1] if newest[c] else queues[c][0]) if nonempty[c] else (0, 0)
                     for c in range(4)]
        instant = [queues[c][0][1] if nonempty[c] else 0 for c in range(4)]

        # an unlocked lane against the centre of the last vector's locked heads, one symbol on
        compare = grouped and self.centre_valid
        decisions = []
        for c in range(4):
            offset = 2 * signed(instant[c] - self.expected, INSTANT_BITS) - self.span
            placed = compare and not locked[c]
            decisions.append((placed and offset > self.LATE_LIMIT, placed and offset < -self.LATE_LIMIT))

        # an unlocked lane whose only entry is early has its entry for this vector on the way
        if grouped:
            ready = [nonempty[c] and not (decisions[c][1] and len(queues[c]) < 2) for c in range(4)]
            backlog = any(locked[c] and len(queues[c]) >= self.BACKLOG for c in range(4))
            release = (all(nonempty[c] or not locked[c] for c in range(4))
                       and (all(ready[c] or locked[c] for c in range(4)) or backlog))
        else:
            release = any(nonempty)
        self.vector_valid = 1 if release else 0

        # earliest and latest locked head of the last vector, one symbol on for every vector since
        captured = self.captured_instant
        chosen = self.captured_member

        def difference(a, b):
            return signed(captured[a] - captured[b], INSTANT_BITS)

        def precedes(j, r):
            return difference(j, r) <= 0 if j < r else difference(r, j) > 0

        def pick(flags):
            if any(flags):
                return flags.index(True)
            return chosen.index(True) if any(chosen) else 0

        earliest = pick([chosen[r] and not any(chosen[j] and j != r and precedes(j, r) for j in range(4))
                         for r in range(4)])
        latest = pick([chosen[r] and not any(chosen[j] and j != r and precedes(r, j) for j in range(4))
                       for r in range(4)])
        mask = (1 << INSTANT_BITS) - 1
        if release and not grouped:
            self.centre_valid = 0
        elif self.captured_valid:
            self.centre_valid = 1
        if self.captured_valid:
            step = 2 * self.SYMBOL if release else self.SYMBOL
            self.expected = (captured[earliest] + step) & mask
            self.span = difference(latest, earliest)
        elif release:
            self.expected = (self.expected + self.SYMBOL) & mask
        self.captured_valid = 1 if release and grouped else 0
        if release and grouped:
            self.captured_instant = list(instant)
            self.captured_member = list(member)

        for c in range(4):
            if not grouped:
                self.lane_placed[c] = 0
            elif release and compare and not locked[c] and ready[c]:
                self.lane_placed[c] = 1

        for c in range(4):
            late, early = decisions[c]
            take = release and nonempty[c] and not late
            second = take and early and not newest[c] and len(queues[c]) >= 2
            self.vector_lane_valid[c] = 1 if take else 0
            if release:
                if second:
                    self.vector_sample[c] = queues[c][1][0]
                elif take:
                    self.vector_sample[c] = candidate[c][0]
                else:
                    self.vector_sample[c] = 0
            self.queue_overflow[c] = 0

            if take and newest[c]:
                queues[c][:] = []
            elif second:
                del queues[c][:2]
            elif take:
                queues[c].pop(0)
            if symbol_valid[c]:
                if len(queues[c]) == self.DEPTH:
                    queues[c].pop(0)
                    self.queue_overflow[c] = 1
                queues[c].append((symbol_sample[c], symbol_instant[c]))


class Equalizer:
    """MIMO FFE, cross-channel DFE, slicer, sign-sign LMS and lock detection (behavioural)."""

    def __init__(self, direct_taps, settings):
        self.taps = direct_taps
        self.words = direct_taps + 10
        self.settings = settings
        self.accumulator = []
        for _ in range(4):
            words = [0] * self.words
            words[0] = 256 << 14
            words[direct_taps + 8] = 96 << 14
            words[direct_taps + 9] = 288 << 14
            self.accumulator.append(words)
        self.delay = [[0] * direct_taps for _ in range(4)]
        self.ffe_stage = None
        self.ffe_out = None
        self.decision_valid = 0
        self.lane_valid = [0] * 4
        self.slicer = [0] * 4
        self.level = [0] * 4
        self.previous_level = [0] * 4
        self.previous_valid = [0] * 4
        self.locked = [0] * 4
        self.window_count = [0] * 4
        self.error_count = [0] * 4
        self.good_window = [0] * 4
        self.levels_seen = [0] * 4
        self.update = [None] * 4
        self.fresh = [[0] * self.words for _ in range(4)]
        self.slot = 0
        self.lock_clear = [0] * 4
        self.lane_placed = [1] * 4

    def coefficient(self, channel, word):
        return self.accumulator[channel][word] >> 14

    def level_visible(self, channel):
        """The inner level above the floor and at least a quarter of the outer level."""
        inner = self.coefficient(channel, self.taps + 8)
        outer = self.coefficient(channel, self.taps + 9)
        return inner > self.settings["lock_floor"] and outer <= 4 * inner

    def clock(self, vector_valid, vector_sample, vector_lane_valid):
        taps = self.taps
        settings = self.settings

        # LMS round robin
        slot = self.slot
        self.slot = (slot + 1) % 16
        if settings["adapt"] and slot < self.words and slot > 0:
            shift_of = ("ffe" if slot < taps + 3 else "dfe" if slot < taps + 7 else "level")
            step = 1 << settings[shift_of]
            for c in range(4):
                if self.fresh[c][slot]:
                    self.fresh[c][slot] = 0
                    enable, direction = self.update[c][slot]
                    if enable:
                        value = self.accumulator[c][slot] + (-step if direction else step)
                        self.accumulator[c][slot] = saturate(value, 24)

        # DFE, slicer, lock
        if self.ffe_out is not None:
            y, x, lanes = self.ffe_out
            self.ffe_out = None
            self.decision_valid = 1
            new_level = list(self.level)
            locked_before = any(self.locked)
            rising_lower = False
            for i in range(4):
                self.lane_valid[i] = lanes[i]
                if not lanes[i]:
                    continue
                feedback = 0
                for j in range(4):
                    if j == i or (self.locked[j] and self.previous_valid[j]):
                        feedback += self.coefficient(i, taps + 3 + j) * LEVEL_VALUE[self.previous_level[j]]
                z = saturate(y[i] - feedback, 12)
                offset = self.coefficient(i, taps + 7)
                inner = self.coefficient(i, taps + 8)
                outer = self.coefficient(i, taps + 9)
                half = (inner + outer) >> 1
                if z < offset - half:
                    level = 0
                elif z < offset:
                    level = 1
                elif z < offset + half:
                    level = 2
                else:
                    level = 3
                reference = (offset - outer, offset - inner, offset + inner, offset + outer)[level]
                error = z - reference
                negative = error < 0
                self.slicer[i] = z
                new_level[i] = level

                # update vector: (enable, subtract)
                update = [(0, 0)] * self.words
                for t in range(1, taps):
                    update[t] = (1, negative == (x[i][t] < 0))
                word = taps
                for j in range(4):
                    if j == i:
                        continue
                    update[word] = (lanes[j], negative == (x[j][0] < 0))
                    word += 1
                for j in range(4):
                    active = j == i or (self.locked[j] and self.previous_valid[j])
                    update[taps + 3 + j] = (1 if active else 0,
                                            negative != (LEVEL_VALUE[self.previous_level[j]] < 0))
                update[taps + 7] = (1, negative)
                update[taps + 8] = (1 if level in (1, 2) else 0, negative != (level < 2))
                update[taps + 9] = (1 if level in (0, 3) else 0, negative != (level < 2))
                self.update[i] = update
                self.fresh[i] = [1] * self.words

                # lock windows
                if abs(error) > settings["lock_limit"]:
                    self.error_count[i] += 1
                self.levels_seen[i] |= 1 << level
                self.window_count[i] += 1
                if self.window_count[i] == 256:
                    # a dark lane's decisions stay on one or two levels
                    every_level = self.levels_seen[i] == 15
                    good = every_level and self.error_count[i] <= settings["lock_count"]
                    hold = every_level and self.error_count[i] <= 2 * settings["lock_count"]
                    previous_good = self.good_window[i]
                    self.good_window[i] = 1 if good else 0
                    inner = self.coefficient(i, self.taps + 8)
                    outer = self.coefficient(i, self.taps + 9)
                    visible = inner > settings["lock_floor"] and outer <= 4 * inner
                    lock_next = visible and ((good and previous_good) or (self.locked[i] and hold))
                    # one lane takes the first lock, and every other lane locks once it has been placed
                    allowed = self.lane_placed[i] or (not locked_before and not rising_lower)
                    self.locked[i] = 1 if lock_next and (self.locked[i] or allowed) else 0
                    rising_lower = rising_lower or lock_next
                    self.window_count[i] = 0
                    self.error_count[i] = 0
                    self.levels_seen[i] = 0
                # a dark lane: inner level at the floor or under a quarter of the outer level
                inner = self.coefficient(i, self.taps + 8)
                outer = self.coefficient(i, self.taps + 9)
                if not (inner > settings["lock_floor"] and outer <= 4 * inner):
                    self.locked[i] = 0
            for i in range(4):
                if lanes[i]:
                    self.previous_level[i] = new_level[i]
                self.previous_valid[i] = lanes[i]
                self.level[i] = new_level[i]
        else:
            self.decision_valid = 0
        for i in range(4):
            if self.lock_clear[i]:
                self.locked[i] = 0
                self.good_window[i] = 0
                self.window_count[i] = 0
                self.error_count[i] = 0
                self.levels_seen[i] = 0

        # FFE sum stage
        if self.ffe_stage is not None:
            self.ffe_out = self.ffe_stage
            self.ffe_stage = None

        # FFE product stage
        if vector_valid:
            x = []
            for i in range(4):
                if vector_lane_valid[i]:
                    self.delay[i] = [vector_sample[i]] + self.delay[i][:-1]
                x.append(list(self.delay[i]) if vector_lane_valid[i] else [0] * taps)
            y = []
            for i in range(4):
                total = sum(self.coefficient(i, t) * x[i][t] for t in range(taps))
                word = taps
                for j in range(4):
                    if j == i:
                        continue
                    total += self.coefficient(i, word) * x[j][0]
                    word += 1
                y.append(saturate(total >> 6, 12))
            self.ffe_stage = (y, x, list(vector_lane_valid))


RECOMMENDED = {
    "proportional": 4,
    "integral": 12,
    "ffe": 12,
    "dfe": 12,
    "level": 12,
    "lock_limit": 56,
    "lock_count": 16,
    "lock_floor": 64,
    "adapt": 1,
}


class Receiver:
    def __init__(self, words, settings, direct_taps=3, trace_channel=None):
        self.words = words
        self.settings = settings
        self.recovery = [TimingRecovery() for _ in range(4)]
        self.align = SymbolAlign()
        self.equalizer = Equalizer(direct_taps, settings)
        self.trace_channel = trace_channel
        self.trace = []
        self.align_trace = []
        word_count = words.shape[1]
        arrival = np.floor(np.arange(word_count) * ADC_PERIOD_NS / CORE_PERIOD_NS).astype(int)
        self.arrival = arrival + FIFO_LATENCY
        self.read_index = [0, 0, 0, 0]
        self.cycle = 0
        self.lock_cycle = [None] * 4
        self.lock_symbol = [None] * 4
        self.decisions = [[] for _ in range(4)]
        self.positions = [[] for _ in range(4)]
        self.lock_losses = [0, 0, 0, 0]
        self.coefficient_history = []

    def step(self):
        settings = self.settings
        recovery = self.recovery
        align = self.align
        equalizer = self.equalizer
        cycle = self.cycle

        locked = list(equalizer.locked)
        peer_valid = any(locked)
        peer_frequency = 0
        for c in range(4):
            if locked[c]:
                peer_frequency = recovery[c].integrator
                break
        symbol_valid = [r.symbol_valid for r in recovery]
        symbol_sample = [r.symbol_sample for r in recovery]
        symbol_instant = [r.symbol_instant for r in recovery]

        feedback = []
        for c in range(4):
            valid = equalizer.decision_valid and equalizer.lane_valid[c]
            feedback.append((1 if valid else 0, equalizer.slicer[c], equalizer.level[c]))

        # timing recovery units
        for c in range(4):
            index = self.read_index[c]
            fifo_empty = index >= len(self.arrival) or self.arrival[index] > cycle
            fifo_data = int(self.words[c][index]) if not fifo_empty else 0
            unit = recovery[c]
            emit, _, _, _ = unit.decide(fifo_empty, 1)
            if emit:
                self.positions[c].append(unit.instant(index))
            inputs = (1, settings["proportional"], settings["integral"], fifo_data,
                      1 if fifo_empty else 0, feedback[c][0], feedback[c][1], feedback[c][2],
                      locked[c], peer_frequency if peer_valid else 0, 1 if peer_valid else 0)
            if c == self.trace_channel:
                before = (unit.symbol_valid, unit.symbol_sample, unit.symbol_instant, unit.integrator)
            pop = unit.clock(*inputs, lock_near=1 if equalizer.good_window[c] and equalizer.level_visible(c) else 0)
            if c == self.trace_channel:
                self.trace.append(inputs[3:] + (1 if pop else 0,) + before)
            if pop:
                self.read_index[c] += 1

        # symbol alignment
        self.align_trace.append((symbol_valid, symbol_sample, symbol_instant, locked, align.vector_valid,
                                 list(align.vector_sample), list(align.vector_lane_valid),
                                 list(align.queue_overflow)))
        vector = (align.vector_valid, list(align.vector_sample), list(align.vector_lane_valid))
        placed = list(align.lane_placed)
        align.clock(symbol_valid, symbol_sample, symbol_instant, locked, 1)
        equalizer.lock_clear = list(align.queue_overflow)
        equalizer.lane_placed = placed

        # equalizer
        equalizer.clock(*vector)
        if equalizer.decision_valid:
            for c in range(4):
                if equalizer.lane_valid[c]:
                    self.decisions[c].append((cycle, equalizer.level[c], equalizer.locked[c]))
        for c in range(4):
            if equalizer.locked[c] and self.lock_cycle[c] is None:
                self.lock_cycle[c] = cycle
                self.lock_symbol[c] = len(self.decisions[c])
            if not equalizer.locked[c]:
                if self.lock_cycle[c] is not None:
                    self.lock_losses[c] += 1
                self.lock_cycle[c] = None
                self.lock_symbol[c] = None
        if cycle % 64 == 0:
            self.coefficient_history.append(
                (cycle, [[equalizer.coefficient(c, w) for w in range(equalizer.words)] for c in range(4)],
                 list(equalizer.locked)))
        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()


def symbol_errors(transmitted, decisions, start):
    """Align decisions to the transmitted levels and count errors from decision index start."""
    received = np.array([LEVEL_VALUE[level] for _, level, _ in decisions])
    best = None
    for delay in range(-256, 256):
        segment = received[start:start + 2000]
        if start < delay:
            continue
        reference = transmitted[start - delay:start - delay + len(segment)]
        if len(reference) != len(segment):
            continue
        mismatches = int(np.sum(segment != reference))
        if best is None or mismatches < best[0]:
            best = (mismatches, delay)
    if best is None:
        return None, None
    delay = best[1]
    segment = received[start:]
    reference = transmitted[start - delay:start - delay + len(segment)]
    count = min(len(segment), len(reference))
    return int(np.sum(segment[:count] != reference[:count])), count


def phase_spread(positions, data, channel, start_symbol):
    """Sampling phase of each interpolant relative to the symbol centre, in symbol periods."""
    step = 2.0 / (1.0 + data["ppm"] * 1e-6)
    phase = np.array(positions[start_symbol:]) / step - data["phases"][channel]
    phase = phase - np.round(phase)
    return phase


def simulate(symbols, ppm, precursor, phases, seed, settings, direct_taps=3, trace_channel=None,
             cross_post_literal=True):
    data = channel.generate(symbols, ppm, precursor, phases, seed, cross_post_literal=cross_post_literal)
    words = channel.fifo_words(data["samples"])
    receiver = Receiver(words, settings, direct_taps, trace_channel)
    cycles = int(words.shape[1] * ADC_PERIOD_NS / CORE_PERIOD_NS) - 20
    receiver.run(cycles)
    return data, receiver


def report(data, receiver, settings):
    results = []
    equalizer = receiver.equalizer
    for c in range(4):
        lock_symbol = receiver.lock_symbol[c]
        line = {"channel": c, "phase": float(data["phases"][c]), "lock_symbol": lock_symbol,
                "lock_losses": receiver.lock_losses[c]}
        if lock_symbol is not None:
            errors, counted = symbol_errors(data["levels"][c], receiver.decisions[c], lock_symbol)
            line["errors"] = errors
            line["counted"] = counted
            phase = phase_spread(receiver.positions[c], data, c, lock_symbol)
            line["phase_mean"] = float(np.mean(phase))
            line["phase_peak_to_peak"] = float(np.ptp(phase))
            lock_cycle = receiver.lock_cycle[c]
            after = [coefficients[c] for cycle, coefficients, _ in receiver.coefficient_history
                     if cycle >= lock_cycle]
            if after:
                array = np.array(after)
                line["tap_min"] = array.min(axis=0).tolist()
                line["tap_max"] = array.max(axis=0).tolist()
        line["final"] = [equalizer.coefficient(c, w) for w in range(equalizer.words)]
        results.append(line)
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--symbols", type=int, default=30000)
    parser.add_argument("--ppm", type=float, default=0.0)
    parser.add_argument("--precursor", type=float, default=0.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--phases", type=float, nargs=4, default=None)
    parser.add_argument("--taps", type=int, default=3)
    for name, value in RECOMMENDED.items():
        parser.add_argument("--" + name.replace("_", "-"), type=int, default=value)
    arguments = parser.parse_args()
    settings = {name: getattr(arguments, name) for name in RECOMMENDED}
    data, receiver = simulate(arguments.symbols, arguments.ppm, arguments.precursor,
                              arguments.phases, arguments.seed, settings, arguments.taps)
    words = receiver.equalizer.words
    for line in report(data, receiver, settings):
        print("channel %d phase %.3f lock %s losses %d" % (line["channel"], line["phase"],
                                                           line["lock_symbol"], line["lock_losses"]))
        if line["lock_symbol"] is not None:
            print("  errors %d of %d  phase mean %+.3f p-p %.3f" % (
                line["errors"], line["counted"], line["phase_mean"], line["phase_peak_to_peak"]))
            if "tap_min" in line:
                print("  tap min " + " ".join("%4d" % v for v in line["tap_min"]))
                print("  tap max " + " ".join("%4d" % v for v in line["tap_max"]))
        print("  final   " + " ".join("%4d" % v for v in line["final"][:words]))
    for c in range(4):
        print("frequency %d %d" % (c, receiver.recovery[c].integrator))


if __name__ == "__main__":
    main()
