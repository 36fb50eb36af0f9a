#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import json
import math
import re
import subprocess
import sys
from collections import defaultdict

# Hold repair puts delay cells into scan paths, and they pass a chain on as buffers do.
REPEATERS = ("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")
ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def read_settings(path):
    script = f"""source {path}
foreach name [info vars] {{
  if {{![array exists $name] && ![string match tcl_* $name] && $name ni {{argv argv0 argc env auto_path errorInfo errorCode}}}} {{
    puts -nonewline "$name\\x00[set $name]\\x00"
  }}
}}
"""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    fields = result.stdout.split("\x00")
    return dict(zip(fields[0::2], fields[1::2]))


def read_lef(paths):
    sizes, outputs = {}, defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro and pin is None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, outputs


def read_def(path):
    text = open(path).read()
    layout = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "routed_layers": set()}
    layout["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    layout["die"] = die
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    layout["rows"] = [tuple(int(v) if v.lstrip("-").isdigit() else v for v in row) for row in rows]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    for record in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            layout["components"][name] = (master, int(x), int(y), orient, status)
        elif re.search(r"-\s+\S+\s+\S+", record):
            name = re.search(r"-\s+(\S+)\s+(\S+)", record).group(1)
            layout["components"][name] = (re.search(r"-\s+(\S+)\s+(\S+)", record).group(2), None, None, None, "UNPLACED")
    for record in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", record)
        if not match:
            continue
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", record):
            continue
        layer = re.search(r"LAYER\s+(\S+)", record)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        layout["pins"][match.group(1)] = {
            "net": match.group(2),
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)), int(place.group(2))) if place else None,
        }
    for record in section("NETS").split(";"):
        match = re.search(r"-\s+(\S+)", record)
        if not match:
            continue
        head = record.split("+")[0]
        layout["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        layout["routed_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", record))
    layout["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section("SPECIALNETS")))
    return layout


def outline(settings, core_width):
    """Core and die of a core width, by the settings' own rules: margins, aspect and whole rows."""
    number = lambda name: float(settings[name])
    die_width = core_width + 2 * number("core_margin_x")
    rows = int((die_width / number("die_aspect") - 2 * number("core_margin_y")) / number("row_height"))
    core_height = rows * number("row_height")
    return core_height, die_width, core_height + 2 * number("core_margin_y")


def derive_core_width(settings, area):
    """Narrowest core, in whole sites, whose area holds the routed cells and memories at the target utilization."""
    number = lambda name: float(settings[name])
    need = area / number("target_utilization")
    aspect, site = number("die_aspect"), number("site_width")
    # core height is about (width + 2 margin_x) / aspect - 2 margin_y
    b = 2 * number("core_margin_x") - 2 * aspect * number("core_margin_y")
    width = math.ceil((-b + math.sqrt(b * b + 4 * aspect * need)) / 2 / site) * site
    while width * outline(settings, width)[0] < need:
        width += site
    return width, need


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, passed, what, detail=""):
        print(f"{'PASS' if passed else 'FAIL'}  {what}" + (f": {detail}" if detail else ""))
        if not passed:
            self.failures += 1


def layer_number(name):
    match = re.fullmatch(r"Metal(\d)", name or "")
    return int(match.group(1)) if match else 99


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--derive", action="store_true", help="derive the core width from a routed DEF")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    number = lambda name: float(settings[name])
    lefs = [settings["tech_lef"], settings["cell_lef"]] + [
        f"{settings['memories']}/lef/{master}.lef" for master in settings["macro_masters"].split()]
    sizes, outputs = read_lef(lefs)
    layout = read_def(args.layout)
    dbu = layout["dbu"]
    um = lambda value: value / dbu
    result = Checker()

    # die and core
    die_left, die_bottom, die_right, die_top = layout["die"]
    die_width, die_height = um(die_right - die_left), um(die_top - die_bottom)
    aspect = die_width / die_height
    result.check(abs(aspect - number("die_aspect")) < 0.01 * number("die_aspect"), "die aspect",
                 f"{die_width:.2f} x {die_height:.2f} um, {aspect:.3f}:1")
    rows = layout["rows"]
    result.check(bool(rows), "placement rows", f"{len(rows)} rows")
    if not rows:
        return 1
    core_left = min(row[1] for row in rows)
    core_bottom = min(row[2] for row in rows)
    row_height = round(number("row_height") * dbu)
    core_right = max(row[1] + row[3] * row[5] for row in rows)
    core_top = max(row[2] for row in rows) + row_height
    core_area = um(core_right - core_left) * um(core_top - core_bottom)

    # every instance placed
    unplaced = [name for name, item in layout["components"].items() if item[4] == "UNPLACED"]
    result.check(not unplaced, "every instance placed", f"{len(unplaced)} unplaced" if unplaced else "")
    placed = {name: item for name, item in layout["components"].items() if item[4] != "UNPLACED"}

    # utilization
    masters = set(settings["macro_masters"].split())
    macros = {name: item for name, item in placed.items() if item[0] in masters}
    # Fill and decap cells hold no logic and are left out of the cell area, as the sign-off does.
    physical = re.compile(r"sg13g2_(fill|decap)_\d+$")
    cells = {name: item for name, item in placed.items() if item[0] not in masters and not physical.match(item[0])}
    area = lambda item: sizes[item[0]][0] * sizes[item[0]][1]
    cell_area = sum(area(item) for item in cells.values())
    macro_area = sum(area(item) for item in macros.values())
    utilization = (cell_area + macro_area) / core_area
    free_density = cell_area / (core_area - macro_area)
    result.check(utilization <= number("max_utilization"), "utilization",
                 f"{100 * utilization:.1f}% of the core (cells {cell_area:.0f} um2, memories {macro_area:.0f} um2); "
                 f"cells fill {100 * free_density:.1f}% of the rest")
    core_height, die_width, die_height = outline(settings, number("core_width"))
    result.check(abs(um(core_right - core_left) - number("core_width")) < 0.005
                 and abs(um(core_top - core_bottom) - core_height) < 0.005, "core from the core width",
                 f"{um(core_right - core_left):.2f} x {um(core_top - core_bottom):.2f} um")
    if args.derive:
        width, need = derive_core_width(settings, cell_area + macro_area)
        height, die_width, die_height = outline(settings, width)
        print(f"outline: cells and memories {cell_area + macro_area:.0f} um2 at "
              f"{100 * number('target_utilization'):.0f}% need a core of {need:.0f} um2; "
              f"core_width {width:.2f} ({round(width / number('site_width'))} sites) gives a core of "
              f"{width:.2f} x {height:.2f} um and a die of {die_width:.2f} x {die_height:.2f} um "
              f"({die_width * die_height:.0f} um2)")

    # memories: orientation, region and order
    def box(name):
        master, x, y, orient, _ = placed[name]
        width, height = sizes[master]
        if ORIENT.get(orient, orient) in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        return (x, y, x + round(width * dbu), y + round(height * dbu))

    by_master = lambda master: sorted((n for n, item in macros.items() if item[0] == master),
                                      key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)])
    banks = by_master(settings["bank_master"])
    rows_memories = by_master(settings["row_master"])
    buffers = by_master(settings["buffer_master"])
    result.check(len(banks) == 4 and len(rows_memories) == 2 and len(buffers) == 2, "memory count",
                 f"{len(banks)} banks, {len(rows_memories)} row memories, {len(buffers)} lane buffers")
    if len(banks) == 4 and len(rows_memories) == 2 and len(buffers) == 2:
        for name, item in macros.items():
            orient = ORIENT.get(item[3], item[3])
            result.check(orient in ("R0", "MX"), f"orientation of {name}", orient)
        column = [(banks[0], "MX"), (banks[1], "R0"), (rows_memories[0], "MX"),
                  (rows_memories[1], "R0"), (banks[3], "MX"), (banks[2], "R0")]
        for name, orient in column:
            left = box(name)[0]
            result.check(ORIENT.get(placed[name][3]) == orient and left == core_left,
                         f"{name} in the west column", f"{ORIENT.get(placed[name][3])} at x {um(left):.2f}")
        bottoms = [box(name)[1] for name, _ in column]
        result.check(bottoms == sorted(bottoms), "west column order, south to north")
        result.check(box(banks[0])[1] == core_bottom and box(banks[2])[3] <= core_top
                     and core_top - box(banks[2])[3] < row_height, "west column flush with the core edges")
        channel = number("channel_height") * dbu
        result.check(box(banks[1])[1] - box(banks[0])[3] >= channel and box(banks[2])[1] - box(banks[3])[3] >= channel,
                     "store channels", f"{um(box(banks[1])[1] - box(banks[0])[3]):.2f} and {um(box(banks[2])[1] - box(banks[3])[3]):.2f} um")
        lifting = um(box(rows_memories[1])[1] - box(rows_memories[0])[3])
        result.check(lifting >= number("lifting_min_height"), "lifting logic height", f"{lifting:.2f} um")
        for name, orient, edge in ((buffers[0], "MX", "south"), (buffers[1], "R0", "north")):
            left, bottom, right, top = box(name)
            at_edge = bottom == core_bottom if edge == "south" else core_top - top < row_height
            result.check(ORIENT.get(placed[name][3]) == orient and core_right - right < round(number("site_width") * dbu)
                         and at_edge, f"{name} in the {edge}-east corner", ORIENT.get(placed[name][3]))

    # keep-outs
    halo = round(number("macro_halo") * dbu)
    boxes = {name: box(name) for name in macros}
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2] and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    result.check(not overlaps, "memories apart", ", ".join(f"{a} {b}" for a, b in overlaps))
    intruders = []
    for name, item in cells.items():
        width, height = sizes[item[0]]
        x1, y1, x2, y2 = item[1], item[2], item[1] + round(width * dbu), item[2] + round(height * dbu)
        for left, bottom, right, top in boxes.values():
            if x1 < right + halo and left - halo < x2 and y1 < top + halo and bottom - halo < y2:
                intruders.append(name)
                break
    result.check(not intruders, f"keep-out of {number('macro_halo')} um round the memories",
                 f"{len(intruders)} cells inside, such as {intruders[0]}" if intruders else "")

    # pins
    pins = layout["pins"]
    side_of = {}
    for name, pin in pins.items():
        if pin["at"] is None:
            side_of[name] = "unplaced"
            continue
        x, y = pin["at"]
        near = dbu
        side_of[name] = ("west" if x - die_left < near else "east" if die_right - x < near else
                         "south" if y - die_bottom < near else "north" if die_top - y < near else "inside")
    sides = [("west", r"^(clk|rst_n|smp_.*|ring_clk|ring_rst_n|ring_in_.*|test_mode|scan_en|scan_in.*)$"),
             ("east", r"^(cod_.*|ring_out_.*|scan_out.*)$"), ("south", r"^pt_in_"), ("north", r"^pt_out_")]
    for side, pattern in sides:
        wrong = [n for n in pins if re.match(pattern, n) and side_of[n] != side]
        result.check(not wrong, f"pins on the {side} edge", f"{len(wrong)} elsewhere, such as {wrong[0]}" if wrong else "")
    unknown = [n for n in pins if not any(re.match(p, n) for _, p in sides)]
    result.check(not unknown, "every pin has its side", ", ".join(unknown[:5]))
    bus = [f"data[{bit}]" for bit in range(256)] + ["valid"] + [f"tag[{bit}]" for bit in range(15)]
    bus_pins = [(pins.get(f"pt_in_{bit}"), pins.get(f"pt_out_{bit}")) for bit in bus]
    if all(a and b and a["at"] and b["at"] for a, b in bus_pins):
        xs = [a["at"][0] for a, _ in bus_pins]
        result.check(all(a["at"][0] == b["at"][0] for a, b in bus_pins), "pass-through pins share x on both edges")
        steps = {xs[i + 1] - xs[i] for i in range(len(xs) - 1)}
        result.check(steps == {round(number("bus_pitch") * dbu)}, "pass-through pins in bit order at the bus pitch",
                     ", ".join(f"{um(step):.2f}" for step in sorted(steps)))
    else:
        result.check(False, "pass-through pins present and placed")

    # routing layers
    top_signal = layer_number(settings["signal_layers"].split("-")[-1])
    result.check(top_signal <= 5, "signal layers in the settings", settings["signal_layers"])
    pin_layers = {pin["layer"] for pin in pins.values()}
    result.check(all(layer_number(layer) <= 5 for layer in pin_layers), "pin layers", " ".join(sorted(map(str, pin_layers))))
    result.check(all(layer_number(layer) <= 5 for layer in layout["routed_layers"]), "signal wire layers",
                 " ".join(sorted(layout["routed_layers"])) or "none routed yet")
    result.check("TopMetal2" not in layout["special_layers"] and "TopMetal1" in layout["special_layers"],
                 "supply layers up to TopMetal1", " ".join(sorted(layout["special_layers"])))

    # scan chains
    scan_masters = set(settings["scan_map"].split()[1::2])
    flops = {name for name, item in placed.items() if item[0] in scan_masters}
    loads = defaultdict(list)
    driver = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                if pins.get(pin, {}).get("net") == net and not pin.startswith(("scan_out", "cod_", "smp_ready", "pt_out", "ring_out")):
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
            elif inst in placed and pin in outputs[placed[inst][0]]:
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    net_of = {(inst, pin): net for net, connections in layout["nets"].items() for inst, pin in connections}

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            inst = source[0]
            net = net_of.get((inst, "CLK"), net_of.get((inst, "A")))
        return None

    def scan_successors(net, seen=0):
        found = []
        for inst, pin in loads.get(net, []):
            if inst in flops and pin == "SCD":
                found.append(inst)
            elif inst in placed and placed[inst][0].startswith(REPEATERS) and pin == "A" and seen < 16:
                found += scan_successors(net_of.get((inst, "X"), net_of.get((inst, "Y"))), seen + 1)
        return found

    def reaches_port(net, port, seen=0):
        for inst, pin in loads.get(net, []):
            if inst == "PIN" and pin == port:
                return True
            if inst in placed and placed[inst][0].startswith(REPEATERS) and pin == "A" and seen < 16:
                if reaches_port(net_of.get((inst, "X"), net_of.get((inst, "Y"))), port, seen + 1):
                    return True
        return False

    scan_in_nets = {pins[f"scan_in[{k}]"]["net"] for k in range(8) if f"scan_in[{k}]" in pins}
    stitched = any(inst in flops for net in scan_in_nets for inst in scan_successors(net))
    if not stitched:
        result.check(False, "scan chains stitched", "no scan input reaches a scan flop")
    else:
        chains, reached = [], set()
        for k in range(int(number("clk_chains")) + 1):
            net, chain, end = pins[f"scan_in[{k}]"]["net"], [], None
            while True:
                following = scan_successors(net)
                if len(following) != 1:
                    end = following
                    break
                flop = following[0]
                if flop in reached:
                    end = ["loop"]
                    break
                chain.append(flop)
                reached.add(flop)
                net = net_of.get((flop, "Q"))
            result.check(end == [] and chain and reaches_port(net, f"scan_out[{k}]"), f"chain {k} ends on scan_out[{k}]",
                         f"{len(chain)} flops")
            chains.append(chain)
        result.check(reached == flops, "every scan flop on a chain", f"{len(flops - reached)} left out")
        lengths = [len(chain) for chain in chains[:int(number("clk_chains"))]]
        result.check(max(lengths) - min(lengths) <= 4, "clk chains balanced", " ".join(map(str, lengths)))
        for k, chain in enumerate(chains):
            expected = "ring_clk" if k == int(number("ring_chain")) else "clk"
            wrong = [f for f in chain if clock_of(f) != expected]
            result.check(not wrong, f"chain {k} on {expected}", f"{len(wrong)} flops on other clocks, such as {wrong[0]}" if wrong else "")
        # a synchronizer's first stage feeds one flop alone, so its chain goes on to that flop
        position = {flop: (k, i) for k, chain in enumerate(chains) for i, flop in enumerate(chain)}
        broken = []
        for flop in flops & reached:
            fed = [(inst, pin) for inst, pin in loads.get(net_of.get((flop, "Q")), []) if pin != "SCD"]
            if len(fed) == 1 and fed[0][1] == "D" and fed[0][0] in flops:
                k, i = position[flop]
                if i + 1 >= len(chains[k]) or chains[k][i + 1] != fed[0][0]:
                    broken.append(flop)
        result.check(not broken, "no chain leaves a synchronizer's first stage", ", ".join(broken[:3]))

    # scan enable tree
    enable = pins.get(settings["scan_enable"], {}).get("net")
    worst, pending, enables = 0, [enable], 0
    while pending:
        net = pending.pop()
        worst = max(worst, len(loads.get(net, [])))
        for inst, pin in loads.get(net, []):
            if inst in placed and placed[inst][0].startswith(REPEATERS) and pin == "A":
                pending.append(net_of.get((inst, "X"), net_of.get((inst, "Y"))))
            elif pin == "SCE":
                enables += 1
    result.check(enables == len(flops) and worst <= int(number("scan_fanout")), "scan_en buffer tree",
                 f"{enables} of {len(flops)} enables reached, fanout at most {worst}")

    print(f"{result.failures} failed" if result.failures else "floorplan and scan targets met")
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
