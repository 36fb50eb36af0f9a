#!/usr/bin/env python3
"""Refusal patterns of the store's room flag that the lifting still takes without a fault."""

import argparse
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import unit_dwt  # noqa: E402

# periodic patterns, 1 for a refused cycle, the same in every bank
PATTERNS = ["1111111" + "0" * gap for gap in (1, 2, 3, 4, 5, 6, 9, 14)] + ["11111100", "111111101100"]
RANDOM_RUNS = (2, 4, 7)
RANDOM_RATES = (10, 15, 20, 25, 30, 40)


def run(binary, folder, arguments, seed):
    folder.mkdir(parents=True, exist_ok=True)
    stimulus = unit_dwt.make_case("room_holds", seed)
    stimulus.write(folder / "stimulus.txt")
    command = [str(binary), f"+stimulus={folder / 'stimulus.txt'}", f"+log={folder / 'log.txt'}"] + arguments
    result = subprocess.run(command, capture_output=True, text=True)
    faults, _, figures = unit_dwt.check(folder / "log.txt", stimulus, False)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
    failed = result.returncode != 0 or bool(errors) or bool(faults)
    first = errors[0] if errors else (faults[0] if faults else "")
    return failed, figures.get("refused", 0.0), first


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    folder = unit_dwt.BUILD.parent / "dwt_tolerance"
    folder.mkdir(parents=True, exist_ok=True)
    binary = unit_dwt.build(folder)
    trials = []
    for pattern in PATTERNS:
        trials.append((f"pattern {pattern}", [f"+room_pattern={pattern}"], 1))
    for longest in RANDOM_RUNS:
        for rate in RANDOM_RATES:
            for seed in range(1, args.seeds + 1):
                trials.append((f"random runs 1-{longest}, start {rate}%, seed {seed}",
                               [f"+room_hold={rate}", f"+room_run={longest}", f"+seed={seed}"], seed))
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda item: run(binary, folder / str(item[0]), item[1][1], item[1][2]),
                                enumerate(trials)))
    for (name, _, _), (failed, refused, first) in zip(trials, results):
        if name.startswith("pattern"):
            pattern = name.split()[-1]
            refused = pattern.count("1") / len(pattern)
        if failed and not name.startswith("pattern"):
            print(f"FAIL {name}: {first}")
        elif failed:
            print(f"FAIL {name}: refused in {refused:.1%} of bank cycles, {first}")
        else:
            print(f"ok   {name}: refused in {refused:.1%} of bank cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
