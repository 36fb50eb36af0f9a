#!/usr/bin/env python3
"""Unit tests of the coding lane.

The packer testbenches check the forward packer (MagSgn, SigProp and MEL tails,
and MagSgn turning to SigProp) and the reverse packer against bit-serial
references. The writer testbench feeds random streams to the writer's five
packer ports, once with random byte counts and once with four bytes a cycle
from every packer, which keeps port A busy and both write queues full, and
checks the buffer layout, lengths and fit flags. Directed writer bands follow:
flush-full, in which a final flush finds its write queue without room, once
on each front, mel-limit, in which two blocks of 60 MEL bytes fill the
staging store, and mel-stop, in which the MEL packer's three bytes after a
held 0xFF arrive as the writer stops it behind a waiting block of 13 or 14
words, so the store ends with all 16 words in use. The lane testbench takes
bands of ten blocks (noise, sparse, flat, large magnitudes, ramps, isolated
quads, mixed), coded by model.ht_block at planes 0 to 12, squeezed bands
whose SigProp or MagRef bytes end near the buffer's end, and bands whose last
cleanup block still has MagSgn bytes in the forward packer when the first
refinement strings are ready, as quad pairs in the store's two scan orders
with random input gaps. Directed bands without input gaps follow: block 9's
MagSgn ending in a whole 0xFF as the forward packer turns to SigProp, the
refinement fronts meeting while MagRef words still wait for the port, a
block's 45 MEL bytes waiting for the downward front while the next block's VLC
bits arrive, handover bands in which the lane stalls while the lower pair of
a refinement group waits with signs unlike its upper pair's, and bands with
11-bit MEL strings, the longest a quad pair gives. It compares the lengths,
totals, fit flags and every buffer byte that a valid candidate sends, read
back through the output ports."""

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import ht_block  # noqa: E402
from model.ht_block import encode_block  # noqa: E402
from model.slice import BUFFER_BYTES, MEL_BLOCK_BYTES  # noqa: E402

BUILD = Path(os.environ.get("LANE_BUILD", ROOT / "build" / "lane"))
RTL_FOLDER = None
SIZES = [(8, 128)] * 3 + [(4, 64)] * 3 + [(2, 32)] * 4

SRAM_MODELS = [
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

RTL = [
    "tb/cells/sg13g2_slgcp_1.sv",
    "rtl/hte_clock_gate.sv",
    "rtl/hte_sram_512x32_2p.sv",
    "rtl/hte_lane_queue.sv",
    "rtl/hte_lane_decode.sv",
    "rtl/hte_lane_vlc_rom.sv",
    "rtl/hte_lane_uvlc.sv",
    "rtl/hte_lane_mel.sv",
    "rtl/hte_lane_cleanup.sv",
    "rtl/hte_lane_refine.sv",
    "rtl/hte_lane_magsgn_packer.sv",
    "rtl/hte_lane_vlc_packer.sv",
    "rtl/hte_lane_writer.sv",
    "rtl/hte_lane.sv",
    "tb/unit/lane/tb_lane.sv",
]


# block contents

def noise_block(rng, height, width, scale):
    return [[int(rng.choice((-1, 1)) * min(32767, int(rng.expovariate(1.0 / scale))))
             for _ in range(width)] for _ in range(height)]


def sparse_block(rng, height, width, scale, density):
    return [[(rng.choice((-1, 1)) * rng.randint(1, scale) if rng.random() < density else 0)
             for _ in range(width)] for _ in range(height)]


def flat_block(height, width, value):
    return [[value] * width for _ in range(height)]


def large_block(rng, height, width):
    return [[rng.choice((-1, 1)) * rng.randint(16384, 32767) if rng.random() < 0.7 else 0
             for _ in range(width)] for _ in range(height)]


def ramp_block(height, width, step):
    return [[(column * step + row * 3) % 2000 - 1000 for column in range(width)]
            for row in range(height)]


def isolated_block(rng, height, width, period):
    block = [[0] * width for _ in range(height)]
    for line_pair in range(height // 2):
        for quad in range(width // 2):
            if (quad + line_pair) % period == 0:
                block[2 * line_pair + rng.randint(0, 1)][2 * quad + rng.randint(0, 1)] = rng.choice((-1, 1))
    return block


def dense_block(rng, height, width, plane, density, upper):
    low = 1 << plane
    return [[rng.choice((-1, 1)) * (rng.randint(low, upper) if rng.random() < density else rng.randint(0, low - 1))
             for _ in range(width)] for _ in range(height)]


def band_blocks(rng, kind):
    blocks = []
    for index, (height, width) in enumerate(SIZES):
        choice = kind
        if kind == "mixed":
            choice = rng.choice(["noise", "sparse", "flat", "large", "ramp", "zero", "isolated"])
        if choice == "noise":
            blocks.append(noise_block(rng, height, width, rng.choice((2, 8, 40, 300))))
        elif choice == "sparse":
            blocks.append(sparse_block(rng, height, width, rng.choice((3, 60, 2000)),
                                       rng.choice((0.01, 0.05, 0.2))))
        elif choice == "flat":
            blocks.append(flat_block(height, width, rng.choice((0, 1, -5, 100))))
        elif choice == "large":
            blocks.append(large_block(rng, height, width))
        elif choice == "isolated":
            blocks.append(isolated_block(rng, height, width, rng.randint(2, 7)))
        elif choice == "ramp":
            blocks.append(ramp_block(height, width, rng.randint(1, 40)))
        else:
            blocks.append(flat_block(height, width, 0))
    return blocks


# store order and pair words

def sign_magnitude(value):
    return (0x8000 if value < 0 else 0) | min(abs(value), 0x7FFF)


def pair_word(block, line_pair, column):
    word = 0
    for quad in range(2):
        left = 4 * column + 2 * quad
        top = 2 * line_pair
        samples = (block[top][left], block[top][left + 1], block[top + 1][left], block[top + 1][left + 1])
        for slot, value in enumerate(samples):
            word |= sign_magnitude(value) << (64 * quad + 16 * slot)
    return word


def scan_order(height, width, scan):
    line_pairs = height // 2
    columns = width // 4
    if scan == 0:
        return [(lp, column) for lp in range(line_pairs) for column in range(columns)]
    stripe = 2 if line_pairs > 1 else 1
    return [(first + offset, column)
            for first in range(0, line_pairs, stripe)
            for column in range(columns)
            for offset in range(stripe)]


def band_pairs(blocks):
    pairs = []
    for scan in (0, 1):
        for index, block in enumerate(blocks):
            order = scan_order(len(block), len(block[0]), scan)
            for position, (line_pair, column) in enumerate(order):
                pairs.append((index, scan, int(position == 0), int(position == len(order) - 1),
                              pair_word(block, line_pair, column)))
    return pairs


# expected buffer

def band_totals(streams):
    cleanup = sum(len(s.mel) + len(s.magsgn) + len(s.vlc) for s in streams)
    sigprop = sum(len(s.sigprop) for s in streams)
    magref = sum(len(s.magref) for s in streams)
    return cleanup, sigprop, magref


def expected_band(blocks, plane):
    streams = [encode_block(block, plane) for block in blocks]
    for s in streams:
        if plane == 0:
            s.sigprop = b""
            s.magref = b""
    cleanup, sigprop, magref = band_totals(streams)
    mel_fits = all(len(s.mel) <= MEL_BLOCK_BYTES for s in streams)
    cleanup_fits = mel_fits and cleanup <= BUFFER_BYTES
    refine_fits = cleanup_fits and plane > 0 and cleanup + sigprop <= BUFFER_BYTES
    magref_fits = refine_fits and cleanup + sigprop + magref <= BUFFER_BYTES

    # only the bytes that a valid candidate sends are compared
    upward = b"".join(s.magsgn for s in streams)
    downward = b"".join(s.vlc + s.mel[::-1] for s in streams)
    if refine_fits:
        upward += b"".join(s.sigprop for s in streams)
    if magref_fits:
        downward += b"".join(s.magref for s in streams)
    buffer = {}
    if cleanup_fits:
        for address, value in enumerate(upward):
            buffer[address] = value
        for offset, value in enumerate(downward):
            buffer[BUFFER_BYTES - 1 - offset] = value

    words = []
    for index in range(BUFFER_BYTES // 4):
        expected = 0
        mask = 0
        for lane in range(4):
            address = 4 * index + lane
            if address in buffer:
                expected |= buffer[address] << (8 * lane)
                mask |= 0xFF << (8 * lane)
        if mask:
            words.append((index, expected, mask))

    lengths = [(len(s.mel), len(s.magsgn), len(s.vlc), len(s.sigprop), len(s.magref)) for s in streams]
    return {
        "cleanup_fits": cleanup_fits,
        "refine_fits": refine_fits,
        "magref_fits": magref_fits,
        "check_cleanup": cleanup_fits,
        "check_refine": refine_fits or (plane == 0 and cleanup_fits),
        "cleanup": cleanup,
        "sigprop": sigprop,
        "magref": magref,
        "lengths": lengths,
        "words": words,
    }


# Squeezed bands: six dense blocks set the bulk of the bytes and the four small
# blocks are redrawn until one total hits its target exactly. The targets put
# the end of SigProp or MagRef at the last free byte or one past it, and
# include a band like 1,500 cleanup, 150 SigProp and 420 MagRef bytes.
SQUEEZES = [
    ("magref-over", "all", 2070),
    ("sigprop-edge", "sigprop", 2048),
    ("sigprop-over-one", "sigprop", 2049),
    ("sigprop-over", "sigprop", 2100),
    ("magref-edge", "all", 2048),
    ("magref-over-one", "all", 2049),
]


def squeezed_blocks(rng, plane, quantity, target):
    low = 1 << plane

    def measure(streams):
        cleanup, sigprop, magref = band_totals(streams)
        return cleanup + sigprop + (magref if quantity == "all" else 0)

    for _ in range(4):
        density = rng.choice((0.7, 0.8, 0.9))
        seed = rng.randrange(1 << 30)

        def bulk(upper):
            bulk_rng = random.Random(seed)
            blocks = [dense_block(bulk_rng, height, width, plane, density, upper) for height, width in SIZES[:6]]
            return blocks, [encode_block(block, plane) for block in blocks]

        # smallest magnitude range that leaves at most 125 bytes to the four
        # small blocks, which give 80 to 140
        lowest, highest = low, 8 * low
        while lowest < highest:
            middle = (lowest + highest) // 2
            if measure(bulk(middle)[1]) < target - 125:
                lowest = middle + 1
            else:
                highest = middle
        blocks, streams = bulk(lowest)

        for _ in range(2000):
            small = [dense_block(rng, height, width, plane, rng.random(), rng.randint(low, 4 * low))
                     for height, width in SIZES[6:]]
            every = streams + [encode_block(block, plane) for block in small]
            if (measure(every) == target and band_totals(every)[0] <= BUFFER_BYTES
                    and all(len(s.mel) <= MEL_BLOCK_BYTES for s in every)):
                return blocks + small
    raise RuntimeError(f"no squeezed band for {quantity} bytes {target} at plane {plane}")


def handover_blocks(rng, plane):
    """Refinement members and MagRef bits from the first stripe of block 0, and a
    last cleanup block whose MagSgn strings are long runs of ones, so that the
    forward packer still holds MagSgn bytes when the refinement scan begins."""
    low = 1 << plane
    blocks = [dense_block(rng, height, width, plane, 0.5, 2 * low) for height, width in SIZES[:3]]
    blocks += [sparse_block(rng, height, width, 4 * low, 0.05) for height, width in SIZES[3:9]]
    height, width = SIZES[9]
    top = 14 - plane
    blocks.append([[-(low << rng.randint(top - 1, top)) for _ in range(width)] for _ in range(height)])
    return blocks


def magsgn_ends_in_ff(block, plane):
    """Whether the block's MagSgn bits end with a whole 0xFF byte, which the coder drops."""
    seen = []

    class Recorder(ht_block.ForwardWriter):
        def finish_magsgn(self):
            seen.append(self.count == 0 and bool(self.data) and self.data[-1] == 0xFF)
            return super().finish_magsgn()

    original = ht_block.ForwardWriter
    ht_block.ForwardWriter = Recorder
    try:
        encode_block(block, plane)
    finally:
        ht_block.ForwardWriter = original
    return bool(seen and seen[0])


def turn_blocks(rng, plane):
    """Handover band whose block 9 MagSgn ends in a whole 0xFF at the last bit. The
    last quad pair of block 9 is redrawn, as runs of ones of other lengths, until
    the model says so."""
    low = 1 << plane
    blocks = handover_blocks(rng, plane)
    blocks[0] = dense_block(rng, 8, 128, plane, 0.6, 2 * low)
    last = blocks[9]
    top = 14 - plane
    for _ in range(5000):
        for row in range(2):
            for column in range(28, 32):
                last[row][column] = rng.choice((0, -(low << rng.randint(top - 4, top))))
        if magsgn_ends_in_ff(last, plane):
            return blocks
    raise RuntimeError(f"no block 9 with a final 0xFF at plane {plane}")


def meeting_blocks(rng, plane):
    """A band like 1,500 cleanup, 150 SigProp and 420 MagRef bytes: blocks 0 to 2
    give the refinement bytes and blocks 3 to 9, every sample significant, are
    redrawn until the cleanup is near a drawn size and the refinement fronts meet
    while the two-pass candidate fits."""
    low = 1 << plane
    density = rng.choice((0.6, 0.7, 0.8))
    for _ in range(5):
        target = rng.randint(1450, 1800)
        head = [dense_block(rng, height, width, plane, density, 2 * low) for height, width in SIZES[:3]]
        streams = [encode_block(block, plane) for block in head]
        for _ in range(200):
            top = rng.randint(2, 9)
            filler = [[[rng.choice((-1, 1)) * rng.randint(low, low << rng.randint(1, top)) for _ in range(width)]
                       for _ in range(height)] for height, width in SIZES[3:]]
            every = streams + [encode_block(block, plane) for block in filler]
            cleanup, sigprop, magref = band_totals(every)
            if (abs(cleanup - target) <= 40 and cleanup + sigprop <= BUFFER_BYTES < cleanup + sigprop + magref
                    and all(len(s.mel) <= MEL_BLOCK_BYTES for s in every)):
                return head + filler
    raise RuntimeError(f"no meeting band at plane {plane}")


def mel_heavy_block(rng, plane):
    """A 128x8 block of lone top-left samples that are all MEL events. In the first
    line pair a significant quad takes the next quad's event away, so there every
    third quad is significant, and below it every other one."""
    low = 1 << plane
    block = [[0] * 128 for _ in range(8)]
    places = [(0, quad) for quad in range(3, 64, 3)]
    places += [(2 * line_pair, quad) for line_pair in range(1, 4) for quad in range(1, 64, 2)]
    for row, quad in places:
        block[row][2 * quad] = rng.choice((-1, 1)) * rng.randint(low, 2 * low - 1)
    return block


def mel_wait_blocks(rng, plane, block):
    """A sparse block with 40 to 54 MEL bytes followed by a dense one, whose VLC
    bits come while the sparse block's MEL bytes still wait for the downward front."""
    low = 1 << plane
    blocks = [sparse_block(rng, height, width, 4 * low, 0.02) for height, width in SIZES]
    blocks[block] = mel_heavy_block(rng, plane)
    mel = len(encode_block(blocks[block], plane).mel)
    if not 40 <= mel <= 54:
        raise RuntimeError(f"{mel} MEL bytes in block {block} at plane {plane}")
    height, width = SIZES[block + 1]
    blocks[block + 1] = dense_block(rng, height, width, plane, 0.9, 64 * low)
    return blocks


def mel_long_blocks(rng, plane):
    """A sparse band whose blocks 0 and 1 each send an 11-bit MEL string, the
    longest a quad pair gives: two significant symbols at MEL states 12 and 11.
    In block 0 the 64 zero symbols of the first line pair come before two lone
    samples in the second, and in block 1 the 54 zero symbols of 27 quad pairs
    come before a pair whose quads both have u above 2, so that the second
    symbol is the initial line pair's one for both u_off."""
    low = 1 << plane
    blocks = [sparse_block(rng, height, width, 4 * low, 0.02) for height, width in SIZES]
    for index in (0, 1):
        blocks[index] = flat_block(8, 128, 0)
    for column in (0, 2):
        blocks[0][2][column] = rng.choice((-1, 1)) * rng.randint(low, 2 * low - 1)
    for column in (108, 110):
        blocks[1][0][column] = rng.choice((-1, 1)) * rng.randint(8 * low, 16 * low - 1)
    return blocks


# Directed bands, each from its own seed and sent without input gaps, so that
# its timing does not depend on the bands before it. The seeds were picked
# from a search in which the band reached its state and a broken writer,
# packer, refinement or cleanup stage failed it. The testbench's counters
# confirm the state on every run.
def directed_cases():
    for plane, seed in TURN_SEEDS:
        yield f"turn-ff-{plane}", plane, turn_blocks(random.Random(seed), plane), 0
    for plane, seed in MEETING_SEEDS:
        yield f"meeting-{plane}", plane, meeting_blocks(random.Random(seed), plane), 0
    for plane, block, seed in MEL_WAIT_SEEDS:
        yield f"mel-wait-{block}-{plane}", plane, mel_wait_blocks(random.Random(seed), plane, block), 0
    for plane, seed in SIGN_WAIT_SEEDS:
        yield f"sign-wait-{plane}", plane, handover_blocks(random.Random(seed), plane), 0
    for plane, seed in MEL_LONG_SEEDS:
        yield f"mel-long-{plane}", plane, mel_long_blocks(random.Random(seed), plane), 0


TURN_SEEDS = [(2, 6), (4, 3), (5, 19)]
MEETING_SEEDS = [(5, 6)]
MEL_WAIT_SEEDS = [(3, 1, 1), (4, 0, 2)]
SIGN_WAIT_SEEDS = [(1, 2), (3, 1)]
MEL_LONG_SEEDS = [(2, 1), (6, 2)]

# what the testbench must count in a directed band for it to have reached its state
REACHED = {
    "handover-": "handover",
    "turn-ff-": "handover",
    "meeting-": "magref-first",
    "mel-wait-": "mel-wait",
    "sign-wait-": "sign-wait",
    "mel-long-": "mel-long",
}


def cases(rng, count):
    kinds = ["noise", "sparse", "flat", "large", "ramp", "mixed", "zero", "isolated"]
    for number in range(count):
        kind = kinds[number % len(kinds)]
        plane = rng.choice((0, 1, 2, 3, 4, 5, 6, 6, 8, 12))
        if kind == "noise" and number % 3 == 0:
            plane = rng.randint(3, 7)
        if kind == "isolated":
            plane = 0
        yield f"{kind}-{number}", plane, band_blocks(rng, kind), -1
    for name, quantity, target in SQUEEZES:
        for plane in (4, 6):
            yield f"{name}-{plane}", plane, squeezed_blocks(rng, plane, quantity, target), -1
    for plane in (1, 3, 5):
        yield f"handover-{plane}", plane, handover_blocks(rng, plane), -1
    yield from directed_cases()


FLAG_NAMES = {
    (0, 0, 0): "no candidate",
    (1, 0, 0): "one pass only",
    (1, 1, 0): "up to two passes",
    (1, 1, 1): "all three passes",
}


def write_cases(path, rng, count):
    bands = list(cases(rng, count))
    summary = dict.fromkeys(FLAG_NAMES.values(), 0)
    with open(path, "w") as out:
        out.write(f"bands {len(bands)}\n")
        for label, plane, blocks, gaps in bands:
            pairs = band_pairs(blocks)
            expect = expected_band(blocks, plane)
            flags = (int(expect["cleanup_fits"]), int(expect["refine_fits"]), int(expect["magref_fits"]))
            summary[FLAG_NAMES[flags]] += 1
            out.write(f"band {plane} {len(pairs)} {gaps} {label}\n")
            for block, scan, first, last, word in pairs:
                out.write(f"{block} {scan} {first} {last} {word:032x}\n")
            out.write("expect {} {} {} {} {} {} {} {}\n".format(
                *flags, int(expect["check_cleanup"]), int(expect["check_refine"]),
                expect["cleanup"], expect["sigprop"], expect["magref"]))
            for lengths in expect["lengths"]:
                out.write(" ".join(str(value) for value in lengths) + "\n")
            out.write(f"words {len(expect['words'])}\n")
            for index, expected, mask in expect["words"]:
                out.write(f"{index} {expected:08x} {mask:08x}\n")
    return summary


PACKER_BENCHES = [
    ("magsgn", "tb_magsgn_packer", ["-GMODE=0"], ["rtl/hte_lane_magsgn_packer.sv", "tb/unit/lane/tb_magsgn_packer.sv"]),
    ("sigprop", "tb_magsgn_packer", ["-GMODE=1"], ["rtl/hte_lane_magsgn_packer.sv", "tb/unit/lane/tb_magsgn_packer.sv"]),
    ("mel", "tb_magsgn_packer", ["-GMODE=2"], ["rtl/hte_lane_magsgn_packer.sv", "tb/unit/lane/tb_magsgn_packer.sv"]),
    ("turn", "tb_magsgn_packer", ["-GMODE=3"], ["rtl/hte_lane_magsgn_packer.sv", "tb/unit/lane/tb_magsgn_packer.sv"]),
    ("reverse", "tb_vlc_packer", [], ["rtl/hte_lane_vlc_packer.sv", "tb/unit/lane/tb_vlc_packer.sv"]),
]


def source(path):
    if RTL_FOLDER is not None and path.startswith("rtl/"):
        return str(RTL_FOLDER / Path(path).name)
    return str(ROOT / path)


def build(name, top, options, files):
    folder = BUILD / f"obj_{name}"
    command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", top,
               "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Mdir", str(folder)] + options + files
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        return None
    return folder / f"V{top}"


def run_packers(seeds):
    passed = failed = 0
    if seeds == 0:
        return passed, failed
    for name, top, options, files in PACKER_BENCHES:
        binary = build(name, top, options, [source(f) for f in files])
        for seed in range(1, seeds + 1):
            if binary is None:
                failed += 1
                continue
            result = subprocess.run([str(binary), f"+seed={seed}"], capture_output=True, text=True)
            ok = result.returncode == 0 and "PASS" in result.stdout
            print(f"{'PASS' if ok else 'FAIL'} packer {name} seed {seed}")
            if not ok:
                print(result.stdout[-2000:])
            passed += int(ok)
            failed += int(not ok)
    return passed, failed


def run_writer(seeds, options=(), name="writer", directed=("flush-full", "mel-limit", "mel-stop")):
    passed = failed = 0
    files = [source(f) for f in ("rtl/hte_lane_writer.sv", "tb/unit/lane/tb_writer.sv")]
    binary = build(name, "tb_writer", list(options), files)
    runs = [(f"full={full} seed {seed}", [f"+seed={seed}", f"+full={full}"])
            for full in (0, 1) for seed in range(1, seeds + 1)]
    runs += [(f"directed {band}", ["+seed=1", f"+directed={band}"]) for band in directed]
    for label, arguments in runs:
        if binary is None:
            failed += 1
            continue
        result = subprocess.run([str(binary)] + arguments, capture_output=True, text=True)
        lines = result.stdout.splitlines()
        for line in lines:
            if line.startswith(("FAIL", "band ", "queues")) or ("flush-" in line and "directed" in label):
                print(f"writer {label}: {line}")
        counts = [line.split() for line in lines if line.endswith(" failed")]
        if result.returncode != 0 or not counts or counts[-1][2] != "0" or counts[-1][0] == "0":
            failed += 1
            print(f"FAIL writer {label}")
        else:
            passed += 1
            print(f"PASS writer {label}, {counts[-1][0]} bands")
    return passed, failed


def release_writer(commit):
    """The writer of an earlier release, from git, for the directed writer bands.
    The writers of releases 1.0 and 1.1 write through a bit mask, not nibble enables."""
    folder = BUILD / f"release_{commit}"
    folder.mkdir(parents=True, exist_ok=True)
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", commit, "rtl/hte_lane_writer.sv"],
                             capture_output=True, check=True)
    subprocess.run(["tar", "-x", "-C", str(folder)], input=archive.stdout, check=True)
    rtl = folder / "rtl"
    options = ["-DWRITE_MASK"] if "write_mask" in (rtl / "hte_lane_writer.sv").read_text() else []
    return rtl, options


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bands", type=int, default=60)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--gaps", type=int, default=20, help="percent of cycles without a quad pair")
    parser.add_argument("--packer-seeds", type=int, default=3)
    parser.add_argument("--writer-seeds", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the lane testbench")
    parser.add_argument("--rtl", type=Path, help="take the RTL from this folder instead of rtl/")
    parser.add_argument("--build", type=Path, help="folder for the simulator's build")
    parser.add_argument("--release", metavar="COMMIT",
                        help="run only the directed writer bands, on the writer of this commit")
    arguments = parser.parse_args()

    global BUILD, RTL_FOLDER
    if arguments.rtl:
        RTL_FOLDER = arguments.rtl.resolve()
    if arguments.build:
        BUILD = arguments.build.resolve()

    BUILD.mkdir(parents=True, exist_ok=True)
    if arguments.release:
        RTL_FOLDER, options = release_writer(arguments.release)
        passed, failed = run_writer(0, options, f"writer_{arguments.release}", ("flush-full",))
        print(f"{passed} passed, {failed} failed")
        return 0 if failed == 0 else 1

    passed, failed = run_packers(arguments.packer_seeds)
    writer_passed, writer_failed = run_writer(arguments.writer_seeds)
    passed += writer_passed
    failed += writer_failed

    path = BUILD / f"lane_cases_{arguments.seed}.txt"
    summary = write_cases(path, random.Random(arguments.seed), arguments.bands)
    counts = ", ".join(f"{number} with {name}" for name, number in summary.items())
    print(f"{sum(summary.values())} bands: {counts}")
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    files = [str(pdk / model) for model in SRAM_MODELS] + [source(f) for f in RTL]
    binary = build("lane", "tb_lane", [], files)
    if binary is None:
        failed += 1
    else:
        # a lane that stops taking pairs hangs the testbench, so a run that outlasts this fails
        try:
            result = subprocess.run([str(binary), f"+cases={path}", f"+seed={arguments.seed}",
                                     f"+gaps={arguments.gaps}"], capture_output=True, text=True,
                                    timeout=arguments.timeout)
            output = result.stdout
        except subprocess.TimeoutExpired as expired:
            output = expired.stdout or ""
            if isinstance(output, bytes):
                output = output.decode()
            output += "\nFAIL the lane testbench did not finish\n"
            failed += 1
        lines = [line for line in output.splitlines() if not line.startswith("- ")]
        for line in lines:
            if line.startswith(("ok ", "FAIL", "band ")) or "pairs in" in line:
                print(line)
        for line in lines:
            label = re.search(r"\((\S+)\)", line)
            if not line.startswith("ok ") or not label:
                continue
            for prefix, counter in REACHED.items():
                count = re.search(rf"{counter} (\d+)", line)
                if label.group(1).startswith(prefix) and (not count or count.group(1) == "0"):
                    print(f"FAIL {line}: no {counter} cycle, so the band missed its state")
                    failed += 1
        for line in lines:
            words = line.split()
            if len(words) == 4 and words[1:4:2] == ["passed,", "failed"]:
                passed += int(words[0])
                failed += int(words[2])
                break
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
