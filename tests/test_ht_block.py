"""Tables, byte rules and round trips of the HT block coder model."""

import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.ht_block import encode_block, exponent, reconstruct  # noqa: E402
from model.ht_tables import (CXT_VLC_INITIAL, CXT_VLC_OTHER,  # noqa: E402
                             MEL_EXPONENT, encoder_rom, encoder_table,
                             uvlc_fields)

SIZES = [(height, width) for height in (2, 4, 8) for width in (32, 64, 128)]


# Decoder of the model's segments, written from the decoding side

class ForwardReader:
    def __init__(self, data, fill):
        self.data = data
        self.fill = fill
        self.position = 0
        self.bits = []
        self.previous = 0

    def bit(self):
        if not self.bits:
            byte = self.data[self.position] if self.position < len(self.data) else self.fill
            self.position += 1
            count = 7 if self.previous == 0xFF else 8
            self.bits = [(byte >> i) & 1 for i in range(count)]
            self.previous = byte
        return self.bits.pop(0)

    def value(self, length):
        return sum(self.bit() << i for i in range(length))


class ReverseReader:
    def __init__(self, data, start, end, first_bits=None):
        # Reads data[start - 1], data[start - 2], ... down to data[end]
        self.data = data
        self.position = start
        self.end = end
        self.bits = []
        self.previous_above_8f = True
        if first_bits is not None:
            self.bits = first_bits

    def bit(self):
        if not self.bits:
            self.position -= 1
            byte = self.data[self.position] if self.position >= self.end else 0
            stuffed = self.previous_above_8f and (byte & 0x7F) == 0x7F
            self.bits = [(byte >> i) & 1 for i in range(7 if stuffed else 8)]
            self.previous_above_8f = byte > 0x8F
        return self.bits.pop(0)

    def value(self, length):
        return sum(self.bit() << i for i in range(length))


class MelReader:
    def __init__(self, data):
        self.data = data
        self.position = 0
        self.bits = []
        self.previous = 0
        self.state = 0
        self.zeros = 0
        self.one = False

    def _bit(self):
        if not self.bits:
            byte = self.data[self.position] if self.position < len(self.data) else 0xFF
            self.position += 1
            count = 7 if self.previous == 0xFF else 8
            self.bits = [(byte >> i) & 1 for i in range(count - 1, -1, -1)]
            self.previous = byte
        return self.bits.pop(0)

    def symbol(self):
        while True:
            if self.zeros:
                self.zeros -= 1
                return 0
            if self.one:
                self.one = False
                return 1
            size = MEL_EXPONENT[self.state]
            if self._bit():
                self.zeros = 1 << size
                self.state = min(self.state + 1, 12)
            else:
                run = 0
                for _ in range(size):
                    run = run << 1 | self._bit()
                self.zeros = run
                self.one = True
                self.state = max(self.state - 1, 0)


def _codebooks():
    books = {}
    for initial, table in ((True, CXT_VLC_INITIAL), (False, CXT_VLC_OTHER)):
        for entry in table:
            books[(initial, entry.context, entry.bits)] = entry
    return books


CODEBOOKS = _codebooks()


def read_codeword(reader, initial, context):
    bits = ""
    while len(bits) < 7:
        bits += str(reader.bit())
        entry = CODEBOOKS.get((initial, context, bits))
        if entry is not None:
            return entry
    raise AssertionError("no codeword for context %d" % context)


def read_prefix(reader):
    for prefix in (1, 2, 3):
        if reader.bit():
            return prefix
    return 5


def read_suffix(reader, prefix):
    return prefix + reader.value({1: 0, 2: 0, 3: 1, 5: 5}[prefix])


def decode_block(cleanup, refinement, height, width, plane, passes):
    """Values rebuilt from the segments, at the middle of each interval."""
    length = len(cleanup)
    scup = cleanup[-1] << 4 | (cleanup[-2] & 0xF)
    assert 2 <= scup <= min(length, 4079)
    magsgn = ForwardReader(cleanup[:length - scup], 0xFF)
    mel = MelReader(cleanup[length - scup:length])
    first = cleanup[-2] >> 4
    first_bits = [(first >> i) & 1 for i in range(3 if first & 7 == 7 else 4)]
    vlc = ReverseReader(cleanup, length - 2, length - scup, first_bits)
    vlc.previous_above_8f = (cleanup[-2] | 0xF) > 0x8F

    mu = [[0] * width for _ in range(height)]
    negative = [[0] * width for _ in range(height)]
    exponents = [[0] * width for _ in range(height)]
    for top in range(0, height, 2):
        initial = top == 0
        left_rho = 0
        for left in range(0, width, 4):
            quads = []
            for quad_left in (left, left + 2):
                if initial:
                    context = (left_rho & 1) | (left_rho >> 1 & 1) | (left_rho >> 1 & 6)
                else:
                    above = mu[top - 1]

                    def sig(column):
                        return 1 if 0 <= column < width and above[column] else 0
                    context = ((sig(quad_left - 1) | sig(quad_left))
                               | ((left_rho >> 2 | left_rho >> 3) & 1) << 1
                               | (sig(quad_left + 1) | sig(quad_left + 2)) << 2)
                entry = None
                if context or mel.symbol():
                    entry = read_codeword(vlc, initial, context)
                rho = entry.rho if entry else 0
                quads.append((quad_left, entry))
                left_rho = rho

            u_off = [1 if entry and entry.u_off else 0 for _, entry in quads]
            u = [0, 0]
            if initial and u_off == [1, 1]:
                if mel.symbol():
                    prefixes = [read_prefix(vlc), read_prefix(vlc)]
                    u = [read_suffix(vlc, prefix) + 2 for prefix in prefixes]
                else:
                    prefix = read_prefix(vlc)
                    if prefix > 2:
                        second = vlc.bit() + 1
                        u = [read_suffix(vlc, prefix), second]
                    else:
                        prefixes = [prefix, read_prefix(vlc)]
                        u = [read_suffix(vlc, p) for p in prefixes]
            else:
                prefixes = [read_prefix(vlc) if flag else 0 for flag in u_off]
                u = [read_suffix(vlc, p) if p else 0 for p in prefixes]

            for (quad_left, entry), residual in zip(quads, u):
                if entry is None or entry.rho == 0:
                    continue
                kappa = 1
                if not initial and bin(entry.rho).count("1") > 1:
                    largest = max(exponents[top - 1][c] for c in range(quad_left - 1, quad_left + 3)
                                  if 0 <= c < width)
                    kappa = max(1, largest - 1)
                u_bound = residual + kappa
                samples = ((top, quad_left), (top + 1, quad_left),
                           (top, quad_left + 1), (top + 1, quad_left + 1))
                for index, (row, column) in enumerate(samples):
                    if not entry.rho >> index & 1:
                        continue
                    implicit = entry.e_k >> index & 1
                    count = u_bound - implicit
                    coded = magsgn.value(count) | (entry.e_1 >> index & 1) << count
                    mu[row][column] = (coded >> 1) + 1
                    negative[row][column] = coded & 1
                    exponents[row][column] = exponent(mu[row][column])

    # Value and lowest known plane of every sample
    known = [[(mu[r][c] << plane, plane) if mu[r][c] else None for c in range(width)]
             for r in range(height)]
    if passes >= 2:
        sigprop = ForwardReader(refinement, 0)
        magref = ReverseReader(refinement, len(refinement), 0)
        added = [[0] * width for _ in range(height)]
        for top in range(0, height, 4):
            bottom = min(top + 4, height)
            for group in range(0, width, 4):
                newly = []
                for column in range(group, group + 4):
                    for row in range(top, bottom):
                        if mu[row][column]:
                            continue
                        near = any(mu[r][c] or added[r][c]
                                   for r in range(row - 1, row + 2)
                                   for c in range(column - 1, column + 2)
                                   if 0 <= r < height and 0 <= c < width)
                        if near and sigprop.bit():
                            added[row][column] = 1
                            newly.append((row, column))
                for row, column in newly:
                    negative[row][column] = sigprop.bit()
                    known[row][column] = (1 << (plane - 1), plane - 1)
            if passes == 3:
                for column in range(width):
                    for row in range(top, bottom):
                        if mu[row][column]:
                            value = (mu[row][column] << 1 | magref.bit()) << (plane - 1)
                            known[row][column] = (value, plane - 1)

    result = [[0] * width for _ in range(height)]
    for row in range(height):
        for column in range(width):
            if known[row][column] is None:
                continue
            value, lowest = known[row][column]
            if lowest > 0:
                value += 1 << (lowest - 1)
            result[row][column] = -value if negative[row][column] else value
    return result


# Block contents

def random_block(rng, height, width, kind):
    if kind == "noise":
        amplitude = 1 << rng.randrange(1, 15)
        return [[rng.randrange(-amplitude, amplitude) for _ in range(width)] for _ in range(height)]
    if kind == "sparse":
        block = [[0] * width for _ in range(height)]
        for _ in range(rng.randrange(1, 6)):
            block[rng.randrange(height)][rng.randrange(width)] = rng.choice((-1, 1)) * rng.randrange(1, 1 << 14)
        return block
    if kind == "ones":
        return [[rng.choice((-1, 0, 1)) << 3 for _ in range(width)] for _ in range(height)]
    if kind == "full":
        # Every MagSgn bit a 1, so the stream is all 0xFF stuffing
        value = -((1 << rng.randrange(1, 15)) - 1)
        return [[value] * width for _ in range(height)]
    if kind == "mixed":
        return [[int(rng.gauss(0, 1) * (1 << rng.randrange(0, 12))) for _ in range(width)]
                for _ in range(height)]
    raise ValueError(kind)


KINDS = ("noise", "sparse", "ones", "full", "mixed")


def corpus():
    rng = random.Random(15444)
    cases = []
    for height, width in SIZES:
        for kind in KINDS:
            for _ in range(3):
                cases.append((random_block(rng, height, width, kind), rng.randrange(0, 6)))
    return cases


CORPUS = corpus()


# Tables

@pytest.mark.parametrize("table", (CXT_VLC_INITIAL, CXT_VLC_OTHER))
def test_codes_are_prefix_free_and_complete(table):
    for context in range(8):
        codes = [entry.bits for entry in table if entry.context == context]
        for code in codes:
            assert not any(other != code and other.startswith(code) for other in codes)
        assert sum(Fraction(1, 2 ** len(code)) for code in codes) == 1


@pytest.mark.parametrize("table", (CXT_VLC_INITIAL, CXT_VLC_OTHER))
def test_row_fields_are_consistent(table):
    for entry in table:
        assert entry.e_1 & ~entry.e_k == 0
        assert entry.e_k & ~entry.rho == 0
        assert entry.u_off or entry.e_k == 0
        assert entry.rho or entry.context


@pytest.mark.parametrize("initial", (True, False))
def test_every_quad_the_encoder_meets_has_a_codeword(initial):
    table = encoder_table(initial)
    for context in range(8):
        for rho in range(16):
            if context == 0 and rho == 0:
                continue
            for emb in range(16):
                if emb & ~rho or (emb and not rho):
                    continue
                entry = table[(context, rho, emb)]
                assert (entry.context, entry.rho, entry.u_off) == (context, rho, 1 if emb else 0)
                assert emb & entry.e_k == entry.e_1


@pytest.mark.parametrize("initial", (True, False))
def test_own_decoder_reads_every_codeword_back(initial):
    rng = random.Random(7)
    table = CXT_VLC_INITIAL if initial else CXT_VLC_OTHER
    for entry in table:
        bits = entry.bits + "".join(rng.choice("01") for _ in range(8))
        reader = ForwardReader(b"", 0)
        reader.bits = [int(bit) for bit in bits]
        assert read_codeword(reader, initial, entry.context) == entry


def test_uvlc_round_trip():
    for u in range(1, 33):
        prefix, suffix, length = uvlc_fields(u)
        reader = ForwardReader(b"", 0)
        reader.bits = [int(bit) for bit in prefix] + [(suffix >> i) & 1 for i in range(length)]
        assert read_suffix(reader, read_prefix(reader)) == u
    with pytest.raises(ValueError):
        uvlc_fields(33)


# Streams and segments

@pytest.mark.parametrize("number", range(len(CORPUS)))
def test_segments_decode_to_the_reconstruction(number):
    block, plane = CORPUS[number]
    height, width = len(block), len(block[0])
    streams = encode_block(block, plane)
    for passes in ((1, 2, 3) if plane else (1,)):
        expected = reconstruct(block, plane, 0 if streams.empty else passes)
        if streams.empty:
            assert not any(any(row) for row in expected)
            continue
        cleanup = streams.cleanup_segment()
        refinement = streams.refinement_segment(passes)
        assert decode_block(cleanup, refinement, height, width, plane, passes) == expected


def _marker_free(segment):
    pairs = zip(segment, segment[1:])
    return all(not (first == 0xFF and second > 0x8F) for first, second in pairs)


@pytest.mark.parametrize("number", range(len(CORPUS)))
def test_segments_follow_the_byte_rules(number):
    block, plane = CORPUS[number]
    streams = encode_block(block, plane)
    if streams.empty:
        assert (streams.mel, streams.vlc, streams.magsgn, streams.sigprop, streams.magref) == (b"",) * 5
        return
    cleanup = streams.cleanup_segment()
    assert cleanup[-1] << 4 | (cleanup[-2] & 0xF) == len(streams.mel) + len(streams.vlc)
    assert streams.vlc[0] == cleanup[-1]
    assert streams.mel[-1:] != b"\xff" and streams.magsgn[-1:] != b"\xff"
    assert _marker_free(cleanup) and cleanup[-1] != 0xFF
    if plane == 0:
        assert streams.sigprop == b"" and streams.magref == b""
        with pytest.raises(ValueError):
            streams.refinement_segment(2)
        return
    assert streams.sigprop and streams.sigprop[-1] != 0xFF
    for passes in (2, 3):
        refinement = streams.refinement_segment(passes)
        assert _marker_free(refinement) and refinement[-1] != 0xFF
    assert streams.refinement_segment(2) == streams.sigprop
    assert streams.refinement_segment(3)[:len(streams.sigprop)] == streams.sigprop


def test_corpus_reaches_the_stuffing_cases():
    seen = set()
    for block, plane in CORPUS:
        streams = encode_block(block, plane)
        if streams.empty:
            seen.add("empty")
            continue
        for name in ("mel", "magsgn", "sigprop"):
            if b"\xff" in getattr(streams, name):
                seen.add(name)
        for name in ("vlc", "magref"):
            data = getattr(streams, name)
            if any(first > 0x8F and second & 0x7F == 0x7F and second < 0x80
                   for first, second in zip(data, data[1:])):
                seen.add(name)
    assert seen >= {"empty", "mel", "magsgn", "sigprop", "vlc", "magref"}, seen


def test_empty_block_and_numpy_input():
    numpy = pytest.importorskip("numpy")
    block = numpy.zeros((4, 64), dtype=numpy.int64)
    block[1, 5] = 7
    assert encode_block(block, 3).empty
    assert not encode_block(block, 2).empty
    assert encode_block(block, 2) == encode_block(block.tolist(), 2)


def test_known_block_streams():
    # One sample of -5 at plane 0 in a 2x32 block, worked by hand: MEL 0
    # for the first quad, then run bits for 14 zeros and a closing 1. The
    # VLC holds the codeword 1111110 (c 0, rho 1, e_k 1), 00 for the empty
    # quad in context 1, then prefix 001 and suffix 0 for u = 3; a 0 is
    # stuffed after the first three 1s. MagSgn holds 1, 0, 0 padded with 1s.
    block = [[0] * 32 for _ in range(2)]
    block[0][0] = -5
    streams = encode_block(block, 0)
    assert streams.mel == bytes([0x7F, 0x80])
    assert streams.magsgn == bytes([0xF9])
    assert streams.vlc == bytes([0x00, 0x76, 0x07, 0x01])
    assert streams.cleanup_segment() == bytes([0xF9, 0x7F, 0x80, 0x01, 0x07, 0x76, 0x00])


@pytest.mark.parametrize("initial", (True, False))
def test_encoder_rom_matches_the_table(initial):
    words = encoder_rom(initial)
    for (context, rho, emb), entry in encoder_table(initial).items():
        word = words[context << 8 | rho << 4 | emb]
        length = word >> 7 & 7
        bits = "".join(str(word >> position & 1) for position in range(length))
        assert (bits, word >> 10) == (entry.bits, entry.e_k)
    assert sum(1 for word in words if word) == len(encoder_table(initial))
