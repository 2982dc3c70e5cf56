#!/usr/bin/env python3
"""Closed-loop model of the learning law at FIT_ORDER 2, with 10-bit timestamps.

Usage: learning_loop.py SHIFT STEP CHIRPS. Prints the rms frequency error against
the ideal ramp for each chirp, and segment 5's learned a0 and a1.
"""
import math
import sys

WEIGHTS = [[1, 0, 0, 0, 0, 0], [15, -2, 0, 16, 0, 0], [225, -60, 4, 736, -64, 512]]
INCREMENTS = [[-24, 168, -180], [60, -360, 360]]
PAIRS = [(0, 0), (0, 1), (0, 2), (1, 0), (1, 1), (2, 0)]


def saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def round_half_even(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def tuning_error(word):
    # oscillator offset and a quadratic tuning curve, in word LSB
    return 150 + int(4e-12 * (word - 8 * 2 ** 24 - 2 ** 20) ** 2)


def run(shift, step, chirps, start, slope):
    length = 1 << shift
    coefficients = [[0] * 4 for _ in range(16)]
    for chirp in range(chirps):
        word = start
        phase = 0
        oscillator = 0.0
        errors = []
        for segment in range(16):
            a = coefficients[segment]
            value = a[0] << 30
            d1 = (a[1] << (30 - shift)) + (a[2] << (30 - 2 * shift)) + (a[3] << (30 - 3 * shift))
            d2 = (a[2] << (31 - 2 * shift)) + (6 * a[3] << (30 - 3 * shift))
            d3 = 6 * a[3] << (30 - 3 * shift)
            sums = {pair: 0 for pair in PAIRS}
            for cycle in range(length):
                correction = value >> 30
                control = (word + correction) % (1 << 28)
                offset = tuning_error(control)
                frequency = (control + offset) / 2 ** 24
                errors.append(correction + offset)

                # timestamps of the first eight edges, truncated to 1/1024 cycle
                stamps = []
                edge = math.floor(oscillator) + 1
                while edge <= oscillator + frequency and len(stamps) < 8:
                    stamps.append(min(1023, int((edge - oscillator) / frequency * 1024)))
                    edge += 1
                lanes = [0, 0, 0]
                for lane, fraction in enumerate(stamps):
                    reference = ((phase << 10) + word * fraction) % (1 << 34)
                    error = reference >> 18
                    if error >= 32768:
                        error -= 65536
                    for power in range(3):
                        lanes[power] += error * lane ** power

                # cascade
                if cycle == 0:
                    sums = {(m, j): (lanes[j] if m == 0 else 0) for (m, j) in PAIRS}
                else:
                    sums = {(m, j): sums[(m, j)] + (lanes[j] if m == 0 else sums[(m - 1, j)]) for (m, j) in PAIRS}

                oscillator += frequency
                phase = (phase + word) % (1 << 24)
                word = (word + slope) % (1 << 28)
                value += d1
                d1 += d2
                d2 += d3

            # update
            ordered = [sums[pair] for pair in PAIRS]
            moments = [sum(WEIGHTS[n][q] * ordered[q] for q in range(6)) for n in range(3)]
            normal = [(moments[n] << 24) >> (4 * n + 3 + shift * (n + 1)) for n in range(3)]
            for k in range(2):
                accumulated = sum(INCREMENTS[k][n] * normal[n] for n in range(3))
                increment = saturate(round_half_even(accumulated, 16 + shift + step), 24)
                coefficients[segment][k] = saturate(coefficients[segment][k] + increment, 24)
        rms = math.sqrt(sum(x * x for x in errors) / len(errors))
        print(f"shift {shift} step {step} chirp {chirp} rms frequency error {rms:.1f} LSB, "
              f"segment 5 a0 {coefficients[5][0]} a1 {coefficients[5][1]}", flush=True)


if __name__ == "__main__":
    shift_arg, step_arg, chirps_arg = (int(v) for v in sys.argv[1:4])
    run(shift_arg, step_arg, chirps_arg, 8 * 2 ** 24 + 2 ** 20, 40 * 1024 // (1 << shift_arg))
