#!/usr/bin/env python3
"""Unit test of the coding lane against the block coder model.

Builds bands of ten blocks (noise, sparse, flat, large magnitudes, mixed), codes
them with model.ht_block at planes 0 to 6 and more, writes the quad pairs in the
store's two scan orders with the expected lengths, totals, fit flags and buffer
words, and runs tb/unit/lane/tb_lane.sv on them in Verilator."""

import argparse
import os
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.ht_block import encode_block  # noqa: E402
from model.slice import BUFFER_BYTES, MEL_BLOCK_BYTES  # noqa: E402

BUILD = ROOT / "build" / "lane"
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

def expected_band(blocks, plane):
    streams = [encode_block(block, plane) for block in blocks]
    for s in streams:
        if plane == 0:
            s.sigprop = b""
            s.magref = b""
    cleanup = sum(len(s.mel) + len(s.magsgn) + len(s.vlc) for s in streams)
    refinement = sum(len(s.sigprop) + len(s.magref) for s in streams)
    mel_fits = all(len(s.mel) <= MEL_BLOCK_BYTES for s in streams)
    cleanup_fits = mel_fits and cleanup <= BUFFER_BYTES
    refine_fits = cleanup_fits and plane > 0 and cleanup + refinement <= BUFFER_BYTES

    upward = b"".join(s.magsgn for s in streams)
    downward = b"".join(s.vlc + s.mel[::-1] for s in streams)
    if refine_fits:
        upward += b"".join(s.sigprop for s in streams)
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
        "check_cleanup": cleanup_fits,
        "check_refine": refine_fits or (plane == 0 and cleanup_fits),
        "cleanup": cleanup,
        "sigprop": sum(len(s.sigprop) for s in streams),
        "magref": sum(len(s.magref) for s in streams),
        "lengths": lengths,
        "words": words,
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
        yield f"{kind}-{number}", plane, band_blocks(rng, kind)


def write_cases(path, rng, count):
    summary = {"cleanup_fits": 0, "refine_fits": 0, "bands": 0}
    with open(path, "w") as out:
        out.write(f"bands {count}\n")
        for label, plane, blocks in cases(rng, count):
            pairs = band_pairs(blocks)
            expect = expected_band(blocks, plane)
            summary["bands"] += 1
            summary["cleanup_fits"] += int(expect["cleanup_fits"])
            summary["refine_fits"] += int(expect["refine_fits"])
            out.write(f"band {plane} {len(pairs)} {label}\n")
            for block, scan, first, last, word in pairs:
                out.write(f"{block} {scan} {first} {last} {word:032x}\n")
            out.write("expect {} {} {} {} {} {} {}\n".format(
                int(expect["cleanup_fits"]), int(expect["refine_fits"]), int(expect["check_cleanup"]),
                int(expect["check_refine"]), expect["cleanup"], expect["sigprop"], expect["magref"]))
            for lengths in expect["lengths"]:
                out.write(" ".join(str(value) for value in lengths) + "\n")
            out.write(f"words {len(expect['words'])}\n")
            for index, expected, mask in expect["words"]:
                out.write(f"{index} {expected:08x} {mask:08x}\n")
    return summary


def build():
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    folder = BUILD / "obj_lane"
    files = [str(pdk / model) for model in SRAM_MODELS] + [str(ROOT / f) for f in RTL]
    command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", "tb_lane",
               "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Mdir", str(folder)] + files
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        return None
    return folder / "Vtb_lane"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bands", type=int, default=60)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--gaps", type=int, default=20, help="percent of cycles without a quad pair")
    arguments = parser.parse_args()

    BUILD.mkdir(parents=True, exist_ok=True)
    path = BUILD / f"lane_cases_{arguments.seed}.txt"
    summary = write_cases(path, random.Random(arguments.seed), arguments.bands)
    print(f"{summary['bands']} bands, {summary['cleanup_fits']} with the cleanup fitting, "
          f"{summary['refine_fits']} with the refinement fitting")
    binary = build()
    if binary is None:
        print("0 passed, 1 failed")
        return 1
    result = subprocess.run([str(binary), f"+cases={path}", f"+seed={arguments.seed}",
                             f"+gaps={arguments.gaps}"], capture_output=True, text=True)
    print(result.stdout.rstrip())
    lines = result.stdout.splitlines()
    ok = result.returncode == 0 and any(line.endswith(" 0 failed") for line in lines)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
