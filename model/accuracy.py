#!/usr/bin/env python3
import argparse

import math

import numpy as np

import channels
from precoder_model import beam_phase, model_antenna_weights, recip, rsqrt, solve_rbg, zf_reference


def leakage(h, beam_weights):
    gain = np.abs(h @ beam_weights) ** 2
    own = np.diag(gain).copy()
    ratio = gain / own[:, None]
    np.fill_diagonal(ratio, 0)
    return ratio.max()


def srs_value(beat, antenna):
    word = (beat >> (24 * antenna)) & 0xFFFFFF
    i = (word >> 12) - ((word >> 23) << 12)
    q = (word & 0xFFF) - (((word >> 11) & 1) << 12)
    return complex(i, q)


def measure(rng, count, loading, floor):
    while True:
        beats = channels.random_rbg(rng, count)[0]
        result = solve_rbg(beats, loading, floor)
        if result["B"] == count:
            break

    h = np.array([[complex(*v) for v in row] for row in result["H"]])
    reference_beams, reference = zf_reference(result)
    weights = model_antenna_weights(result)

    # leakage of the output weights, taken back onto the selected beams
    output_beams = beam_phase(result["sel"]).conj().T @ weights / 8

    # the same weights against the SRS channel of all 64 antennas
    antenna_channel = np.array([[srs_value(beats[8 * u + a // 8], a % 8) for a in range(64)] for u in range(8)])

    error = np.sum(np.abs(weights - reference) ** 2, axis=0) / np.sum(np.abs(reference) ** 2, axis=0)
    norm = np.sum(np.abs(weights) ** 2, axis=0)
    return {
        "error": error,
        "norm": np.abs(10 * np.log10(norm)).max(),
        "leakage": leakage(h, output_beams),
        "reference_leakage": leakage(h, reference_beams),
        "antenna_leakage": leakage(antenna_channel, weights),
        "clamps": result["clamps"],
    }


def db(x):
    return 10 * np.log10(x)


def functions(rng):
    small = range(1, 1 << 17)
    large = [int(d) for d in rng.integers(1 << 17, 1 << 32, 1 << 18)]
    worst = 0.0
    for d in list(small) + large:
        r, p = recip(d)
        worst = max(worst, abs(r * 2.0 ** (-17 - p) * d - 1))
    print("recip  d in [1, 2^32)   worst relative error %.2e (2^%.1f)" % (worst, math.log2(worst)))

    small = range(1, 1 << 17)
    seeds = range(1 << 30, 1 << 32, 1 << 14)
    large = [int(x) for x in rng.integers(1 << 17, 1 << 38, 1 << 18)]
    worst = 0.0
    for power in list(small) + list(seeds) + large:
        r, q = rsqrt(power)
        worst = max(worst, abs(r * 2.0 ** (-16 - q) * math.sqrt(power) - 1))
    print("rsqrt  P in [1, 2^38)   worst relative error %.2e (2^%.1f)" % (worst, math.log2(worst)))


def main():
    parser = argparse.ArgumentParser(description="model accuracy against double-precision zero forcing")
    parser.add_argument("--count", type=int, default=100, help="RBGs for each B")
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--loading", type=lambda text: int(text, 0), default=0x000100)
    parser.add_argument("--floor", type=lambda text: int(text, 0), default=0x0010)
    parser.add_argument("--functions", action="store_true", help="sweep recip and rsqrt instead")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    if args.functions:
        functions(rng)
        return

    print("B   RBGs  error mean  error worst  leakage worst  reference leakage  antenna leakage  norm worst  clamps")
    for count in (8, 12, 16):
        runs = [measure(rng, count, args.loading, args.floor) for _ in range(args.count)]
        errors = np.concatenate([run["error"] for run in runs])
        print("%-3d %4d  %7.1f dB  %8.1f dB  %10.1f dB  %14.1f dB  %12.1f dB  %7.4f dB  %6d" % (
            count, len(runs), db(errors.mean()), db(errors.max()),
            db(max(run["leakage"] for run in runs)),
            db(max(run["reference_leakage"] for run in runs)),
            db(max(run["antenna_leakage"] for run in runs)),
            max(run["norm"] for run in runs), sum(run["clamps"] for run in runs)))


if __name__ == "__main__":
    main()
