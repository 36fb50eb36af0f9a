"""Cycle estimate of the band pipeline, from the bands of the slice model.

This is an estimate, not a cycle-accurate model of the RTL. It follows the
specification's pipeline with the latencies below, taken from the RTL's
workload run, and it is meant to show the throughput margin of a content
before the RTL runs it.

We simulate each band cycle by cycle from the moment its lanes may start:

* Input. Band n's first word follows band n-1's last at full rate. Band n
  uses the store half of band n-2, so its word 0 waits until band n-2 has
  started coding, its word 256 (input row 2) until band n-2's last level-1
  read, and its word 768 (input row 6) until band n-2's last read. Every
  such wait is an input stall.
* Levels. The level-2 rows of band n are complete LEVEL2_LATENCY cycles
  after input row 3 of band n+1 has started, and the level-3 rows, written
  last, LEVEL3_LATENCY cycles after its row 9 has started. For the last band
  of a tile both are complete at the end of band n's input.
* Reads. The lanes start once the estimate is done, ESTIMATE_CYCLES after
  level 2, and once the output has sent the band before. No level-3 block
  is read before level 3 is complete. One quad pair a
  cycle in the store's order (for each block a cleanup scan, then for each
  block a refinement scan), one idle cycle at each change of scan, and only
  while every lane holds a credit. A quad pair reaches the lanes
  READ_LATENCY cycles after issue and its credit is back CREDIT_LATENCY
  cycles after the lane takes it.
* Packers. Each lane writes 4 bytes a cycle to its buffer. The bytes a
  quad pair adds to each stream are estimated from its coefficients (bits
  above the plane and a sign for MagSgn, one unit plus one per significant
  sample for MEL and VLC, newly significant samples for SigProp,
  significant samples for MagRef) and scaled so that every block's streams
  add up to the byte counts of the model. A lane takes no quad pair while
  more than PACKER_BYTES bytes wait for the port, and writes nothing once it
  has placed as many bytes as the buffer holds, because a stream that no
  longer fits stops writing.
* Output. After both lanes finish, rate control chooses in CHOICE_CYCLES
  and the output sends the band header, ten block headers and the payload,
  8 bytes a cycle, from OUTPUT_LATENCY cycles on.

The margins are how much later each step of band n could come before band
n+2's input stalls: the start against its word 0, the last level-1 read
against its word 256 and the last read against its word 768.
"""

import argparse
from dataclasses import dataclass

import numpy as np

from model import dwt
from model import slice as hte

ROW_CYCLES = hte.WORDS_PER_ROW
BAND_CYCLES = hte.WORDS_PER_BAND
DWT_LATENCY = 8
LEVEL2_ROWS = 3
LEVEL2_LATENCY = 144
LEVEL3_ROWS = 9
LEVEL3_LATENCY = 93
LEVEL3_FIRST_BLOCK = 6
ESTIMATE_CYCLES = 25
READ_LATENCY = 4
CREDIT_LATENCY = 2
LANE_CREDITS = 8
WRITE_PORT_BYTES = 4
PACKER_BYTES = 4
CHOICE_CYCLES = 4
OUTPUT_LATENCY = 4
HEADER_WORDS = 11
LEVEL1_BLOCKS = 3
GATES = ((0, "start"), (2, "level1_free"), (6, "half_free"))


@dataclass
class BandTiming:
    index: int
    input_first: int
    input_stall: int
    level2_done: int
    level3_done: int
    start: int
    reads: int
    scan_changes: int
    level_waits: int
    packer_stalls: int
    level1_free: int
    half_free: int
    lanes_done: int
    output_words: int
    output_end: int
    margins: tuple = ()

    @property
    def lane_cycles(self):
        return self.lanes_done - self.start


def quad_pairs(block, scan):
    """Row and column slices of each quad pair of a block in store order."""
    height, width = block.shape
    line_pairs = height // 2
    columns = width // 4
    if scan == 0:
        order = [(line_pair, column) for line_pair in range(line_pairs) for column in range(columns)]
    else:
        stripe = 2 if line_pairs > 1 else 1
        order = [
            (first + offset, column)
            for first in range(0, line_pairs, stripe)
            for column in range(columns)
            for offset in range(stripe)
        ]
    return [(slice(2 * lp, 2 * lp + 2), slice(4 * column, 4 * column + 4)) for lp, column in order]


def scale(weights, total):
    weights = np.asarray(weights, dtype=float)
    if total == 0:
        return np.zeros(len(weights))
    if weights.sum() == 0:
        weights = np.ones(len(weights))
    return weights * (total / weights.sum())


def stream_bytes(block, streams, plane):
    """Estimated bytes of one lane for each quad pair of a block's two scans."""
    magnitudes = np.abs(block)
    cleanup_pairs = quad_pairs(block, 0)
    refine_pairs = quad_pairs(block, 1)
    if streams.empty:
        return np.zeros(len(cleanup_pairs)), np.zeros(len(refine_pairs))

    significant = (magnitudes >> plane) != 0
    bits = np.where(significant, hte.exponent(magnitudes) - plane + 1, 0)
    if plane > 0:
        newly = (magnitudes >> (plane - 1)) == 1
    else:
        newly = np.zeros(block.shape, dtype=bool)

    magsgn = [bits[rows, columns].sum() for rows, columns in cleanup_pairs]
    coded = [1 + significant[rows, columns].sum() for rows, columns in cleanup_pairs]
    sigprop = [newly[rows, columns].sum() for rows, columns in refine_pairs]
    magref = [significant[rows, columns].sum() for rows, columns in refine_pairs]

    cleanup = scale(magsgn, len(streams.magsgn)) + scale(coded, len(streams.mel) + len(streams.vlc))
    refinement = scale(sigprop, len(streams.sigprop)) + scale(magref, len(streams.magref))
    return cleanup, refinement


def read_schedule(band):
    """Scans in store order, every cleanup scan first: (block, bytes per quad pair for each lane)."""
    per_block = []
    for index, block in enumerate(band.blocks):
        per_block.append([stream_bytes(block, lane.blocks[index], lane.plane) for lane in band.lanes])
    return [(index, [lane_bytes[scan] for lane_bytes in per_lane])
            for scan in (0, 1) for index, per_lane in enumerate(per_block)]


def code_band(band, start, level3_done):
    """Cycle-by-cycle read issue and lane progress of one band."""
    scans = read_schedule(band)
    lane_count = len(band.lanes)
    credits = [LANE_CREDITS] * lane_count
    credit_returns = [[] for _ in range(lane_count)]
    queues = [[] for _ in range(lane_count)]
    pending = [0.0] * lane_count
    placed = [0.0] * lane_count

    scan_index = 0
    position = 0
    bubble = False
    reads = changes = waits = stalls = 0
    cycle = start
    last_read = last_level1_read = start
    total_reads = sum(len(bytes_[0]) for _, bytes_ in scans)
    taken = [0] * lane_count

    while min(taken) < total_reads or max(pending) > 0:
        for lane in range(lane_count):
            back = [t for t in credit_returns[lane] if t <= cycle]
            credits[lane] += len(back)
            credit_returns[lane] = [t for t in credit_returns[lane] if t > cycle]

        if scan_index < len(scans):
            block, lane_bytes = scans[scan_index]
            if bubble:
                bubble = False
                changes += 1
            elif block >= LEVEL3_FIRST_BLOCK and cycle < level3_done:
                waits += 1
            elif min(credits) > 0:
                for lane in range(lane_count):
                    credits[lane] -= 1
                    queues[lane].append((cycle + READ_LATENCY, lane_bytes[lane][position]))
                reads += 1
                last_read = cycle
                if block < LEVEL1_BLOCKS:
                    last_level1_read = cycle
                position += 1
                if position == len(lane_bytes[0]):
                    scan_index += 1
                    position = 0
                    bubble = True

        stalled = False
        for lane in range(lane_count):
            pending[lane] = max(0.0, pending[lane] - WRITE_PORT_BYTES)
            if queues[lane] and queues[lane][0][0] <= cycle:
                if pending[lane] > PACKER_BYTES:
                    stalled = True
                    continue
                _, bytes_ = queues[lane].pop(0)
                written = min(bytes_, max(0.0, hte.BUFFER_BYTES - placed[lane]))
                placed[lane] += written
                pending[lane] += written
                taken[lane] += 1
                credit_returns[lane].append(cycle + CREDIT_LATENCY)
        stalls += int(stalled)
        cycle += 1

    return cycle, last_read, last_level1_read, reads, changes, waits, stalls


def estimate(bands):
    """Timing of every band of a run of whole tiles at full input rate."""
    count = len(bands)
    first = [0] * count
    gate_stalls = [(0, 0)] * count
    input_end = [0] * count
    timings = [None] * count
    output_end = -1

    def row_time(n, row):
        """Cycle at which band n's input reaches the first word of a row."""
        row2_stall, row6_stall = gate_stalls[n]
        return first[n] + row * ROW_CYCLES + (row2_stall if row >= 2 else 0) + (row6_stall if row >= 6 else 0)

    def take_input(n):
        """First word of band n and the stalls at its three gates."""
        first[n] = input_end[n - 1] if n else 0
        stall = 0
        row2_stall = row6_stall = 0
        if n >= 2:
            older = timings[n - 2]
            begin = max(first[n], older.start + 1)
            stall = begin - first[n]
            first[n] = begin
            row2_stall = max(0, older.level1_free + 1 - (first[n] + 2 * ROW_CYCLES))
            row6_stall = max(0, older.half_free + 1 - (first[n] + 6 * ROW_CYCLES + row2_stall))
        gate_stalls[n] = (row2_stall, row6_stall)
        input_end[n] = first[n] + BAND_CYCLES + row2_stall + row6_stall
        return stall + row2_stall + row6_stall

    def finish(n, stall):
        nonlocal output_end
        band = bands[n]
        if band.last:
            level2 = level3 = input_end[n] + DWT_LATENCY
        else:
            level2 = row_time(n + 1, LEVEL2_ROWS) + LEVEL2_LATENCY
            level3 = row_time(n + 1, LEVEL3_ROWS) + LEVEL3_LATENCY
        start = max(level2 + ESTIMATE_CYCLES, output_end + 1)
        lanes_done, last_read, last_level1_read, reads, changes, waits, stalls = code_band(band, start, level3)
        words = len(band.words)
        output_end = lanes_done + CHOICE_CYCLES + OUTPUT_LATENCY + words
        timings[n] = BandTiming(
            index=n,
            input_first=first[n],
            input_stall=stall,
            level2_done=level2,
            level3_done=level3,
            start=start,
            reads=reads,
            scan_changes=changes,
            level_waits=waits,
            packer_stalls=stalls,
            level1_free=last_level1_read + 1,
            half_free=last_read + 1,
            lanes_done=lanes_done,
            output_words=words,
            output_end=output_end,
        )

    stalls = [0] * count
    for n in range(count):
        stalls[n] = take_input(n)
        if n:
            finish(n - 1, stalls[n - 1])
    if count:
        finish(count - 1, stalls[count - 1])

    # margins against the gates of band n+2, at full rate from band n+1 on
    for n, timing in enumerate(timings):
        following = (input_end[n + 1] if n + 1 < count else input_end[n] + BAND_CYCLES)
        gates = (following, following + 2 * ROW_CYCLES, following + 6 * ROW_CYCLES)
        events = (timing.start, timing.level1_free, timing.half_free)
        timing.margins = tuple(gate - event for gate, event in zip(gates, events))
    return timings


def input_stall_cycles(timings):
    return sum(timing.input_stall for timing in timings)


def band_cycles(timings):
    """Largest interval between the first words of neighbouring bands."""
    intervals = [b.input_first - a.input_first for a, b in zip(timings, timings[1:])]
    return max(intervals + [BAND_CYCLES - 1])


def report(timings):
    lines = [
        "band  first  level2  start  waits  changes  stalls  lanes  words  margins (start, level 1, half)  in-stall",
    ]
    for t in timings:
        margins = " ".join(f"{m:6d}" for m in t.margins)
        lines.append(
            f"{t.index:4d} {t.input_first:6d} {t.level2_done:7d} {t.start:6d} {t.level_waits:6d} {t.scan_changes:8d}"
            f" {t.packer_stalls:7d} {t.lane_cycles:6d} {t.output_words:6d}   {margins}          {t.input_stall:9d}"
        )
    smallest = min(min(t.margins) for t in timings)
    lines.append(f"band_cycles {band_cycles(timings)}  input_stall_cycles {input_stall_cycles(timings)}"
                 f"  smallest margin {smallest}")
    return "\n".join(lines)


def main():
    from model import make_vectors

    parser = argparse.ArgumentParser(description="Cycle estimate of a run's bands")
    parser.add_argument("run", nargs="?", default="workload")
    arguments = parser.parse_args()
    bands = make_vectors.sustained_bands(arguments.run)
    print(report(estimate(bands)))


if __name__ == "__main__":
    main()
