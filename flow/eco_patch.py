#!/usr/bin/env python3
"""Find the functional patch that takes a routed database to a resynthesised netlist, as odb edits.

Nets of both netlists count as equal only where ABC's fraiging proves them so, over shared inputs (ports,
register states by name, macro outputs). Random signatures only propose gates, and nothing unproved is used.
"""
import argparse
import gzip
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

import numpy

sys.setrecursionlimit(200000)

# two-input gates that resubstitution may add, by (kind, both inputs inverted)
RESUB_GATES = {
    ("and", 0): "AND2x2_ASAP7_75t_L", ("and", 1): "NOR2x1_ASAP7_75t_L",
    ("or", 0): "OR2x2_ASAP7_75t_L", ("or", 1): "NAND2x1_ASAP7_75t_L",
    ("xor", 0): "XOR2x2_ASAP7_75t_L", ("xor", 1): "XNOR2x2_ASAP7_75t_L",
}
INVERTER = "INVx1_ASAP7_75t_L"


# liberty

def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


BRACE = re.compile(r"[{}]")
GROUP = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"(?:[^\"\\]|\\.)*\"|[^;\n]*?)\s*;")


def block_end(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise ValueError("unbalanced braces")


def parse_group(text, start, end, wanted):
    """Attributes and wanted child groups of the group body text[start:end]."""
    attributes = {}
    children = []
    position = start
    top = []
    while position < end:
        match = GROUP.search(text, position, end)
        if not match:
            top.append(text[position:end])
            break
        top.append(text[position:match.start()])
        body_end = block_end(text, match.end() - 1)
        if match.group(1) in wanted:
            children.append((match.group(1), match.group(2).strip().strip('"'),
                             parse_group(text, match.end(), body_end - 1, wanted)))
        position = body_end
    for match in ATTRIBUTE.finditer("".join(top)):
        attributes[match.group(1)] = match.group(2).strip().strip('"')
    return attributes, children


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.inputs = []
        self.clocks = set()
        self.outputs = {}
        self.state = None
        self.data_pin = None
        self.inverting = False


def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()^&*|+]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise ValueError(f"bad function {text}")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", ")", "^")):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position != len(tokens):
        raise ValueError(f"bad function {text}")
    return tree


def evaluate_plain(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate_plain(tree[1], values)
    left = evaluate_plain(tree[1], values)
    right = evaluate_plain(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        buses = {}
        for match in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            attributes, _ = parse_group(text, match.end(), block_end(text, match.end() - 1) - 1, set())
            buses[match.group(1)] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = block_end(text, match.end() - 1)
            attributes, children = parse_group(text, match.end(), end - 1,
                                               {"pin", "bus", "ff", "latch", "statetable", "memory"})
            cells[name] = make_cell(name, attributes, children, buses)
    missing = wanted - set(cells)
    if missing:
        sys.exit(f"eco_patch: no Liberty for {' '.join(sorted(missing))}")
    return cells


def make_cell(name, attributes, children, buses):
    cell = Cell(name)
    pins = []
    for kind, argument, (pin_attributes, pin_children) in children:
        if kind == "pin":
            pins.append((argument, pin_attributes))
        elif kind == "bus":
            high, low = buses[pin_attributes["bus_type"]]
            step = -1 if high >= low else 1
            for index in range(high, low + step, step):
                pins.append((f"{argument}[{index}]", pin_attributes))
    kinds = {kind for kind, _, _ in children}
    sequential = "clock_gating_integrated_cell" in attributes or kinds & {"latch", "statetable", "memory"}
    flop = next((group for group in children if group[0] == "ff"), None)
    for pin, pin_attributes in pins:
        direction = pin_attributes.get("direction")
        if direction == "input":
            cell.inputs.append(pin)
            if pin_attributes.get("clock") == "true":
                cell.clocks.add(pin)
        elif direction == "output":
            function = pin_attributes.get("function")
            cell.outputs[pin] = parse_expression(function) if function else None
    if "clock_gating_integrated_cell" in attributes:
        cell.kind = "gate"
        cell.clocks.add("CLK")
    elif flop:
        cell.kind = "flop"
        state, inverse = [part.strip() for part in flop[1].split(",")]
        flop_attributes = flop[2][0]
        cell.clocks.add(flop_attributes["clocked_on"].strip("!"))
        next_state = parse_expression(flop_attributes["next_state"])
        cell.state = (state, inverse)
        cell.data_pin = "D"
        values = {pin: 0 for pin in cell.inputs}
        results = set()
        for data in (0, 1):
            for scan in (0, 1):
                values.update({"D": data, "SI": scan, "SE": 0})
                results.add((data, evaluate_plain(next_state, values)))
        if results == {(0, 0), (1, 1)}:
            cell.inverting = False
        elif results == {(0, 1), (1, 0)}:
            cell.inverting = True
        else:
            sys.exit(f"eco_patch: {name} does not take D when SE is low")
    elif sequential or any(function is None for function in cell.outputs.values()):
        cell.kind = "macro"
    return cell


# netlists

class Netlist:
    def __init__(self):
        self.instances = {}
        self.ports = {}
        self.escaped = set()
        self.locations = {}

    def masters(self):
        return {master for master, _ in self.instances.values()}


VERILOG_TOKEN = re.compile(r"""\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|(\\\S+)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
                               |([A-Za-z_][\w$]*)|([()\[\]{}:;,.=#])""", re.X | re.S)


def tokenize(text):
    for match in VERILOG_TOKEN.finditer(text):
        escaped, number, name, punctuation = match.groups()
        if escaped:
            yield ("name", escaped[1:], True)
        elif number:
            yield ("number", number, False)
        elif name:
            yield ("name", name, False)
        elif punctuation:
            yield ("punct", punctuation, False)


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    width, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    if any(digit in "xz?" for digit in digits):
        digits = digits.replace("x", "0").replace("z", "0").replace("?", "0")
    value = int(digits, base)
    width = int(width) if width else 32
    return [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]


def read_verilog(path, top):
    netlist = Netlist()
    tokens = list(tokenize(Path(path).read_text()))
    position = 0
    ranges = {}
    aliases = []

    def expect(value):
        nonlocal position
        if tokens[position][1] != value:
            raise ValueError(f"{path}: expected {value}, got {tokens[position][1]}")
        position += 1

    def number():
        nonlocal position
        position += 1
        return int(tokens[position - 1][1])

    def expression():
        nonlocal position
        kind, value, escaped = tokens[position]
        position += 1
        if value == "{":
            if tokens[position][0] == "number" and tokens[position + 1][1] == "{":
                count = number()
                expect("{")
                inner = expression()
                expect("}")
                expect("}")
                return inner * count
            bits = expression()
            while tokens[position][1] == ",":
                position += 1
                bits += expression()
            expect("}")
            return bits
        if kind == "number":
            return ["'" + bit for bit in constant_bits(value)]
        if escaped:
            netlist.escaped.add(value)
        if tokens[position][1] == "[":
            position += 1
            high = number()
            low = high
            if tokens[position][1] == ":":
                position += 1
                low = number()
            expect("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        if value in ranges:
            high, low = ranges[value]
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        return [value]

    module = None
    while position < len(tokens):
        kind, value, _ = tokens[position]
        position += 1
        if value == "module":
            module = tokens[position][1]
            while tokens[position][1] != ";":
                position += 1
            position += 1
        elif value == "endmodule":
            if module == top:
                break
            ranges = {}
        elif module != top:
            continue
        elif value in ("input", "output", "inout", "wire", "reg"):
            declared = None
            if tokens[position][1] == "[":
                position += 1
                high = number()
                expect(":")
                low = number()
                expect("]")
                declared = (high, low)
            while True:
                name = tokens[position][1]
                position += 1
                if declared:
                    ranges[name] = declared
                if value in ("input", "output", "inout"):
                    if declared:
                        high, low = declared
                        step = -1 if high >= low else 1
                        bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
                    else:
                        bits = [name]
                    for bit in bits:
                        netlist.ports[bit] = (value, bit)
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect(";")
                break
        elif value == "assign":
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            aliases.extend(zip(left, right))
        elif kind == "name":
            master = value
            name = tokens[position][1]
            if tokens[position][2]:
                netlist.escaped.add(name)
            position += 1
            if tokens[position][1] == "#":
                depth = 0
                while True:
                    position += 1
                    if tokens[position][1] == "(":
                        depth += 1
                    elif tokens[position][1] == ")":
                        depth -= 1
                        if depth == 0:
                            position += 1
                            break
            expect("(")
            connections = []
            while tokens[position][1] != ")":
                expect(".")
                pin = tokens[position][1]
                position += 1
                expect("(")
                bits = expression() if tokens[position][1] != ")" else []
                expect(")")
                connections.append((pin, bits))
                if tokens[position][1] == ",":
                    position += 1
            expect(")")
            expect(";")
            netlist.instances[name] = (master, connections)
    if module is None:
        sys.exit(f"eco_patch: no module {top} in {path}")
    netlist.aliases = aliases
    return netlist


def bit_pins(cell, pin, count):
    """Pin names of a connection of count bits, first bit first."""
    if count == 1 and (pin in cell.inputs or pin in cell.outputs):
        return [pin]
    names = [name for name in cell.inputs + list(cell.outputs) if name.startswith(pin + "[")]
    if len(names) != count:
        raise ValueError(f"{cell.name}.{pin}: {count} bits for {len(names)} pins")
    return names


def finish_verilog(netlist, cells):
    """Bit-level pin connections, with constants as nets '0 and '1 and assigns as aliases."""
    alias = {}
    for left, right in netlist.aliases:
        alias[left] = right

    def resolve(net):
        seen = set()
        while net in alias:
            if net in seen:
                raise ValueError(f"assign loop at {net}")
            seen.add(net)
            net = alias[net]
        return net

    instances = {}
    for name, (master, connections) in netlist.instances.items():
        cell = cells[master]
        pins = {}
        for pin, bits in connections:
            if not bits:
                continue
            for pin_bit, net in zip(bit_pins(cell, pin, len(bits)), bits):
                pins[pin_bit] = resolve(net)
        instances[name] = (master, pins)
    netlist.instances = instances
    netlist.ports = {port: (direction, resolve(net)) for port, (direction, net) in netlist.ports.items()}


def read_dump(path):
    netlist = Netlist()
    instances = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                _, name, direction, net = fields
                netlist.ports[name] = (direction.lower(), None if net == "-" else net)
            elif fields[0] == "inst":
                _, name, master, x, y = fields
                instances[name] = (master, {})
                netlist.locations[name] = (int(x), int(y))
            elif fields[0] == "pin":
                _, name, pin, net = fields
                instances[name][1][pin] = net
    netlist.instances = instances
    return netlist


def canonical(name):
    """An odb name as Verilog writes it: without the escapes before brackets."""
    return name.replace("\\", "")


# AIG

class Aig:
    def __init__(self):
        self.nodes = [None]
        self.input_names = {}
        self.table = {}

    def input(self, name):
        if name not in self.input_names:
            self.nodes.append(("input", name))
            self.input_names[name] = len(self.nodes) - 1
        return 2 * self.input_names[name]

    def conjoin(self, left, right):
        if left == 0 or right == 0 or left == right ^ 1:
            return 0
        if left == 1:
            return right
        if right == 1 or left == right:
            return left
        key = (min(left, right), max(left, right))
        if key not in self.table:
            self.nodes.append(("and",) + key)
            self.table[key] = 2 * (len(self.nodes) - 1)
        return self.table[key]

    def evaluate(self, tree, values):
        kind = tree[0]
        if kind == "var":
            return values[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.evaluate(tree[1], values) ^ 1
        left = self.evaluate(tree[1], values)
        right = self.evaluate(tree[2], values)
        if kind == "and":
            return self.conjoin(left, right)
        if kind == "or":
            return self.conjoin(left ^ 1, right ^ 1) ^ 1
        return self.conjoin(self.conjoin(left, right ^ 1) ^ 1, self.conjoin(left ^ 1, right) ^ 1) ^ 1

    def write(self, path, outputs):
        inputs = [index for index, node in enumerate(self.nodes) if node and node[0] == "input"]
        gates = [index for index, node in enumerate(self.nodes) if node and node[0] == "and"]
        order = {0: 0}
        for index in inputs + gates:
            order[index] = len(order)

        def renumber(literal):
            return 2 * order[literal >> 1] + (literal & 1)

        def varint(value):
            data = bytearray()
            while value >= 0x80:
                data.append((value & 0x7F) | 0x80)
                value >>= 7
            data.append(value)
            return data

        with open(path, "wb") as handle:
            handle.write(f"aig {len(inputs) + len(gates)} {len(inputs)} 0 {len(outputs)} {len(gates)}\n".encode())
            handle.write("".join(f"{renumber(literal)}\n" for literal in outputs).encode())
            body = bytearray()
            for index in gates:
                left = renumber(self.nodes[index][1])
                right = renumber(self.nodes[index][2])
                high, low = max(left, right), min(left, right)
                target = 2 * order[index]
                body += varint(target - high) + varint(high - low)
            handle.write(bytes(body))


def build(aig, netlist, cells, side, register_key):
    """Literal of every net of the netlist, and its endpoints with their sink pins."""
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        for pin in cell.outputs:
            net = pins.get(pin)
            if net is not None:
                if net in drivers:
                    raise ValueError(f"{side}: {net} has several drivers")
                drivers[net] = (name, pin)
    literals = {"'0": 0, "'1": 1}
    for port, (direction, net) in netlist.ports.items():
        if direction == "input" and net is not None:
            literals[net] = aig.input("port " + port)

    def boundary_literal(name, master, pin):
        cell = cells[master]
        if cell.kind == "flop":
            captured = aig.input("register " + register_key(name))
            state = captured ^ int(cell.inverting)
            return aig.evaluate(cell.outputs[pin], {cell.state[0]: state, cell.state[1]: state ^ 1})
        if cell.kind == "gate":
            return aig.input(f"clock {side} {name}")
        return aig.input(f"macro {canonical(name)}/{pin}")

    def literal(net):
        stack = [net]
        active = set()
        while stack:
            current = stack[-1]
            if current in literals:
                stack.pop()
                active.discard(current)
                continue
            active.add(current)
            if current not in drivers:
                literals[current] = aig.input(f"undriven {side} {current}")
                continue
            name, pin = drivers[current]
            master, pins = netlist.instances[name]
            cell = cells[master]
            if cell.kind != "logic":
                literals[current] = boundary_literal(name, master, pin)
                continue
            missing = [pins[input_pin] for input_pin in cell.inputs
                       if pins.get(input_pin) is not None and pins[input_pin] not in literals]
            if missing:
                for other in missing:
                    if other in active:
                        raise ValueError(f"{side}: combinational loop through {other}")
                stack.extend(missing)
                continue
            values = {input_pin: literals[pins[input_pin]] if pins.get(input_pin) is not None else 0
                      for input_pin in cell.inputs}
            for output_pin, function in cell.outputs.items():
                output_net = pins.get(output_pin)
                if output_net is not None:
                    literals[output_net] = aig.evaluate(function, values)
        return literals[net]

    nets = set(drivers)
    for master, pins in netlist.instances.values():
        nets.update(pins.values())
    nets.discard(None)
    for net in sorted(nets):
        literal(net)

    endpoints = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if cell.kind == "flop":
            if pins.get(cell.data_pin) is not None:
                endpoints["register " + register_key(name)] = (pins[cell.data_pin], name, cell.data_pin)
        elif cell.kind in ("gate", "macro"):
            for pin in cell.inputs:
                if pin not in cell.clocks and pins.get(pin) is not None:
                    endpoints[f"pin {canonical(name)}/{pin}"] = (pins[pin], name, pin)
    for port, (direction, net) in netlist.ports.items():
        if direction == "output" and net is not None:
            endpoints["port " + port] = (net, None, port)
    return literals, drivers, endpoints


def reduce(aig, outputs, work):
    source = Path(work) / "combined.aig"
    result = Path(work) / "reduced.aig"
    aig.write(source, outputs)
    command = f"read_aiger {source}; strash; fraig -C 10000; print_stats; write_aiger {result}"
    run = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
    if run.returncode != 0 or not result.exists():
        sys.exit(f"eco_patch: ABC failed\n{run.stdout}\n{run.stderr}")
    print(run.stdout.strip().splitlines()[-1])
    with open(result, "rb") as handle:
        header = handle.readline().split()
        if header[0] != b"aig" or int(header[3]) != 0 or int(header[4]) != len(outputs):
            sys.exit(f"eco_patch: unexpected ABC output header {header}")
        return [int(handle.readline()) for _ in outputs]


def simulate(aig, words, seed=1):
    """Signatures of every AIG node over words * 64 random input patterns."""
    generator = numpy.random.default_rng(seed)
    values = numpy.zeros((len(aig.nodes), words), dtype=numpy.uint64)
    ones = numpy.uint64(0xFFFFFFFFFFFFFFFF)
    for index, node in enumerate(aig.nodes):
        if node is None:
            continue
        if node[0] == "input":
            values[index] = generator.integers(0, 1 << 64, size=words, dtype=numpy.uint64)
        else:
            left = values[node[1] >> 1] ^ (ones if node[1] & 1 else numpy.uint64(0))
            right = values[node[2] >> 1] ^ (ones if node[2] & 1 else numpy.uint64(0))
            values[index] = left & right
    return values


def signature(values, literal):
    row = values[literal >> 1]
    return row ^ numpy.uint64(0xFFFFFFFFFFFFFFFF) if literal & 1 else row


def resub_candidates(targets, divisors, values, limit=3):
    """Two-input gates over divisors whose signatures equal each target's. divisors: (net, inverted, literal,
    cost) rows, one or two per function; the result lists (kind, row, row) per target."""
    ones = numpy.uint64(0xFFFFFFFFFFFFFFFF)
    matrix = numpy.stack([signature(values, literal) for _, _, literal, _ in divisors])
    constant = numpy.all(matrix == 0, axis=1) | numpy.all(matrix == ones, axis=1)
    table = {}
    for row in numpy.argsort([cost for _, _, _, cost in divisors], kind="stable"):
        if not constant[row]:
            table.setdefault(matrix[row].tobytes(), row)
    first_words = numpy.array(sorted({matrix[row][0] for row in table.values()}), dtype=numpy.uint64)
    found = {}
    for target, literal in targets:
        goal = signature(values, literal)
        if numpy.all(goal == 0) or numpy.all(goal == ones):
            continue
        options = []
        partners = numpy.nonzero(numpy.isin(matrix[:, 0] ^ goal[0], first_words) & ~constant)[0]
        for row in partners:
            other = table.get((goal ^ matrix[row]).tobytes())
            if other is not None and other != row and not divisors[row][1]:
                options.append(("xor", row, other))
                break
        for kind, candidates in (("and", numpy.nonzero(~constant & numpy.all((goal & ~matrix) == 0, axis=1))[0]),
                                 ("or", numpy.nonzero(~constant & numpy.all((matrix & ~goal) == 0, axis=1))[0])):
            if not len(candidates) or len(candidates) > 2000:
                continue
            subset = matrix[candidates]
            for position, row in enumerate(candidates):
                combined = (subset[position] & subset) if kind == "and" else (subset[position] | subset)
                hits = numpy.nonzero(numpy.all(combined == goal, axis=1))[0]
                hits = [candidates[hit] for hit in hits if candidates[hit] != row]
                if hits:
                    other = min(hits, key=lambda hit: divisors[hit][3])
                    options.append((kind, row, other))
                    if len(options) >= limit:
                        break
        if options:
            found[target] = options
    return found


# patch

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="connectivity of the routed database (flow/eco_netlist.tcl)")
    parser.add_argument("--eco", required=True, help="resynthesised netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--inserted", nargs="*", default=[], help="ports that the flow rewires, not compared")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True, help="odb edits, Tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patch-verilog", help="the added logic alone, as a module over the nets that it reads")
    args = parser.parse_args()

    base = read_dump(args.base)
    eco = read_verilog(args.eco, args.top)
    cells = read_liberty(args.liberty, base.masters() | eco.masters() | set(RESUB_GATES.values()) | {INVERTER})
    finish_verilog(eco, cells)

    # registers match by name, else by the RTL name that Yosys puts ahead of its cell type
    base_registers = {canonical(name) for name, (master, _) in base.instances.items()
                      if cells[master].kind == "flop"}
    stripped = defaultdict(list)
    for name in base_registers:
        stripped[re.sub(r"\$_\w+_$", "", name)].append(name)
    renamed = {}
    for name, (master, _) in eco.instances.items():
        if cells[master].kind != "flop" or name in base_registers:
            continue
        matches = stripped.get(re.sub(r"\$_\w+_$", "", name), [])
        if len(matches) == 1:
            renamed[name] = matches[0]

    aig = Aig()
    base_literals, base_drivers, base_endpoints = build(aig, base, cells, "base", canonical)
    eco_literals, eco_drivers, eco_endpoints = build(aig, eco, cells, "eco", lambda name: renamed.get(name, name))

    base_nets = sorted(net for net in base_literals if not net.startswith("'"))
    eco_nets = sorted(net for net in eco_literals if not net.startswith("'"))
    with tempfile.TemporaryDirectory(prefix="eco_patch_", dir="/tmp") as work:
        reduced = reduce(aig, [base_literals[net] for net in base_nets] + [eco_literals[net] for net in eco_nets], work)
    base_node = dict(zip(base_nets, reduced[:len(base_nets)]))
    eco_node = dict(zip(eco_nets, reduced[len(base_nets):]))
    base_node["'0"] = eco_node["'0"] = 0
    base_node["'1"] = eco_node["'1"] = 1
    by_node = defaultdict(list)
    for net, literal in base_node.items():
        if not net.startswith("'"):
            by_node[literal >> 1].append((net, literal & 1))

    def excluded(key):
        return key.startswith("port ") and any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), key[5:])
                                               for pattern in args.inserted)

    new_endpoints = sorted(key for key in eco_endpoints if key not in base_endpoints and not excluded(key))
    if new_endpoints:
        sys.exit("eco_patch: the resynthesised netlist has endpoints that the database lacks (a new flop or pin "
                 "needs a clock leaf and a scan chain):\n  " + "\n  ".join(new_endpoints[:50]))
    changed = []
    for key in sorted(eco_endpoints):
        if excluded(key):
            continue
        if eco_node[eco_endpoints[key][0]] != base_node[base_endpoints[key][0]]:
            changed.append(key)
    dropped = sorted(key for key in base_endpoints if key not in eco_endpoints and not excluded(key))

    # base connectivity
    sinks = defaultdict(list)
    for name, (master, pins) in base.instances.items():
        cell = cells[master]
        for pin, net in pins.items():
            if net is not None and pin not in cell.outputs:
                sinks[net].append((name, pin))
    port_nets = {net for direction, net in base.ports.values() if direction == "output" and net}

    def is_buffer(master):
        cell = cells[master]
        return (cell.kind == "logic" and len(cell.inputs) == 1 and len(cell.outputs) == 1
                and next(iter(cell.outputs.values())) == ("var", cell.inputs[0]))

    # Each changed endpoint takes its new function at the head of the buffer chain that serves it alone, so
    # that its hold buffers stay, and a constant goes to the endpoint itself. The nets inside such a chain
    # change function, so no new logic may read them.
    targets = []
    chain_nets = set()
    for key in changed:
        eco_net = eco_endpoints[key][0]
        base_net, instance, pin = base_endpoints[key]
        if eco_node[eco_net] >= 2:
            while base_net in base_drivers and base_net not in port_nets and len(sinks[base_net]) == 1:
                driver = base_drivers[base_net][0]
                master, pins = base.instances[driver]
                if not is_buffer(master):
                    break
                chain_nets.add(base_net)
                instance, pin = driver, cells[master].inputs[0]
                base_net = pins[pin]
        targets.append((key, eco_net, instance, pin, base_net))
    for node in list(by_node):
        by_node[node] = [(net, polarity) for net, polarity in by_node[node] if net not in chain_nets]
        if not by_node[node]:
            del by_node[node]


    # nets of the changed cones that the database lacks, tried as one gate over nets that it has: random
    # signatures propose the gate, and ABC proves it before it is used
    unmatched = []
    visited = set()
    stack = [eco_endpoints[key][0] for key in changed]
    while stack:
        net = stack.pop()
        literal = eco_node[net]
        if literal < 2 or net in visited or by_node.get(literal >> 1):
            continue
        visited.add(net)
        driver = eco_drivers.get(net)
        if driver is None or cells[eco.instances[driver[0]][0]].kind != "logic":
            continue
        unmatched.append(net)
        master, pins = eco.instances[driver[0]]
        stack.extend(pins[pin] for pin in cells[master].inputs if pins.get(pin) is not None)
    divisors = []
    for node, members in by_node.items():
        for polarity in (0, 1):
            exact = [net for net, member_polarity in members if member_polarity == polarity]
            if exact:
                net = exact[0]
                divisors.append((net, 0, base_literals[net], 0))
            else:
                net = members[0][0]
                divisors.append((net, 1, base_literals[net] ^ 1, 1))
    values = simulate(aig, 64)
    proposals = resub_candidates([(net, eco_literals[net]) for net in unmatched], divisors, values)
    checks = []
    for net, options in proposals.items():
        for option in options:
            kind, first, second = option
            left = divisors[first][2]
            right = divisors[second][2]
            if kind == "and":
                literal = aig.conjoin(left, right)
            elif kind == "or":
                literal = aig.conjoin(left ^ 1, right ^ 1) ^ 1
            else:
                literal = aig.conjoin(aig.conjoin(left, right ^ 1) ^ 1, aig.conjoin(left ^ 1, right) ^ 1) ^ 1
            checks.append((net, option, literal))
    resubs = {}
    if checks:
        with tempfile.TemporaryDirectory(prefix="eco_patch_", dir="/tmp") as work:
            proved = reduce(aig, [eco_literals[net] for net, _, _ in checks] + [literal for _, _, literal in checks],
                            work)
        for index, (net, option, _) in enumerate(checks):
            if proved[index] == proved[len(checks) + index] and net not in resubs:
                resubs[net] = option
    print(f"eco_patch: {len(unmatched)} nets to bring in, {len(proposals)} with a proposed gate, {len(resubs)} proved")

    def driver_rank(net):
        driver = base_drivers.get(net)
        if driver is None:
            return (0, 0)
        return (int(is_buffer(base.instances[driver[0]][0])), len(sinks[net]))

    taken = set(base.instances)
    taken_nets = set(base_literals)
    counter = {"gate": 0, "tie": 0, "net": 0}

    def fresh(kind):
        while True:
            counter[kind] += 1
            name = f"{args.prefix}_{kind}_{counter[kind]}"
            if name not in taken and name not in taken_nets:
                (taken_nets if kind == "net" else taken).add(name)
                return name

    new_cells = []
    new_nets = []
    connections = []
    reused = set()
    memo = {}
    ties = {}
    inverter = next((master for master in sorted(eco.masters()) if master.startswith("INVx1_")),
                    "INVx1_ASAP7_75t_L")
    tie_masters = {}
    for master in eco.masters():
        cell = cells[master]
        if cell.kind == "logic" and not cell.inputs and len(cell.outputs) == 1:
            value = next(iter(cell.outputs.values()))
            if value[0] == "const":
                tie_masters[value[1]] = (master, next(iter(cell.outputs)))
    tie_masters.setdefault(0, ("TIELOx1_ASAP7_75t_L", "L"))
    tie_masters.setdefault(1, ("TIEHIx1_ASAP7_75t_L", "H"))

    def new_net():
        name = fresh("net")
        new_nets.append(name)
        return name

    def tie(value, group):
        # a tie cell of the database that already serves this cell serves the new pins too
        for net, polarity in by_node.get(0, []):
            if polarity == value and any(sink == group for sink, _ in sinks[net]):
                reused.add(net)
                return net
        if (value, group) not in ties:
            master, pin = tie_masters[value]
            name = fresh("tie")
            net = new_net()
            new_cells.append((name, master, group))
            connections.append((name, pin, net))
            ties[(value, group)] = net
        return ties[(value, group)]

    def realize(eco_net, group):
        """A net of the patched database with the function of eco_net."""
        literal = eco_node[eco_net]
        if literal < 2:
            return tie(literal, group)
        if eco_net in memo:
            return memo[eco_net]
        candidates = by_node.get(literal >> 1, [])
        exact = [net for net, polarity in candidates if polarity == literal & 1]
        if exact:
            memo[eco_net] = min(exact, key=lambda net: (driver_rank(net), net))
            reused.add(memo[eco_net])
            return memo[eco_net]
        if eco_net in resubs:
            kind, first, second = resubs[eco_net]
            inputs = []
            for row in (first, second):
                net, inverted, _, _ = divisors[row]
                reused.add(net)
                inputs.append((net, inverted))
            # a gate of both inputs inverted is the inverted gate of the other kind (NOR, NAND); one inverted
            # input takes an inverter
            both = kind != "xor" and inputs[0][1] and inputs[1][1]
            variant = inputs[0][1] ^ inputs[1][1] if kind == "xor" else int(both)
            instance = fresh("gate")
            memo[eco_net] = new_net()
            new_cells.append((instance, RESUB_GATES[(kind, variant)], group))
            for pin, (net, inverted) in zip("AB", inputs):
                if inverted and not both and kind != "xor":
                    inverter_instance = fresh("gate")
                    inverted_net = new_net()
                    new_cells.append((inverter_instance, INVERTER, instance))
                    connections.append((inverter_instance, "A", net))
                    connections.append((inverter_instance, "Y", inverted_net))
                    net = inverted_net
                connections.append((instance, pin, net))
            connections.append((instance, "Y", memo[eco_net]))
            return memo[eco_net]
        name, pin = eco_drivers[eco_net]
        master, pins = eco.instances[name]
        cell = cells[master]
        if cell.kind != "logic":
            # a register or macro output that the database leaves unconnected
            base_name = next(instance for instance in base.instances
                             if canonical(instance) == (renamed.get(name, name) if cell.kind == "flop" else name))
            base_master, base_pins = base.instances[base_name]
            if (cells[base_master].outputs[pin] != cell.outputs[pin] or cells[base_master].inverting != cell.inverting
                    or base_pins.get(pin) is not None):
                sys.exit(f"eco_patch: no net of the database carries {eco_net}")
            memo[eco_net] = new_net()
            connections.append((base_name, pin, memo[eco_net]))
            return memo[eco_net]
        opposite = [net for net, polarity in candidates if polarity != literal & 1]
        if opposite:
            source = min(opposite, key=lambda net: (driver_rank(net), net))
            reused.add(source)
            instance = fresh("gate")
            memo[eco_net] = new_net()
            new_cells.append((instance, inverter, group))
            connections.append((instance, "A", source))
            connections.append((instance, "Y", memo[eco_net]))
            return memo[eco_net]
        instance = fresh("gate")
        new_cells.append((instance, master, group))
        for output_pin in cell.outputs:
            if pins.get(output_pin) is not None:
                output_net = new_net()
                memo[pins[output_pin]] = output_net
                connections.append((instance, output_pin, output_net))
        for input_pin in cell.inputs:
            if pins.get(input_pin) is not None:
                connections.append((instance, input_pin, realize(pins[input_pin], instance)))
        return memo[eco_net]

    reconnected = []
    for key, eco_net, instance, pin, base_net in targets:
        group = instance if instance is not None else "port " + pin
        reconnected.append((key, instance, pin, base_net, realize(eco_net, group)))

    # sweep gates left without loads
    for key, instance, pin, old_net, target in reconnected:
        if instance is None:
            sys.exit(f"eco_patch: output port {pin} changed; reconnecting ports is not supported")
        sinks[old_net].remove((instance, pin))
        connections.append((instance, pin, target))
    removed = []
    pending = [old_net for _, _, _, old_net, _ in reconnected]
    dead_nets = set()
    while pending:
        net = pending.pop()
        if sinks[net] or net in port_nets or net in reused or net in dead_nets:
            continue
        driver = base_drivers.get(net)
        if driver is None:
            continue
        name, _ = driver
        master, pins = base.instances[name]
        cell = cells[master]
        if cell.kind != "logic" or name in removed:
            continue
        outputs = [pins[pin] for pin in cell.outputs if pins.get(pin) is not None]
        if any(sinks[output] or output in port_nets or output in reused for output in outputs):
            continue
        removed.append(name)
        dead_nets.update(outputs)
        for pin in cell.inputs:
            if pins.get(pin) is not None:
                sinks[pins[pin]].remove((name, pin))
                pending.append(pins[pin])

    write_edits(args.out, new_nets, new_cells, connections, removed, sorted(dead_nets))
    if args.patch_verilog:
        write_patch_verilog(args.patch_verilog, new_cells, connections, reconnected, cells)
    write_report(args.report, changed, dropped, reconnected, new_cells, removed, reused, base, renamed)


def write_patch_verilog(path, new_cells, connections, reconnected, cells):
    added = {name: master for name, master, _ in new_cells}
    pins = defaultdict(dict)
    for name, pin, net in connections:
        if name in added:
            pins[name][pin] = net
    driven = {net for name in added for pin, net in pins[name].items() if pin in cells[added[name]].outputs}
    read = sorted({net for name in added for pin, net in pins[name].items()
                   if pin not in cells[added[name]].outputs and net not in driven})
    targets = sorted({target for _, _, _, _, target in reconnected})

    def word(net):
        return "\\" + net + " "

    ports = [word(net) for net in read] + ["\\out_" + net + " " for net in targets]
    lines = ["module eco_patch (" + ", ".join(ports) + ");"]
    lines += [f"  input {word(net)};" for net in read]
    lines += [f"  output \\out_{net} ;" for net in targets]
    lines += [f"  wire {word(net)};" for net in sorted(driven)]
    for name, master in added.items():
        body = ", ".join(f".{pin}({word(net)})" for pin, net in sorted(pins[name].items()))
        lines.append(f"  {master} {word(name)} ({body});")
    for target in targets:
        if target in driven or target in read:
            lines.append(f"  assign \\out_{target}  = {word(target)};")
        else:
            lines.append(f"  assign \\out_{target}  = 1'b0;")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def tcl_word(name):
    return "{" + name + "}"


def write_edits(path, new_nets, new_cells, connections, removed, dead_nets):
    lines = [
        "# odb edits written by flow/eco_patch.py",
        "set block [ord::get_db_block]",
        "set db [ord::get_db]",
        "",
        "proc eco_instance {block name} {",
        "  set inst [$block findInst $name]",
        "  if {$inst eq \"NULL\"} {",
        "    utl::error FLW 601 \"the patch names an instance that the database lacks: $name\"",
        "  }",
        "  return $inst",
        "}",
        "",
        "proc eco_net {block name} {",
        "  set net [$block findNet $name]",
        "  if {$net eq \"NULL\"} {",
        "    utl::error FLW 602 \"the patch names a net that the database lacks: $name\"",
        "  }",
        "  return $net",
        "}",
        "",
        "# new nets",
        "foreach name {",
    ]
    lines += [f"  {tcl_word(name)}" for name in new_nets]
    lines += [
        "} {",
        "  odb::dbNet_create $block $name",
        "}",
        "",
        "# new cells",
        "foreach {name master} {",
    ]
    lines += [f"  {tcl_word(name)} {master}" for name, master, _ in new_cells]
    lines += [
        "} {",
        "  if {[odb::dbInst_create $block [$db findMaster $master] $name] eq \"NULL\"} {",
        "    utl::error FLW 603 \"cannot create $name ($master)\"",
        "  }",
        "}",
        "",
        "# connections, the last ones reconnecting the changed endpoints",
        "foreach {name pin net} {",
    ]
    lines += [f"  {tcl_word(name)} {tcl_word(pin)} {tcl_word(net)}" for name, pin, net in connections]
    lines += [
        "} {",
        "  set iterm [[eco_instance $block $name] findITerm $pin]",
        "  if {$iterm eq \"NULL\"} {",
        "    utl::error FLW 604 \"no pin $pin on $name\"",
        "  }",
        "  if {[$iterm getNet] ne \"NULL\"} {",
        "    $iterm disconnect",
        "  }",
        "  $iterm connect [eco_net $block $net]",
        "}",
        "",
        "# gates left without loads",
        "foreach name {",
    ]
    lines += [f"  {tcl_word(name)}" for name in removed]
    lines += [
        "} {",
        "  odb::dbInst_destroy [eco_instance $block $name]",
        "}",
        "foreach name {",
    ]
    lines += [f"  {tcl_word(name)}" for name in dead_nets]
    lines += [
        "} {",
        "  odb::dbNet_destroy [eco_net $block $name]",
        "}",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def write_report(path, changed, dropped, reconnected, new_cells, removed, reused, base, renamed):
    masters = defaultdict(int)
    for _, master, _ in new_cells:
        masters[master] += 1
    removed_masters = defaultdict(int)
    for name in removed:
        removed_masters[base.instances[name][0]] += 1
    lines = [
        f"FIGURE changed_endpoints {len(changed)}",
        f"FIGURE cells_added {len(new_cells)}",
        f"FIGURE cells_removed {len(removed)}",
        f"FIGURE nets_reused {len(reused)}",
        f"FIGURE base_only_endpoints {len(dropped)}",
        "",
        "changed endpoints (endpoint, reconnected pin, old net, new net):",
    ]
    lines += [f"  {key}  {instance}/{pin}  {old}  {new}" for key, instance, pin, old, new in reconnected]
    lines += ["", "registers matched without Yosys's cell suffix:"]
    lines += [f"  {eco} -> {base_name}" for eco, base_name in sorted(renamed.items())]
    lines += ["", "added cells:"]
    lines += [f"  {name} {master} (for {group})" for name, master, group in new_cells]
    lines += ["", "added cells by master:"] + [f"  {master} {count}" for master, count in sorted(masters.items())]
    lines += ["", "removed cells:"] + [f"  {name} {base.instances[name][0]}" for name in removed]
    lines += ["", "removed cells by master:"]
    lines += [f"  {master} {count}" for master, count in sorted(removed_masters.items())]
    lines += ["", "endpoints of the database that the resynthesised netlist no longer has (left as they are):"]
    lines += [f"  {key}" for key in dropped]
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
