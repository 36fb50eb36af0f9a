#!/usr/bin/env python3
"""Runs the proof that the memory-1 ring-write queue of levels 2 and 3 never holds two entries."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
JOB = "mutant24_ring_queue"
TASKS = ("spacing", "latency", "level1", "deep", "deep_cover")


def run_task(task, prefix, timeout):
    start = time.monotonic()
    command = ["sby", "-f", "--prefix", str(prefix), f"{JOB}.sby", task]
    try:
        result = subprocess.run(command, cwd=HERE, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        output, code = f"no answer within {timeout} s", None
    seconds = time.monotonic() - start

    status = "ERROR"
    match = re.search(r"DONE \((\w+), rc=\d+\)", output)
    if code is None:
        status = "TIMEOUT"
    elif match:
        status = match.group(1)
    details = [line.split("summary: ", 1)[1].strip() for line in output.splitlines()
               if "summary: " in line and re.search(r"failed assertion|counterexample|reached cover", line)]
    if status == "ERROR":
        details += [line for line in output.splitlines() if "ERROR" in line or "rror:" in line][:5]
    return status, seconds, details


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "formal",
                        help="folder of the solver runs")
    parser.add_argument("--task", action="append", choices=TASKS, help="run only these tasks")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each task")
    args = parser.parse_args()

    if shutil.which("sby") is None:
        sys.exit("mutant24_ring_queue: sby is not installed")
    args.work.mkdir(parents=True, exist_ok=True)

    failed = False
    for task in args.task or TASKS:
        status, seconds, details = run_task(task, args.work / JOB, args.timeout)
        print(f"{task:<11} {status:<8} {seconds:6.0f} s")
        for line in details:
            print("    " + line)
        if status != "PASS":
            failed = True

    if failed:
        print("FAIL: the queue bound is not proved")
        return 1
    print("PASS: the memory-1 ring-write queue never holds two entries")
    return 0


if __name__ == "__main__":
    sys.exit(main())
