#!/usr/bin/env python3
"""Nets of a routed netlist that carry the same function as named nets of a reference synthesis.

Registers, clock gates, macro outputs and ports are the common inputs: each gets the same random
values in both netlists by its name, and the combinational logic of both is evaluated on many such
patterns at once. A net whose values equal a reference net's on every pattern, or their complement,
is a candidate; the equivalence check of the finished ECO is the proof.
"""

import argparse
import gzip
import random
import re
import sys


def fail(message):
    print(f"eco nets: FAIL: {message}")
    sys.exit(1)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {"inputs": set(), "functions": {}, "state": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                    cells[cell]["state"] = True
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin and match.group(1) == "input":
                    cells[cell]["inputs"].add(pin)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    cells[cell]["functions"][pin] = match.group(1)
    return cells


# sum of products as the kit writes them: (A * !B) + (C)
def parse_function(text):
    products = []
    for product in text.split("+"):
        literals = []
        for literal in product.replace("(", " ").replace(")", " ").split("*"):
            literal = literal.strip()
            if not literal:
                continue
            if not re.fullmatch(r"!?\w+", literal):
                raise ValueError(f"function {text!r}")
            literals.append((literal.lstrip("!"), literal.startswith("!")))
        if not literals:
            raise ValueError(f"function {text!r}")
        products.append(literals)
    return products


def evaluate(products, values, mask):
    total = 0
    for literals in products:
        term = mask
        for name, inverted in literals:
            value = {"0": 0, "1": mask}.get(name)
            if value is None:
                value = values[name]
            term &= (mask ^ value) if inverted else value
        total |= term
    return total


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)

    inputs = []
    for msb, lsb, names in re.findall(r"\binput\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                inputs += [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                inputs.append(name)

    assigns = [(clean(left), clean(right)) for left, right in
               re.findall(r"\bassign\s+(\\\S+|[\w\[\]$.]+)\s*=\s*(\\\S+|[\w\[\]$.']+)\s*;", body)]

    instances = {}
    statement = re.compile(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", flags=re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]$.']+)?\s*\)")
    for cell, name, pins in statement.findall(body):
        if cell in {"input", "output", "inout", "wire", "assign", "module"}:
            continue
        instances[clean(name)] = (cell, {pin: clean(net) for pin, net in connection.findall(pins) if net})
    return inputs, assigns, instances


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def constant(net):
    match = re.fullmatch(r"\d*'[bh]([01])", net)
    return int(match.group(1)) if match else None


def simulate(path, cells, width, seed, fixed):
    inputs, assigns, instances = read_netlist(path)
    width -= width % 5
    mask = (1 << width) - 1

    # shared free values, keyed by name, so that both netlists draw the same ones
    # a fifth of the patterns each at an even chance and at ones or zeros of 7/8 and 31/32, so
    # that wide compares and rare events (a counter at its end, a full queue) come true
    segment = width // 5

    def free(key):
        generator = random.Random(f"{seed}:{key}")
        value = 0
        for index, (words, combine) in enumerate(((1, None), (3, "or"), (5, "or"), (3, "and"), (5, "and"))):
            bits = generator.getrandbits(segment)
            for _ in range(words - 1):
                other = generator.getrandbits(segment)
                bits = bits | other if combine == "or" else bits & other
            value |= bits << (index * segment)
        return value

    values = {"1'b0": 0, "1'b1": mask}
    for name in inputs:
        if name in fixed:
            values[name] = mask if fixed[name] else 0
        else:
            values[name] = free(f"port:{name}")

    drivers = {}
    for name, (cell, pins) in instances.items():
        library = cells.get(cell)
        if library is None and not pins:
            continue
        if library is None:
            fail(f"{path}: cell {cell} of {name} is not in the libraries")
        if library["state"] or not library["functions"]:
            # register, clock gate or macro: each output pin is a free value; Q and QN of one
            # register are each other's complement
            for pin, net in pins.items():
                if pin in library["inputs"]:
                    continue
                if pin == "QN":
                    values[net] = mask ^ free(f"reg:{name}")
                elif pin == "Q":
                    values[net] = free(f"reg:{name}")
                else:
                    values[net] = free(f"out:{name}/{pin}")
            continue
        for pin, function in library["functions"].items():
            if pin in pins:
                drivers[pins[pin]] = (name, cell, pin, parse_function(function), pins)

    for left, right in assigns:
        drivers.setdefault(left, ("assign", "assign", "", None, {"A": right}))

    sys.setrecursionlimit(1000000)
    order = []
    state = {}

    def visit(net):
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if current in values:
                continue
            if done:
                order.append(current)
                values[current] = None
                continue
            if state.get(current) == "open":
                continue
            state[current] = "open"
            stack.append((current, True))
            driver = drivers.get(current)
            if driver is None:
                continue
            for pin, source in driver[4].items():
                if source not in values and (driver[3] is None or pin in cells[driver[1]]["inputs"]):
                    stack.append((source, False))

    for net in list(drivers):
        visit(net)
    for net in order:
        driver = drivers.get(net)
        if driver is None:
            if constant(net) is not None:
                values[net] = mask if constant(net) else 0
            else:
                values[net] = free(f"undriven:{net}")
            continue
        name, cell, pin, products, pins = driver
        if products is None:
            source = pins["A"]
            values[net] = values[source] if constant(source) is None else (mask if constant(source) else 0)
            continue
        local = {}
        for input_pin in cells[cell]["inputs"]:
            source = pins.get(input_pin)
            if source is None:
                fail(f"{path}: {name} ({cell}) has {input_pin} open")
            local[input_pin] = values[source] if constant(source) is None else (mask if constant(source) else 0)
        values[net] = evaluate(products, local, mask)
    return values, instances, mask


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--net", action="append", default=[],
                        help="a reference net, or NAME=EXPR over reference nets and registers")
    parser.add_argument("--nets", help="a file of --net items, one a line; # starts a comment")
    parser.add_argument("--fix", action="append", default=[], help="PORT=0|1 in both netlists")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", help="a Tcl dict eco_roles of each net's equal candidates; every net needs one")
    args = parser.parse_args()

    if args.nets:
        with open(args.nets) as handle:
            for line in handle:
                line = line.split("#")[0].strip()
                if line:
                    args.net.append(line)
    if not args.net:
        fail("no net to find")
    cells = read_liberty(args.lib)
    fixed = {}
    for item in args.fix:
        port, value = item.split("=")
        fixed[port] = int(value)
    reference, _, mask = simulate(args.reference, cells, args.patterns, args.seed, fixed)
    layout, instances, _ = simulate(args.layout, cells, args.patterns, args.seed, fixed)

    # which layout nets a register's output reaches by name, for expressions over registers
    def register(name):
        for instance, (cell, pins) in instances.items():
            if instance.startswith(name + "$") or instance == name:
                if "QN" in pins:
                    return mask ^ layout[pins["QN"]]
                if "Q" in pins:
                    return layout[pins["Q"]]
        fail(f"no register {name}")

    by_value = {}
    for net, value in layout.items():
        if value is None or net.startswith("1'b"):
            continue
        by_value.setdefault(value, []).append(net)

    lines = []
    roles = []
    status = 0
    for item in args.net:
        label, _, expression = item.partition("=")
        label, expression = label.strip(), expression.strip()
        if not expression:
            expression = label
        if expression in reference:
            target = reference[expression]
        else:
            names = {}

            def term(match):
                word = match.group(0)
                key = f"v{len(names)}"
                if word.startswith("@"):
                    names[key] = register(word[1:])
                elif word in reference:
                    names[key] = reference[word]
                else:
                    fail(f"{word} is neither a reference net nor @register")
                return key
            code = re.sub(r"@?[A-Za-z_][\w.\[\]$]*", term, expression)
            target = eval(code.replace("!", "~"), {}, names) & mask
        if target in (0, mask):
            fail(f"{label} is constant on every pattern: too few patterns or a wrong name")
        equal = sorted(by_value.get(target, []))
        inverse = sorted(by_value.get(mask ^ target, []))
        ones = bin(target).count("1")
        lines.append(f"{label}: {expression} (1 in {ones} of {mask.bit_length()} patterns)")
        lines.append(f"  equal: {' '.join(equal) or 'none'}")
        lines.append(f"  complement: {' '.join(inverse) or 'none'}")
        if not equal and not inverse:
            status = 1
        if args.tcl:
            if not equal:
                lines.append(f"  FAIL: no net equal to {label}")
                status = 1
            roles.append(f"  {label} {{{' '.join(equal)}}}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if args.tcl and status == 0:
        with open(args.tcl, "w") as handle:
            handle.write("# generated by scripts/eco_nets.py: nets of the routed design by function\n")
            handle.write("set eco_roles {\n" + "\n".join(roles) + "\n}\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
