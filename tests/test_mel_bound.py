"""Upper bound on a block's MEL bytes, against the lane writer's staging limit."""

import copy

from model.ht_block import MelWriter

# A quad codes a MEL symbol only when its context is zero, and a quad pair of
# the first line pair codes one more when both quads have u_off set.
QUAD_PAIRS_PER_LINE_PAIR = 32
LINE_PAIRS = 4
MEL_SYMBOLS = 3 * QUAD_PAIRS_PER_LINE_PAIR + 2 * QUAD_PAIRS_PER_LINE_PAIR * (LINE_PAIRS - 1)

# MEL bytes a block may have before the writer's staging store can overflow
STAGING_LIMIT = 60


def writer_key(writer):
    """What decides a coder's later bytes: MEL state and run, the bits of the
    open byte (only whether all are ones matters) and the stuffing."""
    all_ones = writer.value == (1 << writer.count) - 1
    return writer.state, writer.run, writer.count, all_ones, writer.capacity


def duplicate(writer):
    twin = copy.copy(writer)
    twin.data = bytearray(writer.data)
    return twin


def most_mel_bytes(symbols):
    """Largest MEL segment, stuffing and termination included, over every
    sequence of at most the given number of symbols. Writers that share a key
    code every later symbol alike, so only the one with the most bytes is kept."""
    frontier = {writer_key(MelWriter()): MelWriter()}
    most = 0
    for step in range(symbols + 1):
        for writer in frontier.values():
            most = max(most, len(duplicate(writer).finish()))
        if step == symbols:
            break
        following = {}
        for writer in frontier.values():
            for bit in (0, 1):
                coded = duplicate(writer)
                coded.symbol(bit)
                key = writer_key(coded)
                if key not in following or len(coded.data) > len(following[key].data):
                    following[key] = coded
        frontier = following
    return most


def test_symbol_count():
    assert MEL_SYMBOLS == 288


def test_mel_bytes_within_staging_limit():
    most = most_mel_bytes(MEL_SYMBOLS)
    assert most == 54
    assert most <= STAGING_LIMIT
