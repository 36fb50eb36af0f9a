"""Bit-exact model of hte_slice: sample words in, coded band packets out."""

from dataclasses import dataclass, field

import numpy as np

from model import dwt

WORDS_PER_ROW = dwt.TILE_COLUMNS // 2
WORDS_PER_BAND = WORDS_PER_ROW * dwt.BAND_ROWS
START_OF_TILE = 1 << 31
LEVEL_SHIFT = 512
BLOCKS = len(dwt.BLOCKS)
BINS = 16
LEVEL3_FIRST_BLOCK = 6

# lane buffer, in bytes
MEL_BLOCK_BYTES = 64
BUFFER_BYTES = 2048

REGISTER_ID = 0x4854


@dataclass(frozen=True)
class Config:
    """Committed configuration, as register field values."""

    budget: int = 1536
    plane_min: int = 0
    plane_max: int = 10
    plane_offset: int = 0
    tile_bands: int = 8

    def registers(self):
        return {
            0x01: self.budget & 0xFFF,
            0x02: (self.plane_min & 0xF) | (self.plane_max & 0xF) << 4,
            0x03: self.plane_offset & 0xF,
            0x04: self.tile_bands & 0xFF,
        }

    @property
    def bands(self):
        return self.tile_bands or 1

    @property
    def offset(self):
        value = self.plane_offset & 0xF
        return value - 16 if value & 8 else value


@dataclass
class BlockStreams:
    empty: bool
    mel: bytes = b""
    vlc: bytes = b""
    magsgn: bytes = b""
    sigprop: bytes = b""
    magref: bytes = b""

    @property
    def cleanup(self):
        return self.magsgn + self.mel + self.vlc[::-1]

    def refinement(self, passes):
        if passes < 2:
            return b""
        if passes == 2:
            return self.sigprop
        return self.sigprop + self.magref[::-1]


@dataclass
class Lane:
    """What one lane reports for one band."""

    plane: int
    blocks: list
    mel: int
    magsgn: int
    vlc: int
    sigprop: int
    magref: int
    cleanup_fits: bool
    refine_fits: bool
    magref_fits: bool

    @property
    def cleanup_bytes(self):
        return self.mel + self.magsgn + self.vlc

    def total(self, passes):
        bytes_ = self.cleanup_bytes
        if passes >= 2:
            bytes_ += self.sigprop
        if passes == 3:
            bytes_ += self.magref
        return bytes_

    def valid(self, passes):
        if not self.cleanup_fits:
            return False
        if passes == 1:
            return True
        if self.plane == 0 or not self.refine_fits:
            return False
        return passes == 2 or self.magref_fits


@dataclass
class Band:
    """One band through rate control and the output."""

    index: int
    last: bool
    config: Config
    blocks: list
    histogram: list
    estimate_plane: int
    plane: int
    lanes: list
    lane: int
    passes: int
    overrun: bool
    words: list = field(default_factory=list)

    @property
    def header(self):
        return self.words[0]


def exponent(magnitudes):
    """Bit length of each magnitude (0 for zero)."""
    magnitudes = np.asarray(magnitudes, dtype=np.int64)
    bits = np.zeros(magnitudes.shape, dtype=np.int64)
    remaining = magnitudes.copy()
    while remaining.any():
        bits += remaining > 0
        remaining >>= 1
    return bits


def histogram(blocks):
    counts = np.zeros(BINS, dtype=np.int64)
    for block in blocks:
        counts += np.bincount(exponent(np.abs(block)).ravel(), minlength=BINS)[:BINS]
    return [int(count) for count in counts]


def estimate_bits(bins, plane):
    """S2(q) - (q - 2) * S1(q): eight times the plain estimate."""
    above = [(e, count) for e, count in enumerate(bins) if e > plane]
    return sum(e * count for e, count in above) - (plane - 2) * sum(count for _, count in above)


def estimate_bytes(bins, plane):
    return estimate_bits(bins, plane) // 8


def safe_bytes(bins, plane):
    """The plain estimate taken three times, the margin of the safe plane."""
    return 3 * estimate_bits(bins, plane) // 8


def choose_plane(bins, config):
    """The band's plane p from its histogram and the snapshot's limits.

    The safe plane is the smallest plane in the limits whose estimate fits
    three times over. Lane 0 goes one plane deeper when the plain estimate
    fits there and that plane is within the limits, so lane 1 always codes
    at the safe plane or a coarser one.
    """
    plane_min = config.plane_min & 0xF
    plane_max = max(plane_min, config.plane_max & 0xF)
    budget = min(config.budget, BUFFER_BYTES)
    estimate = plane_max
    for plane in range(plane_min, plane_max + 1):
        if safe_bytes(bins, plane) <= budget:
            deeper = plane - 1
            if deeper >= plane_min and estimate_bytes(bins, deeper) <= budget:
                estimate = deeper
            else:
                estimate = plane
            break
    plane = min(max(estimate + config.offset, plane_min), plane_max)
    return estimate, plane


class Encoder:
    """Block coder with a cache, so repeated content is coded once."""

    def __init__(self, encode_block=None):
        if encode_block is None:
            from model.ht_block import encode_block
        self.encode_block = encode_block
        self.cache = {}

    def __call__(self, coefficients, plane):
        coefficients = np.asarray(coefficients, dtype=np.int64)
        key = (coefficients.shape, coefficients.tobytes(), plane)
        if key not in self.cache:
            result = self.encode_block(coefficients, plane)
            if result.empty:
                streams = BlockStreams(True)
            else:
                streams = BlockStreams(
                    False,
                    bytes(result.mel),
                    bytes(result.vlc),
                    bytes(result.magsgn),
                    bytes(result.sigprop) if plane > 0 else b"",
                    bytes(result.magref) if plane > 0 else b"",
                )
            self.cache[key] = streams
        return self.cache[key]


def buffer_fits(streams, plane):
    """Fit flags of the two-front lane buffer: cleanup, SigProp and MagRef.

    Every block's cleanup streams are written before any refinement stream,
    so the cleanup fits when its bytes alone fit (and no block's MEL is above
    its staging size). SigProp may overwrite MagRef where the refinement
    fronts meet, so SigProp fits when the cleanup and SigProp bytes fit, and
    MagRef only when all bytes together do.
    """
    cleanup = sum(len(block.mel) + len(block.magsgn) + len(block.vlc) for block in streams)
    sigprop = sum(len(block.sigprop) for block in streams)
    magref = sum(len(block.magref) for block in streams)
    mel_fits = all(len(block.mel) <= MEL_BLOCK_BYTES for block in streams)
    cleanup_fits = mel_fits and cleanup <= BUFFER_BYTES
    refine_fits = cleanup_fits and plane > 0 and cleanup + sigprop <= BUFFER_BYTES
    magref_fits = refine_fits and cleanup + sigprop + magref <= BUFFER_BYTES
    return cleanup_fits, refine_fits, magref_fits


def code_lane(blocks, plane, encoder):
    streams = [encoder(block, plane) for block in blocks]
    mel = sum(len(s.mel) for s in streams)
    magsgn = sum(len(s.magsgn) for s in streams)
    vlc = sum(len(s.vlc) for s in streams)
    sigprop = sum(len(s.sigprop) for s in streams)
    magref = sum(len(s.magref) for s in streams)
    cleanup_fits, refine_fits, magref_fits = buffer_fits(streams, plane)
    return Lane(
        plane=plane,
        blocks=streams,
        mel=mel,
        magsgn=magsgn,
        vlc=vlc,
        sigprop=sigprop,
        magref=magref,
        cleanup_fits=cleanup_fits,
        refine_fits=refine_fits,
        magref_fits=magref_fits,
    )


def choose_candidate(lanes, budget):
    """First valid candidate within the budget: (lane, passes) or None."""
    limit = min(budget, BUFFER_BYTES)
    for lane_index, lane in enumerate(lanes):
        for passes in (3, 2, 1):
            if lane.valid(passes) and lane.total(passes) <= limit:
                return lane_index, passes
    return None


def pack_bytes(data):
    padded = data + bytes(-len(data) % 8)
    return [int.from_bytes(padded[i:i + 8], "little") for i in range(0, len(padded), 8)]


def band_packet(band):
    """Header, block headers and payload words of a band."""
    lane = band.lanes[band.lane]
    payload = b""
    block_words = []
    for index, streams in enumerate(lane.blocks):
        if band.overrun or streams.empty:
            block_words.append(index << 4)
            continue
        cleanup = streams.cleanup
        refinement = streams.refinement(band.passes)
        payload += cleanup + refinement
        block_words.append(band.passes | index << 4 | len(cleanup) << 8 | len(refinement) << 20)

    header = (
        band.passes
        | band.lane << 2
        | lane.plane << 4
        | int(band.last) << 8
        | int(band.overrun) << 9
        | band.index << 16
        | len(payload) << 32
    )
    return [header] + block_words + pack_bytes(payload)


@dataclass
class Status:
    bands: int = 0
    overruns: int = 0
    last: int = 0
    drops: int = 0

    def registers(self):
        return {
            0x08: self.bands & 0xFFFF,
            0x09: self.overruns & 0xFFFF,
            0x0A: self.last & 0xFFFF,
            0x0B: self.drops & 0xFFFF,
        }


def unpack_samples(words):
    """Shifted samples of a tile from its input words."""
    words = np.asarray(words, dtype=np.int64)
    even = (words & 0x3FF) - LEVEL_SHIFT
    odd = (words >> 16 & 0x3FF) - LEVEL_SHIFT
    samples = np.empty((len(words) // WORDS_PER_ROW, dwt.TILE_COLUMNS), dtype=np.int64)
    samples[:, 0::2] = even.reshape(-1, WORDS_PER_ROW)
    samples[:, 1::2] = odd.reshape(-1, WORDS_PER_ROW)
    return samples


class SliceModel:
    """State of the clk side from one release of rst_n.

    Feed it words with push() and committed sets with commit(); bands come
    out as each tile completes. A tile cut short by the end of the input
    yields nothing.
    """

    def __init__(self, config=None, encoder=None):
        self.config = config or Config()
        self.encoder = encoder if isinstance(encoder, Encoder) else Encoder(encoder)
        self.status = Status()
        self.bands = []
        self.tile_words = None
        self.snapshot = None
        self.previous_level3 = [0] * BINS
        self.tiles = 0

    def commit(self, config):
        self.config = config

    def push(self, word):
        if self.tile_words is None:
            if not word & START_OF_TILE:
                self.status.drops += 1
                return
            self.snapshot = self.config
            self.tile_words = []
        self.tile_words.append(word)
        if len(self.tile_words) == WORDS_PER_BAND * self.snapshot.bands:
            self.code_tile(self.tile_words, self.snapshot)
            self.tile_words = None

    def run(self, items):
        """Words (int) and commits (Config) in the order the slice sees them."""
        for item in items:
            if isinstance(item, Config):
                self.commit(item)
            else:
                self.push(item)
        return self

    def code_tile(self, words, config):
        band_blocks = dwt.tile_bands(unpack_samples(words))
        for index, blocks in enumerate(band_blocks):
            last = index == len(band_blocks) - 1
            self.code_band(index, last, blocks, config)
        self.tiles += 1

    def code_band(self, index, last, blocks, config):
        own = histogram(blocks[:LEVEL3_FIRST_BLOCK])
        bins = [count + earlier for count, earlier in zip(own, self.previous_level3)]
        self.previous_level3 = histogram(blocks[LEVEL3_FIRST_BLOCK:])

        estimate, plane = choose_plane(bins, config)
        lanes = [code_lane(blocks, (plane + lane) & 0xF, self.encoder) for lane in range(2)]
        choice = choose_candidate(lanes, config.budget)
        lane, passes = choice if choice else (0, 0)

        band = Band(
            index=index,
            last=last,
            config=config,
            blocks=blocks,
            histogram=bins,
            estimate_plane=estimate,
            plane=plane,
            lanes=lanes,
            lane=lane,
            passes=passes,
            overrun=choice is None,
        )
        band.words = band_packet(band)
        self.bands.append(band)

        self.status.bands += 1
        self.status.overruns += int(band.overrun)
        self.status.last = (band.header & 0xFF) | (index & 0xFF) << 8
        return band


def output_words(bands):
    """(data, last) pairs of the output stream."""
    stream = []
    for band in bands:
        for position, word in enumerate(band.words):
            stream.append((word, position == len(band.words) - 1))
    return stream
