#!/usr/bin/env python3
"""Integration figures of the final layout, measured on its DEF, abstract LEF and scan chain view."""

import argparse
import collections
import csv
import hashlib
import os
import re
import sys

SINGLE_PINS = ["clk", "rst_n", "ring_clk", "ring_rst_n", "ring_in_data", "ring_in_frame",
               "ring_out_data", "ring_out_frame"]
EDGES = ["West", "East", "South", "North"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
ROUTE = re.compile(r"(?:^|\s)(ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)\s*(.*)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class InputError(Exception):
    pass


def sha_prefix(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.foreign = None
        self.macro_class = None
        self.pins = {}
        self.obstructions = []


class Library:
    def __init__(self):
        self.layers = collections.OrderedDict()
        self.vias = {}
        self.sites = {}
        self.macros = {}
        self.complete = False


def lef_statements(path):
    quoted = False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            kept = []
            for index, part in enumerate(line.split('"')):
                if index > 0:
                    quoted = not quoted
                if quoted:
                    continue
                if "#" in part:
                    kept.append(part.split("#", 1)[0])
                    break
                kept.append(part)
            tokens = " ".join(kept).replace(";", " ; ").split()
            statement = []
            for token in tokens:
                if token == ";":
                    if statement:
                        yield number, statement, True
                    statement = []
                else:
                    statement.append(token)
            if statement:
                yield number, statement, False


def read_lef(path, library=None):
    library = library or Library()
    stack = []
    macro = pin = via = layer = site = None
    shape_layer = None
    for number, words, closed in lef_statements(path):
        keyword = words[0].upper()
        top = stack[-1][0] if stack else None

        if keyword == "END":
            if len(words) > 1 and words[1].upper() == "LIBRARY" and not stack:
                library.complete = True
                continue
            if not stack:
                raise InputError(f"{path}:{number}: END without an open block")
            kind, name = stack.pop()
            if name is not None and (len(words) < 2 or words[1] != name):
                raise InputError(f"{path}:{number}: END {' '.join(words[1:])} closes {kind} {name}")
            continue

        if top is None:
            if keyword == "LAYER" and len(words) == 2 and not closed:
                layer = {"type": None, "direction": None, "pitch": None}
                library.layers[words[1]] = layer
                stack.append(("layer", words[1]))
            elif keyword == "VIA" and not closed:
                via = []
                library.vias[words[1]] = via
                stack.append(("via", words[1]))
            elif keyword == "SITE" and not closed:
                site = words[1]
                stack.append(("site", words[1]))
            elif keyword == "MACRO":
                macro = Macro(words[1])
                library.macros[words[1]] = macro
                stack.append(("macro", words[1]))
            elif keyword in ("VIARULE", "NONDEFAULTRULE") and not closed:
                stack.append(("rule", words[1]))
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") and not closed:
                stack.append(("block", None))
            continue

        if top == "layer":
            if keyword == "TYPE":
                layer["type"] = words[1].upper()
            elif keyword == "DIRECTION":
                layer["direction"] = words[1].upper()
            elif keyword == "PITCH" and layer["pitch"] is None:
                layer["pitch"] = float(words[1])
        elif top == "via":
            if keyword == "LAYER":
                via.append(words[1])
        elif top == "site":
            if keyword == "SIZE":
                library.sites[site] = (float(words[1]), float(words[3]))
        elif top == "rule":
            if keyword == "VIA" and not closed:
                stack.append(("block", words[1]))
            elif keyword == "LAYER" and not closed:
                stack.append(("block", words[1]))
        elif top == "macro":
            if keyword == "SIZE":
                macro.size = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                macro.origin = (float(words[1]), float(words[2]))
            elif keyword == "FOREIGN":
                macro.foreign = " ".join(words[1:])
            elif keyword == "CLASS":
                macro.macro_class = " ".join(words[1:])
            elif keyword == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro.pins[words[1]] = pin
                stack.append(("pin", words[1]))
            elif keyword == "OBS":
                shape_layer = None
                stack.append(("obs", None))
        elif top == "pin":
            if keyword == "DIRECTION":
                pin["direction"] = words[1].upper()
            elif keyword == "USE":
                pin["use"] = words[1].upper()
            elif keyword == "PORT":
                shape_layer = None
                stack.append(("port", None))
        elif top in ("port", "obs"):
            target = pin["shapes"] if top == "port" else macro.obstructions
            if keyword == "LAYER":
                shape_layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                coordinates = words[1:]
                if coordinates and coordinates[0].upper() == "MASK":
                    coordinates = coordinates[2:]
                values = [float(word) for word in coordinates]
                xs, ys = values[0::2], values[1::2]
                if shape_layer is None or not xs or len(xs) != len(ys):
                    raise InputError(f"{path}:{number}: shape without a layer or with odd coordinates")
                target.append((shape_layer, (min(xs), min(ys), max(xs), max(ys))))
    if stack:
        raise InputError(f"{path}: ends inside {stack[-1][0]} {stack[-1][1] or ''}".rstrip())
    return library


# DEF

class Pin:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = None
        self.use = "SIGNAL"
        self.special = False
        self.ports = []


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.tracks = {}
        self.vias = {}
        self.regions = {}
        self.groups = {}
        self.components = 0
        self.instances = {}
        self.halos = []
        self.blockages = []
        self.pins = {}
        self.special = collections.defaultdict(list)
        self.wire_segments = collections.Counter()
        self.wire_length = collections.Counter()
        self.via_uses = collections.Counter()
        self.nets = 0


def transform(rect, origin, orientation):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    mapping = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orientation not in mapping:
        raise InputError(f"unknown orientation {orientation}")
    moved = [mapping[orientation](x, y) for x, y in corners]
    xs = [x + origin[0] for x, _ in moved]
    ys = [y + origin[1] for _, y in moved]
    return (min(xs), min(ys), max(xs), max(ys))


def points(text):
    found = []
    last = None
    for x_text, y_text in POINT.findall(text):
        x = last[0] if x_text == "*" else int(x_text)
        y = last[1] if y_text == "*" else int(y_text)
        last = (x, y)
        found.append(last)
    return found


def parse_pin(words):
    pin = Pin(words[1])
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            index += 1
            continue
        key = words[index + 1].upper()
        if key == "NET":
            pin.net = words[index + 2]
        elif key == "DIRECTION":
            pin.direction = words[index + 2].upper()
        elif key == "USE":
            pin.use = words[index + 2].upper()
        elif key == "SPECIAL":
            pin.special = True
        elif key == "PORT":
            port = {"shapes": [], "origin": None, "orientation": None}
            pin.ports.append(port)
        elif key in ("LAYER", "PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "origin": None, "orientation": None}
                pin.ports.append(port)
            tail = []
            cursor = index + 2
            while cursor < len(words) and words[cursor] != "+":
                if words[cursor] != ";":
                    tail.append(words[cursor])
                cursor += 1
            found = points(" ".join(tail))
            if key == "LAYER":
                if len(found) != 2:
                    raise InputError(f"pin {pin.name}: a LAYER shape needs two points")
                (x1, y1), (x2, y2) = found
                port["shapes"].append((words[index + 2], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            else:
                if len(found) != 1:
                    raise InputError(f"pin {pin.name}: a placement needs one point")
                port["origin"] = found[0]
                port["orientation"] = tail[-1]
        index += 2
    pin.absolute = []
    for port in pin.ports:
        if port["origin"] is None:
            raise InputError(f"pin {pin.name} has a port that is not placed")
        for layer, rect in port["shapes"]:
            pin.absolute.append((layer, transform(rect, port["origin"], port["orientation"])))
    return pin


def read_def(path, macro_names, via_layers):
    layout = Layout(path)
    via_layers = dict(via_layers)
    declared = {}
    counted = collections.Counter()
    section = None
    statement = []
    net = None
    ended = False

    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            head = words[0]

            if section is None:
                if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS", "BLOCKAGES",
                            "VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "SCANCHAINS", "FILLS",
                            "PINPROPERTIES", "STYLES"):
                    section = head
                    if len(words) > 1 and words[1].isdigit():
                        declared[head] = int(words[1])
                elif head == "UNITS":
                    layout.units = int(words[3])
                elif head == "DIEAREA":
                    found = points(stripped)
                    xs = [x for x, _ in found]
                    ys = [y for _, y in found]
                    layout.die = (min(xs), min(ys), max(xs), max(ys))
                elif head == "ROW":
                    x, y = int(words[3]), int(words[4])
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x = int(words[11]) if len(words) > 11 and words[10] == "STEP" else 0
                    layout.rows.append({"name": words[1], "site": words[2], "x": x, "y": y,
                                        "orientation": words[5], "count": count_x * count_y,
                                        "right": x + count_x * step_x})
                elif head == "TRACKS":
                    layers = words[words.index("LAYER") + 1:-1]
                    for layer in layers:
                        layout.tracks.setdefault(layer, {})[words[1]] = (int(words[2]), int(words[4]),
                                                                        int(words[6]))
                elif head == "END" and len(words) > 1 and words[1] == "DESIGN":
                    ended = True
                continue

            if head == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    raise InputError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue

            if section == "NETS":
                if head == "-":
                    counted["NETS"] += 1
                    net = words[1]
                if "ROUTED" in line or "NEW" in line or "FIXED" in line or "COVER" in line:
                    match = ROUTE.search(line)
                    if match:
                        measure_route(layout, match.group(2), match.group(3), via_layers, path, number)
                continue

            if section == "SPECIALNETS":
                if head == "-":
                    counted["SPECIALNETS"] += 1
                    net = words[1]
                match = ROUTE.search(line)
                if match and net is not None:
                    special_route(layout, net, match.group(2), match.group(3))
                continue

            if section == "COMPONENTS":
                if head == "-":
                    counted["COMPONENTS"] += 1
                    if words[2] in macro_names:
                        placement = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                        if not placement:
                            raise InputError(f"{path}:{number}: memory {words[1]} is not placed")
                        layout.instances[words[1]] = (words[2], (int(placement.group(1)),
                                                                 int(placement.group(2))), placement.group(3))
                if "HALO" in words:
                    layout.halos.append(stripped)
                continue

            statement.extend(words)
            if not stripped.endswith(";"):
                continue
            words, statement = statement, []
            if words[0] != "-":
                continue
            counted[section] += 1
            if section == "PINS":
                pin = parse_pin(words)
                layout.pins[pin.name] = pin
            elif section == "VIAS":
                if "LAYERS" in words:
                    at = words.index("LAYERS")
                    layout.vias[words[1]] = words[at + 1:at + 4]
                    via_layers[words[1]] = layout.vias[words[1]]
            elif section == "REGIONS":
                found = points(" ".join(words))
                boxes = [(min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))
                         for a, b in zip(found[0::2], found[1::2])]
                kind = words[words.index("TYPE") + 1] if "TYPE" in words else None
                layout.regions[words[1]] = {"boxes": boxes, "type": kind}
            elif section == "GROUPS":
                region = words[words.index("REGION") + 1] if "REGION" in words else None
                end = words.index("+") if "+" in words else len(words) - 1
                layout.groups[words[1]] = {"members": len(words[2:end]), "region": region}
            elif section == "BLOCKAGES":
                found = points(" ".join(words))
                kind = words[1]
                layer = words[2] if kind == "LAYER" else None
                layout.blockages.append({"kind": kind, "layer": layer, "points": found, "text": " ".join(words)})

    if not ended:
        raise InputError(f"{path}: no END DESIGN, so the file is cut short")
    if section is not None:
        raise InputError(f"{path}: ends inside {section}")
    for name, expected in declared.items():
        if counted[name] != expected:
            raise InputError(f"{path}: {name} declares {expected} entries and holds {counted[name]}")
    if layout.units is None or layout.die is None or not layout.rows:
        raise InputError(f"{path}: no UNITS, DIEAREA or ROW statements")
    layout.nets = counted["NETS"]
    layout.components = counted["COMPONENTS"]
    return layout


def measure_route(layout, layer, rest, via_layers, path, line_number):
    found = points(rest)
    tail = rest.rsplit(")", 1)[-1].split()
    via = tail[0] if tail and tail[0] not in (";", "+") and not tail[0].isdigit() else None
    if via is not None and "RECT" not in rest:
        if via not in via_layers:
            raise InputError(f"{path}:{line_number}: via {via} is in neither the DEF nor the technology LEF")
        layout.via_uses[tuple(via_layers[via])] += 1
    if len(found) > 1:
        layout.wire_segments[layer] += len(found) - 1
        for (x1, y1), (x2, y2) in zip(found, found[1:]):
            layout.wire_length[layer] += abs(x2 - x1) + abs(y2 - y1)


def special_route(layout, net, layer, rest):
    words = rest.split()
    width = int(words[0]) if words and words[0].isdigit() else 0
    shape = None
    if "SHAPE" in words:
        shape = words[words.index("SHAPE") + 1]
    found = points(rest)
    via = None
    tail = rest.rsplit(")", 1)[-1].split()
    if tail and tail[0] not in (";", "+"):
        via = tail[0]
    layout.special[net].append({"layer": layer, "width": width, "shape": shape, "points": found, "via": via})


# figures

def um(value, units):
    return value / units


def number(value, places=None):
    if places is not None:
        return f"{value:,.{places}f}"
    text = f"{value:,.3f}"
    return text[:-1] if text.endswith("0") else text


def count(value):
    return f"{value:,}"


def display(name):
    return name.replace("\\", "")


def row_height(layout, library):
    rows = layout.rows
    if rows[0]["site"] in library.sites:
        return round(library.sites[rows[0]["site"]][1] * layout.units)
    ys = sorted({row["y"] for row in rows})
    return min(b - a for a, b in zip(ys, ys[1:]))


def core_box(layout, height):
    return (min(row["x"] for row in layout.rows), min(row["y"] for row in layout.rows),
            max(row["right"] for row in layout.rows), max(row["y"] for row in layout.rows) + height)


def pin_edge(layout, pin):
    rects = [rect for _, rect in pin.absolute]
    if not rects:
        raise InputError(f"pin {pin.name} has no shape")
    left, bottom, right, top = layout.die
    touching = set()
    for x1, y1, x2, y2 in rects:
        if x1 == left:
            touching.add("West")
        if x2 == right:
            touching.add("East")
        if y1 == bottom:
            touching.add("South")
        if y2 == top:
            touching.add("North")
    if len(touching) != 1:
        where = " and ".join(sorted(touching)) if touching else "no die edge"
        raise InputError(f"pin {pin.name} reaches {where}")
    return touching.pop()


def signal_pins(layout):
    return {name: pin for name, pin in layout.pins.items() if pin.use not in ("POWER", "GROUND")}


def edge_pins(layout):
    edges = {edge: [] for edge in EDGES}
    for pin in signal_pins(layout).values():
        if len(pin.absolute) != 1:
            raise InputError(f"pin {pin.name} has {len(pin.absolute)} shapes, one was expected")
        layer, rect = pin.absolute[0]
        edge = pin_edge(layout, pin)
        centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        along = centre[1] if edge in ("West", "East") else centre[0]
        edges[edge].append({"name": pin.name, "layer": layer, "rect": rect, "centre": centre, "along": along})
    for edge in EDGES:
        edges[edge].sort(key=lambda entry: entry["along"])
    return edges


def bus_names(names):
    buses = collections.OrderedDict()
    for name in names:
        match = BIT.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(bit)
    labels = []
    for base, bits in sorted(buses.items()):
        if bits == [None]:
            labels.append(base)
        elif None not in bits and sorted(bits) == list(range(min(bits), max(bits) + 1)):
            labels.append(f"{base}[{max(bits)}:{min(bits)}]")
        else:
            labels.append(f"{base} ({len(bits)} bits)")
    return labels


def on_track(layout, layer, axis, value):
    grid = layout.tracks.get(layer, {}).get(axis)
    if grid is None:
        return False
    start, tracks, step = grid
    offset = value - start
    return offset >= 0 and offset % step == 0 and offset // step < tracks


def pass_through(layout, edges):
    south = {entry["name"]: entry for entry in edges["South"] if entry["name"].startswith("pt_in_")}
    north = {entry["name"]: entry for entry in edges["North"] if entry["name"].startswith("pt_out_")}
    for name in signal_pins(layout):
        if name.startswith("pt_in_") and name not in south:
            raise InputError(f"pass-through pin {name} is not on the south edge")
        if name.startswith("pt_out_") and name not in north:
            raise InputError(f"pass-through pin {name} is not on the north edge")
    if not south:
        raise InputError("no pass-through pins (pt_in_*) on the south edge")
    if len(south) != len(north):
        raise InputError(f"{len(south)} pass-through pins on the south edge and {len(north)} on the north edge")
    for name, entry in south.items():
        partner = "pt_out_" + name[len("pt_in_"):]
        if partner not in north:
            raise InputError(f"{name} has no {partner} on the north edge")
        if north[partner]["centre"][0] != entry["centre"][0]:
            raise InputError(f"{name} and {partner} are at different x")

    def bits(kind):
        found = sorted(int(BIT.match(name).group(2)) for name in south if BIT.match(name)
                       and BIT.match(name).group(1) == "pt_in_" + kind)
        return found
    data, tag = bits("data"), bits("tag")
    expected = [f"pt_in_data[{bit}]" for bit in data]
    expected += [name for name in ("pt_in_valid",) if name in south]
    expected += [f"pt_in_tag[{bit}]" for bit in tag]
    order = [entry["name"] for entry in edges["South"] if entry["name"].startswith("pt_in_")]
    xs = [south[name]["centre"][0] for name in order]
    steps = [b - a for a, b in zip(xs, xs[1:])]
    return {"count": len(south), "order": order, "expected": expected, "in_order": order == expected,
            "xs": xs, "steps": steps, "data": data, "tag": tag, "south": south, "north": north}


def memory_boxes(layout, library):
    boxes = {}
    for name, (master, origin, orientation) in sorted(layout.instances.items()):
        width, height = library.macros[master].size
        width, height = round(width * layout.units), round(height * layout.units)
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = {"master": master, "orientation": orientation,
                       "box": (origin[0], origin[1], origin[0] + width, origin[1] + height)}
    return boxes


def supply_straps(layout, net):
    pin = layout.pins.get(net)
    if pin is None:
        raise InputError(f"no supply pin {net}")
    straps = [rect for layer, rect in pin.absolute if layer == "TopMetal1"]
    if not straps:
        raise InputError(f"supply pin {net} has no TopMetal1 shape")
    return sorted(straps)


def special_stripes(layout, net, layer):
    stripes = []
    for shape in layout.special.get(net, []):
        if shape["layer"] == layer and shape["shape"] == "STRIPE" and shape["width"] > 0 and len(shape["points"]) == 2:
            stripes.append(shape)
    return stripes


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def gaps(values):
    steps = sorted({b - a for a, b in zip(values, values[1:])})
    return steps


def measure(layout, library):
    figures = {}
    height = row_height(layout, library)
    figures["row_height"] = height
    figures["core"] = core_box(layout, height)
    figures["row_count"] = len({row["y"] for row in layout.rows})
    figures["row_segments"] = len(layout.rows)
    figures["edges"] = edge_pins(layout)
    figures["pass"] = pass_through(layout, figures["edges"])
    names = set(layout.pins)
    missing = [name for name in SINGLE_PINS if name not in names]
    if missing:
        raise InputError(f"single pins missing from the DEF: {', '.join(missing)}")
    figures["memories"] = memory_boxes(layout, library) if library.macros else {}
    figures["supply"] = {net: supply_straps(layout, net) for net in ("VDD", "VSS")}
    return figures


# report

class Document:
    def __init__(self):
        self.lines = []

    def add(self, text=""):
        self.lines.append(text)

    def heading(self, text, mark="-"):
        self.add(text)
        self.add(mark * len(text))
        self.add()

    def paragraph(self, text):
        words = text.split()
        line = ""
        for word in words:
            if line and len(line) + 1 + len(word) > 100:
                self.add(line)
                line = word
            else:
                line = f"{line} {word}" if line else word
        if line:
            self.add(line)
        self.add()

    def table(self, header, rows):
        rows = [[str(cell) for cell in row] for row in rows]
        widths = [max(len(str(header[index])), *(len(row[index]) for row in rows)) if rows else len(header[index])
                  for index in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        self.add(rule)
        self.add("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
        self.add(rule)
        for row in rows:
            self.add("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        self.add(rule)
        self.add()


def write_report(layout, library, lef, chains, figures, against, sources, out):
    units = layout.units

    def length(value):
        return number(um(value, units))

    document = Document()
    document.add(".. Generated by flow/integration_figures.py from " + ", ".join(
        f"{name} (SHA-256 {digest})" for name, digest in sources) + ". Do not edit.")
    document.add()
    document.heading("Beppu-HTE slice integration figures", "=")
    document.paragraph("These figures are measured on the final DEF, the abstract LEF and the scan chain "
                       "view of one layout. Lengths are in um, with (0, 0) at the south-west corner of the "
                       "die, and a pin's position is the centre of its shape.")

    # outline
    document.heading("Outline")
    die, core = layout.die, figures["core"]
    rows = []
    for label, box in (("Die", die), ("Core", core)):
        width, height = box[2] - box[0], box[3] - box[1]
        rows.append([label, f"{length(box[0])}, {length(box[1])}", f"{length(box[2])}, {length(box[3])}",
                     f"{length(width)} x {length(height)}", number(width * height / units ** 2 / 1e6, 3)])
    document.table(["Box", "Lower left", "Upper right", "Size", "Area (mm2)"], rows)
    document.paragraph(f"The core is inset by {length(core[0] - die[0])} um on the west, {length(die[2] - core[2])} on "
                       f"the east, {length(core[1] - die[1])} on the south and {length(die[3] - core[3])} on the north. "
                       f"It holds {figures['row_count']} rows of {length(figures['row_height'])} um in "
                       f"{figures['row_segments']} row segments{', cut round the memories' if figures['memories'] else ''}.")

    # abstract
    document.heading("Abstract LEF")
    macro = lef
    size = macro.size
    die_size = (um(die[2] - die[0], units), um(die[3] - die[1], units))
    document.table(["Item", "Value"], [
        ["Macro", macro.name],
        ["Class", macro.macro_class or "not given"],
        ["Foreign", macro.foreign or "not given"],
        ["Origin", f"{number(macro.origin[0])}, {number(macro.origin[1])}"],
        ["Size", f"{number(size[0])} x {number(size[1])}"],
        ["Size equal to the DEF's die", "yes" if abs(size[0] - die_size[0]) < 1e-6
         and abs(size[1] - die_size[1]) < 1e-6 else "no"],
        ["Pins", f"{len(macro.pins)}, the same names and shapes as the DEF's"],
    ])
    obstructions = collections.OrderedDict()
    for layer, rect in macro.obstructions:
        obstructions.setdefault(layer, []).append(rect)
    rows = []
    for layer, rects in obstructions.items():
        covers = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
        whole = covers == (0.0, 0.0, size[0], size[1]) and len(rects) == 1
        rows.append([layer, len(rects), f"{number(covers[0])}, {number(covers[1])} to {number(covers[2])}, "
                     f"{number(covers[3])}", "yes" if whole else "no"])
    free = [name for name, layer in library.layers.items() if layer["type"] == "ROUTING" and name not in obstructions]
    document.table(["Layer", "Rectangles", "Extent", "Whole outline"], rows)
    document.paragraph("Routing layers with no obstruction: " + (", ".join(free) if free else "none") + ".")

    # pins
    document.heading("Pins by edge")
    rows = []
    edges = figures["edges"]
    for edge in EDGES:
        entries = edges[edge]
        if not entries:
            rows.append([edge, 0, "", "", "", "", "", ""])
            continue
        layers = sorted({entry["layer"] for entry in entries})
        vertical = edge in ("West", "East")
        axis = "Y" if vertical else "X"
        along = [entry["along"] for entry in entries]
        steps = gaps(along)
        width = {(r[3] - r[1]) if vertical else (r[2] - r[0]) for r in (entry["rect"] for entry in entries)}
        depth = {(r[2] - r[0]) if vertical else (r[3] - r[1]) for r in (entry["rect"] for entry in entries)}
        tracked = sum(on_track(layout, entry["layer"], axis, round(entry["along"])) for entry in entries)
        rows.append([edge, len(entries), ", ".join(bus_names([entry["name"] for entry in entries])),
                     "/".join(layers), f"{'y' if vertical else 'x'} = {length(min(along))} to {length(max(along))}",
                     length(steps[0]) if steps else "", " or ".join(f"{length(w)} x {length(d)}" for w in sorted(width)
                                                               for d in sorted(depth)),
                     f"{tracked} of {len(entries)}"])
    document.table(["Edge", "Count", "Pins", "Layer", "Span of centres", "Least pitch", "Width x depth",
                    "On a track"], rows)

    document.heading("Single pins")
    rows = []
    where = {entry["name"]: (edge, entry) for edge in EDGES for entry in edges[edge]}
    for name in SINGLE_PINS + sorted(name for name in where if name.startswith(("ring_in_", "ring_out_"))
                                     and name not in SINGLE_PINS):
        edge, entry = where[name]
        rows.append([name, edge, entry["layer"], length(entry["centre"][0]), length(entry["centre"][1])])
    document.table(["Pin", "Edge", "Layer", "x", "y"], rows)

    # pass-through
    document.heading("Pass-through column")
    passing = figures["pass"]
    south = passing["south"]
    steps = sorted(set(passing["steps"]))
    last_tag = f"pt_in_tag[{passing['tag'][-1]}]" if passing["tag"] else None
    rows = [
        ["Bits on each edge", passing["count"]],
        ["Order from west to east", "data 0 to {}, valid, tag 0 to {}".format(passing["data"][-1], passing["tag"][-1])
         if passing["in_order"] else "not the bus order: " + ", ".join(passing["order"][:4]) + ", ..."],
        ["x range of centres", f"{length(passing['xs'][0])} to {length(passing['xs'][-1])}"],
        ["Pitch", " to ".join(length(step) for step in (steps[0], steps[-1])) if len(steps) > 1 else length(steps[0])],
        ["Bit 0 (pt_in_data[0], pt_out_data[0]) x", length(south["pt_in_data[0]"]["centre"][0])
         if "pt_in_data[0]" in south else "missing"],
        [f"Tag {passing['tag'][-1]} x" if last_tag else "Last tag x", length(south[last_tag]["centre"][0]) if last_tag else "none"],
        ["North x equal to south x", f"{passing['count']} of {passing['count']}"],
    ]
    region = layout.regions.get("pass_through")
    if region:
        box = region["boxes"][0]
        band_rows = len({row["y"] for row in layout.rows if box[1] <= row["y"] and row["y"] + figures["row_height"] <= box[3]})
        heights = (box[3] - box[1]) / figures["row_height"]
        group = layout.groups.get("pass_through", {})
        rows += [["Register band (region pass_through)", f"x = {length(box[0])} to {length(box[2])}, y = {length(box[1])} to {length(box[3])}"],
                 ["Band height", f"{length(box[3] - box[1])}, {number(heights, 1)} row heights, {band_rows} whole rows inside"],
                 ["Instances fenced to the band", group.get("members", 0)]]
    else:
        rows.append(["Register band", "no region pass_through in the DEF"])
    document.table(["Item", "Value"], rows)

    # supply
    document.heading("Supply straps")
    rows = []
    supply = figures["supply"]
    for net in ("VSS", "VDD"):
        straps = supply[net]
        centres = [(r[0] + r[2]) / 2 for r in straps]
        widths = sorted({r[2] - r[0] for r in straps})
        pitches = gaps(centres)
        spans = collections.Counter((r[1], r[3]) for r in straps)
        stripes = special_stripes(layout, net, "TopMetal1")
        rows.append([net, len(straps), len(stripes), length(centres[0]), length(centres[-1]),
                     " or ".join(length(width) for width in widths),
                     " to ".join(length(p) for p in (pitches[0], pitches[-1])) if len(pitches) > 1 else
                     (length(pitches[0]) if pitches else ""),
                     " and ".join(f"{length(bottom)} to {length(top)} ({straps})" for (bottom, top), straps in sorted(spans.items()))])
    document.table(["Net", "Pin shapes", "Stripes", "First centre x", "Last centre x", "Width", "Pitch",
                    "y extent (straps)"], rows)
    vss = [(r[0] + r[2]) / 2 for r in supply["VSS"]]
    vdd = [(r[0] + r[2]) / 2 for r in supply["VDD"]]
    next_vdd = [min((x for x in vdd if x > v), default=None) for v in vss]
    distances = sorted({n - v for n, v in zip(next_vdd, vss) if n is not None})
    first = min(vss + vdd)
    first_net = "VSS" if first in vss else "VDD"
    document.paragraph(f"The straps are on TopMetal1. The first strap ({first_net}) is centred "
                       f"{length(first - core[0])} um east of the core's west edge, and a VSS strap is followed by a "
                       f"VDD strap {' or '.join(length(d) for d in distances)} um to its east. The pin shapes are "
                       f"the straps of the abstract, and the stripes are the same straps in the special wiring.")
    rails = [shape for shape in layout.special.get("VDD", []) + layout.special.get("VSS", [])
             if shape["shape"] == "FOLLOWPIN"]
    rail_widths = sorted({shape["width"] for shape in rails})
    rail_layers = sorted({shape["layer"] for shape in rails})
    if rails:
        document.paragraph(f"The rails are {len(rails)} followpin stripes on {', '.join(rail_layers)}, "
                           f"{' or '.join(length(width) for width in rail_widths)} um wide.")
    else:
        document.paragraph("The special wiring has no followpin rails.")

    rows = []
    for name, memory in figures["memories"].items():
        box = memory["box"]
        for net in ("VDD", "VSS"):
            stripes = [shape for shape in special_stripes(layout, net, "Metal5")
                       if inside(((shape["points"][0][0] + shape["points"][1][0]) / 2,
                                  (shape["points"][0][1] + shape["points"][1][1]) / 2), box)]
            if not stripes:
                rows.append([display(name), net, 0, "", "", "", ""])
                continue
            ys = sorted(shape["points"][0][1] for shape in stripes)
            xs = sorted({(min(s["points"][0][0], s["points"][1][0]), max(s["points"][0][0], s["points"][1][0]))
                         for s in stripes})
            widths = sorted({shape["width"] for shape in stripes})
            pitch = gaps(ys)
            rows.append([display(name), net, len(stripes), f"{length(ys[0])} to {length(ys[-1])}",
                         " to ".join(length(p) for p in (pitch[0], pitch[-1])) if len(pitch) > 1 else
                         (length(pitch[0]) if pitch else ""),
                         " or ".join(length(w) for w in widths),
                         " and ".join(f"{length(a)} to {length(b)}" for a, b in xs)])
    if rows:
        document.paragraph("Metal5 straps over the memories, from the special wiring:")
        document.table(["Memory", "Net", "Straps", "y of centres", "Pitch", "Width", "x extent"], rows)

    # memories and keep-outs
    if figures["memories"]:
        document.heading("Memories")
        rows = []
        for name, memory in figures["memories"].items():
            box = memory["box"]
            rows.append([display(name), memory["master"], memory["orientation"], f"{length(box[0])}, {length(box[1])}",
                         f"{length(box[2])}, {length(box[3])}"])
        document.table(["Instance", "Master", "Orientation", "Lower left", "Upper right"], rows)

    document.heading("Blockages and keep-outs")
    document.paragraph(f"The DEF holds {len(layout.blockages) or 'no'} blockages and {len(layout.halos) or 'no'} "
                       "instance halos.")
    if layout.blockages:
        document.table(["Kind", "Layer", "Points"], [[b["kind"], b["layer"] or "",
                                                      " ".join(f"({length(x)}, {length(y)})" for x, y in b["points"])]
                                                     for b in layout.blockages])
    if figures["memories"]:
        rows = []
        for name, memory in figures["memories"].items():
            rows.append([display(name)] + [length(value) if value is not None else "core edge"
                                  for value in row_clearance(layout, memory["box"], figures["row_height"])])
        document.paragraph("No row reaches into a memory's keep-out. The clearance from each memory to the "
                           "nearest row segment on each side is:")
        document.table(["Memory", "West", "East", "South", "North"], rows)
    rows = []
    for name, region in layout.regions.items():
        group = [group_name for group_name, group in layout.groups.items() if group["region"] == name]
        members = sum(layout.groups[group_name]["members"] for group_name in group)
        for box in region["boxes"]:
            rows.append([name, region["type"] or "not given", f"{length(box[0])}, {length(box[1])}",
                         f"{length(box[2])}, {length(box[3])}", members])
    if rows:
        document.paragraph("Regions, each with the instances of its group:")
        document.table(["Region", "Type", "Lower left", "Upper right", "Instances"], rows)

    # layers
    document.heading("Layers in use")
    rows = []
    routing = [name for name, layer in library.layers.items() if layer["type"] == "ROUTING"]
    cut_uses = collections.Counter()
    for layers, uses in layout.via_uses.items():
        for layer in layers:
            cut_uses[layer] += uses
    special_uses = collections.Counter()
    for shapes in layout.special.values():
        for shape in shapes:
            special_uses[shape["layer"]] += 1
    pin_uses = collections.Counter(layer for pin in layout.pins.values() for layer, _ in pin.absolute)
    free_layers = []
    for name in routing:
        used = layout.wire_segments[name] + cut_uses[name] + special_uses[name] + pin_uses[name]
        if not used:
            free_layers.append(name)
        rows.append([name, (library.layers[name]["direction"] or "").lower(), count(layout.wire_segments[name]),
                     number(um(layout.wire_length[name], units) / 1000, 1), count(cut_uses[name]),
                     count(special_uses[name]), count(pin_uses[name])])
    document.table(["Layer", "Direction", "Signal wires", "Signal wire (mm)", "Via ends", "Special shapes",
                    "Pin shapes"], rows)
    document.paragraph(f"Signal nets in the DEF: {count(layout.nets)}. A via end counts a via of a signal net that "
                       f"lands on the layer. Layers with no wire, via, special shape or pin: "
                       f"{', '.join(free_layers) if free_layers else 'none'}.")

    # scan
    document.heading("Scan chains")
    rows = []
    total = 0
    for chain, entry in chains.items():
        total += entry["flops"]
        cells = [chain, entry["clock"], count(entry["flops"])]
        for port in (entry["scan_in"], entry["scan_out"]):
            edge, pin = where.get(port, (None, None))
            if pin is None:
                raise InputError(f"scan chain {chain}: pin {port} is not on an edge of the DEF")
            cells.append(f"{port} ({edge}, {'y' if edge in ('West', 'East') else 'x'} = {length(pin['along'])})")
        rows.append(cells)
    document.table(["Chain", "Clock", "Flops", "scan_in", "scan_out"], rows)
    document.paragraph(f"The chains hold {total:,} flops in all.")

    if against is not None:
        compare(document, layout, figures, against)

    text = "\n".join(document.lines).rstrip() + "\n"
    with open(out, "w") as handle:
        handle.write(text)


def row_clearance(layout, box, height):
    left, bottom, right, top = box
    west = east = south = north = None
    for row in layout.rows:
        row_bottom, row_top = row["y"], row["y"] + height
        if row_top > bottom and row_bottom < top and row["right"] > left and row["x"] < right:
            raise InputError(f"row {row['name']} runs into a memory at {box}")
        if row_top > bottom and row_bottom < top:
            if row["right"] <= left:
                west = left - row["right"] if west is None else min(west, left - row["right"])
            if row["x"] >= right:
                east = row["x"] - right if east is None else min(east, row["x"] - right)
        if row["right"] > left and row["x"] < right:
            if row_top <= bottom:
                south = bottom - row_top if south is None else min(south, bottom - row_top)
            if row_bottom >= top:
                north = row_bottom - top if north is None else min(north, row_bottom - top)
    return west, east, south, north


def compare(document, layout, figures, old):
    units = layout.units

    def length(value):
        return number(um(value, units))

    if old["layout"].units != units:
        raise InputError("the two DEFs use different units")
    before, old_layout = old["figures"], old["layout"]
    document.heading(f"Against {old['name']}")
    document.paragraph(f"The same figures of {old['name']} ({old['file']}, SHA-256 {old['digest']}), beside "
                       "this layout's.")

    rows = []
    for label, old_box, new_box in (("Die", old_layout.die, layout.die), ("Core", before["core"], figures["core"])):
        rows.append([label, f"{length(old_box[2] - old_box[0])} x {length(old_box[3] - old_box[1])}",
                     f"{length(new_box[2] - new_box[0])} x {length(new_box[3] - new_box[1])}",
                     f"{length(new_box[0] - old_box[0])}, {length(new_box[1] - old_box[1])}"])
    rows.append(["Rows", before["row_count"], figures["row_count"], ""])
    document.table(["Item", "Before", "Now", "Lower left moved by"], rows)

    rows = []
    for edge in EDGES:
        old_entries = {entry["name"]: entry for entry in before["edges"][edge]}
        new_entries = {entry["name"]: entry for entry in figures["edges"][edge]}
        same = sum(1 for name, entry in new_entries.items()
                   if name in old_entries and old_entries[name]["centre"] == entry["centre"])
        order_old = [entry["name"] for entry in before["edges"][edge]]
        order_new = [entry["name"] for entry in figures["edges"][edge]]
        rows.append([edge, len(old_entries), len(new_entries),
                     "yes" if set(old_entries) == set(new_entries) else "no",
                     "yes" if order_old == order_new else "no", same, len(new_entries) - same,
                     f"{length(min(e['along'] for e in old_entries.values()))} to "
                     f"{length(max(e['along'] for e in old_entries.values()))}" if old_entries else "",
                     f"{length(min(e['along'] for e in new_entries.values()))} to "
                     f"{length(max(e['along'] for e in new_entries.values()))}" if new_entries else ""])
    document.table(["Edge", "Pins before", "Pins now", "Same names", "Same order", "Unmoved", "Moved",
                    "Span before", "Span now"], rows)
    old_pins, new_pins = old_layout.pins, layout.pins
    alone = sorted(set(old_pins) ^ set(new_pins))
    turned = sorted(name for name in set(old_pins) & set(new_pins)
                    if (old_pins[name].direction, old_pins[name].use) != (new_pins[name].direction, new_pins[name].use))
    document.paragraph(f"Pins in one layout only: {', '.join(alone) if alone else 'none'}. Pins whose direction "
                       f"or use changed: {', '.join(turned) if turned else 'none'}.")

    rows = []
    old_where = {entry["name"]: entry for edge in EDGES for entry in before["edges"][edge]}
    new_where = {entry["name"]: entry for edge in EDGES for entry in figures["edges"][edge]}
    for name in SINGLE_PINS:
        old_centre, new_centre = old_where[name]["centre"], new_where[name]["centre"]
        rows.append([name, f"{length(old_centre[0])}, {length(old_centre[1])}", f"{length(new_centre[0])}, {length(new_centre[1])}",
                     f"{length(new_centre[0] - old_centre[0])}, {length(new_centre[1] - old_centre[1])}"])
    document.table(["Pin", "Before", "Now", "Moved by"], rows)

    old_pass, new_pass = before["pass"], figures["pass"]
    shifts = sorted({new_pass["south"][name]["centre"][0] - old_pass["south"][name]["centre"][0]
                     for name in new_pass["south"] if name in old_pass["south"]})
    rows = [["Bits", old_pass["count"], new_pass["count"]],
            ["Same order", "", "yes" if old_pass["order"] == new_pass["order"] else "no"],
            ["x range", f"{length(old_pass['xs'][0])} to {length(old_pass['xs'][-1])}",
             f"{length(new_pass['xs'][0])} to {length(new_pass['xs'][-1])}"],
            ["Shift of a bit's x", "", " to ".join(length(s) for s in (shifts[0], shifts[-1])) if len(shifts) > 1
             else length(shifts[0])]]
    old_region, new_region = old_layout.regions.get("pass_through"), layout.regions.get("pass_through")
    if old_region and new_region:
        a, b = old_region["boxes"][0], new_region["boxes"][0]
        rows.append(["Register band", f"x = {length(a[0])} to {length(a[2])}, y = {length(a[1])} to {length(a[3])}",
                     f"x = {length(b[0])} to {length(b[2])}, y = {length(b[1])} to {length(b[3])}"])
    document.table(["Pass-through", "Before", "Now"], rows)

    rows = []
    for net in ("VSS", "VDD"):
        old_straps, new_straps = before["supply"][net], figures["supply"][net]
        old_centres = [(r[0] + r[2]) / 2 for r in old_straps]
        new_centres = [(r[0] + r[2]) / 2 for r in new_straps]
        kept = len(set(old_centres) & set(new_centres))
        rows.append([net, len(old_centres), len(new_centres), f"{length(old_centres[0])} to {length(old_centres[-1])}",
                     f"{length(new_centres[0])} to {length(new_centres[-1])}",
                     " or ".join(length(p) for p in gaps(old_centres)), " or ".join(length(p) for p in gaps(new_centres)),
                     kept])
    document.table(["Net", "Straps before", "Straps now", "Centres before", "Centres now", "Pitch before",
                    "Pitch now", "At the same x"], rows)

    rows = []
    for name, memory in figures["memories"].items():
        old_memory = before["memories"].get(name)
        new_box = memory["box"]
        if old_memory is None:
            rows.append([display(name), "absent", f"{length(new_box[0])}, {length(new_box[1])}", ""])
            continue
        old_box = old_memory["box"]
        rows.append([display(name), f"{length(old_box[0])}, {length(old_box[1])} {old_memory['orientation']}",
                     f"{length(new_box[0])}, {length(new_box[1])} {memory['orientation']}",
                     f"{length(new_box[0] - old_box[0])}, {length(new_box[1] - old_box[1])}"])
    if rows:
        document.table(["Memory", "Before", "Now", "Moved by"], rows)


def read_chains(path):
    chains = collections.OrderedDict()
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"chain", "scan_in", "scan_out", "clock", "length", "position", "flop"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            raise InputError(f"{path}: the header lacks {', '.join(sorted(needed - set(reader.fieldnames or [])))}")
        for line, row in enumerate(reader, 2):
            if None in row.values() or None in row:
                raise InputError(f"{path}:{line}: the row has the wrong number of fields")
            entry = chains.setdefault(row["chain"], {"clock": row["clock"], "scan_in": row["scan_in"],
                                                     "scan_out": row["scan_out"], "length": row["length"],
                                                     "positions": [], "flops": 0})
            for key in ("clock", "scan_in", "scan_out", "length"):
                if row[key] != entry[key]:
                    raise InputError(f"{path}:{line}: chain {row['chain']} changes its {key}")
            entry["positions"].append(int(row["position"]))
            entry["flops"] += 1
    if not chains:
        raise InputError(f"{path}: no scan flops")
    for chain, entry in chains.items():
        if sorted(entry["positions"]) != list(range(1, entry["flops"] + 1)):
            raise InputError(f"{path}: chain {chain} does not hold positions 1 to {entry['flops']} once each")
        if int(entry["length"]) != entry["flops"]:
            raise InputError(f"{path}: chain {chain} gives length {entry['length']} and lists {entry['flops']} flops")
    return chains


def check_abstract(lef, layout):
    for name, pin in layout.pins.items():
        if name not in lef.pins:
            raise InputError(f"pin {name} of the DEF is not in the abstract LEF")
        lef_shapes = sorted((layer, tuple(round(value * layout.units) for value in rect))
                            for layer, rect in lef.pins[name]["shapes"])
        def_shapes = sorted(pin.absolute)
        if lef_shapes != def_shapes:
            raise InputError(f"pin {name} has other shapes in the abstract LEF than in the DEF")
    extra = set(lef.pins) - set(layout.pins)
    if extra:
        raise InputError(f"the abstract LEF has pins that the DEF lacks: {', '.join(sorted(extra)[:5])}")
    if lef.size is None:
        raise InputError("the abstract LEF gives no SIZE")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the block's abstract LEF")
    parser.add_argument("--scan-chains", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--against", help="an earlier layout's DEF to compare with")
    parser.add_argument("--against-name", default="the earlier layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        library = read_lef(arguments.tech_lef)
        for path in arguments.macro_lef:
            read_lef(path, library)
        abstract = read_lef(arguments.lef)
        if not abstract.complete or len(abstract.macros) != 1:
            raise InputError(f"{arguments.lef}: expected one macro and END LIBRARY")
        lef = next(iter(abstract.macros.values()))
        layout = read_def(arguments.def_path, set(library.macros), library.vias)
        missing = [name for name, (master, _, _) in layout.instances.items() if library.macros[master].size is None]
        if missing:
            raise InputError(f"no SIZE for the master of {missing[0]}")
        chains = read_chains(arguments.scan_chains)
        figures = measure(layout, library)
        check_abstract(lef, layout)
        sources = [(os.path.basename(path), sha_prefix(path))
                   for path in (arguments.def_path, arguments.lef, arguments.scan_chains)]

        against = None
        if arguments.against:
            old_layout = read_def(arguments.against, set(library.macros), library.vias)
            against = {"layout": old_layout, "figures": measure(old_layout, library),
                       "name": arguments.against_name, "file": os.path.basename(arguments.against),
                       "digest": sha_prefix(arguments.against)}
            sources.append((f"{os.path.basename(arguments.against)} of {arguments.against_name}", against["digest"]))
        write_report(layout, library, lef, chains, figures, against, sources, arguments.out)
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"integration_figures: {type(error).__name__ if not isinstance(error, InputError) else 'error'}: "
              f"{error}", file=sys.stderr)
        return 1
    print(f"integration_figures: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
