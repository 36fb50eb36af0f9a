#!/usr/bin/env python3
"""Bands sent empty by the 1.0 and 1.1 plane estimates, and their planes against the deepest that fits."""

import argparse
import importlib
import random
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
BUDGETS = (1024, 1536, 2048)
TILE_BANDS = 8
WORKLOAD = "workload"
WORKLOAD_BUDGET = 1536
MIX_BANDS = 300
MIX_SEED = 11
MIX_RESET_CHANCE = 0.1


def load_model(root):
    """The model package under root, imported apart from any other `model` package."""
    def drop():
        return {name: sys.modules.pop(name) for name in list(sys.modules)
                if name == "model" or name.startswith("model.")}

    saved = drop()
    sys.path.insert(0, str(root))
    try:
        modules = {name: importlib.import_module(f"model.{name}") for name in ("slice", "content", "ht_block")}
    finally:
        sys.path.remove(str(root))
        drop()
        sys.modules.update(saved)
    return modules


class Release:
    def __init__(self, name, root, encoder=None):
        self.name = name
        self.modules = load_model(root)
        self.slice = self.modules["slice"]
        self.encoder = encoder or self.slice.Encoder(self.modules["ht_block"].encode_block)

    def run(self, items, fields):
        """Bands of words and commits, a commit given as a dict of Config fields."""
        items = [self.slice.Config(**item) if isinstance(item, dict) else item for item in items]
        return self.slice.SliceModel(self.slice.Config(**fields), self.encoder).run(items).bands


def deepest_plane(hte, blocks, budget, encoder):
    """Smallest plane whose one-pass cleanup fits the buffer and the budget, or None."""
    limit = min(budget, hte.BUFFER_BYTES)
    for plane in range(16):
        lane = hte.code_lane(blocks, plane, encoder)
        if lane.cleanup_fits and lane.cleanup_bytes <= limit:
            return plane
    return None


def sent_plane(band):
    return None if band.overrun else band.lanes[band.lane].plane


def sent_bytes(bands):
    return sum(band.header >> 32 for band in bands)


def lane1_ratio(hte, bands):
    """Largest ratio of lane 1's cleanup bytes to the plain estimate at its plane, over the bands."""
    ratios = []
    for band in bands:
        lane = band.lanes[1]
        estimate = hte.estimate_bytes(band.histogram, lane.plane)
        if estimate > 0 and lane.cleanup_fits:
            ratios.append(lane.cleanup_bytes / estimate)
    return f"{max(ratios):.2f}" if ratios else "-"


def digits(planes, missing):
    return "".join(missing if plane is None else f"{plane:x}" for plane in planes)


class Sweep:
    def __init__(self, old, new):
        self.old = old
        self.new = new
        self.hte = new.slice
        self.content = new.modules["content"]
        self.contents = self.content.load()
        self.unfit = []

    def tile(self, names, first=0):
        words = []
        for index, name in enumerate(names):
            words += self.content.words(self.content.band(name, first + index, self.contents))
        words[0] |= self.hte.START_OF_TILE
        return words

    def check_contents(self):
        """Every content builds, or the sweep stops here."""
        failed = []
        for name in self.contents:
            try:
                self.tile(self.content.sequence(name, 2, self.contents))
            except Exception as error:
                failed.append(f"{name}: {type(error).__name__}: {error}")
        return failed

    def compare(self, label, items, config, budgets):
        """Both releases on the same input; one row of counts, planes and bytes."""
        old_bands = self.old.run(items, config)
        new_bands = self.new.run(items, config)
        deepest = []
        for index, band in enumerate(new_bands):
            plane = deepest_plane(self.hte, band.blocks, budgets[index], self.new.encoder)
            deepest.append(plane)
            plane_max = max(band.config.plane_min, band.config.plane_max) & 0xF
            if plane is None or plane > plane_max:
                self.unfit.append(f"{label}, band {index} at {budgets[index]} bytes: "
                                  f"{'fits at no plane' if plane is None else f'fits from plane {plane}'}, "
                                  f"above the limit {plane_max}")
        return old_bands, new_bands, deepest

    def content_rows(self):
        rows = []
        names = list(self.contents) + [WORKLOAD]
        for name in names:
            if name == WORKLOAD:
                bands = 2 * TILE_BANDS
                items = self.tile(["texture"] * TILE_BANDS) + self.tile(["texture"] * TILE_BANDS, first=TILE_BANDS)
            else:
                bands = TILE_BANDS
                items = self.tile(self.content.sequence(name, bands, self.contents))
            for budget in BUDGETS:
                config = dict(budget=budget, tile_bands=TILE_BANDS)
                old_bands, new_bands, deepest = self.compare(name, items, config, [budget] * bands)
                rows.append({
                    "content": name,
                    "budget": budget,
                    "bands": bands,
                    "old_empty": sum(band.overrun for band in old_bands),
                    "new_empty": sum(band.overrun for band in new_bands),
                    "old_planes": digits(map(sent_plane, old_bands), "-"),
                    "new_planes": digits(map(sent_plane, new_bands), "-"),
                    "deepest": digits(deepest, "!"),
                    "old_bytes": sent_bytes(old_bands),
                    "new_bytes": sent_bytes(new_bands),
                    "ratio": lane1_ratio(self.hte, new_bands),
                })
        return rows

    def mix(self):
        """Random tiles of random contents and budgets, with an occasional rst_n between tiles."""
        rng = random.Random(MIX_SEED)
        names = list(self.contents)
        runs = []
        bands = 0
        while bands < MIX_BANDS:
            tile_bands = rng.randint(1, TILE_BANDS)
            budget = rng.randint(BUDGETS[0], BUDGETS[-1])
            config = dict(budget=budget, tile_bands=tile_bands)
            if not runs or rng.random() < MIX_RESET_CHANCE:
                runs.append(dict(config=config, items=[], budgets=[]))
            else:
                runs[-1]["items"].append(config)
            tile = [rng.choice(names) for _ in range(tile_bands)]
            runs[-1]["items"] += self.tile(tile, first=rng.randrange(16))
            runs[-1]["budgets"] += [budget] * tile_bands
            bands += tile_bands

        totals = dict(bands=0, old_empty=0, new_empty=0, old_bytes=0, new_bytes=0, old_above=0, new_above=0,
                      old_deepest=0, new_deepest=0)
        for index, run in enumerate(runs):
            old_bands, new_bands, deepest = self.compare(f"mix run {index}", run["items"], run["config"], run["budgets"])
            totals["bands"] += len(new_bands)
            for key, release_bands in (("old", old_bands), ("new", new_bands)):
                totals[f"{key}_empty"] += sum(band.overrun for band in release_bands)
                totals[f"{key}_bytes"] += sent_bytes(release_bands)
                for band, plane in zip(release_bands, deepest):
                    sent = sent_plane(band)
                    if sent is not None and plane is not None:
                        totals[f"{key}_above"] += max(0, sent - plane)
                        totals[f"{key}_deepest"] += sent == plane
        return totals, len(runs)


def table(rows, columns):
    widths = [max(len(title), *(len(str(row[key])) for row in rows)) for title, key in columns]
    lines = ["  ".join(title.ljust(width) for (title, _), width in zip(columns, widths))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        cells = []
        for (_, key), width in zip(columns, widths):
            value = row[key]
            cells.append(str(value).rjust(width) if isinstance(value, int) else str(value).ljust(width))
        lines.append("  ".join(cells))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("root", type=Path, help="root of the 1.1 sources (model/ and tests/), e.g. build/eco/src")
    parser.add_argument("--base", type=Path, default=REPOSITORY, help="root of the 1.0 model (default: this repository)")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    # One encoder serves both releases when their block coders are the same file,
    # so every band and plane is coded once.
    old = Release("1.0", arguments.base)
    same_coder = ((arguments.base / "model" / "ht_block.py").read_bytes()
                  == (arguments.root / "model" / "ht_block.py").read_bytes())
    new = Release("1.1", arguments.root, old.encoder if same_coder else None)
    sweep = Sweep(old, new)

    failed = sweep.check_contents()
    if failed:
        for line in failed:
            print(f"content not built: {line}", file=sys.stderr)
        return 1

    rows = sweep.content_rows()
    lines = [f"Contents, {TILE_BANDS}-band tiles from rst_n (workload: two tiles), planes 0 to 10",
             "Planes are hexadecimal, one a band: '-' is a band sent empty, '!' one that fits at no plane.",
             "Lane 1 ratio: the largest ratio of lane 1's cleanup bytes on 1.1 to the plain estimate at its plane.", ""]
    lines += table(rows, [
        ("content", "content"), ("budget", "budget"), ("bands", "bands"),
        ("empty 1.0", "old_empty"), ("empty 1.1", "new_empty"),
        ("plane 1.0", "old_planes"), ("plane 1.1", "new_planes"), ("deepest", "deepest"),
        ("bytes 1.0", "old_bytes"), ("bytes 1.1", "new_bytes"), ("lane 1 ratio", "ratio"),
    ])
    lines.append(f"all contents: {sum(row['bands'] for row in rows)} bands, "
                 f"{sum(row['old_empty'] for row in rows)} sent empty on 1.0, "
                 f"{sum(row['new_empty'] for row in rows)} on 1.1")

    workload = next(row for row in rows if row["content"] == WORKLOAD and row["budget"] == WORKLOAD_BUDGET)
    lines += ["", f"Workload ({workload['bands']} texture bands at {WORKLOAD_BUDGET} bytes): "
              f"{workload['old_bytes']} bytes on 1.0, {workload['new_bytes']} on 1.1, "
              f"ratio {workload['new_bytes'] / workload['old_bytes']:.4f}"]

    totals, runs = sweep.mix()
    lines += ["", f"Random mix (seed {MIX_SEED}, {runs} runs from rst_n, budgets {BUDGETS[0]} to {BUDGETS[-1]}, "
              f"1 to {TILE_BANDS} bands a tile):", ""]
    mix_rows = [{"release": name,
                 "bands": totals["bands"],
                 "empty": totals[f"{key}_empty"],
                 "at deepest": totals[f"{key}_deepest"],
                 "planes above deepest": totals[f"{key}_above"],
                 "bytes": totals[f"{key}_bytes"]}
                for name, key in (("1.0", "old"), ("1.1", "new"))]
    lines += table(mix_rows, [(key, key) for key in mix_rows[0]])

    lines += ["", "Bands that fit at no plane within the limits:"]
    lines += [f"  {line}" for line in sweep.unfit] or ["  none"]

    text = "\n".join(lines) + "\n"
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
