#!/usr/bin/env python3
"""Cells of the synthesized bothwell_md by unit, and the synchronizers' paths."""
import argparse
import collections
import os
import re
import sys

UNITS = ["u_fill", "u_store", "u_seq", "u_fetch", "g_lane", "u_reduce", "u_cost",
         "u_regs", "u_regport", "u_clk_rst", "u_rclk_rst"]
SYNCHRONIZERS = ("md_sync", "md_reset_sync")
CLOCK_GATE = "md_clock_gate"
MACROS = ("fakeram_256x128", "fakeram7_256x32")
LEF_DIR = os.path.expandvars("$FLOW_HOME/platforms/asap7/lef")


def read_modules(path):
    """{module: [(type, instance)]} from a structural Verilog netlist."""
    modules = {}
    current = None
    statement = re.compile(r"^\s*(\\?[\w$.\[\]:]+)\s+(\\\S+|[\w$]+)\s*\(")
    for line in open(path):
        if line.startswith("module "):
            current = re.match(r"module\s+(\\?\S+?)\s*\(", line).group(1).lstrip("\\")
            modules[current] = []
        elif line.startswith("endmodule"):
            current = None
        elif current is not None:
            match = statement.match(line)
            if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "reg"):
                modules[current].append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    return modules


def base_name(module):
    """Module name without the parameter suffix that elaboration may add."""
    return re.split(r"[$#(]", module, maxsplit=1)[0]


def cell_areas():
    areas = {}
    for name in os.listdir(LEF_DIR):
        if not name.endswith(".lef"):
            continue
        macro = None
        for line in open(os.path.join(LEF_DIR, name)):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                areas[macro] = float(words[1]) * float(words[3])
    return areas


def walk(modules, module, path, visit):
    for kind, instance in modules.get(module, []):
        child = f"{path}/{instance}" if path else instance
        if kind in modules:
            visit(child, kind, True)
            walk(modules, kind, child, visit)
        else:
            visit(child, kind, False)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="bothwell_md")
    parser.add_argument("--synchronizers", action="store_true",
                        help="print the paths of md_sync and md_reset_sync instances")
    args = parser.parse_args()
    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"{args.netlist}: no module {args.top}")

    if args.synchronizers:
        paths = []
        walk(modules, args.top, "", lambda path, kind, is_module:
             paths.append(path) if is_module and base_name(kind) in SYNCHRONIZERS else None)
        print("\n".join(paths))
        return

    # Each cell goes to its unit, except that synchronizers and clock gates
    # are counted apart wherever they sit
    areas = cell_areas()
    cells = collections.Counter()
    area = collections.Counter()
    flops = collections.Counter()
    owner = {}

    def visit(path, kind, is_module):
        parent = path.rsplit("/", 1)[0] if "/" in path else ""
        if is_module:
            if base_name(kind) in SYNCHRONIZERS:
                owner[path] = "synchronizers"
            elif base_name(kind) == CLOCK_GATE:
                owner[path] = "clock gates"
            else:
                top = path.split("/")[0]
                top = "g_lane" if top.startswith("g_lane") else top
                owner[path] = owner.get(parent, top if top in UNITS else "top level")
            return
        if kind in MACROS:
            return
        unit = owner.get(parent, "top level")
        if kind.startswith("ICG"):
            unit = "clock gates"
        if kind.startswith(("TIEHI", "TIELO")):
            return
        cells[unit] += 1
        area[unit] += areas.get(kind, 0.0)
        if kind.startswith(("DFF", "SDF", "ASYNC")):
            flops[unit] += 1

    walk(modules, args.top, "", visit)
    print(f"{'unit':16} {'cells':>8} {'flops':>7} {'area um2':>10}")
    order = [unit for unit in UNITS if unit not in ("u_clk_rst", "u_rclk_rst")]
    order += ["synchronizers", "clock gates", "top level"]
    for unit in order:
        print(f"{unit:16} {cells[unit]:8d} {flops[unit]:7d} {area[unit]:10.1f}")
    print(f"{'total':16} {sum(cells.values()):8d} {sum(flops.values()):7d} {sum(area.values()):10.1f}")


if __name__ == "__main__":
    main()
