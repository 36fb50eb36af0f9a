#!/usr/bin/env python3
"""Build and run the unit testbench of the lifting and check every write against the model."""

import argparse
import os
import random
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import dwt  # noqa: E402

BUILD = ROOT / "build" / "dwt"
TOP = "tb_hte_dwt"
SOURCES = [
    "rtl/hte_sram_256x64.sv",
    "rtl/hte_clock_gate.sv",
    "tb/cells/sg13g2_slgcp_1.sv",
    "rtl/hte_dwt_input.sv",
    "rtl/hte_dwt_level1.sv",
    "rtl/hte_dwt_horizontal.sv",
    "rtl/hte_dwt_ring_packer.sv",
    "rtl/hte_dwt_write_queue.sv",
    "rtl/hte_dwt_output_queue.sv",
    "rtl/hte_dwt_memory.sv",
    "rtl/hte_dwt_deep.sv",
    "rtl/hte_dwt.sv",
    "tb/unit/dwt/tb_hte_dwt.sv",
]
SRAM_MODELS = [
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
ROW_WORDS = 128
BAND_ROWS = 16


# tile contents, unsigned 10-bit samples
def content(rng, kind, rows):
    y, x = np.mgrid[0:rows, 0:256]
    if kind == "noise":
        return rng.integers(0, 1024, size=(rows, 256))
    if kind == "ramp":
        slope = rng.integers(1, 9)
        return (x * slope + y * (slope + 3) + rng.integers(0, 1024)) % 1024
    if kind == "smooth":
        phase = rng.uniform(0, 6.3)
        return np.clip(512 + 400 * np.sin(x / 17.0 + phase) * np.cos(y / 11.0), 0, 1023).astype(np.int64)
    if kind == "checker":
        return np.where((x + y) % 2 == 0, 0, 1023)
    if kind == "stripes":
        width = int(rng.integers(1, 4))
        return np.where((x // width + (y // width) * 3) % 2 == 0, 1023, 0)
    if kind == "extreme":
        return rng.choice([0, 1023], size=(rows, 256))
    if kind == "zero":
        return np.zeros((rows, 256), dtype=np.int64)
    if kind == "full":
        return np.full((rows, 256), 1023, dtype=np.int64)
    raise ValueError(kind)


KINDS = ("noise", "ramp", "smooth", "checker", "stripes", "extreme", "zero", "full")


# linear part of one lifting level along an axis of length n, as (low, high) matrices
def lift_matrices(n):
    even = np.eye(n)[0::2]
    odd = np.eye(n)[1::2]
    even_next = np.concatenate([even[1:], even[-1:]])
    high = odd - (even + even_next) / 2
    high_before = np.concatenate([high[:1], high[:-1]])
    return even + (high_before + high) / 4, high


def equivalent_filter(n, level, high, index):
    """Input weights of coefficient index of a level's low (high=False) or high band along one axis."""
    chain = np.eye(n)
    for step in range(level):
        low_matrix, high_matrix = lift_matrices(chain.shape[0])
        last = step == level - 1
        chain = (high_matrix if (last and high) else low_matrix) @ chain
    return chain[index]


def worst_tile(rows, level, subband, row, column, sign):
    """Shifted samples that drive one coefficient to its largest value of the given sign.

    Each sample takes the extreme whose sign matches its weight in the
    coefficient's equivalent filter, so the coefficient reaches the bound
    that the register widths were chosen for, less the rounding.
    """
    vertical = equivalent_filter(rows, level, subband in ("LH", "HH"), row)
    horizontal = equivalent_filter(256, level, subband in ("HL", "HH"), column)
    weight = sign * np.outer(vertical, horizontal)
    return np.where(weight > 0, 511, np.where(weight < 0, -512, 0)) + 512


class Stimulus:
    """Input lines for the testbench and the tiles that were completed."""

    def __init__(self):
        self.lines = []
        self.segments = [[]]

    def tile(self, samples, bands_field, gap):
        rows = samples.shape[0]
        shifted = (samples - 512) & 0x3FF
        for row in range(rows):
            for word in range(ROW_WORDS):
                value = int(shifted[row, 2 * word]) | (int(shifted[row, 2 * word + 1]) << 10)
                start = int(row == 0 and word == 0)
                band_end = int(word == ROW_WORDS - 1 and row % BAND_ROWS == BAND_ROWS - 1)
                self.lines.append(f"P {start} {bands_field} {value:05x} {band_end}")
                idle = gap()
                if idle:
                    self.lines.append(f"I {idle}")
        self.segments[-1].append(samples - 512)

    def partial(self, samples, bands_field, words):
        shifted = (samples - 512) & 0x3FF
        for index in range(words):
            row, word = divmod(index, ROW_WORDS)
            value = int(shifted[row, 2 * word]) | (int(shifted[row, 2 * word + 1]) << 10)
            self.lines.append(f"P {int(index == 0)} {bands_field} {value:05x} 0")

    def idle(self, cycles):
        self.lines.append(f"I {cycles}")

    def reset(self, cycles):
        self.lines.append(f"R {cycles}")
        self.segments.append([])

    def write(self, path):
        path.write_text("\n".join(self.lines) + "\n")


def no_gap():
    return 0


def random_gaps(rng, rate, long_rate):
    def gap():
        if rng.random() < long_rate:
            return int(rng.integers(20, 700))
        if rng.random() < rate:
            return int(rng.integers(1, 4))
        return 0
    return gap


def make_case(name, seed):
    rng = np.random.default_rng(seed)
    stimulus = Stimulus()
    if name == "full_rate":
        for bands in (1, 2, 3, 1, 1):
            kind = KINDS[int(rng.integers(0, 3))]
            stimulus.tile(content(rng, kind, 16 * bands), bands, no_gap)
    elif name == "extremes":
        for kind, bands in (("checker", 2), ("stripes", 1), ("extreme", 3), ("zero", 1), ("full", 1), ("checker", 1)):
            stimulus.tile(content(rng, kind, 16 * bands), bands, no_gap)
    elif name == "gaps":
        gap = random_gaps(rng, 0.2, 0.002)
        for bands in (2, 1, 3, 1):
            kind = KINDS[int(rng.integers(0, len(KINDS)))]
            stimulus.tile(content(rng, kind, 16 * bands), bands, gap)
            stimulus.idle(int(rng.integers(1, 400)))
    elif name == "bands_zero":
        stimulus.tile(content(rng, "noise", 16), 0, no_gap)
        stimulus.tile(content(rng, "ramp", 16), 0, random_gaps(rng, 0.5, 0.0))
    elif name == "reset":
        stimulus.tile(content(rng, "noise", 16), 1, no_gap)
        stimulus.partial(content(rng, "noise", 32), 2, 20 * ROW_WORDS + 37)
        stimulus.reset(5)
        for bands in (2, 1):
            stimulus.tile(content(rng, "smooth", 16 * bands), bands, no_gap)
    elif name == "tile_turns":
        for offset in (1, 2, 3):
            stimulus.idle(offset)
            for _ in range(3):
                kind = KINDS[int(rng.integers(0, len(KINDS)))]
                stimulus.tile(content(rng, kind, 16), 1, no_gap)
    elif name == "peaks":
        # level 3 near the middle of a two-band tile, then level 2 and level 1
        for level, subband, row, column in ((3, "HH", 1, 9), (3, "HL", 2, 20), (3, "LL", 1, 3), (2, "HH", 4, 30),
                                            (2, "LH", 2, 7), (1, "HH", 8, 100), (1, "HL", 7, 0)):
            for sign in (1, -1):
                stimulus.tile(worst_tile(32, level, subband, row, column, sign), 2, no_gap)
    elif name in ("room_holds", "room_worst"):
        for bands in (2, 1, 3):
            kind = KINDS[int(rng.integers(0, 3))]
            stimulus.tile(content(rng, kind, 16 * bands), bands, no_gap)
    elif name == "random":
        gap = random_gaps(rng, float(rng.uniform(0, 0.6)), 0.001)
        for _ in range(4):
            bands = int(rng.integers(1, 4))
            kind = KINDS[int(rng.integers(0, len(KINDS)))]
            stimulus.tile(content(rng, kind, 16 * bands), bands, gap if rng.random() < 0.5 else no_gap)
    else:
        raise ValueError(name)
    return stimulus


CASES = ("full_rate", "extremes", "gaps", "bands_zero", "reset", "random", "tile_turns", "peaks", "room_holds",
         "room_worst")

# Cases in which the store refuses port 3 at random (percent of cycles that
# start a refusal). Port 3 must then wait, and so must the high-row reads of
# the steps once the output queue is taken.
ROOM_HOLDS = {"room_holds": 15}

# Cases in which every bank refuses port 3 in a fixed pattern, repeated. The
# pattern of room_worst is the densest one inside the proven limits of the
# store (at most seven refusals in a row, 13 in any 16 cycles, 49 in any 64).
ROOM_PATTERNS = {"room_worst": "111111101100"}

# Cases that fail today and stay in, listed with their cause and the message
# that shows it. A listed case that passes, or fails without that message,
# fails the run, so the list is kept up to date.
LISTED_MISSES = {
    "room_worst": ("port 3 waits so long that level 1 overwrites an LL1 row before its level-2 job has read it",
                   "Assertion failed in tb_hte_dwt.dut.ring_row_read"),
}

# Largest magnitude that a case must reach at levels 1, 2 and 3, so that the
# top bit of each level's width (12 bits at level 1, 13 at levels 2 and 3) is used.
PEAK_FLOORS = {"peaks": (1024, 2048, 2048)}

# Cases that must fill a queue to its depth: the group queue at a tile's last
# rows, and the level-3 row-buffer queue while level 2 runs at full rate.
FULL_QUEUES = {"full_rate": ("group", "ring"), "tile_turns": ("group", "ring")}
QUEUE_DEPTHS = {"group": 2, "ring": 1}


def level_of(block):
    return 1 if block < 3 else (2 if block < 6 else 3)


def expected_bands(tiles):
    """Per band in input order: for each level a dict (block, row, column) -> data."""
    bands = []
    for samples in tiles:
        for blocks in dwt.tile_bands(samples):
            levels = {1: {}, 2: {}, 3: {}}
            for block, values in enumerate(blocks):
                height, width = values.shape
                for row in range(height):
                    for column in range(width // 2):
                        left = int(values[row, 2 * column]) & 0xFFFF
                        right = int(values[row, 2 * column + 1]) & 0xFFFF
                        levels[level_of(block)][(block, row, column)] = left | (right << 16)
            bands.append(levels)
    return bands


def level_peaks(tiles):
    peaks = [0, 0, 0]
    for samples in tiles:
        for blocks in dwt.tile_bands(samples):
            for block, values in enumerate(blocks):
                level = level_of(block)
                peaks[level - 1] = max(peaks[level - 1], int(np.abs(values).max()))
    return peaks


def check(log_path, stimulus, corrupt):
    """Compares the log with the model; returns a list of faults and some timing figures."""
    events = [line.split() for line in log_path.read_text().splitlines()]
    resets = [int(e[1]) for e in events if e[0] == "R"]
    last_reset = resets[-1] if resets else -1
    bands = expected_bands(stimulus.segments[-1])
    if corrupt and bands:
        key = next(iter(bands[0][1]))
        bands[0][1][key] ^= 1
    faults = []
    current = {1: 0, 2: 0, 3: 0}
    done_cycle = {}
    band_ends = [int(e[1]) for e in events if e[0] == "L" and int(e[1]) > last_reset]
    port_of = lambda block: block if block < 3 else 3  # noqa: E731

    # A done pulse follows its band's last write by a cycle, so the next band's first write can share
    # its cycle: take a cycle's done pulses before its writes.
    timed = [e for e in events if e[0] in ("W", "D")]
    timed.sort(key=lambda e: (int(e[1]), 0 if e[0] == "D" else 1))
    for event in timed:
        if event[0] in ("R", "L", "E"):
            continue
        cycle = int(event[1])
        if cycle <= last_reset:
            continue
        if event[0] == "W":
            port, half, block, row, column = (int(v) for v in event[2:7])
            data = int(event[7], 16)
            level = level_of(block)
            band = current[level]
            where = f"cycle {cycle} port {port} block {block} row {row} column {column}"
            if port != port_of(block):
                faults.append(f"{where}: block on the wrong port")
            if band >= len(bands):
                faults.append(f"{where}: write after the last band")
                continue
            if half != band % 2:
                faults.append(f"{where}: half {half}, band {band} expects {band % 2}")
            expected = bands[band][level].pop((block, row, column), None)
            if expected is None:
                faults.append(f"{where}: not expected in band {band} (or written twice)")
            elif expected != data:
                faults.append(f"{where}: data {data:08x}, model {expected:08x}")
        elif event[0] == "D":
            level, half = int(event[2]), int(event[3])
            band = current[level]
            where = f"cycle {cycle} level-{level} done"
            if band >= len(bands):
                faults.append(f"{where}: after the last band")
                continue
            if half != band % 2:
                faults.append(f"{where}: half {half}, band {band} expects {band % 2}")
            if bands[band][level]:
                faults.append(f"{where}: {len(bands[band][level])} writes of band {band} missing")
            if level == 1 and band > 0 and (band - 1, 3) not in done_cycle:
                faults.append(f"{where}: band {band} before level-3 done of band {band - 1}")
            if level > 1 and (band, level - 1) not in done_cycle:
                faults.append(f"{where}: band {band} before its level-{level - 1} done")
            done_cycle[(band, level)] = cycle
            current[level] = band + 1
        if len(faults) > 20:
            break
    for level in (1, 2, 3):
        if current[level] != len(bands):
            faults.append(f"level {level}: {current[level]} of {len(bands)} bands done")
    latency = {}
    for band, end in enumerate(band_ends):
        for level in (1, 2, 3):
            if (band, level) in done_cycle:
                latency.setdefault(level, []).append(done_cycle[(band, level)] - end)
    end = [e for e in events if e[0] == "E"]
    figures = {}
    if end:
        figures = {
            "peak": int(end[0][2]),
            "clock": int(end[0][3]) / int(end[0][1]),
            "group": int(end[0][4]),
            "ring": int(end[0][5]),
            "jobs": (int(end[0][6]), int(end[0][7])),
            "waits": (int(end[0][8]), int(end[0][9])),
            "refused": int(end[0][10]) / (4 * int(end[0][1])),
        }
    return faults, latency, figures


def build(folder):
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    files = [str(pdk / m) for m in SRAM_MODELS] + [str(ROOT / f) for f in SOURCES]
    command = [
        "verilator", "--binary", "--timing", "-j", "2", "--threads", "1",
        "--assert", "--top-module", TOP, "-DFUNCTIONAL",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Mdir", str(folder / "obj"), "-o", TOP,
    ] + files
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        sys.exit("build failed")
    return folder / "obj" / TOP


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--case", action="append", choices=CASES)
    parser.add_argument("--corrupt", action="store_true", help="flip one model coefficient, so the check must fail")
    parser.add_argument("--test-mode", action="store_true", help="run with the clock gates held open")
    parser.add_argument("--room-hold", type=int, help="percent of cycles that start a refusal in room_holds")
    parser.add_argument("--room-run", type=int, default=8, help="longest refusal run in room_holds")
    args = parser.parse_args()

    BUILD.mkdir(parents=True, exist_ok=True)
    binary = build(BUILD)
    passed = 0
    failed = 0
    missed = 0
    for index, name in enumerate(args.case or CASES):
        folder = BUILD / name
        folder.mkdir(exist_ok=True)
        stimulus = make_case(name, args.seed * 100 + index)
        stimulus.write(folder / "stimulus.txt")
        command = [str(binary), f"+stimulus={folder / 'stimulus.txt'}", f"+log={folder / 'log.txt'}"]
        if args.test_mode:
            command.append("+test_mode")
        if name in ROOM_HOLDS:
            hold = args.room_hold if args.room_hold is not None else ROOM_HOLDS[name]
            command += [f"+room_hold={hold}", f"+room_run={args.room_run}", f"+seed={args.seed * 100 + index}"]
        if name in ROOM_PATTERNS:
            command.append(f"+room_pattern={ROOM_PATTERNS[name]}")
        run = subprocess.run(command, capture_output=True, text=True)
        (folder / "run.txt").write_text(run.stdout + run.stderr)
        faults, latency, figures = check(folder / "log.txt", stimulus, args.corrupt)
        if run.returncode != 0 or "%Error" in run.stdout + run.stderr:
            faults.insert(0, "simulation reported an error, see " + str(folder / "run.txt"))
        if name in PEAK_FLOORS:
            peaks = level_peaks(stimulus.segments[-1])
            for level, (peak, floor) in enumerate(zip(peaks, PEAK_FLOORS[name]), start=1):
                if peak < floor:
                    faults.append(f"level {level} reaches {peak} at most, the case must reach {floor}")
            figures["levels"] = peaks
        if name in ROOM_HOLDS or name in ROOM_PATTERNS:
            waits = figures.get("waits", (0, 0))
            if min(waits) == 0 or figures.get("peak", 0) <= 8:
                faults.append(f"port 3 waited {waits[0]} cycles and steps {waits[1]}, output queue peak "
                              f"{figures.get('peak')}: the case must hold both and fill the queue past eight")
        for queue in FULL_QUEUES.get(name, ()):
            if figures.get(queue) != QUEUE_DEPTHS[queue]:
                faults.append(f"{queue} queue peak {figures.get(queue)}, the case must reach {QUEUE_DEPTHS[queue]}")
        rows = ", ".join(
            f"L{level} {min(v) / ROW_WORDS:.1f}-{max(v) / ROW_WORDS:.1f} rows" for level, v in sorted(latency.items())
        )
        listed_cause, listed_message = LISTED_MISSES.get(name, ("", None))
        if faults and listed_message is not None and listed_message not in run.stdout + run.stderr:
            faults.insert(0, f"listed as a miss by '{listed_message}', which the run did not print")
            listed_message = None
        if faults and listed_message is not None:
            missed += 1
            print(f"MISS {name} (listed: {listed_cause})")
            for fault in faults[:5]:
                print("  " + fault)
        elif faults:
            failed += 1
            print(f"FAIL {name}")
            for fault in faults[:20]:
                print("  " + fault)
        elif name in LISTED_MISSES:
            failed += 1
            print(f"FAIL {name} passes but is listed as a miss: take it off the list")
        else:
            passed += 1
            levels = f"largest value a level {figures['levels']}, " if "levels" in figures else ""
            print(f"ok   {name} (done after the band's last word: {rows}; "
                  f"queue peaks {figures.get('group')} groups, {figures.get('ring')} ring words and "
                  f"{figures.get('peak')} on port 3, jobs {figures.get('jobs')}, waits {figures.get('waits')}, {levels}"
                  f"level-2/3 clock on {figures.get('clock', 0):.0%}, port 3 refused in {figures.get('refused', 0):.0%})")
    print(f"{passed} passed, {failed} failed, {missed} listed misses")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
