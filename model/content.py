"""Band contents for the test runs, from the parameters in tests/cases."""

import json
from pathlib import Path

import numpy as np

from model import dwt

CONTENTS = Path(__file__).resolve().parent.parent / "tests" / "cases" / "contents.json"
ROWS = dwt.BAND_ROWS
COLUMNS = dwt.TILE_COLUMNS


def load():
    with open(CONTENTS) as handle:
        return json.load(handle)


def texture(rng, amplitude, wave):
    rows, columns = np.mgrid[0:ROWS, 0:COLUMNS]
    phase = rng.uniform(0, 2 * np.pi, 3)
    pattern = wave * (np.sin(columns * 0.9 + phase[0]) * np.cos(rows * 1.3 + phase[1])
                      + 0.5 * np.sin((columns + 2 * rows) * 0.37 + phase[2]))
    detail = rng.integers(-amplitude, amplitude + 1, (ROWS, COLUMNS))
    return 512 + np.rint(pattern).astype(np.int64) + detail


def bursts(rng, amplitude, strips, columns):
    samples = np.full((ROWS, COLUMNS), 512, dtype=np.int64)
    for first_row, last_row in strips:
        for first_column, end_column in columns:
            shape = (last_row - first_row + 1, end_column - first_column)
            samples[first_row:last_row + 1, first_column:end_column] += rng.integers(-amplitude, amplitude + 1, shape)
    return samples


def blocks(rng, size, amplitude, noise):
    levels = rng.integers(-amplitude, amplitude + 1, (ROWS // size + 1, COLUMNS // size + 1))
    rows, columns = np.mgrid[0:ROWS, 0:COLUMNS]
    detail = rng.integers(-noise, noise + 1, (ROWS, COLUMNS))
    return 512 + levels[rows // size, columns // size] + detail


def step(low, high, row, column):
    samples = np.full((ROWS, COLUMNS), low, dtype=np.int64)
    samples[row:, column:] = high
    return samples


def extreme(rng, pattern):
    if pattern == "checker":
        rows, columns = np.mgrid[0:ROWS, 0:COLUMNS]
        return np.where((rows + columns) % 2, 1023, 0)
    return np.where(rng.integers(0, 2, (ROWS, COLUMNS)) == 1, 1023, 0)


def band(name, index=0, contents=None):
    """Samples (16 x 256, 0 to 1023) of one band of a named content.

    The index varies the seed, so neighbouring bands of a content differ.
    """
    spec = dict((contents or load())[name])
    kind = spec.pop("kind")
    spec.pop("after", None)
    rng = np.random.default_rng(spec.pop("seed", 0) + index)
    if kind == "texture":
        samples = texture(rng, **spec)
    elif kind == "flat":
        samples = np.full((ROWS, COLUMNS), spec["level"], dtype=np.int64)
    elif kind == "ramp":
        rows, columns = np.mgrid[0:ROWS, 0:COLUMNS]
        samples = spec["start"] + columns * spec["column_step"] + (rows + ROWS * index) * spec["row_step"]
    elif kind == "extreme":
        samples = extreme(rng, **spec)
    elif kind == "bursts":
        samples = bursts(rng, **spec)
    elif kind == "blocks":
        samples = blocks(rng, **spec)
    elif kind == "step":
        samples = step(**spec)
    else:
        raise ValueError(f"unknown content kind {kind}")
    return np.clip(samples, 0, 1023).astype(np.int64)


def sequence(name, bands, contents=None):
    """Content names of a tile of `bands` bands of a content.

    A content with "after" takes every other band, after a band of the
    content it names.
    """
    spec = (contents or load())[name]
    if "after" in spec:
        return [spec["after"] if index % 2 == 0 else name for index in range(bands)]
    return [name] * bands


def words(samples):
    """Input words of a block of rows, two samples a word."""
    samples = np.asarray(samples, dtype=np.int64)
    even = samples[:, 0::2].ravel()
    odd = samples[:, 1::2].ravel()
    return [int(a) | int(b) << 16 for a, b in zip(even, odd)]
