"""Unit tests of the slice model with a stand-in block coder."""

from dataclasses import replace
from types import SimpleNamespace

import numpy as np
import pytest

from model import content
from model import dwt
from model import slice as hte
from model import timeline


# stand-in block coder with stream lengths that follow the content
def fake_encode(coefficients, plane):
    magnitudes = np.abs(np.asarray(coefficients))
    significant = (magnitudes >> plane) != 0
    if not significant.any():
        return SimpleNamespace(empty=True, mel=b"", vlc=b"", magsgn=b"", sigprop=b"", magref=b"")
    count = int(significant.sum())
    bits = int((hte.exponent(magnitudes[significant]) - plane + 1).sum())
    below = int(((magnitudes >> max(plane - 1, 0)) == 1).sum()) if plane else 0
    return SimpleNamespace(
        empty=False,
        mel=bytes([0x10 + plane]) * (1 + count // 64),
        vlc=bytes(range(2 + count // 16)),
        magsgn=bytes([0x80 | plane]) * ((bits + 7) // 8),
        sigprop=bytes([0x40]) * (1 + below // 4),
        magref=bytes(i & 0xFF for i in range(1 + count // 8)),
    )


def lane(cleanup=100, sigprop=20, magref=10, plane=3, mel=0):
    """Lane report with given totals, split as the buffer rules see them."""
    magsgn = cleanup - mel - cleanup // 4
    vlc = cleanup // 4
    block = SimpleNamespace(mel=bytes(mel), magsgn=bytes(magsgn), vlc=bytes(vlc), sigprop=bytes(sigprop), magref=bytes(magref))
    cleanup_fits, refine_fits, magref_fits = hte.buffer_fits([block], plane)
    return hte.Lane(
        plane=plane,
        blocks=[],
        mel=mel,
        magsgn=magsgn,
        vlc=vlc,
        sigprop=sigprop,
        magref=magref,
        cleanup_fits=cleanup_fits,
        refine_fits=refine_fits,
        magref_fits=magref_fits,
    )


def band_words(rows, generator):
    """Input words of `rows` rows, two samples a word."""
    samples = np.asarray(generator(rows), dtype=np.int64) & 0x3FF
    return [int(even) | int(odd) << 16 for even, odd in zip(samples[:, 0::2].ravel(), samples[:, 1::2].ravel())]


def noise(amplitude, seed):
    rng = np.random.default_rng(seed)
    return lambda rows: np.clip(512 + rng.integers(-amplitude, amplitude + 1, (rows, 256)), 0, 1023)


def flat(rows):
    return np.full((rows, 256), 512)


def tile(generators, start=True):
    words = []
    for generator in generators:
        words += band_words(16, generator)
    if start:
        words[0] |= hte.START_OF_TILE
    return words


# transform
def reference_lift(signal):
    """Annex F lifting written out sample by sample on an extended signal."""
    n = len(signal)

    def x(i):
        if i < 0:
            i = -i
        if i > n - 1:
            i = 2 * (n - 1) - i
        return int(signal[i])

    def high(k):
        return x(2 * k + 1) - (x(2 * k) + x(2 * k + 2)) // 2

    def high_extended(k):
        if k < 0:
            k = -k - 1
        return high(k)

    low = [x(2 * k) + (high_extended(k - 1) + high(k) + 2) // 4 for k in range(n // 2)]
    return low, [high(k) for k in range(n // 2)]


def test_lift_matches_annex_f():
    rng = np.random.default_rng(1)
    for length in (2, 4, 16, 256):
        signal = rng.integers(-512, 512, length)
        low, high = dwt.lift(signal, axis=0)
        expected_low, expected_high = reference_lift(signal)
        assert list(low) == expected_low
        assert list(high) == expected_high


def test_tile_transform_is_reversible():
    samples = np.random.default_rng(2).integers(-512, 512, (32, 256))
    assert np.array_equal(dwt.inverse_tile(dwt.transform_tile(samples)), samples)


def test_band_blocks_follow_row_mapping():
    samples = np.random.default_rng(3).integers(-512, 512, (48, 256))
    subbands = dwt.transform_tile(samples)
    bands = dwt.tile_bands(samples)
    assert len(bands) == 3
    for band, blocks in enumerate(bands):
        assert [block.shape for block in blocks] == list(zip(dwt.BLOCK_HEIGHTS, dwt.BLOCK_WIDTHS))
        assert np.array_equal(blocks[0], subbands[(1, "HL")][8 * band:8 * band + 8])
        assert np.array_equal(blocks[5], subbands[(2, "HH")][4 * band:4 * band + 4])
        assert np.array_equal(blocks[6], subbands[(3, "LL")][2 * band:2 * band + 2])


def test_flat_tile_has_no_detail():
    bands = dwt.tile_bands(np.full((32, 256), 100))
    for blocks in bands:
        assert all(not block.any() for index, block in enumerate(blocks) if index != 6)
        assert (blocks[6] == 100).all()


# plane estimate
def test_estimate_counts_bits_above_plane():
    bins = [0] * 16
    bins[5] = 64
    # 64 coefficients, each 5 - q magnitude bits plus two
    assert hte.estimate_bytes(bins, 2) == 64 * 5 // 8
    assert hte.estimate_bytes(bins, 4) == 64 * 3 // 8
    assert hte.estimate_bytes(bins, 5) == 0


def test_safe_estimate_takes_three_eighths_of_the_bits():
    bins = [0] * 16
    bins[3] = 1
    # one coefficient three bits above plane 2: 0 bytes plain, floor(9 / 8) safe
    assert hte.estimate_bits(bins, 2) == 3
    assert hte.estimate_bytes(bins, 2) == 0
    assert hte.safe_bytes(bins, 2) == 1
    bins[3] = 3
    assert (hte.estimate_bytes(bins, 2), hte.safe_bytes(bins, 2)) == (1, 3)


def test_plane_is_one_below_the_safe_plane():
    bins = [0] * 16
    bins[8] = 4096
    # 4096 * (10 - q) bits below plane 8 and none from it: plane 8 is the safe
    # plane, and plane 7's plain estimate of 1,536 bytes fits exactly
    assert hte.choose_plane(bins, hte.Config(budget=1536)) == (7, 7)
    assert hte.choose_plane(bins, hte.Config(budget=1535)) == (8, 8)
    assert hte.choose_plane(bins, hte.Config(budget=0)) == (8, 8)


# 1,024 coefficients in bin 8: plane 7 is safe from 1,152 bytes (3 * 3,072 / 8),
# its plain estimate is 384 bytes, and plane 6's is 512
def bin8_bins():
    bins = [0] * 16
    bins[8] = 1024
    return bins


def test_safe_plane_margin():
    assert hte.choose_plane(bin8_bins(), hte.Config(budget=1024)) == (7, 7)
    assert hte.choose_plane(bin8_bins(), hte.Config(budget=1151)) == (7, 7)
    assert hte.choose_plane(bin8_bins(), hte.Config(budget=1152)) == (6, 6)


def test_deeper_plane_needs_its_plain_estimate_to_fit():
    assert hte.choose_plane(bin8_bins(), hte.Config(budget=383)) == (8, 8)
    assert hte.choose_plane(bin8_bins(), hte.Config(budget=384)) == (7, 7)


def test_safe_plane_at_plane_min_goes_no_deeper():
    assert hte.choose_plane(bin8_bins(), hte.Config(budget=1024, plane_min=8)) == (8, 8)
    assert hte.choose_plane(bin8_bins(), hte.Config(budget=1024, plane_min=7)) == (7, 7)


def test_no_safe_plane_gives_plane_max():
    bins = [0] * 16
    bins[15] = 4096
    # 4096 * (17 - q) bits: even plane 10 needs 10,752 bytes to be safe
    assert hte.choose_plane(bins, hte.Config(budget=100)) == (10, 10)
    assert hte.choose_plane(bins, hte.Config(budget=100, plane_min=3, plane_max=1)) == (3, 3)
    assert hte.choose_plane(bin8_bins(), hte.Config(budget=1024, plane_max=7)) == (7, 7)


def test_safe_plane_budget_is_held_to_buffer_size():
    bins = [0] * 16
    bins[8] = 2048
    # at 4,095 bytes plane 5 would be safe (3,840) and plane 4 sent (1,536 plain)
    assert hte.choose_plane(bins, hte.Config(budget=2048)) == (7, 7)
    assert hte.choose_plane(bins, hte.Config(budget=4095)) == (7, 7)


def test_largest_sums():
    bins = [0] * 16
    bins[15] = 4096
    assert hte.estimate_bits(bins, 0) == 69632
    assert hte.choose_plane(bins, hte.Config(budget=4095, plane_max=15)) == (14, 14)
    assert hte.choose_plane(bins, hte.Config(budget=4095, plane_max=0)) == (0, 0)


def test_offset_and_clamp_follow_the_safe_plane():
    config = hte.Config(budget=1024)
    assert hte.choose_plane(bin8_bins(), replace(config, plane_offset=0xF)) == (7, 6)
    assert hte.choose_plane(bin8_bins(), replace(config, plane_offset=0x7)) == (7, 10)
    assert hte.choose_plane(bin8_bins(), replace(config, plane_offset=0x8, plane_min=2)) == (7, 2)
    assert hte.choose_plane(bin8_bins(), replace(config, plane_offset=0x7, plane_max=15)) == (7, 14)


def test_plane_limits_and_offset():
    bins = [0] * 16
    bins[8] = 4096
    assert hte.choose_plane(bins, hte.Config(plane_min=9, plane_max=12)) == (9, 9)
    assert hte.choose_plane(bins, hte.Config(plane_min=0, plane_max=5)) == (5, 5)
    assert hte.choose_plane(bins, hte.Config(plane_min=6, plane_max=2)) == (6, 6)
    assert hte.choose_plane(bins, hte.Config(plane_offset=0x3)) == (7, 10)
    assert hte.choose_plane(bins, hte.Config(plane_offset=0x8, plane_min=2)) == (7, 2)
    assert hte.choose_plane(bins, hte.Config(plane_offset=0xF, plane_max=15)) == (7, 6)


def test_detailed_band_after_flat_band_gets_its_own_plane():
    words = tile([flat, noise(300, 4)]) + tile([noise(300, 5)])
    model = hte.SliceModel(hte.Config(budget=1536, tile_bands=2), fake_encode)
    model.run(words[:2 * hte.WORDS_PER_BAND] + [hte.Config(budget=1536, tile_bands=1)] + words[2 * hte.WORDS_PER_BAND:])
    flat_band, detailed_band, first_of_tile = model.bands
    assert flat_band.plane == 0
    assert detailed_band.plane >= 5
    assert not detailed_band.overrun
    assert first_of_tile.plane >= 5
    assert not first_of_tile.overrun


def test_histogram_takes_own_levels_1_and_2_and_level_3_of_band_before():
    words = tile([noise(200, 6), noise(200, 7)]) + tile([noise(200, 8)])
    model = hte.SliceModel(hte.Config(tile_bands=2), fake_encode)
    model.run(words[:2 * hte.WORDS_PER_BAND] + [hte.Config(tile_bands=1)] + words[2 * hte.WORDS_PER_BAND:])
    first, second, third = model.bands
    assert first.histogram == hte.histogram(first.blocks[:6])
    for before, band in ((first, second), (second, third)):
        own = hte.histogram(band.blocks[:6])
        level3 = hte.histogram(before.blocks[6:])
        assert band.histogram == [a + b for a, b in zip(own, level3)]
    assert sum(first.histogram) == 3840
    assert sum(third.histogram) == 4096


def test_deep_detail_after_flat_band_is_not_sent_empty():
    # a band whose energy is mostly in levels 2 and 3, after a flat band: an
    # estimate from the band before's level-2 and level-3 bins sent it empty
    # at 1,536 bytes
    flat_words = content.words(content.band("flat"))
    detail_words = content.words(content.band("blocks"))
    words = flat_words + detail_words + flat_words
    words[0] |= hte.START_OF_TILE
    model = hte.SliceModel(hte.Config(budget=1536, plane_min=0, plane_max=10, tile_bands=3)).run(words)
    band = model.bands[1]
    assert not band.overrun
    assert band.lanes[band.lane].total(band.passes) <= 1536
    own = hte.histogram(band.blocks[:6])
    level3 = hte.histogram(model.bands[0].blocks[6:])
    assert band.histogram == [a + b for a, b in zip(own, level3)]


# candidates and the buffer
def test_buffer_front_limits():
    assert lane(cleanup=2048, sigprop=0, magref=0, mel=64).cleanup_fits
    assert not lane(cleanup=2049, sigprop=0, magref=0).cleanup_fits
    assert not lane(cleanup=500, mel=65).cleanup_fits
    assert lane(cleanup=1500, sigprop=400, magref=148).magref_fits
    assert not lane(cleanup=1500, sigprop=400, magref=149).magref_fits
    assert lane(cleanup=1500, sigprop=400, magref=149).refine_fits
    assert lane(cleanup=1500, sigprop=400, magref=149).cleanup_fits
    assert lane(cleanup=1500, sigprop=548, magref=0).refine_fits
    assert not lane(cleanup=1500, sigprop=549, magref=0).refine_fits


def test_overflowing_magref_leaves_two_pass_candidate():
    lanes = [lane(cleanup=1000, sigprop=700, magref=400, plane=4), lane(cleanup=600, sigprop=100, magref=50, plane=5)]
    assert not lanes[0].valid(3) and lanes[0].valid(2) and lanes[0].valid(1)
    assert hte.choose_candidate(lanes, 1001) == (0, 1)
    assert hte.choose_candidate(lanes, 999) == (1, 3)
    assert hte.choose_candidate(lanes, 1700) == (0, 2)
    assert hte.choose_candidate(lanes, 2048) == (0, 2)


def test_two_pass_candidate_chosen_when_magref_overflows():
    # 1,500 cleanup, 150 SigProp and 420 MagRef bytes: 2,070 in all
    lanes = [lane(cleanup=1500, sigprop=150, magref=420, plane=2), lane(cleanup=1100, sigprop=120, magref=300, plane=3)]
    assert lanes[0].total(3) == 2070
    assert hte.choose_candidate(lanes, 1700) == (0, 2)


def test_overflowing_sigprop_leaves_one_pass_candidate():
    lanes = [lane(cleanup=1000, sigprop=1100, magref=0, plane=4), lane(cleanup=600, sigprop=100, magref=50, plane=5)]
    assert not lanes[0].valid(3) and not lanes[0].valid(2) and lanes[0].valid(1)
    assert hte.choose_candidate(lanes, 2048) == (0, 1)


def test_cleanup_overflow_invalidates_lane():
    lanes = [lane(cleanup=2100, plane=2), lane(cleanup=700, sigprop=50, magref=30, plane=3)]
    assert not lanes[0].cleanup_fits
    assert hte.choose_candidate(lanes, 2048) == (1, 3)
    assert hte.choose_candidate(lanes, 4095) == (1, 3)


def test_nothing_fits():
    lanes = [lane(cleanup=900, plane=2), lane(cleanup=500, plane=3)]
    assert hte.choose_candidate(lanes, 499) is None
    assert hte.choose_candidate(lanes, 0) is None


def test_budget_is_held_to_buffer_size():
    lanes = [lane(cleanup=1536, mel=64, sigprop=300, magref=200, plane=2), lane(cleanup=10, plane=3)]
    assert lanes[0].total(3) == 2036
    assert hte.choose_candidate(lanes, 4000) == (0, 3)
    lanes[0].magref = 212
    lanes[0].sigprop = 300
    assert lanes[0].total(3) == 2048
    assert hte.choose_candidate(lanes, 4000) == (0, 3)


def test_plane_zero_has_no_refinement_candidates():
    lanes = [lane(cleanup=300, sigprop=0, magref=0, plane=0), lane(cleanup=200, plane=1)]
    assert hte.choose_candidate(lanes, 2048) == (0, 1)


def test_band_at_plane_zero_end_to_end():
    words = tile([noise(1, 9)])
    model = hte.SliceModel(hte.Config(budget=2048, plane_min=0, plane_max=0, tile_bands=1), fake_encode)
    band = model.run(words).bands[0]
    assert band.plane == 0
    assert band.lanes[0].sigprop == 0 and band.lanes[0].magref == 0
    assert (band.lane, band.passes) == (0, 1)
    assert band.lanes[1].plane == 1


def test_overflow_band_end_to_end():
    # budget just above the cleanup bytes of lane 0, whose refinement overflows
    words = tile([noise(10, 10)])
    config = hte.Config(budget=2048, plane_min=1, plane_max=1, tile_bands=1)
    band = hte.SliceModel(config, fake_encode).run(words).bands[0]
    lane0 = band.lanes[0]
    assert lane0.cleanup_fits and lane0.refine_fits and not lane0.magref_fits
    config = hte.Config(budget=lane0.cleanup_bytes + 1, plane_min=1, plane_max=1, tile_bands=1)
    band = hte.SliceModel(config, fake_encode).run(words).bands[0]
    assert (band.lane, band.passes) == (0, 1)
    assert band.header & 3 == 1
    config = hte.Config(budget=lane0.total(2), plane_min=1, plane_max=1, tile_bands=1)
    band = hte.SliceModel(config, fake_encode).run(words).bands[0]
    assert (band.lane, band.passes) == (0, 2)
    assert band.header & 3 == 2


def test_nothing_fits_end_to_end():
    words = tile([noise(300, 11)])
    model = hte.SliceModel(hte.Config(budget=0, plane_min=0, plane_max=0, tile_bands=1), fake_encode)
    band = model.run(words).bands[0]
    assert band.overrun
    assert band.words[0] == 1 << 9 | 1 << 8
    assert band.words[1:] == [index << 4 for index in range(10)]
    assert model.status.overruns == 1 and model.status.bands == 1


# packet and framing
def test_packet_layout():
    words = tile([noise(2, 12)])
    config = hte.Config(budget=2048, plane_min=2, plane_max=2, tile_bands=1)
    band = hte.SliceModel(config, fake_encode).run(words).bands[0]
    chosen = band.lanes[band.lane]
    payload = b""
    for index, word in enumerate(band.words[1:11]):
        streams = chosen.blocks[index]
        assert word >> 4 & 0xF == index
        assert word >> 8 & 0xFFF == len(streams.cleanup)
        assert word >> 20 & 0xFFF == len(streams.refinement(band.passes))
        payload += streams.magsgn + streams.mel + streams.vlc[::-1] + streams.sigprop + streams.magref[::-1]
    assert band.passes == 3
    assert band.header >> 32 == len(payload)
    packed = b"".join(word.to_bytes(8, "little") for word in band.words[11:])
    assert packed[:len(payload)] == payload
    assert packed[len(payload):] == bytes(len(packed) - len(payload))
    assert len(packed) - len(payload) < 8
    stream = hte.output_words([band])
    assert [last for _, last in stream] == [False] * (len(stream) - 1) + [True]


def test_framing_drops_and_snapshot():
    words = [5, 6, 7] + tile([flat, flat])
    words[3 + 100] |= hte.START_OF_TILE
    items = words[:3 + hte.WORDS_PER_BAND] + [hte.Config(tile_bands=1, budget=7)] + words[3 + hte.WORDS_PER_BAND:]
    model = hte.SliceModel(hte.Config(tile_bands=2, budget=900), fake_encode).run(items)
    assert model.status.drops == 3
    assert [band.index for band in model.bands] == [0, 1]
    assert [band.last for band in model.bands] == [False, True]
    assert all(band.config.budget == 900 for band in model.bands)
    assert model.status.last == (model.bands[1].header & 0xFF) | 1 << 8


def test_zero_bands_per_tile_is_one():
    model = hte.SliceModel(hte.Config(tile_bands=0), fake_encode).run(tile([flat]) + tile([flat]))
    assert [(band.index, band.last) for band in model.bands] == [(0, True), (0, True)]


# timeline
def test_timeline_of_sustained_flat_input():
    words = tile([flat] * 4)
    model = hte.SliceModel(hte.Config(tile_bands=4), fake_encode).run(words)
    bands = timeline.estimate(model.bands)
    assert len(bands) == 4
    for band in bands:
        assert band.reads == 1024
        assert band.packer_stalls == 0
        assert min(band.margins) > 0
    assert timeline.input_stall_cycles(bands) == 0


def test_timeline_counts_packer_stalls():
    words = tile([noise(500, 13)])
    config = hte.Config(budget=2048, plane_min=0, plane_max=0, tile_bands=1)
    band = hte.SliceModel(config, fake_encode).run(words).bands[0]
    estimate = timeline.estimate([band])[0]
    assert estimate.packer_stalls > 0
    assert estimate.lane_cycles > 1024 + 20


@pytest.mark.parametrize("budget", [0, 1, 2047, 2048, 4095])
def test_choice_is_within_budget(budget):
    words = tile([noise(100, 14)])
    config = hte.Config(budget=budget, tile_bands=1)
    band = hte.SliceModel(config, fake_encode).run(words).bands[0]
    if band.overrun:
        assert all(not band.lanes[k].valid(p) or band.lanes[k].total(p) > min(budget, 2048) for k in (0, 1) for p in (1, 2, 3))
    else:
        assert band.lanes[band.lane].total(band.passes) <= min(budget, 2048)


# design review of the 1.1 estimate
def single_band_tiles(bands, config):
    """Each band a tile of its own, coded from rst_n with one configuration."""
    words = []
    for samples in bands:
        tile = content.words(np.asarray(samples, dtype=np.int64))
        tile[0] |= hte.START_OF_TILE
        words += tile
    return hte.SliceModel(replace(config, tile_bands=1)).run(words).bands


@pytest.mark.xfail(strict=True, reason="design review finding 41: the band's own level 3 is not in the estimate")
def test_level3_band_after_grey_band_is_not_sent_empty():
    grey = np.full((dwt.BAND_ROWS, dwt.TILE_COLUMNS), 512)
    dark = np.full((dwt.BAND_ROWS, dwt.TILE_COLUMNS), 3)
    bands = single_band_tiles([grey, dark], hte.Config(budget=64))
    assert bands[1].histogram == [dwt.BAND_ROWS * dwt.TILE_COLUMNS] + [0] * 15
    assert not bands[1].overrun


@pytest.mark.xfail(strict=True, reason="design review finding 42: sparse detail of small amplitude is over 3 times short")
def test_sparse_small_detail_is_not_sent_empty():
    rng = np.random.default_rng(2024)
    subbands = {}
    for level in range(1, dwt.LEVELS + 1):
        for name in ("HL", "LH", "HH"):
            subbands[(level, name)] = np.zeros((dwt.BAND_ROWS >> level, dwt.TILE_COLUMNS >> level), dtype=np.int64)
    subbands[(dwt.LEVELS, "LL")] = np.zeros((dwt.BAND_ROWS >> dwt.LEVELS, dwt.TILE_COLUMNS >> dwt.LEVELS), dtype=np.int64)
    for name in ("HL", "LH", "HH"):
        detail = subbands[(1, name)]
        chosen = rng.random(detail.shape) < 0.04
        detail[chosen] = rng.choice([-1, 1], chosen.sum()) * 16
    samples = dwt.inverse_tile(subbands) + 512
    assert samples.min() >= 0 and samples.max() <= 1023
    band = single_band_tiles([samples], hte.Config(budget=200))[0]
    assert not band.overrun


def test_lane_one_wraps_to_plane_zero_at_plane_15():
    band = single_band_tiles([content.band("checker")], hte.Config(budget=1536, plane_max=15, plane_offset=7))[0]
    assert band.plane == 15
    assert band.lanes[1].plane == 0
    assert (band.lane, band.passes, band.overrun) == (0, 3, False)
    assert band.lanes[0].cleanup_bytes == 0
