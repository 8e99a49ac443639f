#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)

STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
STANDARD_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
HOLD = re.compile(r"^hold\d+$")

# A buffer that reaches a register or macro pin directly was most likely added for that
# short path, so those endpoints rank above gate inputs when one buffer serves several.
PRIORITY = ["SI", "D", "SRAM", "partition", "port", "clock gate", "flop other pin", "gate", "unloaded"]


class ParseError(Exception):
    pass


def fail(message):
    print(f"hold buffers: FAIL: {message}")
    sys.exit(1)


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.lastgroup != "skip":
            tokens.append((match.lastgroup, match.group(), match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise ParseError(f"line {line}: cannot read {text[position:position + 20]!r}")
    return tokens


class Netlist:
    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.index = 0
        self.modules = []

    def where(self):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, position) + 1
        return f"line {line}"

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise ParseError(f"end of file where {expected or 'more'} was expected")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise ParseError(f"{self.where()}: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def identifier(self):
        kind, value, _ = self.tokens[self.index] if self.index < len(self.tokens) else (None, None, None)
        if kind not in ("name", "escaped"):
            raise ParseError(f"{self.where()}: expected a name, found {value!r}")
        self.index += 1
        return value[1:] if kind == "escaped" else value

    def integer(self):
        value = self.take()
        if not value.isdigit():
            raise ParseError(f"{self.where()}: expected a number, found {value!r}")
        return int(value)

    def range(self):
        self.take("[")
        high = self.integer()
        self.take(":")
        low = self.integer()
        self.take("]")
        return high, low

    def parse(self):
        while self.index < len(self.tokens):
            if self.peek() != "module":
                raise ParseError(f"{self.where()}: statement outside a module: {self.peek()!r}")
            self.modules.append(self.module())
        return self.modules

    def module(self):
        self.take("module")
        module = {"name": self.identifier(), "ports": [], "directions": {}, "widths": {},
                  "assigns": [], "instances": []}
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module["ports"].append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
                elif self.peek() != ")":
                    raise ParseError(f"{self.where()}: unexpected {self.peek()!r} in the port list")
            self.take(")")
        self.take(";")

        while True:
            word = self.peek()
            if word is None:
                raise ParseError(f"module {module['name']} has no endmodule")
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            elif self.tokens[self.index][0] in ("name", "escaped"):
                start = self.index
                try:
                    self.instance(module)
                except ParseError as error:
                    words = " ".join(token[1] for token in self.tokens[start:start + 3])
                    raise ParseError(f"{error}, in the statement that starts {words!r}") from None
            else:
                raise ParseError(f"{self.where()}: unexpected {word!r}")

    def declaration(self, module):
        kind = self.take()
        if kind != "wire" and self.peek() == "wire":
            self.take()
        bits = self.range() if self.peek() == "[" else None
        while True:
            name = self.identifier()
            if bits:
                module["widths"][name] = bits
            if kind != "wire":
                module["directions"][name] = kind
            if self.peek() == ";":
                self.take()
                return
            self.take(",")

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                raise ParseError(f"{self.where()}: assign of {len(right)} bits to {len(left)} bits")
            module["assigns"].extend(zip(left, right))
            if self.peek() == ";":
                self.take()
                return
            self.take(",")

    def instance(self, module):
        cell = self.identifier()
        if self.peek() == "#":
            raise ParseError(f"{self.where()}: parameters on an instance of {cell}")
        while True:
            name = self.identifier()
            self.take("(")
            pins = {}
            while self.peek() != ")":
                if self.peek() != ".":
                    raise ParseError(f"{self.where()}: {cell} {name} is connected by position, not by name")
                self.take(".")
                pin = self.identifier()
                self.take("(")
                bits = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
                if pin in pins:
                    raise ParseError(f"{self.where()}: pin {pin} of {name} is connected twice")
                pins[pin] = bits
                if self.peek() == ",":
                    self.take(",")
                elif self.peek() != ")":
                    raise ParseError(f"{self.where()}: unexpected {self.peek()!r} in the pins of {name}")
            self.take(")")
            module["instances"].append((name, cell, pins))
            if self.peek() == ";":
                self.take()
                return
            self.take(",")

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            if self.tokens[self.index][0] == "number" and self.peek(1) == "{":
                count = self.integer()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == "}":
                    self.take()
                    return bits
                self.take(",")
        kind = self.tokens[self.index][0] if self.index < len(self.tokens) else None
        if kind == "number":
            value = self.take()
            size = value.split("'")[0] if "'" in value else ""
            return [None] * (int(size) if size else 1)
        escaped = kind == "escaped"
        name = self.identifier()
        if escaped:
            return ["\\" + name]
        if self.peek() == "[":
            self.take("[")
            high = self.integer()
            if self.peek() == ":":
                self.take(":")
                low = self.integer()
                self.take("]")
                return bit_names(name, high, low)
            self.take("]")
            return [f"{name}[{high}]"]
        if name in module["widths"]:
            return bit_names(name, *module["widths"][name])
        return [name]


def bit_names(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_lef(files):
    directions = {}
    blocks = set()
    for path in files:
        if not path.is_file():
            fail(f"{path} not found")
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro and words[0] == "CLASS" and pin is None and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin or re.sub(r"\[\d+\]$", "", words[1]) == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return directions, blocks


def pin_directions(instances, lef_files):
    cells = {cell for _, cell, _ in instances}
    directions, blocks = read_lef(lef_files) if lef_files else ({}, set())
    if lef_files:
        missing = cells - set(directions)
    else:
        missing = {cell for cell in cells if not STANDARD_CELL.search(cell)}
    if missing:
        fail(f"no LEF given for {', '.join(sorted(missing))}")

    # name rule against the lef
    for cell in sorted(cells):
        if not STANDARD_CELL.search(cell):
            continue
        if cell not in directions:
            directions[cell] = {}
            continue
        for pin, direction in directions[cell].items():
            if direction in ("INPUT", "OUTPUT") and (direction == "OUTPUT") != (pin in STANDARD_OUTPUTS):
                fail(f"{cell} pin {pin} is {direction} in the LEF, against the output pin names {sorted(STANDARD_OUTPUTS)}")
    return directions, blocks


def direction_of(directions, cell, pin):
    known = directions.get(cell, {})
    if known:
        if pin not in known:
            fail(f"{cell} has no pin {pin} in the LEF")
        return known[pin]
    return "OUTPUT" if pin in STANDARD_OUTPUTS else "INPUT"


def endpoint_kind(cell, pin, blocks):
    if cell.startswith(("fakeram", "fakeregfile")):
        return "SRAM"
    if cell in blocks or not STANDARD_CELL.search(cell):
        return "partition"
    if cell.startswith(("DFF", "SDF")):
        if pin == "SI" and cell.startswith("SDF"):
            return "SI"
        return "D" if pin == "D" else "flop other pin"
    if cell.startswith("ICG"):
        return "clock gate"
    return "gate"


def main():
    parser = argparse.ArgumentParser(description="hold buffers of a flat netlist, classed by the endpoint they serve")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--lef", nargs="*", default=[], type=Path, help="LEF files for pin directions")
    parser.add_argument("--max", type=int, help="most hold buffers")
    parser.add_argument("--out", type=Path, help="TSV file")
    args = parser.parse_args()

    if not args.netlist.is_file():
        fail(f"{args.netlist} not found")
    try:
        modules = Netlist(args.netlist.read_text()).parse()
    except ParseError as error:
        fail(f"{args.netlist}: {error}")
    if len(modules) != 1:
        fail(f"{args.netlist} holds {len(modules)} modules, a flat netlist has one")
    module = modules[0]
    for port in module["ports"]:
        if port not in module["directions"]:
            fail(f"{args.netlist}: port {port} has no direction")
    directions, blocks = pin_directions(module["instances"], args.lef)

    # nets joined by assigns
    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for left, right in module["assigns"]:
        if left is not None and right is not None:
            parent[find(left)] = find(right)

    # drivers and loads
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for port, direction in module["directions"].items():
        if port not in module["ports"]:
            fail(f"{args.netlist}: {port} is declared {direction} but is not in the port list")
        widths = module["widths"].get(port)
        for bit in bit_names(port, *widths) if widths else [port]:
            if direction == "input":
                drivers[find(bit)].append((None, "input", bit))
            else:
                loads[find(bit)].append((None, "port", bit))
    cells = {}
    outputs = defaultdict(list)
    for name, cell, pins in module["instances"]:
        if name in cells:
            fail(f"{args.netlist}: instance {name} appears twice")
        cells[name] = cell
        for pin, bits in pins.items():
            direction = direction_of(directions, cell, pin)
            for position, net in enumerate(bits):
                if net is None:
                    continue
                label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                if direction == "OUTPUT":
                    drivers[find(net)].append((name, label, net))
                    outputs[name].append(find(net))
                else:
                    loads[find(net)].append((name, label, net))

    # walk each hold buffer forward
    holds = sorted((name for name in cells if HOLD.match(name)), key=lambda name: int(name[4:]))
    rows = []
    classes = Counter()
    mixes = Counter()
    for buffer in holds:
        endpoints = []
        kinds = set()
        seen = {buffer}
        queue = [buffer]
        while queue:
            current = queue.pop()
            if not outputs[current]:
                fail(f"hold buffer {current} drives no net")
            for net in outputs[current]:
                if len(drivers[net]) != 1:
                    fail(f"net {net} after {current} has {len(drivers[net])} drivers")
                if not loads[net]:
                    kinds.add("unloaded")
                for load, pin, bit in loads[net]:
                    if load is None:
                        kinds.add("port")
                        endpoints.append(f"port:{bit}")
                    elif HOLD.match(load):
                        if load not in seen:
                            seen.add(load)
                            queue.append(load)
                    else:
                        kinds.add(endpoint_kind(cells[load], pin, blocks))
                        endpoints.append(f"{load}/{pin}")
        if not kinds:
            fail(f"hold buffer {buffer} feeds only a loop of hold buffers")
        kind = next(kind for kind in PRIORITY if kind in kinds)
        classes[kind] += 1
        if len(kinds) > 1:
            mixes["+".join(sorted(kinds, key=PRIORITY.index))] += 1
        rows.append(f"{buffer}\t{cells[buffer]}\t{kind}\t{' '.join(sorted(endpoints))}")

    print(f"{module['name']}: {len(holds)} hold buffers")
    for kind in PRIORITY:
        if classes[kind]:
            print(f"  {kind:15s} {classes[kind]:6d}")
    if mixes:
        print(f"  classed by the first of {' > '.join(PRIORITY)} among:")
        for mix, count in mixes.most_common():
            print(f"    {mix:30s} {count:6d}")
    if args.out:
        args.out.write_text("buffer\tcell\tclass\tendpoints\n" + "".join(row + "\n" for row in rows))
    if args.max is not None and len(holds) > args.max:
        fail(f"{len(holds)} hold buffers, above the most of {args.max}")


if __name__ == "__main__":
    main()
