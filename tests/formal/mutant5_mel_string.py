#!/usr/bin/env python3
"""Runs the proof that mutant 5 (bit 13 of the cleanup's MEL string read as 1) changes no MEL byte."""

import argparse
import shutil
import sys
from pathlib import Path

from sby_tasks import ROOT, run_tasks

JOB = "mutant5_mel_string"
EXPECTED = {
    "decode": "PASS",
    "mutant": "PASS",
    "reach": "FAIL no_longest_string",
    "low_bit": "FAIL same_data",
    "free_exponent": "FAIL string_bound",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "formal", help="folder of the solver runs")
    parser.add_argument("--task", action="append", choices=list(EXPECTED), help="run only these tasks")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each task")
    args = parser.parse_args()

    if shutil.which("sby") is None:
        sys.exit(f"{JOB}: sby is not installed")
    if not run_tasks(JOB, EXPECTED, args.work, args.timeout, args.task):
        print("FAIL: mutant 5 is not proved")
        return 1
    print("PASS: mutant 5 changes no MEL byte")
    return 0


if __name__ == "__main__":
    sys.exit(main())
