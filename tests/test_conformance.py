"""Model codestreams decoded by an independent HTJ2K decoder."""

import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.codestream import (BAND_ROWS, BLOCKS, TILE_WIDTH,  # noqa: E402
                              magnitude_bits, tile_codestream)
from model.ht_block import encode_block, reconstruct  # noqa: E402

DECODER = shutil.which("opj_decompress")

pytestmark = pytest.mark.skipif(
    DECODER is None,
    reason="needs opj_decompress 2.5 or newer (Debian package libopenjp2-tools)")

KINDS = ("noise", "ramp", "flat", "spikes", "extreme")
SEEDS = (1, 2, 3)
ROWS_PER_BAND = {1: 8, 2: 4, 3: 2}


# Reversible 5/3 transform, ISO/IEC 15444-1 Annex F, whole-sample
# symmetric extension

def _mirror(index, length):
    if index < 0:
        index = -index
    if index >= length:
        index = 2 * (length - 1) - index
    return index


def _analyse_1d(signal):
    length = len(signal)
    values = list(signal)
    if length == 1:
        return values, []
    for i in range(1, length, 2):
        values[i] -= (values[_mirror(i - 1, length)] + values[_mirror(i + 1, length)]) >> 1
    for i in range(0, length, 2):
        values[i] += (values[_mirror(i - 1, length)] + values[_mirror(i + 1, length)] + 2) >> 2
    return values[0::2], values[1::2]


def _synthesise_1d(low, high):
    length = len(low) + len(high)
    values = [0] * length
    values[0::2] = low
    values[1::2] = high
    if length == 1:
        return values
    for i in range(0, length, 2):
        values[i] -= (values[_mirror(i - 1, length)] + values[_mirror(i + 1, length)] + 2) >> 2
    for i in range(1, length, 2):
        values[i] += (values[_mirror(i - 1, length)] + values[_mirror(i + 1, length)]) >> 1
    return values


def _columns(rows):
    return [list(column) for column in zip(*rows)]


def _analyse_2d(image):
    # Vertical first, then horizontal
    low_columns = []
    high_columns = []
    for column in _columns(image):
        low, high = _analyse_1d(column)
        low_columns.append(low)
        high_columns.append(high)
    bands = []
    for rows in (_columns(low_columns), _columns(high_columns)):
        pairs = [_analyse_1d(row) for row in rows]
        bands.append(([low for low, _ in pairs], [high for _, high in pairs]))
    (ll, hl), (lh, hh) = bands
    return ll, hl, lh, hh


def _synthesise_2d(ll, hl, lh, hh):
    low_rows = [_synthesise_1d(a, b) for a, b in zip(ll, hl)]
    high_rows = [_synthesise_1d(a, b) for a, b in zip(lh, hh)]
    columns = [_synthesise_1d(low, high)
               for low, high in zip(_columns(low_rows), _columns(high_rows))]
    return _columns(columns)


def analyse(image):
    subbands = {}
    low = image
    for level in (1, 2, 3):
        low, hl, lh, hh = _analyse_2d(low)
        subbands[("HL", level)] = hl
        subbands[("LH", level)] = lh
        subbands[("HH", level)] = hh
    subbands[("LL", 3)] = low
    return subbands


def synthesise(subbands):
    low = subbands[("LL", 3)]
    for level in (3, 2, 1):
        low = _synthesise_2d(low, subbands[("HL", level)],
                             subbands[("LH", level)], subbands[("HH", level)])
    return low


def band_blocks(subbands, band):
    blocks = []
    for name, level in BLOCKS:
        rows = ROWS_PER_BAND[level]
        blocks.append([list(row) for row in
                       subbands[(name, level)][band * rows:(band + 1) * rows]])
    return blocks


def _sign_pattern(path, length):
    """Signs of the response of one coefficient to each input sample.

    path gives the low or high branch at each level, without rounding."""
    def response(position):
        values = [1.0 if n == position else 0.0 for n in range(length)]
        for branch in path:
            size = len(values)
            for i in range(1, size, 2):
                values[i] -= (values[_mirror(i - 1, size)] + values[_mirror(i + 1, size)]) / 2
            for i in range(0, size, 2):
                values[i] += (values[_mirror(i - 1, size)] + values[_mirror(i + 1, size)]) / 4
            values = values[0::2] if branch == "L" else values[1::2]
        return values[len(values) // 2]
    return [1 if response(position) >= 0 else -1 for position in range(length)]


# Test images, 10-bit unsigned

def make_image(kind, seed, bands):
    rng = random.Random("%s-%d" % (kind, seed))
    height = BAND_ROWS * bands
    if kind == "noise":
        return [[rng.randrange(1024) for _ in range(TILE_WIDTH)] for _ in range(height)]
    if kind == "ramp":
        slope_x = rng.choice((1, 2, 3))
        slope_y = rng.choice((-9, 5, 17))
        offset = rng.randrange(200)
        return [[min(1023, max(0, offset + slope_x * x + slope_y * y))
                 for x in range(TILE_WIDTH)] for y in range(height)]
    if kind == "flat":
        level = 512 if seed == 1 else rng.randrange(1024)
        return [[level] * TILE_WIDTH for _ in range(height)]
    if kind == "spikes":
        background = rng.randrange(300, 700)
        image = [[background] * TILE_WIDTH for _ in range(height)]
        for _ in range(12 * bands):
            image[rng.randrange(height)][rng.randrange(TILE_WIDTH)] = rng.choice((0, 1023))
        return image
    if kind == "extreme":
        # Full-swing sign patterns of the transform's own impulse responses,
        # which drive chosen subbands to their largest magnitudes
        vertical = _sign_pattern(("LLH", "LLL", "LH")[seed % 3], height)
        horizontal = []
        for path in ("LLL", "LLH", "LH", "H"):
            horizontal += _sign_pattern(path, TILE_WIDTH // 4)
        return [[1023 if h * v > 0 else 0 for h in horizontal] for v in vertical]
    raise ValueError(kind)


def decode(codestream, directory):
    source = directory / "tile.j2k"
    target = directory / "tile.pgm"
    source.write_bytes(codestream)
    result = subprocess.run([DECODER, "-i", str(source), "-o", str(target)],
                            capture_output=True, text=True, check=False)
    messages = result.stdout + result.stderr
    assert result.returncode == 0, messages
    assert "ERROR" not in messages and "WARNING" not in messages, messages
    return read_pgm(target.read_bytes())


def read_pgm(data):
    fields = []
    position = 0
    while len(fields) < 4:
        match = re.match(rb"\s*(?:#[^\n]*\n\s*)*(\S+)", data[position:])
        fields.append(match.group(1))
        position += match.end()
    position += 1
    width, height, largest = int(fields[1]), int(fields[2]), int(fields[3])
    assert fields[0] == b"P5" and largest == 1023
    pixels = data[position:]
    values = [pixels[2 * i] << 8 | pixels[2 * i + 1] for i in range(width * height)]
    return [values[row * width:(row + 1) * width] for row in range(height)]


def code_tile(image, planes, passes):
    """Codestream of the image and the model's own decoded image.

    planes[b] is the cleanup plane of band b, used for all its blocks."""
    bands = len(image) // BAND_ROWS
    subbands = analyse([[value - 512 for value in row] for row in image])
    rebuilt = {key: [list(row) for row in rows] for key, rows in subbands.items()}
    coded_bands = []
    for band in range(bands):
        coded = []
        for index, block in enumerate(band_blocks(subbands, band)):
            largest = max(abs(value) for row in block for value in row)
            assert largest < 1 << magnitude_bits(index)
            streams = encode_block(block, planes[band])
            block_passes = 0 if streams.empty else passes
            coded.append((streams, block_passes))
            name, level = BLOCKS[index]
            rows = ROWS_PER_BAND[level]
            for offset, row in enumerate(reconstruct(block, planes[band], block_passes)):
                rebuilt[(name, level)][band * rows + offset] = row
        coded_bands.append(coded)
    expected = [[min(1023, max(0, value + 512)) for value in row]
                for row in synthesise(rebuilt)]
    return tile_codestream(coded_bands), expected


@pytest.mark.parametrize("seed", SEEDS)
@pytest.mark.parametrize("kind", KINDS)
def test_plane_zero_is_lossless(kind, seed, tmp_path):
    image = make_image(kind, seed, bands=seed)
    codestream, expected = code_tile(image, [0] * seed, 1)
    assert expected == image
    assert decode(codestream, tmp_path) == image


@pytest.mark.parametrize("passes", (1, 2, 3))
@pytest.mark.parametrize("seed", SEEDS)
@pytest.mark.parametrize("kind", KINDS)
def test_truncated_planes_match_reconstruction(kind, seed, passes, tmp_path):
    # The decoder takes the middle of each remaining interval, as the
    # model's reconstruction does, so the images must agree exactly.
    rng = random.Random(seed * 10 + passes)
    bands = 1 + seed % 3
    image = make_image(kind, seed, bands)
    planes = [1] + [rng.randrange(1, 6) for _ in range(bands - 1)]
    codestream, expected = code_tile(image, planes, passes)
    assert decode(codestream, tmp_path) == expected


def test_extreme_content_reaches_large_magnitudes():
    image = make_image("extreme", 3, 4)
    subbands = analyse([[value - 512 for value in row] for row in image])
    largest = max(abs(value) for row in subbands[("HH", 3)] for value in row)
    assert 3700 <= largest < 1 << 13
