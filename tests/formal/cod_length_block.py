#!/usr/bin/env python3
"""Runs the proof that the output unit's length_block never passes 9 from reset.

The lanes' length tables have ten entries, and the RTL reads them at length_block, so a read
past the end (an x) can only come from a state that this proof rules out.
"""

import sys

from sby_tasks import main

JOB = "cod_length_block"
EXPECTED = {
    "bound": "PASS",
    "tight": "FAIL length_in_table",
}

if __name__ == "__main__":
    sys.exit(main(JOB, EXPECTED, __doc__.splitlines()[0], "length_block stays at 9 or below from reset"))
