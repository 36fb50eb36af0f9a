#!/usr/bin/env python3
"""Proves one unit's piece of a final netlist against the same piece of the RTL reference with eqcheck."""
import argparse
import json
import os
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
CUT = os.path.join(HERE, "..", "flow", "unit_cone.py")

# The pieces hold no registers, so the mode and reset change nothing but are needed by the key
# golden_x: dont_care, which the checker refuses beside registers: paired.
JOB = """input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{libraries}]
mode: reset
reset: {{rst_n: 0}}
reset_cycles: 4
golden_x: {golden_x}
coarse_cells: true
clock: [clk, ring_clk]
constants: {{scan_en: 0}}
control_rule: off
budget_wall_s: {budget}
threads: {threads}
max_reported_differences: 5000
report_json: 'report.json'
log_file: 'equiv.log'
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--piece", required=True)
    parser.add_argument("--top", default="hte_slice")
    parser.add_argument("--netlist", nargs=2, required=True, metavar=("JSON", "VERILOG"))
    parser.add_argument("--reference", nargs=2, required=True, metavar=("JSON", "VERILOG"))
    parser.add_argument("--boxes", required=True, help="the reference's black boxes, as gatesyn ref writes them")
    parser.add_argument("--record", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--prefix", action="append", required=True)
    parser.add_argument("--limit", action="append", default=[])
    parser.add_argument("--spoil")
    parser.add_argument("--golden-x", choices=["free", "dont_care"], default="free")
    parser.add_argument("--expect", choices=["equivalent", "different"], default="equivalent")
    parser.add_argument("--work", required=True)
    parser.add_argument("--budget", type=int, default=1500)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--results", help="file that gets one line for this piece")
    args = parser.parse_args()

    # The checker refuses paths through links and inputs in its own folder.
    work = os.path.realpath(os.path.join(args.work, args.piece))
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    cut = [sys.executable, CUT, "--netlist", *args.netlist, "--reference", *args.reference, "--record", args.record,
           "--top", args.top, "--out", inputs]
    for prefix in args.prefix:
        cut += ["--prefix", prefix]
    for limit in args.limit:
        cut += ["--limit", limit]
    if args.spoil:
        cut += ["--spoil", args.spoil]
    subprocess.run(cut, check=True)
    shutil.copy(args.boxes, os.path.join(inputs, "reference.v.boxes"))
    with open(os.path.join(inputs, "summary.json")) as source:
        summary = json.load(source)

    libraries = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib)
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write(JOB.format(top=args.top, libraries=libraries, golden_x=args.golden_x, budget=args.budget,
                             threads=args.threads))

    start = time.monotonic()
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    seconds = time.monotonic() - start

    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(result.returncode, "refused")
    detail = ""
    report_path = os.path.join(work, "report.json")
    if os.path.exists(report_path):
        with open(report_path) as source:
            report = json.load(source)
        detail = f", {report['counted']['outputs_compared']} outputs"
        diagnosis = report.get("diagnosis") or {}
        failing = [point["golden"] for point in diagnosis.get("failing", [])]
        still_open = [point["point"] for point in diagnosis.get("open", [])]
        if failing:
            detail += f", {len(failing)} differ ({', '.join(failing[:4])})"
        if still_open:
            reasons = sorted({point["reason"] for point in diagnosis["open"]})
            detail += f", {len(still_open)} undecided for {'/'.join(reasons)} ({', '.join(still_open[:4])})"
    line = (f"piece {args.piece}: {verdict} (exit {result.returncode}) in {seconds:.1f} s{detail}; "
            f"{summary['register_bits']} register bits of {' '.join(args.prefix)} over "
            f"{summary['input_bits']} register bits read, golden_x {args.golden_x}"
            + (f", limits {' '.join(args.limit)}" if args.limit else "")
            + (f", bad input at {args.spoil}" if args.spoil else ""))
    print(line)
    if args.results:
        with open(args.results, "a") as results:
            results.write(line + "\n")

    wanted = 0 if args.expect == "equivalent" else 1
    if result.returncode != wanted:
        print(f"piece {args.piece}: expected {args.expect}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
