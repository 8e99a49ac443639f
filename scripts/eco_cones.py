#!/usr/bin/env python3
"""Functional ECO: the new netlist's logic cones of the points at which the equivalence checker
found the two syntheses to differ, as a Tcl list for the layout session that copies them into the
routed database. A cone stops at registers, macros and ports, and at any net whose cone has the
same cells, pins and sources as one of the old netlist's nets that the routed database still holds
(the synthesis restructures far beyond an RTL change, so such twins are few).
"""

import argparse
import gzip
import hashlib
import re
import sys

sys.setrecursionlimit(100000)

CLOCK_PINS = {"CLK", "clk"}


def liberty_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin and pin not in directions[cell]:
                    directions[cell][pin] = match.group(1)
                match = re.match(r"\s*bus\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
    return directions


# a cell's function, without its drive strength and threshold voltage, which sizing changes
def function_of(cell):
    return re.sub(r"x\d+(p\d+)?(_ASAP7_75t_[A-Z]+)?$", "", cell)


def pin_direction(directions, cell, pin):
    pins = directions[cell]
    return pins.get(pin) or pins.get(pin.split("[")[0])


def read_netlist(path, directions):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S)
    if not module:
        raise SystemExit(f"eco_cones: no module in {path}")
    body = module.group(3)

    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction

    instances = {}
    statement = re.compile(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", flags=re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[\w\[\]$]+)?\s*\)")
    for cell, name, pins in statement.findall(body):
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        if cell not in directions:
            raise SystemExit(f"eco_cones: cell {cell} of {name} has no Liberty view")
        name = name[1:] if name.startswith("\\") else name
        nets = {}
        for pin, net in connection.findall(pins):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    nets[f"{pin}[{len(bits) - 1 - index}]"] = bit[1:] if bit.startswith("\\") else bit
            elif net:
                nets[pin] = net[1:] if net.startswith("\\") else net
        instances[name] = (cell, nets)
    if re.search(r"\bassign\b", body):
        raise SystemExit(f"eco_cones: {path} has assign statements, which this script does not follow")
    return ports, instances


class Netlist:
    def __init__(self, path, directions):
        self.ports, self.instances = read_netlist(path, directions)
        self.directions = directions
        self.driver = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
        for name, (cell, nets) in self.instances.items():
            for pin, net in nets.items():
                if pin_direction(directions, cell, pin) == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco_cones: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.hashes = {}

    def boundary(self, name):
        cell, nets = self.instances[name]
        return bool(CLOCK_PINS & set(self.directions[cell]))

    def inputs(self, name):
        cell, nets = self.instances[name]
        return sorted((pin, net) for pin, net in nets.items()
                      if pin_direction(self.directions, cell, pin) == "input")

    def cone_hash(self, net):
        if net in self.hashes:
            return self.hashes[net]
        driver = self.driver.get(net)
        if driver is None:
            text = "undriven"
        elif driver[0] == "port":
            text = f"port {driver[1]}"
        elif self.boundary(driver[0]):
            text = f"register {driver[0]} {driver[1]}"
        else:
            cell = function_of(self.instances[driver[0]][0])
            text = f"gate {cell} {driver[1]} " + " ".join(f"{pin}={self.cone_hash(source)}"
                                                         for pin, source in self.inputs(driver[0]))
        value = hashlib.sha1(text.encode()).hexdigest()
        self.hashes[net] = value
        return value

    def endpoints(self):
        points = {}
        for name in self.instances:
            if self.boundary(name):
                for pin, net in self.inputs(name):
                    points[(name, pin)] = net
        for name, direction in self.ports.items():
            if direction == "output":
                points[("port", name)] = name
        return points


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--points", required=True, help="compare points at which the two netlists differ")
    parser.add_argument("--out", required=True, help="Tcl file for the layout session")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = liberty_directions(args.lib)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    with open(args.layout) as handle:
        layout_text = handle.read()
    layout_nets = set(re.findall(r"\.\w+\(\s*\\?([^\s()]+)\s*\)", layout_text))

    new_points = new.endpoints()
    changed = []
    with open(args.points) as handle:
        for line in handle:
            point = line.strip()
            if not point:
                continue
            name, _, kind = point.rpartition(":")
            if not name and point in new.ports:
                key = ("port", point)
            elif kind == "data" and name in new.instances and "D" in new.instances[name][1]:
                key = (name, "D")
            else:
                raise SystemExit(f"eco_cones: compare point {point} is not a register's data or an output")
            if key not in new_points:
                raise SystemExit(f"eco_cones: compare point {point} is not an endpoint of the new netlist")
            changed.append(key)
    changed.sort()

    twins = {}
    for net in old.driver:
        twins.setdefault(old.cone_hash(net), net)

    gates = {}
    leaves = {}

    def copy(net):
        if net in gates or net in leaves:
            return
        twin = twins.get(new.cone_hash(net))
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_cones: net {net} of the new cone is undriven")
        if twin is not None and twin in layout_nets:
            leaves[net] = ("net", twin)
            return
        if driver[0] == "port":
            leaves[net] = ("port", driver[1])
            return
        if new.boundary(driver[0]):
            leaves[net] = ("pin", f"{driver[0]} {driver[1]}")
            return
        gates[net] = driver[0]
        for pin, source in new.inputs(driver[0]):
            copy(source)

    for point in changed:
        copy(new_points[point])

    with open(args.out, "w") as handle:
        handle.write("# generated by scripts/eco_cones.py\n")
        handle.write("set eco_endpoints {\n")
        for point in changed:
            instance, pin = point
            handle.write(f"  {{{tcl_word(instance)} {pin} {tcl_word(new_points[point])}}}\n")
        handle.write("}\n")
        handle.write("set eco_gates {\n")
        for net, name in sorted(gates.items()):
            cell, nets = new.instances[name]
            pins = " ".join(f"{pin} {tcl_word(value)}" for pin, value in sorted(nets.items()))
            handle.write(f"  {{{tcl_word(name)} {cell} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_leaves {\n")
        for net, (kind, reference) in sorted(leaves.items()):
            handle.write(f"  {{{tcl_word(net)} {kind} {tcl_word(reference)}}}\n")
        handle.write("}\n")

    with open(args.report, "w") as handle:
        handle.write(f"endpoints of the new netlist: {len(new_points)}\n")
        handle.write(f"changed endpoints: {len(changed)}\n")
        for point in changed:
            handle.write(f"  {point[0]} {point[1]}\n")
        handle.write(f"gates copied from the new netlist: {len(gates)}\n")
        for net, name in sorted(gates.items()):
            handle.write(f"  {new.instances[name][0]} {name} -> {net}\n")
        handle.write(f"cone inputs joined to the routed database: {len(leaves)}\n")
        for net, (kind, reference) in sorted(leaves.items()):
            handle.write(f"  {net} <- {kind} {reference}\n")
    print(f"eco cones: {len(changed)} changed endpoints, {len(gates)} gates to copy, {len(leaves)} cone inputs")


if __name__ == "__main__":
    main()
