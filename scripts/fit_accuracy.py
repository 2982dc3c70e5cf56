#!/usr/bin/env python3
"""Increments of the specification's fixed-point update against an exact least-squares fit.

Usage: fit_accuracy.py [ORDER]. Prints, for each segment length and test error, the
increments (a0, a1, ...) of the update engine's arithmetic and those of an exact fit over
the same sample points, at step 0.
"""
import sys

import numpy as np

from gen_update_constants import increment_matrix, moment_weights

LANES = 8


def round_half_even(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def engine(samples, order, shift, step):
    length = 1 << shift
    moments = [0] * (order + 1)
    for t in range(length):
        for lane in range(LANES):
            position = 2 * (LANES * (length - 1 - t) + LANES - 1 - lane) + 1
            for n in range(order + 1):
                moments[n] += samples[t][lane] * position ** n
    normalized = [(moments[n] << 24) >> (4 * n + 3 + shift * (n + 1)) for n in range(order + 1)]
    matrix = increment_matrix(order)
    sums = [sum(matrix[k][n] * normalized[n] for n in range(order + 1)) for k in range(order)]
    return [round_half_even(value, 16 + shift + step) for value in sums]


def exact(samples, order, shift, step):
    length = 1 << shift
    times = [(t + (lane + 0.5) / LANES) / length for t in range(length) for lane in range(LANES)]
    errors = [samples[t][lane] for t in range(length) for lane in range(LANES)]
    fit = np.linalg.lstsq(np.vander(np.array(times), order + 1, increasing=True), np.array(errors, dtype=float), rcond=None)[0]
    gain = 2.0 ** (8 - shift - step)
    return [gain * (k + 1) * fit[k + 1] for k in range(order)]


def main():
    order = int(sys.argv[1]) if len(sys.argv) > 1 else 2
    moment_weights(order)
    errors = {
        "constant 1": lambda y: 1,
        "constant 30000": lambda y: 30000,
        "linear -2000 y": lambda y: round(-2000 * y),
        "quadratic 3000 y^2": lambda y: round(3000 * y * y),
    }
    print(f"{'N':>5} {'error':<20} {'engine':<24} exact")
    for shift in range(6, 11):
        length = 1 << shift
        for name, function in errors.items():
            samples = [[function((t + (lane + 0.5) / LANES) / length) for lane in range(LANES)] for t in range(length)]
            ours = engine(samples, order, shift, 0)
            reference = ", ".join(f"{value:.2f}" for value in exact(samples, order, shift, 0))
            print(f"{length:>5} {name:<20} {str(ours):<24} {reference}")


if __name__ == "__main__":
    main()
