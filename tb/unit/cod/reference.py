#!/usr/bin/env python3
"""Band packet reference and case generator for the output unit testbench."""

import argparse
import random

BLOCKS = 10
BUFFER_BYTES = 2048
MEL_BLOCK_BYTES = 64
STREAM_LIMITS = (MEL_BLOCK_BYTES, 2047, 2047, 1023, 1023)
READY_MODES = 4
HOLD_MODE = 4


def split(rng, total, parts, empty):
    """Random lengths of the given parts that add up to total, zero where empty."""
    live = [part for part in range(parts) if not empty[part]]
    lengths = [0] * parts
    if not live or total == 0:
        return lengths
    cuts = sorted(rng.randrange(total + 1) for _ in range(len(live) - 1))
    for part, low, high in zip(live, [0] + cuts, cuts + [total]):
        lengths[part] = high - low
    return lengths


def random_lane(rng, size):
    """Five stream lengths per block (MEL, MagSgn, VLC, SigProp, MagRef) that fit one buffer."""
    empty = [rng.random() < 0.2 for _ in range(BLOCKS)]
    if rng.random() < 0.05:
        empty = [True] * BLOCKS
    scale = {"small": 0.05, "medium": 0.5, "full": 1.0}[size]
    total = rng.randrange(int(BUFFER_BYTES * scale) + 1)
    if size == "full":
        total = BUFFER_BYTES - rng.randrange(16)
    cleanup_total = rng.choice([total, rng.randrange(total + 1)])
    mel_total = rng.randrange(min(cleanup_total, int(MEL_BLOCK_BYTES * BLOCKS * scale)) + 1)
    magsgn_total = rng.randrange(cleanup_total - mel_total + 1)
    refine_total = total - cleanup_total
    sigprop_total = rng.randrange(refine_total + 1)
    streams = [
        split(rng, mel_total, BLOCKS, empty),
        split(rng, magsgn_total, BLOCKS, empty),
        split(rng, cleanup_total - mel_total - magsgn_total, BLOCKS, empty),
        split(rng, sigprop_total, BLOCKS, empty),
        split(rng, refine_total - sigprop_total, BLOCKS, empty),
    ]
    # MEL bytes above a block's staging size go to its VLC
    for block in range(BLOCKS):
        excess = max(0, streams[0][block] - MEL_BLOCK_BYTES)
        streams[0][block] -= excess
        streams[2][block] += excess
    for stream, limit in zip(streams, STREAM_LIMITS):
        for block in range(BLOCKS):
            stream[block] = min(stream[block], limit)
    # a non-empty block with every length zero would read as empty
    for block in range(BLOCKS):
        if not empty[block] and all(stream[block] == 0 for stream in streams):
            for stream in streams:
                if sum(stream) > 0:
                    donor = max(range(BLOCKS), key=lambda other: stream[other])
                    stream[donor] -= 1
                    stream[block] += 1
                    break
    return [[stream[block] for stream in streams] for block in range(BLOCKS)]


def typical_lane(rng):
    """A detailed band: 1,536 cleanup bytes, most of them in the level-1 blocks."""
    shares = [330, 330, 330, 110, 110, 110, 54, 54, 54, 54]
    lengths = []
    for share in shares:
        mel = share // 10
        vlc = share * 3 // 10
        magsgn = share - mel - vlc
        lengths.append([mel, magsgn, vlc, rng.randrange(25), rng.randrange(25)])
    return lengths


def steady_lane(rng):
    """Block 0 alone, one long piece (its MagSgn, or its MEL and VLC), so that
    every read after the first brings a whole word."""
    lengths = [[0] * 5 for _ in range(BLOCKS)]
    total = rng.randrange(512, 2048)
    if rng.random() < 0.5:
        lengths[0][1] = total
    else:
        lengths[0][0] = rng.randrange(MEL_BLOCK_BYTES + 1)
        lengths[0][2] = total - lengths[0][0]
    return lengths


def lay_out(rng, lane_lengths):
    """Random stream bytes of every block, and the buffer that holds them on its two fronts.

    The upward front takes every block's MagSgn and then every block's SigProp.
    The downward front takes every block's MEL and VLC and then every block's
    MagRef, each piece placed below the last so that it reads upward in
    segment order. Bytes between the fronts are noise.
    """
    streams = []
    for lengths in lane_lengths:
        streams.append([bytes(rng.randrange(256) for _ in range(length)) for length in lengths])
    buffer = bytearray(rng.randrange(256) for _ in range(BUFFER_BYTES))
    upward = 0
    downward = BUFFER_BYTES

    def put_up(piece):
        nonlocal upward
        buffer[upward:upward + len(piece)] = piece
        upward += len(piece)

    def put_down(piece):
        nonlocal downward
        downward -= len(piece)
        buffer[downward:downward + len(piece)] = piece

    for mel, magsgn, vlc, _, _ in streams:
        put_up(magsgn)
        put_down(mel + vlc)
    for _, _, _, sigprop, magref in streams:
        put_up(sigprop)
        put_down(magref)
    assert upward <= downward
    return streams, bytes(buffer)


def packet(streams, passes, lane, plane, overrun, index, last):
    """The band's words: header, ten block headers, payload."""
    payload = b""
    block_words = []
    for block, (mel, magsgn, vlc, sigprop, magref) in enumerate(streams):
        if overrun or not (mel or magsgn or vlc or sigprop or magref):
            block_words.append(block << 4)
            continue
        cleanup = magsgn + mel + vlc
        refinement = b""
        if passes >= 2:
            refinement += sigprop
        if passes == 3:
            refinement += magref
        payload += cleanup + refinement
        block_words.append(passes | block << 4 | len(cleanup) << 8 | len(refinement) << 20)
    header = (
        (0 if overrun else passes)
        | lane << 2
        | plane << 4
        | last << 8
        | overrun << 9
        | index << 16
        | len(payload) << 32
    )
    padded = payload + bytes(-len(payload) % 8)
    words = [int.from_bytes(padded[i:i + 8], "little") for i in range(0, len(padded), 8)]
    return [header] + block_words + words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=int, default=300)
    parser.add_argument("--steady", type=int, default=40)
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lanes_count = args.lanes
    rng = random.Random(args.seed)

    with open(args.out, "w") as out:
        out.write(f"{args.cases + args.steady}\n")
        for case in range(args.cases):
            size = rng.choice(["small", "medium", "full"])
            lanes = [random_lane(rng, size) for _ in range(lanes_count)]
            if case == 0:
                lanes = [typical_lane(rng) for _ in range(lanes_count)]
            laid = [lay_out(rng, lengths) for lengths in lanes]
            buffers = [buffer for _, buffer in laid]
            lane = rng.randrange(lanes_count)
            overrun = int(rng.random() < 0.08)
            passes = 0 if overrun else rng.randrange(1, 4)
            if case == 0:
                lane, overrun, passes = 0, 0, 1
            plane = rng.randrange(16)
            index = rng.randrange(256)
            last = rng.randrange(2)
            ready_mode = case % READY_MODES
            size = "typical" if case == 0 else size
            gap = rng.choice([0, 1, 2, rng.randrange(50)])
            words = packet(laid[lane][0], passes, lane, plane, overrun, index, last)
            write_case(out, (lane, passes, plane, overrun, index, last, ready_mode, gap, 0), lanes, buffers, words)

        # One long piece under cod_ready holds: the reads run at the buffer's
        # full rate until the queue is full, and the payload must then leave
        # without a gap.
        for case in range(args.steady):
            lanes = [random_lane(rng, "full") for _ in range(lanes_count)]
            lane = rng.randrange(lanes_count)
            lanes[lane] = steady_lane(rng)
            laid = [lay_out(rng, lengths) for lengths in lanes]
            buffers = [buffer for _, buffer in laid]
            passes = rng.randrange(1, 4)
            plane = rng.randrange(16)
            index = rng.randrange(256)
            last = rng.randrange(2)
            ready_mode = HOLD_MODE if case % 2 == 0 else case // 2 % READY_MODES
            words = packet(laid[lane][0], passes, lane, plane, 0, index, last)
            write_case(out, (lane, passes, plane, 0, index, last, ready_mode, 0, 1), lanes, buffers, words)


def write_case(out, fields, lanes, buffers, words):
    """One case: choice and test fields, every lane's lengths and buffer, the expected words."""
    out.write(" ".join(str(field) for field in fields) + "\n")
    for lengths in lanes:
        out.write(" ".join(str(value) for block in lengths for value in block) + "\n")
    for data in buffers:
        out.write(" ".join(data[i:i + 4][::-1].hex() for i in range(0, BUFFER_BYTES, 4)) + "\n")
    out.write(f"{len(words)} " + " ".join(f"{word:016x}" for word in words) + "\n")


if __name__ == "__main__":
    main()
