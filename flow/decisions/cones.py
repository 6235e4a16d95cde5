#!/usr/bin/env python3
"""Functional ECO plan: the registers whose fan-in changed between two syntheses, and the cones to copy.

Reads both syntheses flattened to Yosys JSON (flow/decisions/flatten.ys) and
writes the cells and connections that the ECO session creates in the routed
database (flow/decisions/eco.tcl), with a report of the difference.
"""

import argparse
import gzip
import json
import random
import re
import sys
from collections import Counter

SEQUENTIAL = ("DFF", "SDF", "ICG", "fakeram")
CLOCK_PINS = {"CLK", "clk"}


def sequential(cell_type):
    return cell_type.startswith(SEQUENTIAL)


def liberty_functions(paths):
    """The Boolean function of each cell's output pins, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


class Netlist:
    """A flat netlist: cells, the driver of each bit and the top ports."""

    def __init__(self, path):
        with open(path) as handle:
            module = json.load(handle)["modules"]["bothwell_md"]
        self.cells = {name: cell for name, cell in module["cells"].items() if not cell["type"].startswith("$")}
        self.driver = {}
        self.inputs = {}
        self.outputs = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                port_bit = f"{name}[{index}]" if len(port["bits"]) > 1 else name
                if port["direction"] == "input":
                    self.driver[bit] = ("port", port_bit)
                    self.inputs[port_bit] = bit
                else:
                    self.outputs[port_bit] = bit
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            if bit in self.driver:
                                sys.exit(f"cones: bit {bit} has two drivers")
                            self.driver[bit] = ("cell", name, pin)
        self.signatures = {}

    def pins_in(self, name):
        cell = self.cells[name]
        directions = cell.get("port_directions", {})
        for pin in sorted(cell["connections"]):
            if directions.get(pin) == "input":
                bits = cell["connections"][pin]
                if len(bits) == 1:
                    yield pin, bits[0]
                else:
                    for index, bit in enumerate(bits):
                        yield f"{pin}[{index}]", bit

    def endpoints(self):
        """Each data input of a register, clock gate or SRAM, and each output port."""
        points = {}
        for name, cell in self.cells.items():
            if sequential(cell["type"]):
                for pin, bit in self.pins_in(name):
                    if pin not in CLOCK_PINS:
                        points[f"{name}\t{pin}"] = bit
        for port_bit, bit in self.outputs.items():
            points[f"port\t{port_bit}"] = bit
        return points

    def signature(self, bit):
        """A name-free description of the logic behind a bit, down to registers and ports."""
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if not isinstance(current, int):
                self.signatures[current] = ("const", current)
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.signatures[current] = ("undriven",)
                stack.pop()
                continue
            if source[0] == "port":
                self.signatures[current] = ("port", source[1])
                stack.pop()
                continue
            name, pin = source[1], source[2]
            cell = self.cells[name]
            if sequential(cell["type"]):
                self.signatures[current] = ("register", name, pin)
                stack.pop()
                continue
            waiting = [input_bit for _, input_bit in self.pins_in(name) if input_bit not in self.signatures]
            if waiting:
                stack.extend(waiting)
                continue
            parts = tuple((input_pin, self.signatures[input_bit]) for input_pin, input_bit in self.pins_in(name))
            self.signatures[current] = ("gate", cell["type"], pin, hash(parts))
            stack.pop()
        return self.signatures[bit]


def evaluate(netlist, bit, leaves, functions, memo, mask):
    """The bit's value on every pattern at once, from the values of its registers and ports."""
    stack = [bit]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        if not isinstance(current, int):
            memo[current] = mask if current == "1" else 0
            stack.pop()
            continue
        source = netlist.driver[current]
        if source[0] == "port" or sequential(netlist.cells[source[1]]["type"]):
            key = source[1] if source[0] == "port" else f"{source[1]}/{source[2]}"
            if key not in leaves:
                leaves[key] = random.getrandbits(mask.bit_length())
            memo[current] = leaves[key]
            stack.pop()
            continue
        name, pin = source[1], source[2]
        inputs = list(netlist.pins_in(name))
        waiting = [input_bit for _, input_bit in inputs if input_bit not in memo]
        if waiting:
            stack.extend(waiting)
            continue
        cell_type = netlist.cells[name]["type"]
        if (cell_type, pin) not in functions:
            sys.exit(f"cones: no Liberty function for {cell_type}/{pin}")
        values = {input_pin: memo[input_bit] for input_pin, input_bit in inputs}
        memo[current] = eval(functions[(cell_type, pin)], {}, values) & mask
        stack.pop()
    return memo[bit]


def support(netlist, bit):
    """The registers and ports behind a bit."""
    leaves = set()
    stack = [bit]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen or not isinstance(current, int):
            continue
        seen.add(current)
        source = netlist.driver[current]
        if source[0] == "port" or sequential(netlist.cells[source[1]]["type"]):
            leaves.add(source[1:])
            continue
        stack.extend(input_bit for _, input_bit in netlist.pins_in(source[1]))
    return leaves


def cone_cells(netlist, bits, kept=None):
    """The combinational cells behind the bits, down to registers, clock gates, SRAMs and ports,
    or to a bit in kept."""
    found = set()
    stack = [bit for bit in bits if isinstance(bit, int)]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        source = netlist.driver.get(bit)
        if source is None or source[0] == "port" or (kept and bit in kept and bit not in bits):
            continue
        name = source[1]
        if sequential(netlist.cells[name]["type"]) or name in found:
            continue
        found.add(name)
        stack.extend(input_bit for _, input_bit in netlist.pins_in(name))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="the frozen synthesis, flattened")
    parser.add_argument("--new", required=True, help="the patched synthesis, flattened")
    parser.add_argument("--plan", required=True, help="cells and connections for the ECO session")
    parser.add_argument("--report", required=True, help="the difference, for the record")
    parser.add_argument("--liberty", nargs="+", required=True, help="the cells' Liberty, for their functions")
    parser.add_argument("--database", required=True, help="the start database's netlist, for its cell names")
    parser.add_argument("--patterns", type=int, default=65536, help="random patterns for each comparison")
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)
    old_points = old.endpoints()
    new_points = new.endpoints()

    removed = sorted(set(old_points) - set(new_points))
    added = sorted(set(new_points) - set(old_points))
    restructured = sorted(point for point in set(old_points) & set(new_points)
                          if old.signature(old_points[point]) != new.signature(new_points[point]))

    # Logic that synthesis only built differently is kept. Both cones are
    # simulated on the same random values of their registers and ports; a
    # cone that differs on any pattern is changed. Equal results are no proof,
    # and sign-off's equivalence check judges the database that the ECO makes.
    random.seed(1)
    functions = liberty_functions(args.liberty)
    mask = (1 << args.patterns) - 1
    leaves, old_memo, new_memo = {}, {}, {}
    changed = [point for point in restructured
               if evaluate(old, old_points[point], leaves, functions, old_memo, mask)
               != evaluate(new, new_points[point], leaves, functions, new_memo, mask)]
    if removed:
        sys.exit("cones: the ECO removes no register, but these endpoints are gone: " + ", ".join(removed))
    if any(point.startswith("port\t") for point in added + changed):
        sys.exit("cones: an output port's logic changed; the ECO keeps every port as it is")

    # New sequential cells, and the combinational cells behind every endpoint
    # that is new or changed
    old_registers = {name for name, cell in old.cells.items() if sequential(cell["type"])}
    new_registers = sorted(name for name, cell in new.cells.items()
                           if sequential(cell["type"]) and name not in old_registers)
    # A net of the new cones whose function a gate of the frozen design already
    # gives, from the same registers and ports, is taken from that gate, which
    # the database still holds under its name. Such gates are found by their
    # values on a first set of patterns and confirmed on all of them.
    database = set()
    with open(args.database) as handle:
        for line in handle:
            found = re.match(r"\s*[A-Za-z0-9_]+\s+\\?(\S+)\s*\(", line)
            if found:
                database.add(found.group(1))
    short_mask = (1 << 4096) - 1
    by_value = {}
    for name, cell in old.cells.items():
        if sequential(cell["type"]) or name not in database:
            continue
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "output" and isinstance(bits[0], int):
                value = evaluate(old, bits[0], leaves, functions, old_memo, mask) & short_mask
                if value not in (0, short_mask):
                    by_value.setdefault(value, []).append((name, pin, bits[0]))
    endpoint_bits = [new_points[point] for point in added + changed]
    cone_outputs = set()
    for name in cone_cells(new, endpoint_bits):
        cell = new.cells[name]
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "output":
                cone_outputs.update(bit for bit in bits if isinstance(bit, int))
    reused = {}
    for bit in sorted(cone_outputs - set(endpoint_bits)):
        name = new.driver[bit][1]
        value = evaluate(new, bit, leaves, functions, new_memo, mask)
        unit = name.split("/")[0]
        # a gate of the same unit first, since it lies near the new cells
        matches = sorted(by_value.get(value & short_mask, ()), key=lambda match: (match[0].split("/")[0] != unit, match[0]))
        for old_name, old_pin, old_bit in matches:
            if old_memo[old_bit] == value and support(old, old_bit) == support(new, bit):
                reused[bit] = (old_name, old_pin)
                break
    copied = cone_cells(new, endpoint_bits, kept=reused)
    cells = sorted(copied) + new_registers

    # A net of the patch is named by its driver in the new netlist. A bit driven
    # by a register of the frozen design, or by a port, is that register's or
    # port's net in the database.
    def reference(bit):
        if not isinstance(bit, int):
            return f"const\t{bit}"
        source = new.driver.get(bit)
        if source is None:
            sys.exit(f"cones: bit {bit} has no driver")
        if source[0] == "port":
            return f"port\t{source[1]}"
        name, pin = source[1], source[2]
        if name in copied or name in new_registers:
            return f"new\t{name}/{pin}"
        if bit in reused:
            return "frozen\t" + "\t".join(reused[bit])
        if name not in old_registers or old.cells[name]["type"] != new.cells[name]["type"]:
            sys.exit(f"cones: {name} drives the patch but is no register of the frozen design")
        if name not in database:
            sys.exit(f"cones: {name} is not in the start database")
        return f"frozen\t{name}\t{pin}"

    lines = ["# ECO plan: generated by flow/decisions/cones.py from the two syntheses; do not edit"]
    for name in cells:
        cell = new.cells[name]
        lines.append(f"cell\t{name}\t{cell['type']}\t{'register' if name in new_registers else 'gate'}")
    for name in cells:
        cell = new.cells[name]
        for pin, bit in new.pins_in(name):
            if pin in CLOCK_PINS and name in new_registers:
                lines.append(f"clock\t{name}\t{pin}\t{reference(bit)}")
            else:
                lines.append(f"pin\t{name}\t{pin}\t{reference(bit)}")
    for point in changed:
        name, pin = point.split("\t")
        lines.append(f"rewire\t{name}\t{pin}\t{reference(new_points[point])}")
    with open(args.plan, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Gates of the frozen synthesis that drive only the replaced cones. The
    # database has its own buffers and sizes, so this is the plan's estimate.
    loads = {}
    for name in old.cells:
        for _, bit in old.pins_in(name):
            loads.setdefault(bit, set()).add(name)
    for bit in old.outputs.values():
        loads.setdefault(bit, set()).add("port")
    dead = set()
    replaced = {point.split("\t")[0] for point in changed}
    candidates = cone_cells(old, [old_points[point] for point in changed])
    growing = True
    while growing:
        growing = False
        for name in sorted(candidates - dead):
            outputs = [bit for pin, bits in old.cells[name]["connections"].items()
                       if old.cells[name].get("port_directions", {}).get(pin) == "output" for bit in bits]
            if all(load in dead or load in replaced for bit in outputs for load in loads.get(bit, ())):
                dead.add(name)
                growing = True

    types = Counter(new.cells[name]["type"] for name in cells)
    with open(args.report, "w") as handle:
        handle.write("# Difference between the frozen and the patched synthesis (flow/decisions/cones.py)\n")
        handle.write(f"endpoints: {len(old_points)} frozen, {len(new_points)} patched\n")
        handle.write(f"built differently, same function on {args.patterns} random patterns: "
                     f"{len(restructured) - len(changed)}\n")
        handle.write(f"changed endpoints: {len(changed)}\n")
        for point in changed:
            handle.write(f"  changed {point.replace(chr(9), ' ')}\n")
        handle.write(f"new endpoints: {len(added)}\n")
        for point in added:
            handle.write(f"  new {point.replace(chr(9), ' ')}\n")
        handle.write(f"new registers and clock gates: {len(new_registers)}\n")
        handle.write(f"frozen gates left without a load (estimate from the frozen synthesis): {len(dead)}\n")
        taken = sorted({line.split("\t", 4)[4] for line in lines
                        if line.count("\t") >= 4 and line.split("\t")[3] == "frozen"})
        handle.write(f"registers, ports and gates of the frozen design that the copied cones read: {len(taken)}\n")
        for reference_text in taken:
            handle.write(f"  {reference_text.replace(chr(9), ' ')}\n")
        handle.write(f"cells copied: {len(copied)} combinational, {len(new_registers)} sequential\n")
        for cell_type, count in sorted(types.items()):
            handle.write(f"  {count:4d} {cell_type}\n")
    print(f"cones: {len(changed)} changed and {len(added)} new endpoints, "
          f"{len(copied)} gates and {len(new_registers)} registers to copy")


if __name__ == "__main__":
    main()
