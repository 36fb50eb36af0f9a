#!/usr/bin/env python3
"""Tells which GDS layers of a release differ from those of the release before it."""
import argparse
import hashlib
import sys
from collections import Counter

import klayout.db as db


# The top cell's own shapes on each layer, as a digest of their sorted coordinates, and every
# layer that a placed cell brings in, counted by the instances of each cell.
def read(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        raise SystemExit(f"{path}: no top cell")
    digests = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sorted(str(shape) for shape in top.shapes(index).each())
        if shapes:
            digests[(info.layer, info.datatype)] = (len(shapes), hashlib.sha256("\n".join(shapes).encode()).hexdigest())
    placed = Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += 1
    cell_layers = {}
    for name in placed:
        cell = layout.cell(name)
        layers = set()
        for index in layout.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                info = layout.get_info(index)
                layers.add((info.layer, info.datatype))
        cell_layers[name] = layers
    return digests, placed, cell_layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the release before")
    parser.add_argument("--after", required=True, help="GDS of the new release")
    parser.add_argument("--names", help="layer names as 'layer/datatype name' lines, such as the kit's layer map")
    args = parser.parse_args()

    names = {}
    if args.names:
        with open(args.names) as source:
            for line in source:
                fields = line.split()
                if len(fields) >= 4 and fields[2].isdigit() and fields[3].isdigit():
                    names.setdefault((int(fields[2]), int(fields[3])), fields[0])

    before, placed_before, _ = read(args.before)
    after, placed_after, cell_layers = read(args.after)
    changed_cells = {name for name in set(placed_before) | set(placed_after)
                     if placed_before[name] != placed_after[name]}
    base = set()
    for name in changed_cells:
        base |= cell_layers.get(name, set())

    rows = []
    for key in sorted(set(before) | set(after) | base):
        wires = before.get(key) != after.get(key)
        if wires or key in base:
            count_before = before.get(key, (0, ""))[0]
            count_after = after.get(key, (0, ""))[0]
            rows.append((key, wires, key in base, count_before, count_after))
    if not before or not after:
        print("no shapes read", file=sys.stderr)
        return 1

    print(f"{'layer':>8} {'name':<12} {'top-cell shapes':>16} {'before':>9} {'after':>9} {'in changed cells':>17}")
    for (layer, datatype), wires, cells, count_before, count_after in rows:
        name = names.get((layer, datatype), "")
        print(f"{layer:>5}/{datatype:<3} {name:<12} {'differ' if wires else 'equal':>16} {count_before:>9} {count_after:>9} "
              f"{'yes' if cells else 'no':>17}")
    print(f"{'cell':<40} {'before':>9} {'after':>9}")
    for name in sorted(changed_cells):
        print(f"{name:<40} {placed_before[name]:>9} {placed_after[name]:>9}")
    unchanged = sorted(set(before) - {row[0] for row in rows})
    print("layers with the top cell's shapes equal and in no changed cell: "
          + ", ".join(f"{key[0]}/{key[1]}" for key in unchanged))
    return 0


if __name__ == "__main__":
    sys.exit(main())
