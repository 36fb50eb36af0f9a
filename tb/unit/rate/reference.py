#!/usr/bin/env python3
"""Rate control reference and case generator for the rate unit testbench."""

import argparse
import random

BUFFER_BYTES = 2048


def estimate_plane(histogram, budget, plane_min, plane_max, offset):
    upper = max(plane_min, plane_max)
    budget = min(budget, BUFFER_BYTES)
    best = upper
    for plane in range(upper, plane_min - 1, -1):
        above = sum(histogram[e] for e in range(plane + 1, 16))
        bits = sum(e * histogram[e] for e in range(plane + 1, 16))
        if (bits - (plane - 2) * above) // 8 <= budget:
            best = plane
    signed = offset - 16 if offset >= 8 else offset
    return min(max(best + signed, plane_min), upper)


def choose(plane, budget, lanes):
    limit = min(budget, BUFFER_BYTES)
    for lane, (cleanup, sigprop, magref, cleanup_fits, refine_fits, magref_fits) in enumerate(lanes):
        two_valid = cleanup_fits and refine_fits and (plane + lane) % 16 != 0
        valid = {3: two_valid and magref_fits, 2: two_valid, 1: cleanup_fits}
        totals = {3: cleanup + sigprop + magref, 2: cleanup + sigprop, 1: cleanup}
        for passes in (3, 2, 1):
            if valid[passes] and totals[passes] <= limit:
                return lane, passes, 0
    return 0, 0, 1


def random_histogram(rng):
    kind = rng.randrange(8)
    histogram = [0] * 16
    if kind == 0:
        return histogram
    if kind == 1:
        histogram[rng.randrange(16)] = rng.randrange(1, 4097)
        return histogram
    if kind == 2:
        # every coefficient at the top exponent, the largest sums
        histogram[15] = 4096
        return histogram
    total = rng.randrange(1, 4097)
    peak = rng.uniform(0, 15)
    weights = [2.0 ** -abs(e - peak) for e in range(16)]
    for exponent in rng.choices(range(16), weights, k=total):
        histogram[exponent] += 1
    return histogram


def random_snapshot(rng):
    budget = rng.choice([0, 0, 1, 2, 7, 8, 9, 100, 1536, 2047, 2048, 2049, 3000, 4095,
                         rng.randrange(4096), rng.randrange(4096)])
    plane_min = rng.randrange(16)
    plane_max = rng.randrange(16)
    mode = rng.randrange(6)
    if mode == 0:
        plane_max = plane_min
    elif mode == 1:
        plane_min = 0
    elif mode == 2:
        plane_min, plane_max = 0, 0
    offset = rng.choice([0, 0, 1, 7, 8, 9, 15, rng.randrange(16)])
    return budget, plane_min, plane_max, offset


def random_lane(rng, limit):
    def near():
        return max(0, min(4095, limit + rng.choice([-1, 0, 1, -rng.randrange(40), rng.randrange(40)])))

    cleanup = rng.choice([0, rng.randrange(4096), near(), near() // 2])
    sigprop = rng.choice([0, rng.randrange(600), max(0, near() - cleanup)])
    magref = rng.choice([0, rng.randrange(600), max(0, near() - cleanup - sigprop)])
    cleanup = min(cleanup, 4095)
    sigprop = min(sigprop, 4095)
    magref = min(magref, 4095)
    cleanup_fits = int(rng.random() < 0.85)
    refine_fits = int(rng.random() < 0.75)
    magref_fits = int(rng.random() < 0.6)
    return cleanup, sigprop, magref, cleanup_fits, refine_fits, magref_fits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=int, default=3000)
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    decided = 0
    with open(args.out, "w") as out:
        out.write(f"{args.cases}\n")
        for _ in range(args.cases):
            histogram = random_histogram(rng)
            budget, plane_min, plane_max, offset = random_snapshot(rng)
            plane = estimate_plane(histogram, budget, plane_min, plane_max, offset)
            code_budget = rng.choice([budget, rng.randrange(4096), 2048, 2049, 0])
            index = rng.randrange(256)
            last = rng.randrange(2)
            limit = min(code_budget, BUFFER_BYTES)
            lanes = [random_lane(rng, limit) for _ in range(args.lanes)]
            if rng.random() < 0.1:
                lanes = [lanes[0]] * args.lanes
            lane, passes, overrun = choose(plane, code_budget, lanes)
            ignored = [values[:5] + (1,) for values in lanes]
            decided += choose(plane, code_budget, ignored) != (lane, passes, overrun)
            delays = [rng.choice([0, 0, 1, 2, rng.randrange(40)]) for _ in range(args.lanes)]
            fields = [budget, plane_min, plane_max, offset] + histogram
            fields += [code_budget, index, last]
            for values, delay in zip(lanes, delays):
                fields += list(values) + [delay]
            fields += [plane, lane, passes, overrun, (plane + lane) % 16]
            out.write(" ".join(str(value) for value in fields) + "\n")
    print(f"{args.cases} cases, {decided} where the MagRef fit flag changes the choice")


if __name__ == "__main__":
    main()
