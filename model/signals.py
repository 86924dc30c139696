"""Sample streams for the test cases: correlated receiver noise and full-scale patterns."""

import numpy as np

LANES = 2


def quantize(values):
    return np.clip(np.round(values), -32, 31).astype(np.int64)


def pack_beats(h1_i, h1_q, h2_i, h2_q):
    """Pack arrays of shape (beats, lanes) into 48-bit beat words."""
    words = np.zeros(h1_i.shape[0], dtype=np.int64)
    for lane in range(h1_i.shape[1]):
        lane_word = ((h1_i[:, lane] & 63) | ((h1_q[:, lane] & 63) << 6)
                     | ((h2_i[:, lane] & 63) << 12) | ((h2_q[:, lane] & 63) << 18))
        words |= lane_word << (24 * lane)
    return [int(word) for word in words]


def receiver_samples(rng, count, sigma_antenna, sigma_reference, chain_1=1.0, chain_2=1.0, sign=1):
    """Complex hybrid outputs of a pseudo-correlation receiver, before quantization.

    The antenna and reference are independent complex noise with the given
    standard deviation a component. The phase switch (sign) inverts the second
    chain. chain_1 and chain_2 may be arrays of one value a beat.
    """
    shape = (count, LANES)
    antenna = sigma_antenna * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))
    reference = sigma_reference * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))
    chain_1 = np.broadcast_to(np.asarray(chain_1).reshape(-1, 1) if np.ndim(chain_1) else chain_1, shape)
    chain_2 = np.broadcast_to(np.asarray(chain_2).reshape(-1, 1) if np.ndim(chain_2) else chain_2, shape)
    h1 = chain_1 * (antenna + reference) / np.sqrt(2)
    h2 = sign * chain_2 * (antenna - reference) / np.sqrt(2)
    return h1, h2


def receiver_beats(rng, count, sigma_antenna, sigma_reference, chain_1=1.0, chain_2=1.0, sign=1):
    h1, h2 = receiver_samples(rng, count, sigma_antenna, sigma_reference, chain_1, chain_2, sign)
    return pack_beats(quantize(h1.real), quantize(h1.imag), quantize(h2.real), quantize(h2.imag))


def extreme_beats(rng, count, extreme_probability=0.6):
    """Full-scale samples, most of them at -32 or 31."""
    shape = (4, count, LANES)
    uniform = rng.integers(-32, 32, size=shape)
    extremes = np.where(rng.random(shape) < 0.5, -32, 31)
    values = np.where(rng.random(shape) < extreme_probability, extremes, uniform)
    return pack_beats(*values)


def clipping_beats(rng, count, clip_1, clip_2):
    """Noise in which each lane of output 1 (2) is clipped with probability clip_1 (clip_2).

    A clipped lane has its I part, its Q part or both at -32 or 31.
    """
    parts = []
    for probability in (clip_1, clip_2):
        values = rng.integers(-31, 31, size=(2, count, LANES))
        clipped = rng.random((count, LANES)) < probability
        which = rng.integers(0, 3, size=(count, LANES))
        extremes = np.where(rng.random((2, count, LANES)) < 0.5, -32, 31)
        values[0] = np.where(clipped & (which != 1), extremes[0], values[0])
        values[1] = np.where(clipped & (which != 0), extremes[1], values[1])
        parts.extend(values)
    return pack_beats(*parts)


def gain_to_word(gain):
    real = int(np.clip(np.round(gain.real * 16384), -32768, 32767))
    imaginary = int(np.clip(np.round(gain.imag * 16384), -32768, 32767))
    return ((real & 0xFFFF) << 16) | (imaginary & 0xFFFF)


def random_gains(rng, count, low=0.8, high=1.25, max_phase=0.35):
    magnitude = rng.uniform(low, high, count)
    phase = rng.uniform(-max_phase, max_phase, count)
    return [gain_to_word(value) for value in magnitude * np.exp(1j * phase)]
