"""Model codestreams decoded by an independent HTJ2K decoder."""

import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import numpy as np  # noqa: E402

from model import dwt  # noqa: E402
from model.codestream import (BAND_ROWS, TILE_WIDTH, magnitude_bits,  # noqa: E402
                              tile_codestream)
from model.ht_block import encode_block, reconstruct  # noqa: E402

DECODER = shutil.which("opj_decompress")



def test_decoder_is_installed():
    # Without the independent decoder every conformance case below fails, never skips.
    assert DECODER is not None, "opj_decompress 2.5 or newer is needed (Debian package libopenjp2-tools)"

KINDS = ("noise", "ramp", "flat", "spikes", "extreme")
SEEDS = (1, 2, 3)


def _mirror(index, length):
    if index < 0:
        index = -index
    if index >= length:
        index = 2 * (length - 1) - index
    return index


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
    """Codestream of the image and the image the model itself rebuilds.

    planes[b] is the cleanup plane of every block of band b."""
    shifted = np.array(image, dtype=np.int64) - 512
    subbands = dwt.transform_tile(shifted)
    rebuilt = {key: values.copy() for key, values in subbands.items()}
    coded_bands = []
    for band, blocks in enumerate(dwt.tile_bands(shifted)):
        coded = []
        for index, block in enumerate(blocks):
            assert np.abs(block).max() < 1 << magnitude_bits(index)
            streams = encode_block(block, planes[band])
            block_passes = 0 if streams.empty else passes
            coded.append((streams, block_passes))
            height = dwt.BLOCK_HEIGHTS[index]
            rows = slice(band * height, (band + 1) * height)
            rebuilt[dwt.BLOCKS[index]][rows] = reconstruct(block, planes[band], block_passes)
        coded_bands.append(coded)
    expected = np.clip(dwt.inverse_tile(rebuilt) + 512, 0, 1023)
    return tile_codestream(coded_bands), expected.tolist()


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
    subbands = dwt.transform_tile(np.array(image, dtype=np.int64) - 512)
    largest = np.abs(subbands[(3, "HH")]).max()
    assert 3700 <= largest < 1 << 13


def synthetic_block(rng, index, kind):
    height = dwt.BLOCK_HEIGHTS[index]
    width = dwt.BLOCK_WIDTHS[index]
    # Keep pixels mostly inside 0 to 1023, so that clipping hides nothing
    limit = 1 << (5 if index == 6 else 7)
    if kind == "noise":
        return [[rng.randrange(-limit, limit) for _ in range(width)] for _ in range(height)]
    if kind == "sparse":
        block = [[0] * width for _ in range(height)]
        for _ in range(rng.randrange(1, 6)):
            block[rng.randrange(height)][rng.randrange(width)] = rng.randrange(-4 * limit, 4 * limit)
        return block
    if kind == "full":
        # All MagSgn bits are 1, which exercises the 0xFF stuffing
        value = -((1 << rng.randrange(1, limit.bit_length())) - 1)
        return [[value * rng.choice((0, 1, 1, 1)) for _ in range(width)] for _ in range(height)]
    raise ValueError(kind)


@pytest.mark.parametrize("seed", range(6))
def test_synthetic_blocks_match_reconstruction(seed, tmp_path):
    rng = random.Random(1000 + seed)
    bands = 2
    subbands = {key: np.zeros(((rows * bands), width), dtype=np.int64)
                for key, rows, width in zip(dwt.BLOCKS, dwt.BLOCK_HEIGHTS, dwt.BLOCK_WIDTHS)}
    rebuilt = {key: values.copy() for key, values in subbands.items()}
    coded_bands = []
    for band in range(bands):
        plane = rng.randrange(0, 4)
        passes = rng.choice((1, 2, 3)) if plane else 1
        coded = []
        for index in range(10):
            block = synthetic_block(rng, index, rng.choice(("noise", "sparse", "full")))
            streams = encode_block(block, plane)
            block_passes = 0 if streams.empty else passes
            coded.append((streams, block_passes))
            height = dwt.BLOCK_HEIGHTS[index]
            rows = slice(band * height, (band + 1) * height)
            rebuilt[dwt.BLOCKS[index]][rows] = reconstruct(block, plane, block_passes)
        coded_bands.append(coded)
    image = dwt.inverse_tile(rebuilt) + 512
    inside = np.mean((image >= 0) & (image <= 1023))
    assert inside > 0.9
    expected = np.clip(image, 0, 1023).tolist()
    assert decode(tile_codestream(coded_bands), tmp_path) == expected
