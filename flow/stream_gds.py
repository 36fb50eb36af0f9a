#!/usr/bin/env python3
"""Streams the routed DEF to GDS with the drawn cells and memories in place of their LEF views."""
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--map", required=True, help="the kit's layer map for DEF layers")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    missing = [path for path in [args.layout, args.map] + args.lef + args.gds if not os.path.isfile(path)]
    if missing:
        print(f"missing input {', '.join(missing)}", file=sys.stderr)
        return 1

    # LEF paths are given whole, because the reader counts relative ones from the DEF's folder
    # and drops the vias, with only a warning, when it misses them.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.layout, options)
    top = layout.top_cells()
    if len(top) != 1:
        print(f"expected one top cell, found {len(top)}", file=sys.stderr)
        return 1

    # every placed master must come with drawn shapes
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_empty() and "_BITKIT_" not in cell.name and cell.child_cells() == 0)
    if empty:
        print(f"{len(empty)} cells have no shapes, such as {', '.join(empty[:5])}", file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"wrote {args.out}: top {top[0].name}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
