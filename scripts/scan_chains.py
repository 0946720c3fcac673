#!/usr/bin/env python3
"""Traces the scan chains of a structural netlist and writes what the shift bench expects of them."""

import argparse
import glob
import os
import re
import sys


class NetlistError(Exception):
    pass


# structural Verilog reader

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+ | '[01xXzZ] | \d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{path}:{line}: unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value))
    return tokens


def statements(tokens, path):
    statement = []
    for token in tokens:
        if token == ("name", "endmodule"):
            if statement:
                raise NetlistError(f"{path}: statement without ';' before endmodule")
            yield [token]
            continue
        if token == ("symbol", ";"):
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise NetlistError(f"{path}: text after the last statement")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            raise NetlistError(f"module {self.name}: undeclared net {name}")
        span = self.ranges[name]
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def parse_range(tokens, position):
    if tokens[position] != ("symbol", "["):
        return None, position
    high = int(tokens[position + 1][1])
    if tokens[position + 2] == ("symbol", ":"):
        low = int(tokens[position + 3][1])
        return (high, low), position + 5
    return (high, high), position + 3


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_]+)", text)
    if not match:
        match = re.fullmatch(r"'([01xXzZ])", text)
        if match:
            return [match.group(1).lower()]
        raise NetlistError(f"constant {text} is not understood")
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "").lower()
    if "x" in digits or "z" in digits:
        return ["x"] * width
    value = int(digits, base)
    return [str((value >> index) & 1) for index in range(width - 1, -1, -1)]


def parse_expression(module, tokens, position):
    """Bits of one expression, most significant first; constants are '0', '1' or 'x'."""
    kind, value = tokens[position]
    if (kind, value) == ("symbol", "{"):
        bits = []
        position += 1
        if tokens[position][0] == "number" and tokens[position + 1] == ("symbol", "{"):
            count = int(tokens[position][1])
            inner, position = parse_expression(module, tokens, position + 1)
            if tokens[position] != ("symbol", "}"):
                raise NetlistError(f"module {module.name}: bad replication")
            return inner * count, position + 1
        while True:
            part, position = parse_expression(module, tokens, position)
            bits.extend(part)
            if tokens[position] == ("symbol", ","):
                position += 1
            elif tokens[position] == ("symbol", "}"):
                return bits, position + 1
            else:
                raise NetlistError(f"module {module.name}: bad concatenation near {tokens[position][1]}")
    if kind == "number":
        return constant_bits(value), position + 1
    if kind in ("name", "escaped"):
        position += 1
        if position < len(tokens) and tokens[position] == ("symbol", "["):
            span, position = parse_range(tokens, position)
            high, low = span
            step = -1 if high >= low else 1
            if module.ranges.get(value) is None and value in module.ranges:
                raise NetlistError(f"module {module.name}: bit select of scalar {value}")
            if value not in module.ranges:
                raise NetlistError(f"module {module.name}: undeclared net {value}")
            return [f"{value}[{index}]" for index in range(high, low + step, step)], position
        if value not in module.ranges:
            # Escaped bus bits such as \data[3] stand for themselves.
            module.ranges[value] = None
        return module.bits(value), position
    raise NetlistError(f"module {module.name}: unexpected {value!r} in an expression")


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = tokenize(handle.read(), path)
        module = None
        for statement in statements(tokens, path):
            head = statement[0][1] if statement else ""
            if statement and statement[0] == ("name", "module"):
                module = Module(statement[1][1])
                module.ports = [value for kind, value in statement[2:] if kind in ("name", "escaped")]
                modules[module.name] = module
                continue
            if module is None:
                raise NetlistError(f"{path}: statement outside a module")
            if head == "endmodule":
                module = None
            elif head in ("input", "output", "inout", "wire"):
                span, position = parse_range(statement, 1)
                for kind, value in statement[position:]:
                    if kind in ("name", "escaped"):
                        module.ranges[value] = span
                        if head != "wire":
                            module.directions[value] = head
                    elif (kind, value) != ("symbol", ","):
                        raise NetlistError(f"{path}: module {module.name}: bad declaration of {head}")
            elif head == "assign":
                target, position = parse_expression(module, statement, 1)
                if statement[position] != ("symbol", "="):
                    raise NetlistError(f"{path}: module {module.name}: bad assign")
                source, position = parse_expression(module, statement, position + 1)
                if position != len(statement) or len(target) != len(source):
                    raise NetlistError(f"{path}: module {module.name}: bad assign to {target[0]}")
                module.assigns.extend(zip(target, source))
            elif statement and statement[0][0] in ("name", "escaped"):
                module.instances.append(parse_instance(module, statement, path))
            elif statement:
                raise NetlistError(f"{path}: module {module.name}: statement starting {head!r} is not understood")
    return modules


def parse_instance(module, statement, path):
    master = statement[0][1]
    position = 1
    if statement[position] == ("symbol", "#"):
        raise NetlistError(f"{path}: module {module.name}: parameters on instance of {master}")
    name = statement[position][1]
    position += 1
    if statement[position] != ("symbol", "("):
        raise NetlistError(f"{path}: module {module.name}: bad instance {name}")
    position += 1
    pins = {}
    while statement[position] != ("symbol", ")"):
        if statement[position] != ("symbol", "."):
            raise NetlistError(f"{path}: module {module.name}: instance {name} is not connected by name")
        pin = statement[position + 1][1]
        position += 2
        if statement[position] != ("symbol", "("):
            raise NetlistError(f"{path}: module {module.name}: bad pin {pin} of {name}")
        if statement[position + 1] == ("symbol", ")"):
            bits = []
            position += 2
        else:
            bits, position = parse_expression(module, statement, position + 1)
            if statement[position] != ("symbol", ")"):
                raise NetlistError(f"{path}: module {module.name}: bad pin {pin} of {name}")
            position += 1
        pins[pin] = bits
        if statement[position] == ("symbol", ","):
            position += 1
    if position != len(statement) - 1:
        raise NetlistError(f"{path}: module {module.name}: text after instance {name}")
    return master, name, pins


# pin directions of the kit's cells and macros

def read_pin_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# flat connectivity

class Flat:
    def __init__(self):
        self.parent = {}
        self.cells = []

    def find(self, bit):
        self.parent.setdefault(bit, bit)
        root = bit
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[bit] != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("'"):
                first, second = second, first
            self.parent[second] = first


def flatten(modules, top, flat, prefix="", port_bits=None):
    module = modules[top]

    def name_of(bit):
        if bit in ("0", "1", "x", "z"):
            return "'" + bit
        return prefix + bit

    if port_bits:
        for port, outer in port_bits.items():
            inner = module.bits(port)
            if len(inner) != len(outer):
                raise NetlistError(f"{prefix}{port}: {len(outer)} bits connected to a port of {len(inner)}")
            for inside, outside in zip(inner, outer):
                flat.join(outside, name_of(inside))
    for target, source in module.assigns:
        flat.join(name_of(target), name_of(source))
    for master, name, pins in module.instances:
        connections = {pin: [name_of(bit) for bit in bits] for pin, bits in pins.items()}
        if master in modules:
            flatten(modules, master, flat, prefix + name + "/", connections)
        else:
            flat.cells.append((master, prefix + name, connections))


# chains

INVERTERS = re.compile(r"^(INV|CKINV)")
BUFFERS = re.compile(r"^(BUF|HB)")
SCAN_FLOP = re.compile(r"^SDF")
# gates that the scan enable opens in shift mode: an AND or NAND whose other inputs all carry scan_en
ENABLE_GATES = re.compile(r"^N?AND\d")
PLAIN_FLOP = re.compile(r"^DFF")


def trace(args):
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        raise NetlistError(f"top module {args.top} is not in the netlists")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += [os.path.join(platform, f"{macro}.lef") for macro in ("fakeram7_64x256", "fakeram_256x64")]
    directions = read_pin_directions(lefs)

    flat = Flat()
    top = modules[args.top]
    for port in top.ports:
        for bit in top.bits(port):
            flat.find(bit)
    flatten(modules, args.top, flat)

    loads = {}
    outputs = {}
    flops = []
    plain = []
    for master, name, connections in flat.cells:
        pins = directions.get(master)
        if pins is None:
            raise NetlistError(f"no LEF view of cell {master} ({name})")
        for pin, bits in connections.items():
            # LEF names a macro's bus pins bit by bit, and the netlist lists them most significant first.
            names = [pin] if len(bits) == 1 and pin in pins else \
                [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
            for pin_name, bit in zip(names, bits):
                if pin_name not in pins:
                    raise NetlistError(f"cell {master} has no pin {pin_name} ({name})")
                net = flat.find(bit)
                if pins[pin_name] == "input":
                    loads.setdefault(net, []).append((master, name, pin_name))
                else:
                    outputs[(name, pin_name)] = net
        if SCAN_FLOP.match(master):
            flops.append(name)
        elif PLAIN_FLOP.match(master):
            plain.append(name)
    cells = {name: (master, connections) for master, name, connections in flat.cells}

    port_of = {}
    for port in top.ports:
        for bit in top.bits(port):
            port_of.setdefault(flat.find(bit), []).append(bit)

    # nets that carry scan_en through buffers
    scan_en_nets = set()
    pending = [flat.find(bit) for bit in top.bits(args.scan_en)] if args.scan_en in top.ranges else []
    while pending:
        net = pending.pop()
        if net in scan_en_nets:
            continue
        scan_en_nets.add(net)
        for master, name, pin in loads.get(net, []):
            if BUFFERS.match(master):
                next_net = outputs.get((name, "Y"))
                if next_net is not None:
                    pending.append(next_net)

    def opened_by_scan_en(master, name, pin):
        inputs = [pin_name for pin_name, way in directions[master].items() if way == "input" and pin_name != pin]
        connections = cells[name][1]
        nets = [flat.find(connections[other][0]) for other in inputs if other in connections]
        return bool(nets) and len(nets) == len(inputs) and all(net in scan_en_nets for net in nets)

    def endpoints(net, inverters, seen):
        found = []
        if net in seen:
            return found
        seen.add(net)
        for bit in port_of.get(net, []):
            if bit.startswith(args.scan_out + "["):
                found.append(("port", bit, inverters))
        for master, name, pin in loads.get(net, []):
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inverters))
            elif INVERTERS.match(master) or BUFFERS.match(master) or \
                    (ENABLE_GATES.match(master) and opened_by_scan_en(master, name, pin)):
                out_pins = [pin_name for pin_name, way in directions[master].items() if way == "output"]
                next_net = outputs.get((name, out_pins[0]))
                if next_net is not None:
                    inverting = INVERTERS.match(master) or master.startswith("NAND")
                    found += endpoints(next_net, inverters + bool(inverting), seen)
        return found

    failures = []
    chains = []
    chained = set()
    scan_in_bits = top.bits(args.scan_in)
    for index, bit in enumerate(reversed(scan_in_bits)):
        net = flat.find(bit)
        length = 0
        inverters = 0
        parity = False
        last = None
        while True:
            found = endpoints(net, 0, set())
            if len(found) != 1:
                where = last or bit
                failures.append(f"chain {index}: {len(found)} scan loads after {where} (at {length} flops)")
                break
            kind, name, count = found[0]
            inverters += count
            parity ^= bool(count % 2)
            if kind == "port":
                if name != f"{args.scan_out}[{index}]":
                    failures.append(f"chain {index}: ends on {name}")
                break
            if name in chained:
                failures.append(f"chain {index}: reaches {name} a second time")
                break
            chained.add(name)
            length += 1
            last = name
            master, connections = cells[name]
            if "QN" in directions[master]:
                parity ^= True
                net = outputs[(name, "QN")]
            else:
                net = outputs[(name, "Q")]
        if last and re.search(args.synchronizer, last):
            failures.append(f"chain {index}: ends on synchronizer first stage {last}")
        chains.append((index, length, inverters, parity, last))

    unchained = sorted(set(flops) - chained)
    if unchained:
        failures.append(f"{len(unchained)} scan flops are on no chain, such as {unchained[0]}")
    if plain:
        failures.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    return top, chains, failures, len(flops)


def write_bench_headers(path, instance_path, top, chains, failures, args):
    lines = [f"localparam int CHAINS = {len(chains)};"]
    lines.append("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(c[1]) for c in chains) + "};")
    lines.append("localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(str(int(c[3])) for c in chains) + "};")
    lines.append(f"localparam int LONGEST = {max([c[1] for c in chains] + [1])};")
    lines.append(f"localparam int STRUCTURE_FAILURES = {len(failures)};")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    connections = []
    for port in top.ports:
        if port in args.clock:
            connections.append(f".{port}({port})")
        elif port == args.scan_en:
            connections.append(f".{port}(1'b1)")
        elif port in (args.scan_in, args.scan_out):
            connections.append(f".{port}({port})")
        elif top.directions.get(port) == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    text = f"{top.name} dut (\n" + ",\n".join("  " + item for item in connections) + "\n);\n"
    with open(instance_path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--header", required=True, help="chain parameters for the shift bench")
    parser.add_argument("--instance", required=True, help="the bench's instance of the netlist")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--scan-en", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--synchronizer", default=r"sync_stage1\b",
                        help="pattern of a synchronizer's first-stage flop")
    parser.add_argument("netlist", nargs="+")
    args = parser.parse_args()

    for path in args.netlist:
        if not os.path.isfile(path):
            print(f"scan chains: netlist {path} does not exist")
            return 1
    try:
        top, chains, failures, flops = trace(args)
    except (NetlistError, IndexError, ValueError, KeyError) as error:
        print(f"scan chains: netlist not read: {error}")
        return 1

    for index, length, inverters, parity, last in chains:
        polarity = "inverted" if parity else "true"
        print(f"chain {index}: {length} flops, {inverters} inverters, {polarity}, last {last}")
    print(f"{flops} scan flops in {len(chains)} chains")
    for failure in failures:
        print(f"scan chains: {failure}")
    if not chains:
        print(f"scan chains: no {args.scan_in} port")
        return 1
    write_bench_headers(args.header, args.instance, top, chains, failures, args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
