#!/usr/bin/env python3
"""Cuts one unit out of a flat netlist and out of its RTL reference at every register, as two pieces of logic."""
import argparse
import json
import re
import sys

LIBRARY_FLOPS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2"}
WORD_FLOPS = {"$dff", "$adff"}
WORD_OUTPUTS = {"Y", "Q", "X", "CO"}
# pins of the unit's registers whose logic is compared
FOLLOWED = {"D", "RESET_B", "SCE", "ARST", "CLK"}
CLOCK_GATE = "sg13g2_slgcp_1"
DECLARATIONS = {"wire", "input", "output", "inout", "assign", "reg", "module", "endmodule", "supply0", "supply1"}


def cell_type(cell):
    return cell["type"].lstrip("\\")


def is_register(cell):
    return cell_type(cell) in WORD_FLOPS or cell["type"] in LIBRARY_FLOPS


def is_memory(cell):
    return cell["type"].startswith("RM_IHPSG13_")


def is_clock_gate(cell):
    return cell["type"] == CLOCK_GATE


def outputs_of(cell):
    directions = cell.get("port_directions")
    if directions:
        return [port for port, direction in directions.items() if direction == "output"]
    if cell_type(cell).startswith("$"):
        return [port for port in cell["connections"] if port in WORD_OUTPUTS]
    raise SystemExit(f"no pin directions for cell type {cell['type']}")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def split_bit(name):
    """u_cod.payload_bytes[2] -> (u_cod.payload_bytes, 2); u_rate.choice_valid -> (u_rate.choice_valid, None)"""
    match = re.fullmatch(r"(.*\.?[^.\[]+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


class Design:
    def __init__(self, json_path, verilog_path, top):
        with open(json_path) as source:
            self.module = json.load(source)["modules"][top]
        self.verilog = verilog_path
        self.cells = self.module["cells"]
        self.names = {}
        for name, net in self.module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append(name)
        self.driver = {}
        for port in self.module["ports"].values():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.driver[bit] = None
        for cell_name, cell in self.cells.items():
            for pin in outputs_of(cell):
                for bit in cell["connections"][pin]:
                    if isinstance(bit, int):
                        self.driver[bit] = cell_name

    def cone(self, start):
        """Cells in front of the start registers' pins, back to registers, memories, clock gates and inputs.
        The logic in front of a clock gate is followed too."""
        kept = set()
        cut = set(start)
        undriven = set()
        stack = list(start)
        while stack:
            name = stack.pop()
            cell = self.cells[name]
            outputs = set(outputs_of(cell))
            for pin, bits in cell["connections"].items():
                if pin in outputs or (name in start and pin not in FOLLOWED):
                    continue
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if bit not in self.driver:
                        undriven.add(bit)
                        continue
                    source = self.driver[bit]
                    if source is None:
                        continue
                    if is_register(self.cells[source]) or is_memory(self.cells[source]):
                        cut.add(source)
                    elif is_clock_gate(self.cells[source]):
                        if source not in cut:
                            cut.add(source)
                            stack.append(source)
                    elif source not in kept:
                        kept.add(source)
                        stack.append(source)
        return kept, cut, undriven


def netlist_words(design, record):
    """Flip-flop cell -> (word, index, inverted), from the register record of the synthesis."""
    words = {}
    with open(record) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or len(fields) < 5 or fields[1] != "kept":
                continue
            source, _, instance, _, polarity = fields[:5]
            if instance in design.cells and design.cells[instance]["type"] in LIBRARY_FLOPS:
                word, index = split_bit(source)
                words[instance] = (word, index, polarity == "inverted")
    return words


def reference_words(design, known):
    """Register cell -> (word, positions of its bits in the word, word width, offset), by the net that the netlist names."""
    words = {}
    for name, cell in design.cells.items():
        if not is_register(cell):
            continue
        output = cell["connections"]["Q"]
        for alias in sorted(design.names.get(output[0], [])):
            net = design.module["netnames"][alias]
            if alias in known and all(bit in net["bits"] for bit in output):
                positions = [net["bits"].index(bit) for bit in output]
                words[name] = (alias, positions, len(net["bits"]), net.get("offset", 0))
                break
    return words


def bit_list(port, positions):
    return "{" + ", ".join(f"{escaped(port)}[{position}]" for position in reversed(positions)) + "}"


def statements(text):
    position = 0
    for match in re.finditer(r";", text):
        yield text[position:match.end()]
        position = match.end()
    yield text[position:]


def instance_name(statement):
    body = statement.strip()
    first = re.match(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*", body)
    if not first or first.group(1) in DECLARATIONS or body.startswith("/*"):
        return None
    rest = body[first.end():]
    if rest.startswith("#"):
        depth = 0
        for index, char in enumerate(rest):
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    rest = rest[index + 1:]
                    break
    name = re.match(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", rest)
    if not name:
        return None
    found = name.group(1)
    return found[1:] if found.startswith("\\") else found


def pin_span(statement, pin):
    match = re.search(r"\.%s\s*\(" % re.escape(pin), statement)
    if not match:
        raise SystemExit(f"pin {pin} not found in {statement[:80]!r}")
    depth = 1
    index = match.end()
    while depth:
        if statement[index] == "(":
            depth += 1
        elif statement[index] == ")":
            depth -= 1
        index += 1
    return match.end(), index - 1


def pin_text(statement, pin):
    start, end = pin_span(statement, pin)
    return statement[start:end].strip()


def tie_inputs(statement, cell):
    outputs = set(outputs_of(cell))
    for pin, bits in cell["connections"].items():
        if pin not in outputs:
            start, end = pin_span(statement, pin)
            statement = statement[:start] + f"{len(bits)}'b0" + statement[end:]
    return statement


def limit_text(word, size, most, words_cells):
    """lim.WORD: in.WORD, or MAX where that is larger; as Yosys's cells in the reference."""
    limited, given, over = escaped("lim." + word), escaped("in." + word), escaped("over." + word)
    text = f"\n  wire [{size - 1}:0] {limited};\n  wire {over};"
    if not words_cells:
        # the netlist's reader takes gates alone: x > MAX as a sum of products, then a choice bit by bit
        terms = []
        for bit in range(size):
            if not most >> bit & 1:
                equal = [f"{given}[{high}]" if most >> high & 1 else f"~{given}[{high}]" for high in range(bit + 1, size)]
                terms.append("(" + " & ".join([f"{given}[{bit}]"] + equal) + ")")
        text += f"\n  assign {over} = " + (" | ".join(terms) or "1'b0") + " ;"
        for bit in range(size):
            value = f"({over} | {given}[{bit}])" if most >> bit & 1 else f"(~{over} & {given}[{bit}])"
            text += f"\n  assign {limited}[{bit}] = {value} ;"
        return text
    return text + (f"\n  \\$gt  #(.A_SIGNED(1'h0), .A_WIDTH(32'd{size}), .B_SIGNED(1'h0), .B_WIDTH(32'd{size}), .Y_WIDTH(32'd1))"
                   f" {escaped(f'limit.{word}.over')} (.A({given}), .B({size}'d{most}), .Y({over}));"
                   f"\n  \\$mux  #(.WIDTH(32'd{size})) {escaped(f'limit.{word}.value')} (.A({given}), .B({size}'d{most}),"
                   f" .S({over}), .Y({limited}));")


COMPLEMENTS = {"sg13g2_nand2_1": "sg13g2_and2_1", "sg13g2_and2_1": "sg13g2_nand2_1", "sg13g2_nor2_1": "sg13g2_or2_1",
               "sg13g2_or2_1": "sg13g2_nor2_1", "sg13g2_xor2_1": "sg13g2_xnor2_1", "sg13g2_xnor2_1": "sg13g2_xor2_1",
               "sg13g2_a21oi_1": "sg13g2_a21o_1", "sg13g2_a21o_1": "sg13g2_a21oi_1", "sg13g2_inv_1": "sg13g2_buf_1",
               "sg13g2_buf_1": "sg13g2_inv_1", "sg13g2_nand3_1": "sg13g2_and3_1", "sg13g2_and3_1": "sg13g2_nand3_1"}


def spoiled_gate(design, flop):
    """The first gate behind the flip-flop's data pin that has a complement of the same pins."""
    bit = design.cells[flop]["connections"]["D"][0]
    while True:
        source = design.driver.get(bit)
        if source is None:
            raise SystemExit(f"no gate with a complement in front of {flop}")
        cell = design.cells[source]
        if cell["type"] in COMPLEMENTS:
            return source
        inputs = [pin for pin in cell["connections"] if pin not in outputs_of(cell)]
        bit = cell["connections"][inputs[0]][0]


def write_piece(design, destination, kept, inputs, shown, memories, ports, limits, spoiled=None):
    """inputs: register -> what drives its output; shown: unit register -> (output, value) pairs, <PIN> its pin."""
    with open(design.verilog) as source:
        text = source.read()
    words_cells = any(cell_type(cell) in WORD_FLOPS for cell in design.cells.values())
    declared = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, flags=re.M))
    outputs = {escaped(name).rstrip() for name, port in design.module["ports"].items()
               if port["direction"] == "output"}
    pieces = []
    seen = set()
    for statement in statements(text):
        name = instance_name(statement)
        lead = statement[:len(statement) - len(statement.lstrip())]
        if name is not None:
            seen.add(name)
            if name in inputs:
                pin = "GCLK" if is_clock_gate(design.cells[name]) else "Q"
                replaced = f"{lead}assign {pin_text(statement, pin)} = {inputs[name]} ;"
                for output, value in shown.get(name, []):
                    value = re.sub(r"<(\w+)>", lambda pin: pin_text(statement, pin.group(1)), value)
                    replaced += f"\n  assign {output} = {value} ;"
                statement = replaced
            elif name not in kept:
                continue
            elif name in memories:
                statement = tie_inputs(statement, design.cells[name])
            elif name == spoiled:
                # each pair names its output Y on the inverting side and X on the other
                kind = design.cells[name]["type"]
                old, new = (".Y(", ".X(") if ".Y(" in statement else (".X(", ".Y(")
                statement = statement.replace(kind, COMPLEMENTS[kind], 1).replace(old, new, 1)
        else:
            declaration = re.match(r"(\s*)output(\s+(?:\[[^\]]*\]\s*)?)(\\\S+|\w+)(\s*;)", statement)
            if declaration:
                lead, width, port, end = declaration.groups()
                statement = "" if port in declared else f"{lead}wire{width}{port}{end}"
            header = re.search(r"(\bmodule\s+\S+\s*\()([^)]*)(\)\s*;)", statement)
            if header:
                names = [port.strip() for port in header.group(2).split(",")]
                names = [port for port in names if port not in outputs] + [escaped(port) for port, _, _ in ports]
                statement = statement[:header.start()] + header.group(1) + ", ".join(names) + header.group(3)
                for port, direction, width in ports:
                    statement += f"\n  {direction} [{width - 1}:0] {escaped(port)};"
                for word, (size, most) in limits.items():
                    statement += limit_text(word, size, most, words_cells)
        pieces.append(statement)
    missing = (kept | set(inputs)) - seen
    if missing:
        raise SystemExit(f"{len(missing)} cells not found in {design.verilog}, such as {sorted(missing)[:3]}")
    with open(destination, "w") as piece:
        piece.write(re.sub(r"\n\s*\n(\s*\n)+", "\n\n", "".join(pieces)))


def netlist_pins(cell, output, inverted):
    """What the piece shows of one flip-flop of the netlist. It resets to 0, and one that holds
    the complement of its register shows its data and reset value inverted."""
    scan = "<SCE>" if "SCE" in cell["connections"] else "1'b0"
    data, value = ("~( <D> )", "1'b1") if inverted else ("<D>", "1'b0")
    return [(output("d"), data), (output("r"), "<RESET_B>"), (output("v"), value), (output("s"), scan),
            (output("c"), "<CLK>")]


def reference_pins(cell, output):
    """The same for a register of the reference: its reset shown low when asserted."""
    size = len(cell["connections"]["Q"])
    shown = [(output("d"), "<D>"), (output("s"), f"{size}'b0"), (output("c"), f"{{{size}{{ <CLK> }}}}")]
    if cell_type(cell) == "$adff":
        low = cell["parameters"]["ARST_POLARITY"].endswith("0")
        shown.append((output("r"), f"{{{size}{{ <ARST> }}}}" if low else f"~{{{size}{{ <ARST> }}}}"))
        shown.append((output("v"), f"{size}'b{cell['parameters']['ARST_VALUE'].rjust(size, '0')}"))
    else:
        shown.append((output("r"), f"{size}'b" + "1" * size))
        shown.append((output("v"), f"{size}'b0"))
    return shown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs=2, required=True, metavar=("JSON", "VERILOG"))
    parser.add_argument("--reference", nargs=2, required=True, metavar=("JSON", "VERILOG"))
    parser.add_argument("--record", required=True, help="register record of the synthesis (source, fate, instance, pin, polarity)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", action="append", required=True, help="names of the unit's registers start so")
    parser.add_argument("--limit", action="append", default=[], metavar="WORD=MAX",
                        help="the register never holds more than MAX: both pieces read at most MAX there")
    parser.add_argument("--spoil", metavar="BIT", help="a bad input: the gate in front of this flip-flop's data pin "
                        "computes the complement in the netlist's piece")
    parser.add_argument("--out", required=True, help="folder for netlist.v, reference.v and summary.json")
    args = parser.parse_args()

    netlist = Design(*args.netlist, args.top)
    reference = Design(*args.reference, args.top)
    bits = netlist_words(netlist, args.record)
    known = {word for word, _, _ in bits.values()}
    words = reference_words(reference, known)

    def in_unit(word):
        return any(word.startswith(prefix) for prefix in args.prefix)

    unit_cells = {name for name, (word, _, _) in bits.items() if in_unit(word)}
    unrecorded = [name for name, cell in netlist.cells.items()
                  if cell["type"] in LIBRARY_FLOPS and name not in bits and in_unit(name)]
    if unrecorded:
        raise SystemExit(f"flip-flops of the unit that the record lacks: {unrecorded[:5]}")
    unit_words = {name for name, (word, _, _, _) in words.items() if in_unit(word)}
    if not unit_cells:
        raise SystemExit(f"no register starts with {args.prefix}")
    netlist_kept, netlist_cut, netlist_undriven = netlist.cone(unit_cells)
    reference_kept, reference_cut, reference_undriven = reference.cone(unit_words)

    # an undriven bit would be an x of the reference, which could let anything pass
    if netlist_undriven or reference_undriven:
        raise SystemExit(f"undriven bits in front of the unit's registers: {len(netlist_undriven)} in the netlist, "
                         f"{len(reference_undriven)} in the reference")

    unnamed = [name for name in reference_cut if is_register(reference.cells[name]) and name not in words]
    if unnamed:
        raise SystemExit(f"registers of the reference that the netlist lacks: {unnamed[:5]}")
    unrecorded = [name for name in netlist_cut if is_register(netlist.cells[name]) and name not in bits]
    if unrecorded:
        raise SystemExit(f"the netlist's logic reads flip-flops that the record lacks: {unrecorded[:5]}")

    # every word that either piece reads is an input of both
    width = {word: (size, offset) for word, _, size, offset in words.values()}
    read = {bits[name][0] for name in netlist_cut if name in bits}
    read |= {words[name][0] for name in reference_cut if name in words}
    shown_words = sorted({words[name][0] for name in unit_words})
    ports = [(f"in.{word}", "input", width[word][0]) for word in sorted(read)]
    ports += [(f"{pin}.{word}", "output", width[word][0]) for pin in "drvsc" for word in shown_words]

    # clock gates: their pins are compared, and what they give is an input of both
    gates = sorted(name for name in netlist_cut if is_clock_gate(netlist.cells[name]))
    if gates != sorted(name for name in reference_cut if is_clock_gate(reference.cells[name])):
        raise SystemExit("the pieces go through different clock gates")
    ports += [(f"in.gate.{gate}", "input", 1) for gate in gates] + [(f"gate.{gate}", "output", 3) for gate in gates]
    gate_pins = "{ <SCE> , <GATE> , <CLK> }"

    def netlist_bit(prefix, name):
        word, index, _ = bits[name]
        position = 0 if index is None else index - width[word][1]
        return f"{escaped(prefix + word)}[{position}]"

    limits = dict(limit.split("=") for limit in args.limit)
    for word in limits:
        if word not in read:
            raise SystemExit(f"{word} is not read by the unit's logic")

    def source(word):
        return "lim." if word in limits else "in."

    def netlist_input(name):
        return ("~" if bits[name][2] else "") + netlist_bit(source(bits[name][0]), name)

    def reference_bits(prefix, name):
        return bit_list(prefix + words[name][0], words[name][1])

    netlist_inputs = {name: netlist_input(name) for name in netlist_cut if name in bits}
    netlist_shown = {name: netlist_pins(netlist.cells[name], lambda pin, name=name: netlist_bit(pin + ".", name),
                                        bits[name][2])
                     for name in unit_cells}
    reference_inputs = {name: reference_bits(source(words[name][0]), name) for name in reference_cut if name in words}
    reference_shown = {name: reference_pins(reference.cells[name], lambda pin, name=name: reference_bits(pin + ".", name))
                       for name in unit_words}
    for gate in gates:
        for inputs, shown in ((netlist_inputs, netlist_shown), (reference_inputs, reference_shown)):
            inputs[gate] = escaped(f"in.gate.{gate}")
            shown[gate] = [(escaped(f"gate.{gate}"), gate_pins)]
    netlist_memories = {name for name in netlist_cut if is_memory(netlist.cells[name])}
    reference_memories = {name for name in reference_cut if is_memory(reference.cells[name])}
    if netlist_memories != reference_memories:
        raise SystemExit(f"the pieces read different memories: {sorted(netlist_memories ^ reference_memories)}")

    netlist_count = len(unit_cells)
    reference_count = sum(len(words[name][1]) for name in unit_words)
    if netlist_count != reference_count:
        raise SystemExit(f"the unit has {netlist_count} flip-flops in the netlist and {reference_count} register bits "
                         "in the reference")

    sized_limits = {word: (width[word][0], int(most)) for word, most in limits.items()}
    spoiled = None
    if args.spoil:
        flops = [name for name in unit_cells if netlist_bit("", name) == escaped(split_bit(args.spoil)[0]) +
                 f"[{split_bit(args.spoil)[1] or 0}]"]
        if len(flops) != 1:
            raise SystemExit(f"{args.spoil} is not a flip-flop of the unit")
        spoiled = spoiled_gate(netlist, flops[0])
        print(f"bad input: {spoiled} ({netlist.cells[spoiled]['type']}) in front of {args.spoil} "
              f"becomes {COMPLEMENTS[netlist.cells[spoiled]['type']]}")
    write_piece(netlist, f"{args.out}/netlist.v", netlist_kept | netlist_memories, netlist_inputs,
                netlist_shown, netlist_memories, ports, sized_limits, spoiled)
    write_piece(reference, f"{args.out}/reference.v", reference_kept | reference_memories, reference_inputs,
                reference_shown, reference_memories, ports, sized_limits)

    summary = {
        "registers": shown_words,
        "inverted_bits": sorted(netlist_bit("", name) for name in netlist_cut if name in bits and bits[name][2]),
        "register_bits": netlist_count,
        "inputs": sorted(read),
        "limits": limits,
        "input_bits": sum(width[word][0] for word in read),
        "memories": sorted(netlist_memories),
        "clock_gates": gates,
        "netlist_cells": len(netlist_kept),
        "reference_cells": len(reference_kept),
    }
    with open(f"{args.out}/summary.json", "w") as report:
        json.dump(summary, report, indent=1)
    print(f"{' '.join(args.prefix)}: {len(shown_words)} registers ({netlist_count} bits), "
          f"{len(read)} registers read ({summary['input_bits']} bits), {len(netlist_memories)} memories, "
          f"{len(gates)} clock gates, "
          f"{summary['netlist_cells']} netlist cells, {summary['reference_cells']} reference cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
