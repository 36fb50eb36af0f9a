#!/usr/bin/env python3
"""Cell, register and area table of each unit, from the cell report of a synthesis with unit borders."""
import argparse
import re
import sys
import textwrap
from collections import defaultdict

REGISTER = re.compile(r"sg13g2_s?dfr")
UNCOUNTED = re.compile(r"sg13g2_(buf|tie)")
MACRO = re.compile(r"RM_IHPSG13_")

# table rows: label and the modules under it, for one lane and for the slice
LANE_ROWS = [
    ("Sample decode", ["hte_lane_decode"]),
    ("Cleanup coder", ["hte_lane_cleanup"]),
    ("Refinement coder", ["hte_lane_refine"]),
    ("Packers (MagSgn, VLC, MEL, SigProp, MagRef)", ["hte_lane_magsgn_packer*", "hte_lane_vlc_packer*"]),
    ("Writer", ["hte_lane_writer"]),
    ("Lane control and clock gate", ["hte_lane"]),
]
SLICE_ROWS = [
    ("Sample input", ["hte_smp"]),
    ("Lifting", ["hte_dwt"]),
    ("Store", ["hte_store"]),
    ("Lanes' input queue", ["hte_lane_queue"]),
    ("Rate control", ["hte_rate"]),
    ("Output unit", ["hte_cod"]),
    ("Ring", ["hte_ring"]),
    ("Pass-through", ["hte_pt"]),
    ("Top level (resets, test muxes, port buffers)", ["hte_slice"]),
]


def read_report(path, who="unit sizes"):
    """Own cells of each module, by cell name, and the modules placed in it, from a cell report."""
    modules = {}
    current = None
    in_submodules = False
    for line in open(path):
        header = re.match(r"^=== (.+) ===$", line)
        if header:
            current = header.group(1)
            in_submodules = False
            if current == "design hierarchy":
                break
            modules[current] = {"cells": defaultdict(int), "area": defaultdict(float), "children": defaultdict(int)}
            continue
        if current is None:
            continue
        if re.match(r"^\s+\d+\s+-\s+submodules$", line):
            in_submodules = True
            continue
        child = re.match(r"^\s+(\d+)\s+-\s+(\S+)$", line)
        if in_submodules and child:
            modules[current]["children"][child.group(2)] += int(child.group(1))
            continue
        cell = re.match(r"^\s+(\d+)\s+(\d+\.\d+)\s+(\S+)$", line)
        if cell:
            count, area, name = int(cell.group(1)), float(cell.group(2)), cell.group(3)
            if name == "cells" or MACRO.match(name):
                continue
            modules[current]["cells"][name] += count
            modules[current]["area"][name] += area
    if "hte_slice" not in modules:
        sys.exit(f"{who}: no hte_slice module in {path}")
    return modules


def parse(path):
    modules = {}
    for name, entry in read_report(path).items():
        modules[name] = {"cells": 0, "logic": 0, "registers": 0, "area": 0.0, "children": entry["children"]}
        for cell, count in entry["cells"].items():
            modules[name]["cells"] += count
            modules[name]["area"] += entry["area"][cell]
            if REGISTER.match(cell):
                modules[name]["registers"] += count
            if not UNCOUNTED.match(cell):
                modules[name]["logic"] += count
    return modules


def own(modules, patterns):
    total = {"cells": 0, "logic": 0, "registers": 0, "area": 0.0}
    matched = False
    for name, entry in modules.items():
        base = name.split("__")[0]
        for pattern in patterns:
            if name == pattern or (pattern.endswith("*") and base == pattern[:-1]):
                matched = True
                for key in total:
                    total[key] += entry[key]
    if not matched:
        sys.exit(f"unit sizes: no module matches {patterns}")
    return total


def instances(modules, top, name, count=1):
    """How often each module is placed under top."""
    result = defaultdict(int)
    result[top] += count
    for child, number in modules[top]["children"].items():
        if child not in modules:
            sys.exit(f"unit sizes: {top} places {child}, which the report does not list")
        for key, value in instances(modules, child, name, count * number).items():
            result[key] += value
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--flat", required=True, help="cell report of the layout's flat synthesis")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = parse(args.report)
    placed = instances(modules, "hte_slice", "hte_slice")
    for name, count in placed.items():
        expected = 2 if name.startswith("hte_lane") and name != "hte_lane_queue" else 1
        if count != expected:
            sys.exit(f"unit sizes: {name} is placed {count} times, expected {expected}")

    rows = []
    lane_total = {"cells": 0, "logic": 0, "registers": 0, "area": 0.0}
    for label, patterns in LANE_ROWS:
        figures = own(modules, patterns)
        rows.append((label, figures))
        for key in lane_total:
            lane_total[key] += figures[key]
    slice_total = {key: 2 * value for key, value in lane_total.items()}
    slice_rows = []
    for label, patterns in SLICE_ROWS:
        figures = own(modules, patterns)
        slice_rows.append((label, figures))
        for key in slice_total:
            slice_total[key] += figures[key]

    flat = open(args.flat).read()
    match = re.search(r"^\s+(\d+)\s+(\d+\.\d+)\s+cells$", flat, re.M)
    if not match:
        sys.exit("unit sizes: no cell total in " + args.flat)
    flat_cells = int(match.group(1))
    flat_macros = sum(int(m.group(1)) for m in re.finditer(r"^\s+(\d+)\s+\d+\.\d+\s+RM_IHPSG13_\S+$", flat, re.M))

    def line(label, figures):
        return f"{label:<50}  {figures['cells']:>8,}  {figures['logic']:>8,}  {figures['registers']:>9,}  {figures['area']:>11,.0f}"

    rule = "=" * 50 + "  " + "=" * 8 + "  " + "=" * 8 + "  " + "=" * 9 + "  " + "=" * 11
    text = [
        ".. Generated by flow/unit_sizes.py (make unit-sizes) from a synthesis that keeps the units'",
        "   borders. Do not edit by hand.",
        "",
        rule,
        f"{'Unit':<50}  {'Cells':>8}  {'Logic':>8}  {'Registers':>9}  {'Area (um2)':>11}",
        rule,
    ]
    for label, figures in rows:
        text.append(line("Lane, " + label[0].lower() + label[1:], figures))
    text.append(line("One lane", lane_total))
    for label, figures in slice_rows:
        text.append(line(label, figures))
    text.append(line("Slice (two lanes)", slice_total))
    text.append(rule)
    text.append("")
    text.extend(textwrap.wrap(
        f"Cells are standard cells without the memories, logic leaves out buffers and tie cells, and "
        f"area is the cells' own. The same RTL synthesized flat for the layout gives "
        f"{flat_cells - flat_macros:,} standard cells.", 79))
    with open(args.out, "w") as out:
        out.write("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
