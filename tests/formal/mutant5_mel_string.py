#!/usr/bin/env python3
"""Runs the proof that mutant 5 (bit 13 of the cleanup's MEL string read as 1) changes no MEL byte."""

import sys

from sby_tasks import main

JOB = "mutant5_mel_string"
EXPECTED = {
    "decode": "PASS",
    "mutant": "PASS",
    "reach": "FAIL no_longest_string",
    "low_bit": "FAIL same_data",
    "free_exponent": "FAIL string_bound",
}


if __name__ == "__main__":
    sys.exit(main(JOB, EXPECTED, __doc__.splitlines()[0], "mutant 5 changes no MEL byte"))
