#!/usr/bin/env python3
"""Spread of the learned a0 that timestamp quantization leaves after one chirp.

Usage: learning_quantization.py [POINTS]. Takes the sequencer test's profile (8.3 to 8.6
edges a ramp cycle, 1,024-cycle segments, step 0) from a zero table against a constant 60 LSB
oscillator offset, sweeps the oscillator's phase at the chirp's start over POINTS values
(16,384 by default) and refines around the extremes. Prints, for each segment, the range of
the exact least-squares a0 and the start phases that give it, then the range of the mean a0
over the 16 segments. Phases are in 2^-24 of an edge, as the testbench forces them.
"""
import os
import sys
from multiprocessing import Pool

# one thread a worker, the pool gives the parallelism
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

ONE = 1 << 24
SHIFT = 10
LENGTH = 1 << SHIFT
START = round(8.3 * ONE)
SLOPE = round(0.3 * ONE / (16 * LENGTH))
OFFSET = 60
JOBS = 4


def slope_weights():
    t = np.repeat(np.arange(LENGTH), 8)
    lane = np.tile(np.arange(8), LENGTH)
    position = 8 * (LENGTH - 1 - t) + 7 - lane
    y = 1.0 - (2 * position + 1) / (16.0 * LENGTH)
    return np.linalg.pinv(np.vstack([np.ones_like(y), y, y * y]).T)[1]


WEIGHTS = slope_weights()


def segment_phase(segment):
    # oscillator phase at the segment's first cycle for a chirp that starts at phase 0
    cycles = np.arange(segment * LENGTH, dtype=np.int64)
    return int(np.sum(START + cycles * SLOPE + OFFSET)) % ONE


SEGMENT_PHASE = [segment_phase(k) for k in range(16)]


def segment_a0(segment, phases):
    cycles = segment * LENGTH + np.arange(LENGTH, dtype=np.int64)
    word = START + cycles * SLOPE
    frequency = word + OFFSET
    ideal = (START * cycles + SLOPE * cycles * (cycles - 1) // 2) % ONE

    # edges of each cycle, the first eight as lanes, truncated to 1/1024 cycle
    phase = (np.asarray(phases, dtype=np.int64)[:, None] + SEGMENT_PHASE[segment]) % ONE
    phase = phase + np.concatenate([[0], np.cumsum(frequency[:-1])])[None, :]
    crossing = (phase + ONE - 1) // ONE
    errors = np.empty((len(phases), LENGTH, 8), dtype=np.int64)
    for lane in range(8):
        position = (crossing + lane) * ONE - phase
        fraction = (position * 1024) // frequency[None, :]
        errors[:, :, lane] = ((ideal[None, :] * 1024 + word[None, :] * fraction) % (1 << 34)) >> 18

    # the origin drops out of the slope, so the first sample stands in for it
    errors = errors.reshape(len(phases), -1)
    errors = (errors - errors[:, :1] + 32768) % 65536 - 32768
    return 2.0 ** (8 - SHIFT) * (errors @ WEIGHTS)


def chirp_a0(phases):
    return np.stack([segment_a0(k, phases) for k in range(16)], axis=1)


def parallel(function, chunks):
    with Pool(JOBS) as pool:
        return pool.map(function, chunks)


def segment_job(job):
    segment, phases = job
    return segment_a0(segment, phases)


def main():
    points = int(sys.argv[1]) if len(sys.argv) > 1 else 16384
    grid = np.arange(points, dtype=np.int64) * (ONE // points)
    a0 = np.concatenate(parallel(chirp_a0, np.array_split(grid, 4 * JOBS)))
    mean = a0.mean(axis=1)
    near = np.arange(-(ONE // points), ONE // points, 2)

    print(f"{'segment':>7} {'lowest':>8} {'at phase':>9} {'highest':>8} {'at phase':>9}")
    worst = 0.0
    for k in range(16):
        order = np.argsort(a0[:, k])
        candidates = [(grid[i] + near) % ONE for i in list(order[:4]) + list(order[-4:])]
        values = parallel(segment_job, [(k, phases) for phases in candidates])
        phases = np.concatenate(candidates)
        values = np.concatenate(values)
        low, high = np.argmin(values), np.argmax(values)
        worst = max(worst, -OFFSET - values[low], values[high] + OFFSET)
        print(f"{k:>7} {values[low]:8.2f} {phases[low]:9d} {values[high]:8.2f} {phases[high]:9d}")

    order = np.argsort(mean)
    candidates = [(grid[i] + near[::8]) % ONE for i in list(order[:4]) + list(order[-4:])]
    means = np.concatenate([chunk.mean(axis=1) for chunk in parallel(chirp_a0, candidates)])
    print(f"worst distance of a segment's a0 from {-OFFSET}: {worst:.2f} LSB")
    print(f"mean a0 over the segments: {means.min():.2f} to {means.max():.2f} LSB")


if __name__ == "__main__":
    main()
