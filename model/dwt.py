"""Reversible 5/3 transform of one tile and its split into the slice's bands."""

import numpy as np

TILE_COLUMNS = 256
BAND_ROWS = 16
LEVELS = 3

# store order of the ten blocks: (level, subband)
BLOCKS = (
    (1, "HL"), (1, "LH"), (1, "HH"),
    (2, "HL"), (2, "LH"), (2, "HH"),
    (3, "LL"), (3, "HL"), (3, "LH"), (3, "HH"),
)

BLOCK_WIDTHS = (128, 128, 128, 64, 64, 64, 32, 32, 32, 32)
BLOCK_HEIGHTS = (8, 8, 8, 4, 4, 4, 2, 2, 2, 2)


def lift(signal, axis):
    """One level of the 5/3 analysis along an axis of even length.

    The tile starts at an even coordinate, so even samples give the low
    band. Symmetric extension makes x[-1] = x[1] and x[n] = x[n - 2], which
    for the lifting means the next even sample past the end is the last one
    and the high sample before the start is the first one.
    """
    data = np.moveaxis(np.asarray(signal, dtype=np.int64), axis, 0)
    if data.shape[0] % 2:
        raise ValueError("odd length along the lifting axis")
    even = data[0::2]
    odd = data[1::2]

    even_next = np.concatenate([even[1:], even[-1:]])
    high = odd - np.floor_divide(even + even_next, 2)

    high_before = np.concatenate([high[:1], high[:-1]])
    low = even + np.floor_divide(high_before + high + 2, 4)

    return np.moveaxis(low, 0, axis), np.moveaxis(high, 0, axis)


def analyse_level(image):
    """Vertical then horizontal lifting; returns LL, HL, LH and HH."""
    low_rows, high_rows = lift(image, axis=0)
    ll, hl = lift(low_rows, axis=1)
    lh, hh = lift(high_rows, axis=1)
    return ll, hl, lh, hh


def transform_tile(samples):
    """Three-level transform of a tile of shifted samples (rows x 256).

    Returns a dict keyed by (level, subband) with the whole-tile subbands.
    """
    image = np.asarray(samples, dtype=np.int64)
    if image.shape[1] != TILE_COLUMNS or image.shape[0] % BAND_ROWS:
        raise ValueError("a tile is 256 columns and a whole number of bands")

    subbands = {}
    for level in range(1, LEVELS + 1):
        image, hl, lh, hh = analyse_level(image)
        subbands[(level, "HL")] = hl
        subbands[(level, "LH")] = lh
        subbands[(level, "HH")] = hh
    subbands[(LEVELS, "LL")] = image
    return subbands


def tile_bands(samples):
    """Blocks of every band of a tile, in store order.

    Band b holds level-1 subband rows 8b to 8b+7, level-2 rows 4b to 4b+3
    and level-3 rows 2b and 2b+1. Each band is a list of ten int arrays.
    """
    subbands = transform_tile(samples)
    band_count = np.asarray(samples).shape[0] // BAND_ROWS
    bands = []
    for band in range(band_count):
        blocks = []
        for key, height in zip(BLOCKS, BLOCK_HEIGHTS):
            rows = subbands[key][band * height:(band + 1) * height]
            blocks.append(np.array(rows, dtype=np.int64))
        bands.append(blocks)
    return bands


def inverse_lift(low, high, axis):
    """5/3 synthesis along one axis, the exact inverse of lift."""
    low = np.moveaxis(np.asarray(low, dtype=np.int64), axis, 0)
    high = np.moveaxis(np.asarray(high, dtype=np.int64), axis, 0)

    high_before = np.concatenate([high[:1], high[:-1]])
    even = low - np.floor_divide(high_before + high + 2, 4)
    even_next = np.concatenate([even[1:], even[-1:]])
    odd = high + np.floor_divide(even + even_next, 2)

    data = np.empty((even.shape[0] * 2,) + even.shape[1:], dtype=np.int64)
    data[0::2] = even
    data[1::2] = odd
    return np.moveaxis(data, 0, axis)


def inverse_tile(subbands):
    """Rebuilds the shifted samples from the subbands of transform_tile."""
    image = subbands[(LEVELS, "LL")]
    for level in range(LEVELS, 0, -1):
        low_rows = inverse_lift(image, subbands[(level, "HL")], axis=1)
        high_rows = inverse_lift(subbands[(level, "LH")], subbands[(level, "HH")], axis=1)
        image = inverse_lift(low_rows, high_rows, axis=0)
    return image
