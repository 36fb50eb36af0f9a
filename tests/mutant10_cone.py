#!/usr/bin/env python3
"""Fan-out cone of a histogram register, or of a sign-off mutant's select, up to the next registers."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict, deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NETLIST = ROOT / "build" / "flow" / "synth" / "hte_slice.v"
LIBERTY = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

HISTOGRAM = "u_store.u_histogram."
COUNTERS = ("upper_count", "level3_count")
HALVES = 2
BINS = 16

SELECT = "signoff_select"
YOSYS_TIMEOUT = 1800
SKIPPED = ("$meminit", "$meminit_v2", "$scopeinfo")
SEQUENTIAL = ("$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
              "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff",
              "$memwr", "$memwr_v2", "$mem", "$mem_v2")
BITWISE = ("$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor")
ARITHMETIC = ("$add", "$sub", "$neg", "$mul")


def read_liberty(path):
    """Pin directions of every cell, and the cells that hold state."""
    directions = {}
    sequential = set()
    cell = None
    pin = None
    for line in path.read_text().splitlines():
        line = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            directions[cell] = {}
            pin = None
            continue
        if cell is None:
            continue
        match = re.match(r"pin\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"direction\s*:\s*\"?(\w+)\"?", line)
        if match and pin is not None:
            directions[cell][pin] = match.group(1)
            pin = None
            continue
        if re.match(r"(ff|latch|statetable)\s*\(", line) or line.startswith("clock_gating_integrated_cell"):
            sequential.add(cell)
    return directions, sequential


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    """Instances as (cell, name, {pin: net}) of the netlist's one module."""
    text = path.read_text()
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
    instances = []
    for match in instance.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("wire", "input", "output", "assign", "reg"):
            continue
        connections = {pin: net_name(net) for pin, net in connection.findall(pins) if net}
        instances.append((cell, net_name(name), connections))
    if re.search(r"^\s*assign\s", body, re.M):
        raise SystemExit("mutant10_cone: the netlist has assign statements, which this reader does not follow")
    return instances


def register_of(name):
    """RTL register bit of a flop's instance name (the synthesis suffix after '$' dropped)."""
    return name.split("$", 1)[0]


def counter_bin(register, widths):
    """(counter, half, bin) of a histogram count bit, or None for any other register."""
    match = re.fullmatch(re.escape(HISTOGRAM) + r"(\w+)\[(\d+)\]", register)
    if not match or match.group(1) not in COUNTERS:
        return None
    counter, index = match.group(1), int(match.group(2))
    word = index // widths[counter]
    return counter, word // BINS, word % BINS


def report(bins, others, reached, subject, bin_index, counters=COUNTERS, what="counters"):
    """Table of the registers reached, and the verdict."""
    print()
    print(f"{'register':<34} {'half':>4}  bins reached")
    for (counter, half), found in sorted(bins.items()):
        print(f"{HISTOGRAM + counter:<34} {half:>4}  {' '.join(str(b) for b in sorted(found))}")
    for register, detail in sorted(others.items()):
        print(f"{register:<34} {'-':>4}  ({detail})")

    faults = []
    for (counter, half), found in sorted(bins.items()):
        if counter not in counters:
            faults.append(f"{counter} of half {half} in bins {sorted(found)}")
            continue
        stray = sorted(found - {bin_index})
        if stray:
            faults.append(f"{counter} of half {half} in bins {stray}")
    for register in sorted(others):
        faults.append(f"{register}, which is not a count of bin {bin_index}")
    if not reached:
        faults.append("the cone reaches no register")
    print()
    if faults:
        print(f"FAIL: the cone of {subject} reaches more than the {what} of bin {bin_index}:")
        for fault in faults:
            print("  " + fault)
        return 1
    print(f"PASS: the cone of {subject} reaches only the {what} of bin {bin_index}")
    return 0


def check_synthesized(args):
    """Cone of a register output in the synthesized netlist."""
    for path in (args.netlist, args.liberty):
        if not path.is_file():
            sys.exit(f"mutant10_cone: cannot read {path}")
    directions, sequential = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    print(f"netlist {args.netlist}: {len(instances)} instances")

    # connectivity
    drivers = defaultdict(list)
    loads = defaultdict(list)
    unknown = set()
    for index, (cell, name, connections) in enumerate(instances):
        if cell not in directions:
            unknown.add(cell)
            for pin, net in connections.items():
                loads[net].append((index, pin))
            continue
        for pin, net in connections.items():
            direction = directions[cell].get(pin)
            if direction is None:
                sys.exit(f"mutant10_cone: pin {pin} of {cell} ({name}) is not in the Liberty")
            if direction == "output":
                drivers[net].append(index)
            else:
                loads[net].append((index, pin))
    if unknown:
        print("cells without a Liberty view, taken as registers: " + ", ".join(sorted(unknown)))

    # widths of the counters, from their flop count
    flops = defaultdict(int)
    for cell, name, _ in instances:
        register = register_of(name)
        for counter in COUNTERS:
            if register.startswith(HISTOGRAM + counter + "["):
                flops[counter] += 1
    widths = {}
    for counter in COUNTERS:
        if flops[counter] == 0 or flops[counter] % (HALVES * BINS):
            sys.exit(f"mutant10_cone: {flops[counter]} flops of {counter}, not a whole number per half and bin")
        widths[counter] = flops[counter] // (HALVES * BINS)
    print("counter widths: " + ", ".join(f"{counter} {width} bits" for counter, width in widths.items()))

    # the mutated register
    source = [index for index in drivers.get(args.net, []) if instances[index][0] in sequential]
    if len(source) != 1:
        similar = sorted({net for net in drivers if net.startswith(args.net.split("[")[0])})
        sys.exit(f"mutant10_cone: no single register drives {args.net}; nets of that name: {similar[:12]}")
    flop_cell, flop_name, flop_pins = instances[source[0]]
    print(f"register {flop_name} ({flop_cell}), D from {flop_pins.get('D')}")
    twins = [instances[index][1] for index in range(len(instances))
             if instances[index][0] in sequential and index != source[0]
             and instances[index][2].get("D") == flop_pins.get("D")
             and register_of(instances[index][1]).startswith(HISTOGRAM)]
    if twins:
        print("registers with the same D, kept apart by synthesis: " + ", ".join(twins))

    # breadth first through the logic
    seen_nets = {args.net}
    queue = deque([args.net])
    gates = 0
    endpoints = []
    while queue:
        net = queue.popleft()
        for index, pin in loads.get(net, []):
            cell, name, connections = instances[index]
            if cell in unknown or cell in sequential:
                endpoints.append((name, pin))
                continue
            gates += 1
            for output, out_net in connections.items():
                if directions[cell].get(output) == "output" and out_net not in seen_nets:
                    seen_nets.add(out_net)
                    queue.append(out_net)
    print(f"cone: {gates} gate inputs, {len(seen_nets)} nets, {len(endpoints)} register inputs")

    # endpoints by register
    bins = defaultdict(set)
    others = defaultdict(set)
    for name, pin in endpoints:
        register = register_of(name)
        found = counter_bin(register, widths)
        if found:
            counter, half, bin_index = found
            bins[(counter, half)].add(bin_index)
        else:
            others[re.sub(r"\[\d+\]$", "", register)].add(pin)

    return report(bins, {register: f"pins {', '.join(sorted(pins))}" for register, pins in others.items()},
                  endpoints, args.net, args.bin)


def split_mutated(path, folder):
    """The design and the mutant select of a mutated netlist, written apart for Yosys."""
    text = path.read_text()
    modules = {}
    for match in re.finditer(r"^module\s+(\\\S+|[\w$]+)\s*\((.*?)^endmodule\b", text, re.S | re.M):
        modules[net_name(match.group(1))] = "\n" * text.count("\n", 0, match.start()) + match.group(0)
    select = modules.pop(SELECT, None)
    if select is None or len(modules) != 1:
        sys.exit(f"mutant10_cone: {path} does not hold one design module and the module {SELECT}")
    width = re.match(r"\s*module\s+\w+\s*\(\s*output\s*\[(\d+):0\]\s*on\s*\)", select)
    if not width:
        sys.exit(f"mutant10_cone: cannot read the port of {SELECT} in {path}")
    (top, design), = modules.items()
    if len(re.findall(r"^\s*" + SELECT + r"\s", design, re.M)) != 1:
        sys.exit(f"mutant10_cone: the design in {path} does not instantiate {SELECT} exactly once")
    size = int(width.group(1)) + 1

    # Every mutant is tied off in the select written here, so a flattened copy folds back to the
    # unmutated design; the live copy keeps the select as a cell. The design keeps its line numbers.
    (folder / "design.v").write_text(design + "\n")
    (folder / "select.v").write_text(f"module {SELECT}(output [{size - 1}:0] on);\n"
                                     f"  assign on = {size}'b0;\nendmodule\n")
    return top, size


def run_yosys(script, folder, name):
    """Start Yosys on a script of its own, logging into the folder."""
    (folder / f"{name}.ys").write_text("\n".join(script) + "\n")
    command = ["yosys", "-q", "-l", str(folder / f"{name}.log"), "-s", str(folder / f"{name}.ys")]
    try:
        return subprocess.Popen(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    except OSError as error:
        sys.exit(f"mutant10_cone: cannot start Yosys: {error}")


def wait_yosys(processes, folder):
    """Wait for every Yosys run, and stop at the first that failed."""
    failures = []
    for name, process in processes.items():
        try:
            code = process.wait(timeout=YOSYS_TIMEOUT)
        except subprocess.TimeoutExpired:
            for other in processes.values():
                other.kill()
                other.wait()
            sys.exit(f"mutant10_cone: Yosys ({name}) took more than {YOSYS_TIMEOUT} s")
        if code:
            log = folder / f"{name}.log"
            lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
            errors = [line for line in lines if "ERROR" in line] or lines[-5:]
            failures.append(f"Yosys ({name}) exited with {code}:\n  " + "\n  ".join(errors))
    if failures:
        sys.exit("mutant10_cone: " + "\nmutant10_cone: ".join(failures))


def read_module(path, top):
    try:
        modules = json.loads(path.read_text())["modules"]
        return modules[top]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"mutant10_cone: cannot read module {top} from {path}: {error}")


def is_input(cell, port):
    return cell["port_directions"].get(port, "input") != "output"


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name)
    if value is None:
        return default
    return int(value, 2) if re.fullmatch(r"[01]+", str(value)) else value


def structure(module):
    """Cells of a Yosys module with their input bits by driver, and their loads, for matching."""
    cells = [(name, cell) for name, cell in module["cells"].items() if cell["type"] not in SKIPPED]
    driver = {}
    for port, entry in module["ports"].items():
        if entry["direction"] == "input":
            for offset, bit in enumerate(entry["bits"]):
                driver[bit] = (-1, port, offset)
    for index, (_, cell) in enumerate(cells):
        for port, bits in cell["connections"].items():
            if not is_input(cell, port):
                for offset, bit in enumerate(bits):
                    driver[bit] = (index, port, offset)

    # Unsigned operands lose their zero top bits, because the mutated netlist states some
    # operands a bit narrower than the reference does.
    labels = []
    inputs = []
    fanout = [[] for _ in cells]
    for index, (_, cell) in enumerate(cells):
        parameters = cell["parameters"]
        labels.append((cell["type"], tuple(sorted((key, str(value)) for key, value in parameters.items()
                                                  if key not in ("A_WIDTH", "B_WIDTH")))))
        ports = []
        for port, bits in sorted(cell["connections"].items()):
            if not is_input(cell, port):
                continue
            if port in ("A", "B") and port + "_WIDTH" in parameters and not parameter(cell, port + "_SIGNED"):
                while bits and bits[-1] == "0":
                    bits = bits[:-1]
            sources = []
            for offset, bit in enumerate(bits):
                source = driver.get(bit, (-1, "undriven", 0)) if isinstance(bit, int) else (-1, bit, 0)
                sources.append(source)
                if source[0] >= 0:
                    fanout[source[0]].append((source[1], source[2], index, port, offset))
            ports.append((port, sources))
        inputs.append(ports)
    for port, entry in module["ports"].items():
        if entry["direction"] != "input":
            for offset, bit in enumerate(entry["bits"]):
                source = driver.get(bit)
                if source and source[0] >= 0:
                    fanout[source[0]].append((source[1], source[2], -1, port, offset))
    return cells, labels, inputs, fanout


def refine(graphs):
    """Classes of cells over several netlists, refined by drivers and loads until stable."""
    table = {}
    classes = [[table.setdefault(label, len(table)) for label in labels] for _, labels, _, _ in graphs]
    count = len(table)
    rounds = 0
    while True:
        rounds += 1
        table = {}
        refined = []
        for (_, _, inputs, fanout), own in zip(graphs, classes):
            def source_class(source):
                return (own[source[0]] if source[0] >= 0 else -1, source[1], source[2])

            def signature(index):
                drivers = tuple((port, tuple(source_class(source) for source in sources))
                                for port, sources in inputs[index])
                loads = tuple(sorted((port, offset, own[load] if load >= 0 else -1, load_port, load_offset)
                                     for port, offset, load, load_port, load_offset in fanout[index]))
                return own[index], drivers, loads
            refined.append([table.setdefault(signature(index), len(table)) for index in range(len(inputs))])
        classes = refined
        if len(table) == count:
            return classes, rounds
        count = len(table)


def public_names(module):
    """Names of each bit, without Yosys's own or the netlist writer's numbered ones."""
    names = defaultdict(list)
    for name, entry in module["netnames"].items():
        if name.startswith("$") or re.fullmatch(r"_\d+_", name):
            continue
        for offset, bit in enumerate(entry["bits"]):
            if isinstance(bit, int):
                names[bit].append(f"{name}[{offset}]")
    return names


def register_bits(cells):
    """Register output bits as (cell index, offset)."""
    bits = {}
    for index, (_, cell) in enumerate(cells):
        if cell["type"] in SEQUENTIAL and "Q" in cell["connections"]:
            for offset, bit in enumerate(cell["connections"]["Q"]):
                bits[bit] = (index, offset)
    return bits


def reached_outputs(cell, port, offset):
    """Output bits of a combinational cell that one input bit can change, or None for a register."""
    kind = cell["type"]
    if not kind.startswith("$") or kind in SEQUENTIAL:
        return None
    if kind in ("$memrd", "$memrd_v2") and parameter(cell, "CLK_ENABLE"):
        return None
    connections = cell["connections"]
    result = connections.get("Y", [])
    if kind in BITWISE and port in ("A", "B"):
        last = parameter(cell, port + "_WIDTH") - 1
        if parameter(cell, port + "_SIGNED") and offset == last:
            return result[offset:]
        return result[offset:offset + 1]
    if kind in ("$mux", "$bwmux") and port in ("A", "B") or kind == "$bwmux" and port == "S":
        return result[offset:offset + 1]
    if kind in ARITHMETIC:
        return result[offset:]
    return [bit for name, bits in connections.items() if not is_input(cell, name) for bit in bits]


def check_mutated(args):
    """Cone of one mutant's select bit in the sign-off's mutated netlist."""
    signoff_folder = args.mutated.parent
    reference = args.reference or signoff_folder / "rtl.json"
    boxes = args.boxes or signoff_folder / "boxes.v"
    for path in (args.mutated, reference, boxes):
        if not path.is_file():
            sys.exit(f"mutant10_cone: cannot read {path}")

    with tempfile.TemporaryDirectory(prefix="mutant10_cone.") as temporary:
        folder = Path(temporary)
        top, size = split_mutated(args.mutated, folder)
        if not 0 <= args.mutant < size:
            sys.exit(f"mutant10_cone: mutant {args.mutant} is not one of the {size} in {args.mutated}")
        print(f"mutated netlist {args.mutated}: module {top}, {size} mutants")

        # The mutated netlist has its undefined bits tied to 0, so the reference is tied the same
        # way and written and read back as the mutated netlist was, to give the same cells.
        mutated = run_yosys([
            f"read_verilog -sv -lib {boxes}",
            f"read_verilog -sv {folder / 'select.v'}",
            f"read_verilog -sv {folder / 'design.v'}",
            f"hierarchy -top {top}",
            "proc",
            f"write_json {folder / 'live.json'}",
            "flatten",
            "opt_expr",
            f"write_json {folder / 'folded.json'}",
        ], folder, "mutated")
        unmutated = run_yosys([
            f"read_json {reference}",
            "setundef -zero",
            "pmuxtree",
            "bwmuxmap",
            f"write_verilog -noattr {folder / 'reference.v'}",
            "design -reset",
            f"read_verilog -sv -lib {boxes}",
            f"read_verilog -sv {folder / 'reference.v'}",
            f"hierarchy -top {top}",
            "proc",
            "opt_expr",
            f"write_json {folder / 'reference.json'}",
        ], folder, "reference")
        wait_yosys({"mutated": mutated, "reference": unmutated}, folder)
        live = read_module(folder / "live.json", top)
        folded = read_module(folder / "folded.json", top)
        original = read_module(folder / "reference.json", top)

    # registers of the mutated netlist named from the reference
    graphs = [structure(folded), structure(original)]
    classes, rounds = refine(graphs)
    if Counter(classes[0]) != Counter(classes[1]):
        mutated_classes, reference_classes = Counter(classes[0]), Counter(classes[1])
        unequal = len(mutated_classes - reference_classes) + len(reference_classes - mutated_classes)
        sys.exit(f"mutant10_cone: with every mutant off, {args.mutated} does not match {reference} "
                 f"({unequal} classes of cells differ)")
    members = defaultdict(lambda: ([], []))
    for side in (0, 1):
        for index, value in enumerate(classes[side]):
            members[value][side].append(index)
    folded_registers = register_bits(graphs[0][0])
    original_cells = graphs[1][0]
    original_names = public_names(original)
    registers = [index for index, (_, cell) in enumerate(graphs[0][0]) if cell["type"] in SEQUENTIAL]
    single = sum(1 for index in registers if len(members[classes[0][index]][0]) == 1)
    print(f"reference {reference}: {len(original_cells)} cells, matched in {rounds} rounds; "
          f"{single} of {len(registers)} register cells named one to one")

    folded_bits = {name: entry["bits"] for name, entry in folded["netnames"].items()}

    widths = {}
    for counter in COUNTERS:
        entry = original["netnames"].get(HISTOGRAM + counter)
        if not entry or len(entry["bits"]) % (HALVES * BINS):
            sys.exit(f"mutant10_cone: no register {HISTOGRAM + counter} of whole counts in {reference}")
        widths[counter] = len(entry["bits"]) // (HALVES * BINS)

    def name_register(name, offset):
        """Reference names of a register bit of the mutated netlist, and whether the match is single."""
        bits = folded_bits.get(name)
        if not bits or offset >= len(bits) or bits[offset] not in folded_registers:
            return [], False
        index, position = folded_registers[bits[offset]]
        candidates = members[classes[0][index]][1]
        found = []
        for candidate in candidates:
            bit = original_cells[candidate][1]["connections"]["Q"][position]
            aliases = sorted(original_names.get(bit, []),
                             key=lambda text: (counter_bin(text, widths) is None, -text.count("."), text))
            found.extend(aliases[:1])
        return found, len(candidates) == 1 and len(found) == 1

    # bits of the live netlist
    live_names = {}
    for name, entry in live["netnames"].items():
        for offset, bit in enumerate(entry["bits"]):
            if isinstance(bit, int) and (bit not in live_names or live_names[bit][0].startswith("$")):
                live_names[bit] = (name, offset)
    loads = defaultdict(list)
    for name, cell in live["cells"].items():
        for port, bits in cell["connections"].items():
            if is_input(cell, port):
                for offset, bit in enumerate(bits):
                    if isinstance(bit, int):
                        loads[bit].append((name, port, offset))
    for port, entry in live["ports"].items():
        if entry["direction"] != "input":
            for offset, bit in enumerate(entry["bits"]):
                loads[bit].append((None, port, offset))
    live_registers = register_bits(list(live["cells"].items()))

    def describe(bit):
        """Text for a live bit, and the reference names of a register bit."""
        if not isinstance(bit, int):
            return f"1'b{bit}", []
        name, offset = live_names.get(bit, (f"bit {bit}", 0))
        if bit in live_registers:
            found, _ = name_register(name, offset)
            return f"{name}[{offset}] ({' or '.join(found) or 'unnamed register'})", found
        return f"{name}[{offset}]", []

    # where the select bit enters
    selects = [cell for cell in live["cells"].values() if cell["type"] == SELECT]
    if len(selects) != 1 or len(selects[0]["connections"].get("on", [])) != size:
        sys.exit(f"mutant10_cone: no single {SELECT} cell with {size} select bits in {args.mutated}")
    start = selects[0]["connections"]["on"][args.mutant]
    subject = f"on[{args.mutant}]"
    if not loads.get(start):
        sys.exit(f"mutant10_cone: {subject} drives nothing in {args.mutated}")
    beside = set()
    for name, port, offset in loads[start]:
        if name is None:
            print(f"{subject} drives output {port}[{offset}]")
            continue
        cell = live["cells"][name]
        texts = []
        for other, bits in sorted(cell["connections"].items()):
            if is_input(cell, other):
                for bit in bits:
                    if bit != start:
                        text, found = describe(bit)
                        texts.append(text)
                        beside.update(found)
        outputs = [describe(bit)[0] for other, bits in cell["connections"].items()
                   if not is_input(cell, other) for bit in bits]
        print(f"{subject} enters a {cell['type']} at {port}[{offset}] beside {', '.join(texts) or 'nothing'}, "
              f"driving {', '.join(outputs[:4])}")
    entry_faults = []
    if args.net not in beside:
        entry_faults.append(f"{subject} does not enter the logic beside {args.net}")

    # breadth first through the logic
    seen = {start}
    queue = deque([start])
    inputs_reached = 0
    endpoints = []
    while queue:
        bit = queue.popleft()
        for name, port, offset in loads.get(bit, []):
            if name is None:
                endpoints.append(("output", f"{port}[{offset}]"))
                continue
            cell = live["cells"][name]
            reached = reached_outputs(cell, port, offset)
            if reached is None:
                endpoints.append((name, port, offset))
                continue
            inputs_reached += 1
            for output in reached:
                if isinstance(output, int) and output not in seen:
                    seen.add(output)
                    queue.append(output)
    print(f"cone: {inputs_reached} cell inputs, {len(seen)} bits, {len(endpoints)} register inputs")

    # endpoints by register bit
    bins = defaultdict(set)
    others = defaultdict(set)
    reached_bits = set()
    for endpoint in endpoints:
        if endpoint[0] == "output":
            others["output " + endpoint[1]].add("combinational")
            continue
        name, port, offset = endpoint
        cell = live["cells"][name]
        outputs = cell["connections"].get("Q")
        if cell["type"] not in SEQUENTIAL or not outputs or not cell["type"].startswith("$"):
            others[f"{cell['type']} {name}"].add(f"pin {port}")
            continue
        targets = outputs[offset:offset + 1] if port in ("D", "AD") else outputs
        for bit in targets:
            reached_bits.add(bit)
    for bit in sorted(reached_bits, key=lambda bit: live_names.get(bit, ("", 0))):
        name, offset = live_names.get(bit, (f"bit {bit}", 0))
        found, certain = name_register(name, offset)
        if not certain:
            others[f"{name} (as {' or '.join(found) or 'nothing'})"].add(f"bit {offset}, not named one to one")
            continue
        register = found[0]
        position = counter_bin(register, widths)
        if position:
            counter, half, bin_index = position
            bins[(counter, half)].add(bin_index)
            if args.verbose:
                print(f"  {name}[{offset}] is {register}")
        else:
            others[re.sub(r"\[\d+\]$", "", register)].add(re.search(r"\[(\d+)\]$", register).group(1))
    print(f"registers reached: {len(reached_bits)} bits")

    details = {}
    for register, items in others.items():
        numbers = sorted(items, key=lambda text: (len(text), text))
        details[register] = ("bits " if numbers[0].isdigit() else "") + ", ".join(numbers)
    verdict = report(bins, details, endpoints, subject, args.bin)
    for fault in entry_faults:
        print("FAIL: " + fault)
    return 1 if entry_faults else verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=NETLIST)
    parser.add_argument("--liberty", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / LIBERTY)
    parser.add_argument("--net", default=HISTOGRAM + "exponent_half[6]", help="output net of the mutated register")
    parser.add_argument("--bin", type=int, default=14, help="the only bin whose counters the cone may reach")
    parser.add_argument("--mutated", type=Path,
                        help="the sign-off's mutated netlist, in place of the synthesized one")
    parser.add_argument("--mutant", type=int, default=10, help="number of the mutant in the mutated netlist")
    parser.add_argument("--reference", type=Path, help="the sign-off's unmutated netlist (rtl.json beside it)")
    parser.add_argument("--boxes", type=Path, help="views of the macros (boxes.v beside the mutated netlist)")
    parser.add_argument("--verbose", action="store_true", help="list every counter bit reached")
    args = parser.parse_args()
    if args.mutated:
        return check_mutated(args)
    return check_synthesized(args)


if __name__ == "__main__":
    sys.exit(main())
