#!/usr/bin/env python3
"""Band packet reference and case generator for the output unit testbench."""

import argparse
import random

BLOCKS = 10
MEL_BYTES = 128
CLEANUP_REGION = 1536 - 128
REFINE_REGION = 2048 - 1536
READY_MODES = 4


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
    """Five stream lengths per block, laid out as the lane buffer holds them."""
    empty = [rng.random() < 0.2 for _ in range(BLOCKS)]
    if rng.random() < 0.05:
        empty = [True] * BLOCKS
    scale = {"small": 0.05, "medium": 0.5, "full": 1.0}[size]
    mel_total = rng.randrange(int(MEL_BYTES * scale) + 1)
    cleanup_total = rng.randrange(int(CLEANUP_REGION * scale) + 1)
    if size == "full":
        cleanup_total = CLEANUP_REGION - rng.randrange(16)
        mel_total = MEL_BYTES - rng.randrange(4)
    magsgn_total = rng.randrange(cleanup_total + 1)
    refine_total = rng.randrange(int(REFINE_REGION * scale) + 1)
    sigprop_total = rng.randrange(refine_total + 1)
    streams = [
        split(rng, mel_total, BLOCKS, empty),
        split(rng, magsgn_total, BLOCKS, empty),
        split(rng, cleanup_total - magsgn_total, BLOCKS, empty),
        split(rng, sigprop_total, BLOCKS, empty),
        split(rng, refine_total - sigprop_total, BLOCKS, empty),
    ]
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
        lengths.append([mel, magsgn, vlc, rng.randrange(40), rng.randrange(40)])
    return lengths


def packet(lane_lengths, data, passes, lane, plane, overrun, index, last):
    """The band's words: header, ten block headers, payload."""
    sums = [0] * 5
    payload = b""
    block_words = []
    for block, (mel, magsgn, vlc, sigprop, magref) in enumerate(lane_lengths):
        magsgn_bytes = data[128 + sums[1]:128 + sums[1] + magsgn]
        mel_bytes = data[sums[0]:sums[0] + mel]
        vlc_bytes = data[1536 - sums[2] - vlc:1536 - sums[2]]
        sigprop_bytes = data[1536 + sums[3]:1536 + sums[3] + sigprop]
        magref_bytes = data[2048 - sums[4] - magref:2048 - sums[4]]
        for stream, length in enumerate((mel, magsgn, vlc, sigprop, magref)):
            sums[stream] += length
        if overrun or (mel, magsgn, vlc, sigprop, magref) == (0, 0, 0, 0, 0):
            block_words.append(block << 4)
            continue
        cleanup = magsgn_bytes + mel_bytes + vlc_bytes
        refinement = b""
        if passes >= 2:
            refinement += sigprop_bytes
        if passes == 3:
            refinement += magref_bytes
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
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lanes_count = args.lanes
    rng = random.Random(args.seed)

    with open(args.out, "w") as out:
        out.write(f"{args.cases}\n")
        for case in range(args.cases):
            size = rng.choice(["small", "medium", "full"])
            lanes = [random_lane(rng, size) for _ in range(lanes_count)]
            if case == 0:
                lanes = [typical_lane(rng) for _ in range(lanes_count)]
            buffers = [bytes(rng.randrange(256) for _ in range(2048)) for _ in range(lanes_count)]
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
            words = packet(lanes[lane], buffers[lane], passes, lane, plane, overrun, index, last)
            out.write(f"{lane} {passes} {plane} {overrun} {index} {last} {ready_mode} {gap}\n")
            for lengths in lanes:
                out.write(" ".join(str(value) for block in lengths for value in block) + "\n")
            for data in buffers:
                out.write(" ".join(data[i:i + 4][::-1].hex() for i in range(0, 2048, 4)) + "\n")
            out.write(f"{len(words)} " + " ".join(f"{word:016x}" for word in words) + "\n")


if __name__ == "__main__":
    main()
