#!/usr/bin/env python3
"""Runs the proof that mutant 108 (store_sigprop's entry written on any sigprop_end) changes no writer output.

The copies of the writer are made as the mutant check makes its mutants: the writer is read and
its processes turned into logic, and the select of store_sigprop's UP_SIGPROP multiplexer is
tied to 1 (the mutant) or to 0 (the bad input, where no entry is written). The reference is the
same reading with no change, so the copies differ in that one select alone.
"""

import json
import subprocess
import sys

from sby_tasks import ROOT, main

JOB = "mutant108_sigprop_entry"
EXPECTED = {
    "mutant": "PASS",
    "reach": "FAIL no_late_end",
    "no_entry": "FAIL same_outputs",
    "free_end": "FAIL same_outputs",
}

# The job's file list reads the copies from here, whatever folder the solver runs use.
COPIES = ROOT / "build" / "formal"

READ = ("read_slang --allow-use-before-declare --top hte_lane_writer {source}; "
        "proc; opt_expr -mux_undef -mux_bool; opt_clean")


def value(bits):
    # constant bits of a connection, least significant first; None for a signal
    if not all(bit in ("0", "1") for bit in bits):
        return None
    return int("".join(reversed(bits)), 2)


def find_select(netlist):
    # The multiplexer of store_sigprop's next value in the UP_SIGPROP arm: 100 bits wide, its
    # select an equality of up_state with UP_SIGPROP (1).
    module = netlist["modules"]["hte_lane_writer"]
    up_state = module["netnames"]["up_state"]["bits"]
    drivers = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "$eq":
            drivers[cell["connections"]["Y"][0]] = cell
    found = []
    for name, cell in module["cells"].items():
        if cell["type"] != "$mux" or int(cell["parameters"]["WIDTH"], 2) != 100:
            continue
        select = drivers.get(cell["connections"]["S"][0])
        if select is None:
            continue
        a, b = select["connections"]["A"], select["connections"]["B"]
        if a == up_state[:len(a)] and value(b) == 1 or b == up_state[:len(b)] and value(a) == 1:
            found.append(name)
    return found


def make_mutants(work):
    work.mkdir(parents=True, exist_ok=True)
    source = ROOT / "rtl" / "hte_lane_writer.sv"
    netlist = work / "hte_lane_writer.json"
    subprocess.run(["yosys", "-q", "-p", READ.format(source=source) + f"; write_json {netlist}"], check=True)
    cells = find_select(json.loads(netlist.read_text()))
    if len(cells) != 1:
        sys.exit(f"{JOB}: expected one store_sigprop multiplexer on up_state == UP_SIGPROP, found {cells}")
    cell = cells[0]
    print(f"mutated cell: {cell} (port S)")

    output = work / "hte_lane_writer_mutants.v"
    script = (READ.format(source=source)
              + "; copy hte_lane_writer hte_lane_writer_stuck0; copy hte_lane_writer hte_lane_writer_stuck1"
              + "; rename hte_lane_writer hte_lane_writer_original"
              + f"; mutate -mode const1 -module hte_lane_writer_stuck1 -cell {cell} -port S -portbit 0"
              + f"; mutate -mode const0 -module hte_lane_writer_stuck0 -cell {cell} -port S -portbit 0"
              + f"; pmuxtree; bwmuxmap; write_verilog -noattr {output}")
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    text = output.read_text()
    header = "// Written by tests/formal/mutant108_sigprop_entry.py from rtl/hte_lane_writer.sv\n"
    output.write_text(header + text)


if __name__ == "__main__":
    sys.exit(main(JOB, EXPECTED, __doc__.splitlines()[0], "mutant 108 changes no writer output",
                  prepare=lambda: make_mutants(COPIES)))
