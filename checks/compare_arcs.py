#!/usr/bin/env python3
"""Boundary arcs of a block's Liberty view against flat timing of the block."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ValueError("Liberty ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} near token {position}")
        position += 1
        return token

    def arguments():
        take("(")
        values = []
        while tokens[position] != ")":
            token = take()
            if token != ",":
                values.append(token.strip('"'))
        take(")")
        return values

    def body(group):
        take("{")
        while tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take(":")
                value = []
                while tokens[position] != ";":
                    value.append(take().strip('"'))
                take(";")
                group.attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if tokens[position] == ";":
                        take(";")
                    group.attributes.setdefault(name, values)
            else:
                raise ValueError(f"unexpected {tokens[position]!r} after {name!r}")
        take("}")

    name = take()
    library = Group(name, arguments())
    body(library)
    return library


def view_arcs(path, cell_name):
    """(kind, pin, clock, edge, side) for every timing arc of the cell."""
    library = parse_liberty(Path(path).read_text())
    cells = [cell for cell in library.find("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells named {cell_name}")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.find("pin"))
    arcs = set()
    kinds = {"setup_rising": ("check", "setup"), "hold_rising": ("check", "hold"),
             "rising_edge": ("delay", None),
             "min_clock_tree_path": ("latency", "min"), "max_clock_tree_path": ("latency", "max")}
    for pin in pins:
        name = pin.args[0]
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            if kind not in kinds:
                raise ValueError(f"{path}: pin {name} has a {kind} arc, which this check does not read")
            category, side = kinds[kind]
            for table in timing.groups:
                edge = {"rise_constraint": "rise", "fall_constraint": "fall",
                        "cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                if edge is None:
                    continue
                if category == "check":
                    arcs.add(("check", name, timing.attributes["related_pin"], edge, side))
                elif category == "delay":
                    for delay_side in ("max", "min"):
                        arcs.add(("delay", name, timing.attributes["related_pin"], edge, delay_side))
                else:
                    arcs.add(("latency", "-", name, edge, side))
    return pins, arcs


def read_measured(path):
    measured = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[0] == "latency" and len(fields) == 5:
                key = ("latency", "-", fields[1], fields[2], fields[3])
                value = float(fields[4])
            elif fields[0] in ("check", "delay") and len(fields) == 6:
                key = tuple(fields[:5])
                value = float(fields[5])
            else:
                raise ValueError
        except (ValueError, IndexError):
            sys.exit(f"FAIL compare-arcs: {path} line {number} unparsed: {line!r}")
        if key in measured:
            sys.exit(f"FAIL compare-arcs: {path} line {number} repeats {' '.join(key)}")
        measured[key] = value
    if not measured:
        sys.exit(f"FAIL compare-arcs: {path} holds no arcs")
    return measured


def write_wrapper(lib, cell_name, out):
    pins, _ = view_arcs(lib, cell_name)
    buses = {}
    for pin in pins:
        name = pin.args[0]
        direction = pin.attributes.get("direction")
        if direction not in ("input", "output", "inout"):
            sys.exit(f"{lib}: pin {name} has direction {direction}")
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, set()])
        if bit is not None:
            entry[1].add(bit)
    lines = [f"// One {cell_name} for timing its Liberty view: generated by checks/compare_arcs.py from {Path(lib).name}",
             f"module {cell_name}_wrapper ({', '.join(buses)});"]
    for base, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{base};")
    connections = ",\n    ".join(f".{base}({base})" for base in buses)
    lines.append(f"  {cell_name} u_block (\n    {connections}\n  );")
    lines.append("endmodule")
    Path(out).write_text("\n".join(lines) + "\n")


def compare(args):
    _, arcs = view_arcs(args.lib, args.cell)
    flat = read_measured(args.flat)
    view = read_measured(args.view)
    failures = []
    differences = []
    classes = {}
    for arc in sorted(arcs):
        label = " ".join(item for item in arc if item != "-")
        if arc not in flat:
            failures.append(f"{label}: no flat timing")
            continue
        if arc not in view:
            failures.append(f"{label}: not timed through the view")
            continue
        differences.append((abs(view[arc] - flat[arc]), label, flat[arc], view[arc]))
        kind = arc[4] if arc[0] == "check" else f"{arc[0]} {arc[4]}"
        classes.setdefault(kind, []).append(view[arc] - flat[arc])
    # Arcs that flat timing finds but the view leaves out
    for arc in sorted(set(flat) - arcs):
        if arc[0] == "check" or (arc[0] == "delay" and arc[4] == "max"):
            failures.append(f"{' '.join(item for item in arc if item != '-')}: timed flat, missing from the view")

    differences.sort(reverse=True)
    over = [entry for entry in differences if entry[0] > args.limit]
    print(f"{args.name}: {len(differences)} arcs compared, {len(over)} differ by more than {args.limit:g} ps")
    print(f"  {'arcs':>10} {'over':>10} {'view-flat':>21}  class")
    for kind, values in sorted(classes.items()):
        over_count = sum(abs(value) > args.limit for value in values)
        print(f"  {len(values):10d} {over_count:10d} {min(values):10.1f} {max(values):10.1f}  {kind}")
    print(f"  {'difference':>10} {'flat':>10} {'view':>10}  arc")
    for difference, label, flat_value, view_value in differences[:args.worst]:
        print(f"  {difference:10.1f} {flat_value:10.1f} {view_value:10.1f}  {label}")
    for message in failures[:20]:
        print(f"  {message}")
    if len(failures) > 20:
        print(f"  ... and {len(failures) - 20} more arcs without a counterpart")
    if failures or over:
        print(f"FAIL compare-arcs {args.name}: {len(over)} arcs over {args.limit:g} ps, {len(failures)} arcs unmatched")
        return 1
    print(f"PASS compare-arcs {args.name}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="Verilog top with one instance of the view's cell")
    wrapper.add_argument("lib")
    wrapper.add_argument("out")
    wrapper.add_argument("--cell", default="bothwell_md")
    check = commands.add_parser("compare", help="compare the arcs as timed flat and through the view")
    check.add_argument("--lib", required=True, help="the Liberty view")
    check.add_argument("--flat", required=True, help="arcs timed on the netlist with parasitics")
    check.add_argument("--view", required=True, help="the same arcs timed through the view")
    check.add_argument("--cell", default="bothwell_md")
    check.add_argument("--name", default="bothwell_md")
    check.add_argument("--limit", type=float, default=10.0, help="largest difference, ps")
    check.add_argument("--worst", type=int, default=8, help="arcs to print")
    args = parser.parse_args()
    try:
        if args.command == "wrapper":
            write_wrapper(args.lib, args.cell, args.out)
            return 0
        return compare(args)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL compare-arcs: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
