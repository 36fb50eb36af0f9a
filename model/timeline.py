"""Cycle estimate of the band pipeline, from the bands of the slice model.

This is an estimate, not a cycle-accurate model of the RTL. It follows the
specification's pipeline with the latencies below, which are assumptions
until the RTL gives its own, and it is meant to show the throughput margin
of a content before the RTL runs it.

We simulate each band cycle by cycle from the moment its lanes may start:

* Input. Band n's first word is accepted 2,048 cycles after band n-1's at
  full rate, or later when its store half is still being read for band n-2
  (an input stall). Level 1 of band n completes one input row into band
  n+1, level 2 three rows later and level 3 nine rows later. For the last
  band of a tile all three complete at the end of its input.
* Write conflicts. The level-2 and level-3 rows of band n that are written
  after its level 1 completes (one row of each, 96 and 64 half-quad writes)
  land in the half that the lanes read. The lifting writes them in the
  spare cycles of odd input rows, so we spread them evenly over the odd
  rows until level 3 completes, and every such write costs the read issue
  that cycle.
* Reads. One quad pair a cycle in the store's order (for each block a
  cleanup scan and a refinement scan), one idle cycle at each change of
  scan, no deep block before its level is done, and only while every lane
  holds a credit. A quad pair reaches the lanes READ_LATENCY cycles after
  issue and its credit is back CREDIT_LATENCY cycles after the lane takes it.
* Packers. Each lane writes 4 bytes a cycle to its buffer. The bytes a
  quad pair adds to each stream are estimated from its coefficients (bits
  above the plane and a sign for MagSgn, one unit plus one per significant
  sample for MEL and VLC, newly significant samples for SigProp,
  significant samples for MagRef) and scaled so that every block's streams
  add up to the byte counts of the model. A lane takes no quad pair while
  more than PACKER_BYTES bytes wait for the port.
* Output. After both lanes finish, rate control chooses in CHOICE_CYCLES
  and the output sends the band header, ten block headers and the payload,
  8 bytes a cycle, from OUTPUT_LATENCY cycles on. The lanes start the next
  band only after that.

A band's busy time runs from its lanes' start to its last output word; the
stall margin is 2,048 cycles less that time. While every band's margin is
positive, the lanes keep up with the input.
"""

import argparse
from dataclasses import dataclass

import numpy as np

from model import dwt
from model import slice as hte

ROW_CYCLES = hte.WORDS_PER_ROW
BAND_CYCLES = hte.WORDS_PER_BAND
DWT_LATENCY = 8
ESTIMATE_CYCLES = 20
READ_LATENCY = 4
CREDIT_LATENCY = 2
LANE_CREDITS = 8
WRITE_PORT_BYTES = 4
PACKER_BYTES = 4
CHOICE_CYCLES = 4
OUTPUT_LATENCY = 4
HEADER_WORDS = 11
LEVEL2_WRITES = 96
LEVEL3_WRITES = 64


@dataclass
class BandTiming:
    index: int
    input_first: int
    level1_done: int
    level3_done: int
    start: int
    reads: int
    write_conflicts: int
    scan_changes: int
    level_waits: int
    packer_stalls: int
    lanes_done: int
    output_words: int
    output_end: int
    half_free: int
    input_stall: int

    @property
    def lane_cycles(self):
        return self.lanes_done - self.start

    @property
    def busy(self):
        return self.output_end - self.start

    @property
    def margin(self):
        return BAND_CYCLES - self.busy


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
    """Scans in store order: (block, bytes per quad pair for each lane)."""
    scans = []
    for index, block in enumerate(band.blocks):
        per_lane = [stream_bytes(block, lane.blocks[index], lane.plane) for lane in band.lanes]
        for scan in (0, 1):
            scans.append((index, [lane_bytes[scan] for lane_bytes in per_lane]))
    return scans


def conflict_cycles(first, last):
    """Cycles of the deep writes that land while a band is read."""
    odd_rows = [row for row in range(first, last, ROW_CYCLES) if (row // ROW_CYCLES) % 2]
    writes = LEVEL2_WRITES + LEVEL3_WRITES
    span = len(odd_rows) * ROW_CYCLES
    cycles = set()
    for i in range(writes):
        offset = (i * span) // writes
        cycles.add(odd_rows[offset // ROW_CYCLES] + offset % ROW_CYCLES)
    return cycles


def code_band(band, start, level_done, conflicts):
    """Cycle-by-cycle read issue and lane progress of one band."""
    scans = read_schedule(band)
    lane_count = len(band.lanes)
    credits = [LANE_CREDITS] * lane_count
    credit_returns = [[] for _ in range(lane_count)]
    queues = [[] for _ in range(lane_count)]
    pending = [0.0] * lane_count

    scan_index = 0
    position = 0
    bubble = False
    reads = lost = changes = waits = stalls = 0
    cycle = start
    last_read = start
    total_reads = sum(len(bytes_[0]) for _, bytes_ in scans)
    taken = [0] * lane_count

    while min(taken) < total_reads or max(pending) > 0:
        for lane in range(lane_count):
            back = [t for t in credit_returns[lane] if t <= cycle]
            credits[lane] += len(back)
            credit_returns[lane] = [t for t in credit_returns[lane] if t > cycle]

        if scan_index < len(scans):
            block, lane_bytes = scans[scan_index]
            level = dwt.BLOCKS[block][0]
            if bubble:
                bubble = False
                changes += 1
            elif cycle < level_done[level]:
                waits += 1
            elif cycle in conflicts:
                lost += 1
            elif min(credits) > 0:
                for lane in range(lane_count):
                    credits[lane] -= 1
                    queues[lane].append((cycle + READ_LATENCY, lane_bytes[lane][position]))
                reads += 1
                last_read = cycle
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
                pending[lane] += bytes_
                taken[lane] += 1
                credit_returns[lane].append(cycle + CREDIT_LATENCY)
        stalls += int(stalled)
        cycle += 1

    return cycle, last_read, reads, lost, changes, waits, stalls


def estimate(bands):
    """Timing of every band of a run of whole tiles at full input rate."""
    count = len(bands)
    input_first = [0] * count
    half_free = [0] * count
    timings = [None] * count
    output_end = -1

    def finish(n):
        nonlocal output_end
        band = bands[n]
        band_end = input_first[n] + BAND_CYCLES
        if band.last:
            level1 = band_end + DWT_LATENCY
            level_done = {1: level1, 2: level1, 3: level1}
            conflicts = set()
        else:
            level1 = input_first[n + 1] + ROW_CYCLES + DWT_LATENCY
            level_done = {1: level1, 2: level1 + 3 * ROW_CYCLES, 3: level1 + 9 * ROW_CYCLES}
            conflicts = conflict_cycles(input_first[n + 1] + ROW_CYCLES, level_done[3])
        start = max(level1 + ESTIMATE_CYCLES, output_end + 1)
        lanes_done, last_read, reads, lost, changes, waits, stalls = code_band(band, start, level_done, conflicts)
        words = len(band.words)
        output_end = lanes_done + CHOICE_CYCLES + OUTPUT_LATENCY + words
        half_free[n] = last_read + 1
        stall = input_first[n] - (input_first[n - 1] + BAND_CYCLES) if n else 0
        timings[n] = BandTiming(
            index=n,
            input_first=input_first[n],
            level1_done=level1,
            level3_done=level_done[3],
            start=start,
            reads=reads,
            write_conflicts=lost,
            scan_changes=changes,
            level_waits=waits,
            packer_stalls=stalls,
            lanes_done=lanes_done,
            output_words=words,
            output_end=output_end,
            half_free=half_free[n],
            input_stall=stall,
        )

    for n in range(count):
        if n:
            input_first[n] = input_first[n - 1] + BAND_CYCLES
            if n >= 2:
                input_first[n] = max(input_first[n], half_free[n - 2] + 1)
            finish(n - 1)
    if count:
        finish(count - 1)
    return timings


def input_stall_cycles(timings):
    return sum(timing.input_stall for timing in timings)


def band_cycles(timings):
    """Largest interval between the first words of neighbouring bands."""
    intervals = [b.input_first - a.input_first for a, b in zip(timings, timings[1:])]
    return max(intervals + [BAND_CYCLES - 1])


def report(timings):
    lines = [
        "band  start  reads  lost  changes  waits  stalls  lanes  words  busy  margin  in-stall",
    ]
    for t in timings:
        lines.append(
            f"{t.index:4d} {t.start:6d} {t.reads:6d} {t.write_conflicts:5d} {t.scan_changes:8d}"
            f" {t.level_waits:6d} {t.packer_stalls:7d} {t.lane_cycles:6d} {t.output_words:6d}"
            f" {t.busy:5d} {t.margin:7d} {t.input_stall:9d}"
        )
    lines.append(f"band_cycles {band_cycles(timings)}  input_stall_cycles {input_stall_cycles(timings)}"
                 f"  smallest margin {min(t.margin for t in timings)}")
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
