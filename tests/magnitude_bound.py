#!/usr/bin/env python3
"""Largest coefficient magnitudes of every subband that 10-bit samples can give, bounded and reached."""

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import dwt  # noqa: E402

SAMPLE_BITS = 10
MAX_BANDS = 255
SUBBANDS = ((1, "HL"), (1, "LH"), (1, "HH"), (2, "HL"), (2, "LH"), (2, "HH"), (3, "LL"), (3, "HL"), (3, "LH"), (3, "HH"))


# linear part of the lifting, on the rows of an operator matrix
def lift_linear(data):
    even = data[0::2]
    odd = data[1::2]
    even_next = np.concatenate([even[1:], even[-1:]])
    high = odd - (even + even_next) / 2
    high_before = np.concatenate([high[:1], high[:-1]])
    low = even + (high_before + high) / 4
    return low, high


def operators(length):
    """Each level's low and high operator of a 1-D signal: (level, 'L' or 'H') -> matrix."""
    result = {}
    low = np.eye(length)
    for level in range(1, dwt.LEVELS + 1):
        low, high = lift_linear(low)
        result[(level, "L")] = low
        result[(level, "H")] = high
    return result


# rounding of the integer lifting, as an interval on top of the linear part
def lift_error(low_bound, high_bound, axis):
    """Floor(y / 2) lies in y / 2 - [0, 1/2], and floor((y + 2) / 4) in y / 4 + 1/2 - [0, 3/4]."""
    def split(bound):
        moved = np.moveaxis(bound, axis, 0)
        return moved[0::2], moved[1::2]

    even_low, odd_low = split(low_bound)
    even_high, odd_high = split(high_bound)
    next_low = np.concatenate([even_low[1:], even_low[-1:]])
    next_high = np.concatenate([even_high[1:], even_high[-1:]])
    band_high_low = odd_low - (even_high + next_high) / 2
    band_high_high = odd_high - (even_low + next_low) / 2 + 0.5
    before_low = np.concatenate([band_high_low[:1], band_high_low[:-1]])
    before_high = np.concatenate([band_high_high[:1], band_high_high[:-1]])
    band_low_low = even_low + (before_low + band_high_low) / 4 + 0.5 - 0.75
    band_low_high = even_high + (before_high + band_high_high) / 4 + 0.5
    return ((np.moveaxis(band_low_low, 0, axis), np.moveaxis(band_low_high, 0, axis)),
            (np.moveaxis(band_high_low, 0, axis), np.moveaxis(band_high_high, 0, axis)))


def errors(rows):
    """Rounding interval of every subband coefficient of a tile of the given height."""
    image = (np.zeros((rows, dwt.TILE_COLUMNS)), np.zeros((rows, dwt.TILE_COLUMNS)))
    result = {}
    for level in range(1, dwt.LEVELS + 1):
        low_rows, high_rows = lift_error(*image, axis=0)
        ll, hl = lift_error(*low_rows, axis=1)
        lh, hh = lift_error(*high_rows, axis=1)
        result[(level, "HL")] = hl
        result[(level, "LH")] = lh
        result[(level, "HH")] = hh
        image = ll
    result[(dwt.LEVELS, "LL")] = image
    return result


def vertical_horizontal(subband):
    """Operator letters of a subband: HL is low vertically and high horizontally."""
    if subband == "LL":
        return "L", "L"
    return {"HL": ("L", "H"), "LH": ("H", "L"), "HH": ("H", "H")}[subband]


def bound(bands, columns, sample_low):
    """Upper bound of |coefficient| per subband for a tile of the given bands, with its place."""
    rows = operators(dwt.BAND_ROWS * bands)
    error = errors(dwt.BAND_ROWS * bands)
    result = {}
    for level, subband in SUBBANDS:
        vertical, horizontal = vertical_horizontal(subband)
        row_norm = np.abs(rows[(level, vertical)]).sum(axis=1)
        column_norm = np.abs(columns[(level, horizontal)]).sum(axis=1)
        low, high = error[(level, subband)]
        total = -sample_low * np.outer(row_norm, column_norm) + np.maximum(np.abs(low), np.abs(high))
        row, column = np.unravel_index(np.argmax(total), total.shape)
        result[(level, subband)] = (float(total[row, column]), int(row), int(column))
    return result


def reached(bands, level, subband, row, column, columns, low, high):
    """Magnitude that the model gives at one coefficient for the input that matches its sign pattern."""
    rows = operators(dwt.BAND_ROWS * bands)
    vertical, horizontal = vertical_horizontal(subband)
    pattern = np.outer(rows[(level, vertical)][row], columns[(level, horizontal)][column])
    best = 0
    for sign in (1, -1):
        samples = np.where(sign * pattern > 0, high, low)
        value = int(dwt.transform_tile(samples)[(level, subband)][row, column])
        best = max(best, abs(value))
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--max-bands", type=int, default=MAX_BANDS, help="tile heights from 1 band to this")
    parser.add_argument("--limit", type=int, default=4096, help="the smallest magnitude that the store cannot hold (bin 13)")
    parser.add_argument("--sample-bits", type=int, default=SAMPLE_BITS, help="width of the shifted samples")
    args = parser.parse_args()
    low = -(1 << (args.sample_bits - 1))
    high = (1 << (args.sample_bits - 1)) - 1

    columns = operators(dwt.TILE_COLUMNS)
    worst = {}
    for bands in range(1, args.max_bands + 1):
        for key, (value, row, column) in bound(bands, columns, low).items():
            if key not in worst or value > worst[key][0]:
                worst[key] = (value, bands, row, column)

    print(f"samples {low} to {high}, tiles of 1 to {args.max_bands} bands")
    print(f"{'subband':<8} {'bound':>8} {'reached':>8}  {'bands':>5} {'row':>4} {'column':>6}")
    failed = False
    over = []
    for level, subband in SUBBANDS:
        value, bands, row, column = worst[(level, subband)]
        magnitude = reached(bands, level, subband, row, column, columns, low, high)
        if magnitude > value:
            print(f"{subband}{level}: the model reaches {magnitude}, over the bound {value:.2f}")
            failed = True
        if value >= args.limit:
            over.append(f"{subband}{level}")
        print(f"{subband + str(level):<8} {value:>8.2f} {magnitude:>8d}  {bands:>5} {row:>4} {column:>6}")

    largest = max(value for value, _, _, _ in worst.values())
    if over:
        print(f"FAIL: the bound reaches {args.limit} in {', '.join(over)}")
    if failed:
        print("FAIL: the model passes its bound, so the bound is wrong")
    if over or failed:
        return 1
    print(f"PASS: every subband magnitude is at most {largest:.0f}, under {args.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
