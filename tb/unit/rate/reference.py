#!/usr/bin/env python3
"""Rate control reference and case generator for the rate unit testbench."""

import argparse
import random

BUFFER_BYTES = 2048


def estimate_bits(histogram, plane):
    """Eight times the plain estimate at a plane: two bits and the bits above the plane, a coefficient."""
    return sum((e - plane + 2) * histogram[e] for e in range(plane + 1, 16))


def estimate_plane(histogram, budget, plane_min, plane_max, offset):
    upper = max(plane_min, plane_max)
    budget = min(budget, BUFFER_BYTES)
    planes = range(plane_min, upper + 1)
    safe = [plane for plane in planes if 3 * estimate_bits(histogram, plane) // 8 <= budget]
    if not safe:
        best = upper
    elif safe[0] - 1 in planes and estimate_bits(histogram, safe[0] - 1) // 8 <= budget:
        best = safe[0] - 1
    else:
        best = safe[0]
    signed = offset - 16 if offset >= 8 else offset
    return min(max(best + signed, plane_min), upper)


def bins(**counts):
    histogram = [0] * 16
    for name, count in counts.items():
        histogram[int(name[1:])] = count
    return histogram


# Edge cases worked by hand: histogram, budget, plane_min, plane_max, offset, plane.
# 1,024 coefficients in bin 8 give 1,024 * (10 - q) bits below plane 8 and none
# from plane 8 up, so plane 8 is safe at any budget, plane 7 is not at 1,024
# bytes (3 * 3,072 / 8 = 1,152), and plane 7's plain estimate is 384 bytes.
DIRECTED = [
    (bins(b8=1024), 1024, 0, 10, 0, 7),       # lane 0 one plane deeper than the safe plane
    (bins(b8=1024), 1024, 7, 10, 0, 7),       # the deeper plane at plane_min
    (bins(b8=1024), 1024, 8, 10, 0, 8),       # safe plane at plane_min, the deeper one below it
    (bins(b8=1024), 300, 0, 10, 0, 8),        # the deeper plane's plain estimate does not fit
    (bins(b8=1024), 384, 0, 10, 0, 7),        # ... and just fits
    (bins(b8=1024), 1151, 0, 10, 0, 7),       # plane 7 one byte short of safe
    (bins(b8=1024), 1152, 0, 10, 0, 6),       # plane 7 safe, plane 6's plain 512 fits
    (bins(b8=1024), 1024, 0, 7, 0, 7),        # no plane safe: plane_max
    (bins(b15=4096), 100, 0, 10, 0, 10),      # no plane safe, a full band in the top bin
    (bins(b15=4096), 100, 3, 1, 0, 3),        # no plane safe, plane_max below plane_min
    (bins(b8=1024), 1024, 0, 10, 0xF, 6),     # offset -1
    (bins(b8=1024), 1024, 0, 10, 7, 10),      # offset +7, clamped to plane_max
    (bins(b8=1024), 1024, 2, 10, 8, 2),       # offset -8, clamped to plane_min
    (bins(b8=1024), 1024, 0, 15, 7, 14),      # offset +7 within the limits
    (bins(b8=2048), 2048, 0, 10, 0, 7),       # 2,048 * (10 - q) bits: plane 7 needs 2,304 bytes to be safe
    (bins(b8=2048), 2049, 0, 10, 0, 7),       # budgets above 2,048 are taken as 2,048
    (bins(b8=2048), 4095, 0, 10, 0, 7),       # ... uncapped, plane 5 would be safe and plane 4 sent
    (bins(b15=4096), 4095, 0, 15, 0, 14),     # largest sums: 69,632 bits at plane 0
    (bins(b15=4096), 4095, 0, 0, 0, 0),       # ... with the walk ending at plane 0
    # 256 in every bin: 256 * (n * (n + 1) / 2 + 2 * n) bits with n = 15 - q, so plane 11
    # is safe (4,608 bits) and plane 10's plain estimate is 800 bytes
    (bins(**{f"b{e}": 256 for e in range(16)}), 2048, 0, 15, 0, 10),
    (bins(), 0, 0, 10, 0, 0),                 # an empty band is safe everywhere
    (bins(), 0, 5, 2, 0xC, 5),                # ... and clamped up to plane_min
    # A full band in one kept bin needs the 13th bit of hist_count. At bin 12
    # plane 12 is safe and plane 11 has 3 * 4,096 bits, a plain 1,536 bytes.
    (bins(b12=4096), 2048, 0, 15, 0, 11),
    (bins(b12=4096), 1535, 0, 15, 0, 12),
    (bins(b1=4096), 2048, 0, 15, 0, 0),
    (bins(b1=4096), 1000, 0, 15, 0, 1),
    # levels 1 and 2 in one bin, the band before's level 3 in the next one
    (bins(b12=3840, b11=256), 2048, 0, 15, 0, 11),   # plane 11: 3 * 3,840 bits, 1,440 bytes
    (bins(b12=3840, b11=256), 1439, 0, 15, 0, 12),
    (bins(b6=3840, b7=256), 2048, 0, 15, 0, 5),      # plane 6 safe at 288, plane 5 plain 1,568
    (bins(b6=3840, b7=256), 1567, 0, 15, 0, 6),
]


def full_band_cases(rng):
    """4,096 in each kept bin, and 3,840 + 256 across a kept bin and its neighbour."""
    found = []
    for full in range(1, 13):
        neighbour = full - 1 if full == 12 else full + 1
        for histogram in (bins(**{f"b{full}": 4096}), bins(**{f"b{full}": 3840, f"b{neighbour}": 256}),
                          bins(**{f"b{neighbour}": 3840, f"b{full}": 256})):
            for budget in (2048, rng.randrange(1, 2048)):
                found.append((histogram, budget, 0, 15, 0))
    return found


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

    for histogram, budget, plane_min, plane_max, offset, plane in DIRECTED:
        worked = estimate_plane(histogram, budget, plane_min, plane_max, offset)
        assert worked == plane, f"{histogram} {budget} {plane_min} {plane_max} {offset}: {worked}, worked by hand {plane}"

    full = full_band_cases(random.Random(args.seed))
    assert args.cases >= len(DIRECTED) + len(full), f"at least {len(DIRECTED) + len(full)} cases"

    decided = 0
    with open(args.out, "w") as out:
        out.write(f"{args.cases}\n")
        for number in range(args.cases):
            if number < len(DIRECTED):
                histogram, budget, plane_min, plane_max, offset, _ = DIRECTED[number]
            elif number < len(DIRECTED) + len(full):
                histogram, budget, plane_min, plane_max, offset = full[number - len(DIRECTED)]
            else:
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
