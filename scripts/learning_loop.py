#!/usr/bin/env python3
"""Closed-loop model of the learning law at FIT_ORDER 2 or 3, with 10-bit timestamps.

Usage: learning_loop.py SHIFT STEP CHIRPS [--order 2|3] [--bow Q] [--phase-step P]
[--segments]. Prints the rms frequency error against the ideal ramp for each chirp,
and segment 5's learned coefficients (a0 and a1 at order 2, a0 to a2 at order 3).
With --segments it also prints the rms error of each segment.

The oscillator is the pll_fcw word plus 150 LSB and a weak quadratic in the word.
With --bow Q it is instead 150 LSB plus a quadratic of Q LSB over each segment's
40,960-LSB span of the word, centered on the chirp's middle word, with its mean over
the chirp removed.

Every chirp starts with the oscillator at phase 0, so the timestamps' truncation
repeats exactly from chirp to chirp. With --phase-step P, chirp c starts instead at
the fractional part of c * P edges, and the lanes remove the phase origin (the
error of the chirp's first sample) as the block does.
"""
import argparse
import math

# fixed tables by fit order: sums, W(n, q), F(k, n)
TABLES = {
    2: ([(0, 0), (0, 1), (0, 2), (1, 0), (1, 1), (2, 0)],
        [[1, 0, 0, 0, 0, 0], [15, -2, 0, 16, 0, 0], [225, -60, 4, 736, -64, 512]],
        [[-24, 168, -180], [60, -360, 360]]),
    3: ([(0, 0), (0, 1), (0, 2), (0, 3), (1, 0), (1, 1), (1, 2), (2, 0), (2, 1), (3, 0)],
        [[1, 0, 0, 0, 0, 0, 0, 0, 0, 0],
         [15, -2, 0, 0, 16, 0, 0, 0, 0, 0],
         [225, -60, 4, 0, 736, -64, 0, 512, 0, 0],
         [3375, -1350, 180, -8, 26416, -4416, 192, 47616, -3072, 24576]],
        [[60, -840, 2340, -1680], [-360, 4680, -12240, 8400], [420, -5040, 12600, -8400]]),
}

START = 8 * 2 ** 24 + 2 ** 20
SEGMENT_SPAN = 40 * 1024
MIDDLE = START + 8 * SEGMENT_SPAN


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


def bowed_tuning_error(word, bow):
    # Q LSB of curvature a segment, zero mean over the chirp's 16 segments
    half = 8 * SEGMENT_SPAN
    return 150 + bow * (3 * (word - MIDDLE) ** 2 - half * half) // (3 * SEGMENT_SPAN ** 2)


def run(shift, step, chirps, start, slope, order=2, bow=0, phase_step=None, segments=False):
    length = 1 << shift
    pairs, weights, increments = TABLES[order]
    coefficients = [[0] * 4 for _ in range(16)]
    for chirp in range(chirps):
        word = start
        phase = 0
        oscillator = 0.0 if phase_step is None else (chirp * phase_step) % 1.0
        origin = None
        errors = []
        for segment in range(16):
            a = coefficients[segment]
            value = a[0] << 30
            d1 = (a[1] << (30 - shift)) + (a[2] << (30 - 2 * shift)) + (a[3] << (30 - 3 * shift))
            d2 = (a[2] << (31 - 2 * shift)) + (6 * a[3] << (30 - 3 * shift))
            d3 = 6 * a[3] << (30 - 3 * shift)
            sums = {pair: 0 for pair in pairs}
            for cycle in range(length):
                correction = value >> 30
                control = (word + correction) % (1 << 28)
                offset = bowed_tuning_error(control, bow) if bow else tuning_error(control)
                frequency = (control + offset) / 2 ** 24
                errors.append(correction + offset)

                # timestamps of the first eight edges, truncated to 1/1024 cycle
                stamps = []
                edge = math.floor(oscillator) + 1
                while edge <= oscillator + frequency and len(stamps) < 8:
                    stamps.append(min(1023, int((edge - oscillator) / frequency * 1024)))
                    edge += 1
                lanes = [0] * (order + 1)
                for lane, fraction in enumerate(stamps):
                    reference = ((phase << 10) + word * fraction) % (1 << 34)
                    error = reference >> 18
                    if phase_step is not None:
                        if origin is None:
                            origin = error
                        error = (error - origin) % 65536
                    if error >= 32768:
                        error -= 65536
                    for power in range(order + 1):
                        lanes[power] += error * lane ** power

                # cascade
                if cycle == 0:
                    sums = {(m, j): (lanes[j] if m == 0 else 0) for (m, j) in pairs}
                else:
                    sums = {(m, j): sums[(m, j)] + (lanes[j] if m == 0 else sums[(m - 1, j)]) for (m, j) in pairs}

                oscillator += frequency
                phase = (phase + word) % (1 << 24)
                word = (word + slope) % (1 << 28)
                value += d1
                d1 += d2
                d2 += d3

            # update
            ordered = [sums[pair] for pair in pairs]
            moments = [sum(weights[n][q] * ordered[q] for q in range(len(pairs))) for n in range(order + 1)]
            normal = [(moments[n] << 24) >> (4 * n + 3 + shift * (n + 1)) for n in range(order + 1)]
            for k in range(order):
                accumulated = sum(increments[k][n] * normal[n] for n in range(order + 1))
                increment = saturate(round_half_even(accumulated, 16 + shift + step), 24)
                coefficients[segment][k] = saturate(coefficients[segment][k] + increment, 24)
        rms = math.sqrt(sum(x * x for x in errors) / len(errors))
        learned = " ".join(f"a{k} {coefficients[5][k]}" for k in range(order))
        print(f"shift {shift} step {step} chirp {chirp} rms frequency error {rms:.1f} LSB, "
              f"segment 5 {learned}", flush=True)
        if segments:
            parts = [errors[k * length:(k + 1) * length] for k in range(16)]
            print("  segment rms " + " ".join(f"{math.sqrt(sum(x * x for x in part) / length):.0f}" for part in parts))


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Closed-loop model of the learning law.")
    parser.add_argument("shift", type=int)
    parser.add_argument("step", type=int)
    parser.add_argument("chirps", type=int)
    parser.add_argument("--order", type=int, choices=(2, 3), default=2)
    parser.add_argument("--bow", type=int, default=0, help="curvature over a segment, LSB (0: weak quadratic)")
    parser.add_argument("--phase-step", type=float, default=None, help="start phase advance a chirp, edges")
    parser.add_argument("--segments", action="store_true", help="also print each segment's rms error")
    arguments = parser.parse_args()
    run(arguments.shift, arguments.step, arguments.chirps, START, SEGMENT_SPAN // (1 << arguments.shift),
        arguments.order, arguments.bow, arguments.phase_step, arguments.segments)
