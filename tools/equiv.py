#!/usr/bin/env python3
"""Proves the placed netlist equal to the RTL in functional mode (scan_en held at 0)."""
import argparse
import os
import re
import shutil
import subprocess
import sys

JOB = """input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{libraries}]
mode: replace
reset: {{{resets}}}
reset_cycles: 4
golden_x: {golden_x}
coarse_cells: true
clock: [{clocks}]
constants: {{scan_en: 0}}
control_rule: off
hints: ['in/stages']
budget_wall_s: {budget}
threads: {threads}
report_json: 'report.json'
log_file: 'equiv.log'
"""


def without_scan_outputs(text):
    # The port becomes an inner wire, so whatever drives it stays legal and is no longer compared.
    # The header lists one port a line after layout and several a line after synthesis.
    header_end = text.index(");")
    header, count = re.subn(r"\bscan_out,\s*", "", text[:header_end], count=1)
    text, declared = re.subn(r"^(\s*)output\s+\[7:0\]\s+scan_out;", r"\1wire [7:0] scan_out;",
                             header + text[header_end:], count=1, flags=re.M)
    if count != 1 or declared != 1:
        sys.exit("equivalence: the netlist's header or declarations have no scan_out output to take off")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # The checker refuses paths through links and inputs in its own folder.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))
    with open(args.netlist) as source, open(os.path.join(inputs, "netlist.v"), "w") as copy:
        copy.write(without_scan_outputs(source.read()))

    reference = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(inputs, "reference.v"),
                 "--findings", os.path.join(work, "findings.txt"), "--remove-port", "scan_out"]
    for lib in args.lib:
        reference += ["--lib", lib]
    subprocess.run(reference + [os.path.abspath(f) for f in args.rtl], check=True)

    # An x, an undriven net or a case without default in the RTL may take any value in the netlist.
    with open(os.path.join(work, "findings.txt")) as findings:
        kinds = {line.split()[0] for line in findings if line.strip()}
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"
    resets = ", ".join(f"{name}: 0" for name in args.reset)
    libraries = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib)
    clocks = ", ".join(args.clock)
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write(JOB.format(top=args.top, resets=resets, golden_x=golden_x, libraries=libraries, clocks=clocks,
                             budget=args.budget, threads=args.threads))
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(result.returncode, "refused")
    print(f"equivalence: {verdict} (exit {result.returncode})")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
