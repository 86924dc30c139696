#!/usr/bin/env python3
"""Closed-loop check of the adaptation: slice arithmetic, integration and update, pass after pass."""

import os

# one thread, whatever the BLAS build would pick
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

from signals import quantize, receiver_samples
from slice_model import lane_products, round_sum
from top_model import sequencer

CHANNELS = 64
PAIRS = 16
SWITCHING = 2
MU = 3
PASSES = 160
HOTTER = 10 ** (0.5 / 20)
LATE = np.exp(1j * np.radians(10))


def integrate(rng, g_re, g_im, first_pair, sigma_antenna, sigma_reference):
    """Sums of one integration for every channel, with the slice's own arithmetic."""
    difference = np.zeros(CHANNELS, dtype=np.int64)
    cross_re = np.zeros(CHANNELS, dtype=np.int64)
    cross_im = np.zeros(CHANNELS, dtype=np.int64)
    for pair in range(first_pair, first_pair + PAIRS):
        state, blank = sequencer(pair, SWITCHING)
        sign = -1 if state else 1
        for odd in (0, 1):
            h1, h2 = receiver_samples(rng, CHANNELS, sigma_antenna, sigma_reference, HOTTER, LATE, sign)
            products = lane_products(quantize(h1.real), quantize(h1.imag), quantize(h2.real),
                                     quantize(h2.imag), g_re[:, None], g_im[:, None])
            d, _, xr, xi = (round_sum(value.sum(axis=1)) for value in products)
            if blank:
                continue
            difference += sign * d
            if odd:
                cross_im += sign * xi
            else:
                cross_re += xr
    # the sums stay far below 2^31 here, so saturation is left out
    return difference, cross_re, cross_im


def run(seed, sigma_antenna, sigma_reference, real_sign=1, imaginary=True, use_difference_sign=True):
    """Return the final gains of every channel as complex numbers."""
    rng = np.random.default_rng(seed)
    g_re = np.full(CHANNELS, 16384, dtype=np.int64)
    g_im = np.zeros(CHANNELS, dtype=np.int64)
    for number in range(PASSES):
        difference, cross_re, cross_im = integrate(rng, g_re, g_im, number * PAIRS,
                                                   sigma_antenna, sigma_reference)
        step_re = cross_re >> MU
        step_im = cross_im >> MU
        if use_difference_sign:
            step_im = np.where(difference >= 0, step_im, -step_im)
        g_re = np.clip(g_re + real_sign * step_re, -32768, 32767)
        if imaginary:
            g_im = np.clip(g_im - step_im, -32768, 32767)
    return (g_re + 1j * g_im) / 16384


def main():
    target = HOTTER / LATE
    print(f"chain 1 {20 * np.log10(HOTTER):.1f} dB hotter, chain 2 {np.degrees(np.angle(LATE)):.0f} degrees late, "
          f"target gain {target.real:.4f} {target.imag:+.4f}j")
    print(f"{CHANNELS} channels, {PAIRS} pairs an integration, switching every {SWITCHING} pairs, "
          f"mu {MU}, {PASSES} passes, gains start at 1.0")
    print()
    print(f"{'case':46s} {'median g':>18s} {'rms error':>10s}")
    cases = [
        ("antenna warmer", 1, 14.0, 8.0, 1, True, True),
        ("antenna colder", 2, 8.0, 14.0, 1, True, True),
        ("antenna warmer, real sign flipped", 3, 14.0, 8.0, -1, True, True),
        ("antenna warmer, real sign flipped, real only", 5, 14.0, 8.0, -1, False, True),
        ("antenna colder, imaginary without sign of D", 4, 8.0, 14.0, 1, True, False),
    ]
    for label, seed, antenna, reference, real_sign, imaginary, use_sign in cases:
        gains = run(seed, antenna, reference, real_sign, imaginary, use_sign)
        median = np.median(gains.real) + 1j * np.median(gains.imag)
        error = np.sqrt(np.mean(np.abs(gains - target) ** 2))
        print(f"{label:46s} {median.real:8.4f} {median.imag:+8.4f}j {error:10.4f}")


if __name__ == "__main__":
    main()
