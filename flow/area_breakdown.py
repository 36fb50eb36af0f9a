#!/usr/bin/env python3
"""Area of the slice by unit and kind of cell, and what the layout adds after synthesis."""
import argparse
import re
import sys
from collections import defaultdict

from unit_sizes import instances as placements, read_report

# A flop becomes a scan flop in the layout, which costs this much more area (sdfrbpq_1 against dfrbpq_1).
REGISTER = re.compile(r"sg13g2_s?dfr")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
BUFFER = re.compile(r"sg13g2_(buf|inv)_")
TIE = re.compile(r"sg13g2_tie")
SELECT = re.compile(r"sg13g2_(a22oi|a221oi|mux2|mux4|a21oi|o21ai|a21o)_")
ARITHMETIC = re.compile(r"sg13g2_(xor2|xnor2|xor3|xnor3)_")
MACRO = re.compile(r"RM_IHPSG13_")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\S+)\s*\(", re.M)

# structures of the slice, by the module that holds them
STRUCTURES = [
    ("CxtVLC lookups", ["hte_lane_vlc_rom"]),
    ("Packers: shifters and byte stuffing", ["hte_lane_magsgn_packer", "hte_lane_vlc_packer", "hte_lane_mel", "hte_lane_uvlc"]),
    ("Queues", ["hte_lane_queue", "hte_store_queue", "hte_dwt_write_queue", "hte_dwt_output_queue"]),
    ("Lane buffer writer", ["hte_lane_writer"]),
    ("Cleanup and refinement context", ["hte_lane_cleanup", "hte_lane_refine", "hte_lane_decode"]),
    ("Lane pipeline and control", ["hte_lane"]),
    ("Lifting datapaths", ["hte_dwt", "hte_dwt_level1", "hte_dwt_deep", "hte_dwt_horizontal", "hte_dwt_input", "hte_dwt_memory", "hte_dwt_ring_packer"]),
    ("Histogram", ["hte_store_histogram"]),
    ("Store control and read", ["hte_store", "hte_store_reader"]),
    ("Output unit", ["hte_cod"]),
    ("Rate control", ["hte_rate"]),
    ("Ring and crossings", ["hte_ring", "hte_sync", "hte_reset_sync"]),
    ("Sample input", ["hte_smp"]),
    ("Pass-through", ["hte_pt"]),
]

KINDS = ["flops", "clock gates", "select and enable", "xor", "buffers and inverters", "ties", "other logic"]

# cells that the layout adds, by the name prefix that each step gives them
ADDED = [
    ("Clock tree", re.compile(r"^\\?clk(buf|load)")),
    ("Setup repair (rebuffer, remap)", re.compile(r"^\\?(rebuffer|remap|split|gate_clone|clone)")),
    ("Slew, capacitance and fanout repair", re.compile(r"^\\?(fanout|load|max_cap|max_length|wire)")),
    ("Hold repair", re.compile(r"^\\?hold")),
    ("Port buffers", re.compile(r"^\\?(input|output)\d")),
    ("Spare cells", re.compile(r"^\\?spare")),
    ("Post-route ECO", re.compile(r"^\\?eco")),
    ("Antenna diodes", re.compile(r"^\\?ANTENNA")),
    ("Ties", None),
    ("Other added cells", None),
]


def liberty_areas(paths):
    areas = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)', text):
            areas[match.group(1)] = float(match.group(2))
    if not areas:
        sys.exit("area breakdown: no cell areas in " + " ".join(paths))
    return areas


def kind(cell):
    if REGISTER.match(cell):
        return "flops"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if TIE.match(cell):
        return "ties"
    if BUFFER.match(cell):
        return "buffers and inverters"
    if SELECT.match(cell):
        return "select and enable"
    if ARITHMETIC.match(cell):
        return "xor"
    return "other logic"


def base_name(module):
    return re.split(r"__|\$", module)[0]


def structure_table(modules, areas):
    counts = placements(modules, "hte_slice", "hte_slice")
    rows = {label: defaultdict(float) for label, _ in STRUCTURES}
    rows["Top level and the rest"] = defaultdict(float)
    flops = defaultdict(int)
    placed = set()
    for module, entry in modules.items():
        label = "Top level and the rest"
        for name, members in STRUCTURES:
            if base_name(module) in members:
                label = name
                placed.add(base_name(module))
        for cell, number in entry["cells"].items():
            if cell not in areas:
                sys.exit(f"area breakdown: no Liberty area for {cell}")
            total = number * counts[module]
            rows[label][kind(cell)] += total * areas[cell]
            if REGISTER.match(cell):
                flops[label] += total
    missing = [member for _, members in STRUCTURES for member in members if member not in placed]
    if missing:
        sys.exit("area breakdown: modules not in the report: " + " ".join(missing))
    return rows, flops


def instances(path):
    found = {}
    for match in INSTANCE.finditer(open(path).read()):
        found[match.group(2)] = match.group(1)
    if not found:
        sys.exit("area breakdown: no cells in " + path)
    return found


def flow_table(synthesized, final, areas):
    synth_cells = instances(synthesized)
    final_cells = instances(final)
    for cell in set(synth_cells.values()) | set(final_cells.values()):
        if not MACRO.match(cell) and cell not in areas:
            sys.exit(f"area breakdown: no Liberty area for {cell}")

    def area(cells):
        return sum(areas[c] for c in cells.values() if not MACRO.match(c))

    rows = defaultdict(float)
    counts = defaultdict(int)
    kept = 0.0
    scan = 0.0
    scan_count = 0
    for name, cell in final_cells.items():
        if MACRO.match(cell):
            continue
        label = None
        if name not in synth_cells:
            for added, pattern in ADDED:
                if pattern is not None and pattern.search(name):
                    label = added
                    break
            if label is None and not REGISTER.match(cell):
                label = "Ties" if TIE.match(cell) else "Other added cells"
        if label is None and REGISTER.match(cell) and cell.startswith("sg13g2_sdf"):
            plain = cell.replace("sg13g2_sdf", "sg13g2_df")
            scan += areas[cell] - areas.get(plain, areas[cell])
            scan_count += 1
            kept += areas.get(plain, areas[cell])
            continue
        if label is None:
            kept += areas[cell]
            continue
        rows[label] += areas[cell]
        counts[label] += 1
    return area(synth_cells), area(final_cells), kept, scan, scan_count, rows, counts


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) if i == 0 else str(h).rjust(w) for i, (h, w) in enumerate(zip(header, widths))), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) if i == 0 else str(c).rjust(w) for i, (c, w) in enumerate(zip(row, widths))))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--modules", required=True, help="cell report of a synthesis that keeps every module")
    parser.add_argument("--synth", required=True, help="flat synthesized netlist")
    parser.add_argument("--final", required=True, help="final netlist of the layout")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files with the cells' areas")
    parser.add_argument("--source", required=True, help="what was built: named in the output's first line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    areas = liberty_areas(args.lib)
    scan_extra = areas["sg13g2_sdfrbpq_1"] - areas["sg13g2_dfrbpq_1"]
    modules = read_report(args.modules, "area breakdown")
    rows, flops = structure_table(modules, areas)

    header = ["Structure", "Flops", "Flops um2", "Scan share um2"] + [k.capitalize() + " um2" for k in KINDS[1:]] + ["Synthesized um2"]
    table = []
    totals = defaultdict(float)
    total_flops = 0
    for label in [name for name, _ in STRUCTURES] + ["Top level and the rest"]:
        entry = rows[label]
        scan = flops[label] * scan_extra
        row_total = sum(entry.values())
        table.append([label, f"{flops[label]:,}", f"{entry['flops']:,.0f}", f"{scan:,.0f}"]
                     + [f"{entry[k]:,.0f}" for k in KINDS[1:]] + [f"{row_total:,.0f}"])
        for k in KINDS:
            totals[k] += entry[k]
        totals["scan"] += scan
        totals["all"] += row_total
        total_flops += flops[label]
    table.append(["Slice", f"{total_flops:,}", f"{totals['flops']:,.0f}", f"{totals['scan']:,.0f}"]
                 + [f"{totals[k]:,.0f}" for k in KINDS[1:]] + [f"{totals['all']:,.0f}"])

    synth_area, final_area, kept, scan, scan_count, added, counts = flow_table(args.synth, args.final, areas)
    flow_rows = [["Standard cells of the flat synthesis", "", f"{synth_area:,.0f}"],
                 ["Synthesized cells in the final netlist, at their final sizes", "", f"{kept:,.0f}"],
                 ["Scan swap of the flops", f"{scan_count:,}", f"{scan:,.0f}"]]
    for label, _ in ADDED:
        flow_rows.append([label, f"{counts[label]:,}", f"{added[label]:,.0f}"])
    flow_rows.append(["Standard cells of the final netlist", "", f"{final_area:,.0f}"])

    with open(args.out, "w") as out:
        out.write(f".. Generated by flow/area_breakdown.py (make area-breakdown) from {args.source}.\n"
                  "   Do not edit by hand.\n\n")
        out.write("Synthesized area by structure and kind of cell. The structures are the modules that hold them, from\n"
                  "a synthesis that keeps every module's border, so the sum is a little above the flat synthesis. The\n"
                  f"scan share is what the layout's swap to scan flops adds ({scan_extra:.1f} um2 a flop), which the last\n"
                  "column leaves out.\n\n")
        out.write(rst_table(header, table) + "\n\n")
        out.write("What the layout adds after the flat synthesis, by kind, from the final netlist. Cells are told\n"
                  "apart by the prefix that each step gives their names.\n\n")
        out.write(rst_table(["Part", "Cells", "Area um2"], flow_rows) + "\n")


if __name__ == "__main__":
    main()
