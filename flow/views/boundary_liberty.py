#!/usr/bin/env python3
"""Liberty view of a block from write_timing_model's output and the boundary timing measured beside it."""

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r'\s*pin\("([^"]+)"\)\s*\{\s*$')
TIMING = re.compile(r'\s*timing\(\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')
TABLE = re.compile(r'\s*(\w+)\((\w+)\)\s*\{\s*$')
VALUES = re.compile(r'(\s*values\(")([^"]*)("\);\s*)$')

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
CONSTRAINT_EDGE = {"rise_constraint": "rise", "fall_constraint": "fall"}
DELAY_EDGE = {"cell_rise": "rise", "cell_fall": "fall", "rise_transition": "rise", "fall_transition": "fall"}
MODE = "clock_to_output"


def read_boundary(path):
    """Checks as {(pin, clock, edge, setup|hold): ps} and clock-to-output as
    {(pin, clock, edge, min|max): (ps, slew ps)}."""
    checks = {}
    delays = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[0] == "check" and len(fields) == 6 and fields[4] in ("setup", "hold"):
                table, key, value = checks, tuple(fields[1:5]), float(fields[5])
            elif fields[0] == "delay" and len(fields) == 7 and fields[4] in ("min", "max"):
                table, key, value = delays, tuple(fields[1:5]), (float(fields[5]), float(fields[6]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise ValueError(f"{path} line {number} unparsed: {line!r}")
        if key in table:
            raise ValueError(f"{path} line {number} repeats {' '.join(key)}")
        table[key] = value
    if not checks or not delays:
        raise ValueError(f"{path} holds no checks or no clock-to-output delays")
    return checks, delays


def timing_blocks(lines):
    """Spans (first, last) of every timing group, with the pin it belongs to."""
    pin = None
    index = 0
    while index < len(lines):
        match = PIN.match(lines[index])
        if match:
            pin = match.group(1)
        elif TIMING.match(lines[index]):
            if pin is None:
                raise ValueError(f"line {index + 1}: timing group outside a pin")
            depth = 0
            first = index
            while True:
                depth += lines[index].count("{") - lines[index].count("}")
                if depth == 0:
                    break
                index += 1
                if index == len(lines):
                    raise ValueError(f"line {first + 1}: timing group not closed")
            yield pin, first, index
        index += 1


def block_attributes(block):
    attributes = {}
    for line in block:
        match = ATTRIBUTE.match(line)
        if match:
            attributes[match.group(1)] = match.group(2).strip()
    return attributes


def replace_values(block, replace):
    """The block with each table's values passed through replace(table, values)."""
    result = []
    table = None
    for line in block:
        match = TABLE.match(line)
        if match:
            table = match.group(1)
        values = VALUES.match(line)
        if values and table:
            numbers = [float(item) for item in values.group(2).split(",")]
            numbers = replace(table, numbers)
            line = values.group(1) + ",".join(f"{number:.5f}" for number in numbers) + values.group(3)
        result.append(line)
    return result


def with_mode(block, value):
    for index, line in enumerate(block):
        if ATTRIBUTE.match(line) and "timing_type" in line:
            indent = line[:len(line) - len(line.lstrip())]
            return block[:index + 1] + [f"{indent}mode({MODE}, {value});\n"] + block[index + 1:]
    raise ValueError("timing group without a timing_type")


def build(raw, checks, delays):
    lines = raw.splitlines(keepends=True)
    output = []
    done = 0
    used_checks = set()
    used_delays = set()
    for pin, first, last in timing_blocks(lines):
        output.extend(lines[done:first])
        done = last + 1
        block = lines[first:last + 1]
        attributes = block_attributes(block)
        kind = attributes.get("timing_type")
        clock = attributes.get("related_pin")

        if kind in CHECKS:
            def derated(table, numbers, pin=pin, clock=clock, check=CHECKS[kind]):
                if table not in CONSTRAINT_EDGE or len(numbers) != 1:
                    raise ValueError(f"{pin}: {check} arc from {clock} has a {table} table of {len(numbers)} values")
                key = (pin, clock, CONSTRAINT_EDGE[table], check)
                if key not in checks:
                    raise ValueError(f"{pin}: no measured {check} ({CONSTRAINT_EDGE[table]}) from {clock}")
                used_checks.add(key)
                return [checks[key]]
            output.extend(replace_values(block, derated))

        elif kind == "rising_edge":
            # The late arc keeps its tables. The early arc is the same driver
            # table moved by the spread between the early and late paths, which
            # share the output's driver. OpenSTA keeps only the first of two
            # arcs alike between two pins, so the two arcs differ by mode, and
            # with no mode set both stay active.
            def early(table, numbers, pin=pin, clock=clock):
                if table not in DELAY_EDGE:
                    raise ValueError(f"{pin}: arc from {clock} has a {table} table")
                edge = DELAY_EDGE[table]
                late_key = (pin, clock, edge, "max")
                early_key = (pin, clock, edge, "min")
                if late_key not in delays or early_key not in delays:
                    raise ValueError(f"{pin}: no measured early and late {edge} delay from {clock}")
                used_delays.update((late_key, early_key))
                if "transition" in table:
                    shift = delays[early_key][1] - delays[late_key][1]
                    return [max(number + shift, 0.0) for number in numbers]
                shift = delays[early_key][0] - delays[late_key][0]
                return [number + shift for number in numbers]
            output.extend(with_mode(block, "late"))
            output.extend(with_mode(replace_values(block, early), "early"))

        elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
            output.extend(block)

        else:
            raise ValueError(f"{pin}: a {kind} arc, which this script does not handle")
    output.extend(lines[done:])

    cell = [index for index, line in enumerate(output) if re.match(r"\s*is_macro_cell\s*:", line)]
    if len(cell) != 1:
        raise ValueError("no single is_macro_cell attribute to place the mode definition after")
    indent = re.match(r"\s*", output[cell[0]]).group(0)
    output.insert(cell[0] + 1, f"{indent}mode_definition({MODE}) {{\n{indent}  mode_value(early) {{\n{indent}  }}\n"
                  f"{indent}  mode_value(late) {{\n{indent}  }}\n{indent}}}\n")

    unused = sorted(set(checks) - used_checks) + sorted(set(delays) - used_delays)
    if unused:
        raise ValueError(f"{len(unused)} measured arcs have no arc in the view, such as "
                         + ", ".join(" ".join(key) for key in unused[:4]))
    return "".join(output)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw", help="write_timing_model's Liberty")
    parser.add_argument("boundary", help="checks and clock-to-output measured beside it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        checks, delays = read_boundary(args.boundary)
        text = build(Path(args.raw).read_text(), checks, delays)
    except (OSError, ValueError) as error:
        sys.exit(f"boundary_liberty: {error}")

    # The library's comment tells an integrator how to derate the view
    note = ("setup and hold include the on-chip variation inside the block; clock-to-output delays are nominal, "
            f"with an early and a late arc in the modes of {MODE}, both active while no mode is set, "
            "and take the integrator's cell derate")
    text, count = re.subn(r'(\n\s*comment\s*:\s*)"[^"]*"', lambda match: f'{match.group(1)}"{note}"', text, count=1)
    if count != 1:
        sys.exit(f"boundary_liberty: {args.raw} has no library comment")

    # write_timing_model ends the cell's area without a semicolon
    text = re.sub(r"(\n\s*area\s*:\s*[\d.]+)[ \t]*\n", r"\1;\n", text, count=1)
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
