"""Reference channel of the specification: four PAM4 channels sampled by the ADC array."""

import numpy as np

SYMBOL_LSB = 24
NOISE_RMS = 1.0
ROLL_OFF = 0.5
PULSE_SPAN = 10
POST_CURSORS = (0.35, 0.10)
CROSS_POST_CURSOR = 0.05


def raised_cosine(t, beta=ROLL_OFF):
    t = np.asarray(t, dtype=float)
    pulse = np.sinc(t) * np.cos(np.pi * beta * t)
    denominator = 1.0 - (2.0 * beta * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    limit = np.pi / 4.0 * np.sinc(1.0 / (2.0 * beta))
    return np.where(singular, limit, pulse / safe)


def symbol_response(precursor, cross_post_literal=True):
    """Symbol-spaced 4x4 response, indexed [lag + 1][victim][aggressor], lags -1 to 2."""
    response = np.zeros((4, 4, 4))
    for i in range(4):
        response[0][i][i] = precursor
        response[1][i][i] = 1.0
        response[2][i][i] = POST_CURSORS[0]
        response[3][i][i] = POST_CURSORS[1]
        for j in range(4):
            if j == i:
                continue
            coupling = 0.10 if abs(i - j) == 1 else 0.05
            response[1][i][j] = coupling

            # "0.05 of its first post-cursor" is read as 0.05 times the post-cursor by default
            if cross_post_literal:
                response[2][i][j] = CROSS_POST_CURSOR * POST_CURSORS[0]
            else:
                response[2][i][j] = CROSS_POST_CURSOR
    return response


def generate(symbol_count, ppm=0.0, precursor=0.0, phases=None, seed=1,
             noise=NOISE_RMS, cross_post_literal=True):
    """Return transmitted levels (4 x N, values -3..3) and ADC samples (4 x 2W, int)."""
    rng = np.random.default_rng(seed)
    if phases is None:
        phases = rng.random(4)
    phases = np.asarray(phases, dtype=float)
    levels = 2 * rng.integers(0, 4, size=(4, symbol_count)) - 3

    # symbol-spaced responses, direct and coupled, each on the aggressor's own timing
    response = symbol_response(precursor, cross_post_literal)
    contribution = np.zeros((4, 4, symbol_count))
    for lag in range(-1, 3):
        shifted = np.zeros((4, symbol_count))
        if lag >= 0:
            shifted[:, lag:] = levels[:, :symbol_count - lag]
        else:
            shifted[:, :lag] = levels[:, -lag:]
        for victim in range(4):
            contribution[victim] += response[lag + 1][victim][:, None] * shifted
    contribution *= SYMBOL_LSB

    # ADC at two samples per nominal symbol, coupling in sample time
    sample_count = 2 * int(symbol_count / (1.0 + ppm * 1e-6) - 2 * PULSE_SPAN)
    samples = np.zeros((4, sample_count), dtype=np.int64)
    sample_index = np.arange(sample_count)
    offsets = np.arange(-PULSE_SPAN, PULSE_SPAN + 1)
    analog = noise * rng.standard_normal((4, sample_count))
    for aggressor in range(4):
        position = sample_index * (1.0 + ppm * 1e-6) / 2.0 - phases[aggressor]
        nearest = np.floor(position).astype(np.int64)
        symbol = nearest[:, None] + offsets[None, :]
        valid = (symbol >= 0) & (symbol < symbol_count)
        weights = raised_cosine(position[:, None] - symbol)
        index = np.clip(symbol, 0, symbol_count - 1)
        for victim in range(4):
            values = np.where(valid, contribution[victim][aggressor][index], 0.0)
            analog[victim] += (weights * values).sum(axis=1)
    samples[:] = np.clip(np.round(analog), -128, 127)
    return {"levels": levels, "samples": samples, "phases": phases, "ppm": ppm}


def fifo_words(samples):
    """Pack two samples per 16-bit word, earlier sample in the low byte."""
    low = samples[:, 0::2] & 0xFF
    high = samples[:, 1::2] & 0xFF
    return (high << 8) | low
