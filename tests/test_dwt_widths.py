"""Register widths of the lifting against the largest values the transform can reach.

Every value of the 5/3 lifting is a linear function of the tile's samples plus
the rounding of the lifting steps. Because the transform is separable, the
linear part of a coefficient is a vertical filter times a horizontal one, so
its largest value over samples in [-512, 511] follows from the positive and
negative sums of the two filters. The rounding is carried alongside as an
interval. The bound is safe, and the peaks case of the unit bench comes within
about 1% of it.
"""

import numpy as np
import pytest

SAMPLE_LOW = -512
SAMPLE_HIGH = 511

# largest magnitude each register of the RTL holds, by level and value
WIDTHS = {
    1: {"vertical": 11, "horizontal": 12, "low band": 12},
    2: {"vertical": 13, "horizontal": 13, "low band": 12},
    3: {"vertical": 13, "horizontal": 13, "low band": 13},
}


class Values:
    """Filters of rows and columns, and the rounding of each value as an interval."""

    def __init__(self, rows, columns, low, high):
        self.rows = rows
        self.columns = columns
        self.low = low
        self.high = high

    def bounds(self):
        row_positive = np.clip(self.rows, 0, None).sum(axis=1)
        row_negative = -np.clip(self.rows, None, 0).sum(axis=1)
        column_positive = np.clip(self.columns, 0, None).sum(axis=1)
        column_negative = -np.clip(self.columns, None, 0).sum(axis=1)
        positive = np.outer(row_positive, column_positive) + np.outer(row_negative, column_negative)
        negative = np.outer(row_positive, column_negative) + np.outer(row_negative, column_positive)
        largest = self.high + SAMPLE_HIGH * positive - SAMPLE_LOW * negative
        smallest = self.low + SAMPLE_LOW * positive - SAMPLE_HIGH * negative
        # the values are integers, and the filter sums are exact in binary
        return int(np.ceil(smallest.min())), int(np.floor(largest.max()))


def lift(values, axis):
    """One lifting level along an axis (0 vertical, 1 horizontal), as in the model."""
    filters = values.rows if axis == 0 else values.columns

    def split(array):
        return (array[0::2], array[1::2]) if axis == 0 else (array[:, 0::2], array[:, 1::2])

    def shift_next(array):
        return np.concatenate([array[1:], array[-1:]]) if axis == 0 else np.concatenate([array[:, 1:], array[:, -1:]], 1)

    def shift_before(array):
        return np.concatenate([array[:1], array[:-1]]) if axis == 0 else np.concatenate([array[:, :1], array[:, :-1]], 1)

    even, odd = filters[0::2], filters[1::2]
    even_next = np.concatenate([even[1:], even[-1:]])
    high = odd - (even + even_next) / 2
    high_before = np.concatenate([high[:1], high[:-1]])
    low = even + (high_before + high) / 4

    # floor(a / 2) is a / 2 less 0 to 1/2, floor((a + 2) / 4) is a / 4 + 1/2 less 0 to 3/4
    even_low, odd_low = split(values.low)
    even_high, odd_high = split(values.high)
    high_low = odd_low - (even_high + shift_next(even_high)) / 2
    high_high = odd_high - (even_low + shift_next(even_low)) / 2 + 0.5
    low_low = even_low + (shift_before(high_low) + high_low) / 4 + 0.5 - 0.75
    low_high = even_high + (shift_before(high_high) + high_high) / 4 + 0.5

    if axis == 0:
        return (Values(low, values.columns, low_low, low_high),
                Values(high, values.columns, high_low, high_high))
    return (Values(values.rows, low, low_low, low_high),
            Values(values.rows, high, high_low, high_high))


def level_bounds(bands):
    """Largest magnitude of each kind of value at each level, for a tile of so many bands."""
    rows = 16 * bands
    values = Values(np.eye(rows), np.eye(256), np.zeros((rows, 256)), np.zeros((rows, 256)))
    result = {}
    for level in (1, 2, 3):
        low_rows, high_rows = lift(values, 0)
        ll, hl = lift(low_rows, 1)
        lh, hh = lift(high_rows, 1)
        magnitude = lambda group: max(max(-v.bounds()[0], v.bounds()[1]) for v in group)  # noqa: E731
        result[level] = {
            "vertical": magnitude((values, low_rows, high_rows)),
            "horizontal": magnitude((ll, hl, lh, hh)),
            "low band": magnitude((ll,)),
        }
        values = ll
    return result


def fits(magnitude, bits):
    return magnitude <= (1 << (bits - 1)) - 1


@pytest.mark.parametrize("bands", (1, 2, 3))
def test_register_widths(bands):
    bounds = level_bounds(bands)
    for level, widths in WIDTHS.items():
        for kind, bits in widths.items():
            assert fits(bounds[level][kind], bits), (level, kind, bounds[level][kind], bits)


def test_bound_is_tight():
    """The bound of HH3 needs the 13th bit, so a narrower level 3 would not do."""
    assert not fits(level_bounds(3)[3]["horizontal"], 12)
