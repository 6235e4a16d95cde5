"""Port edits of the ECO stage, planned from the timing tables of eco_timing.tcl.

Usage: eco_plan.py --out PLAN --report REPORT CORNER:MODE=TABLE ...

Each table is one corner and one mode, timed as sign-off times them, with the
clock plan applied. The plan removes hold buffers where setup misses and hold
has room at every corner, and inserts hold buffers where hold misses and
setup has room. Each edit is charged to every endpoint whose worst path, in
any table, runs through the edited pin, so that edits on shared paths add up.

The plan's lines:
    remove  INSTANCE
    insert  PIN  COUNT  CELL

It fails (exit 1) when a table is missing, empty or has a line it can't read.
An endpoint that it can't mend is listed in the report and is not a failure:
sign-off then shows the miss.
"""

import argparse
import math
import re
import statistics
import sys

HOLD_CELL = "BUFx2_ASAP7_75t_R"
# Where the RVT cell's setup cost is too high, an SLVT buffer of the same
# size. Its delay is the RVT cell's, measured on the paths, scaled by the two
# cells' Liberty delay at 10 ps slew and 2.88 fF: 20.8 / 31.6 ps at SS and
# 12.5 / 16.7 ps at FF. TT takes the FF scale, the smaller gain. The scaled
# figures are estimates; sign-off's timing of the result is the judge.
SMALL_CELL = "BUFx2_ASAP7_75t_SL"
SMALL_SCALE = {"SS": 0.66, "TT": 0.75, "FF": 0.75}
SETUP_TARGET = 1.5      # ps; sign-off's bar is 0, and the tables are sign-off's own timing
HOLD_TARGET = 1.5
LARGEST_FIX = 80.0      # ps; a miss beyond it is the flow's, not the ECO's
HOLD_BUFFER = re.compile(r"(^|/)hold[0-9]+$")


class Table:
    def __init__(self, key, path):
        self.key = key
        self.paths = {"min": {}, "max": {}}
        self.pins = {}
        self.cells = {}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                try:
                    if kind == "path":
                        delay, endpoint, slack = fields[1], fields[2], float(fields[3])
                        points = []
                        for field in fields[4:]:
                            name, arrival = field.rsplit(":", 1)
                            points.append((name, float(arrival)))
                        self.paths[delay][endpoint] = (slack, points)
                    elif kind == "pin":
                        self.pins[fields[1]] = (float(fields[2]), float(fields[3]))
                    elif kind == "cell":
                        self.cells[fields[1]] = fields[2]
                    elif kind == "clock_sinks":
                        self.clock = (float(fields[1]), float(fields[2]))
                    else:
                        raise ValueError(kind)
                except (ValueError, IndexError):
                    sys.exit(f"eco_plan: {path}:{number}: can't read: {line.strip()[:120]}")
        if not self.paths["min"] or not self.pins:
            sys.exit(f"eco_plan: {path}: no paths")

    def cell_delays(self, delay):
        """{instance: delay through it} on the table's paths (cell and output wire)."""
        found = {}
        for slack, points in self.paths[delay].values():
            for index in range(len(points) - 2):
                name, arrival = points[index]
                inst, _, pin = name.rpartition("/")
                if pin == "A" and points[index + 1][0] == inst + "/Y" and inst in self.cells:
                    # to the next cell's input, past the output wire
                    found[inst] = points[index + 2][1] - arrival
        return found


def instance_of(pin):
    return pin.rpartition("/")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("tables", nargs="+")
    args = parser.parse_args()
    tables = []
    for entry in args.tables:
        key, _, path = entry.partition("=")
        corner, _, mode = key.partition(":")
        if not path or not mode:
            sys.exit(f"eco_plan: {entry}: expected CORNER:MODE=TABLE")
        tables.append(Table((corner, mode), path))

    # Setup is judged where it binds (SS), hold at every corner
    setup_tables = [t for t in tables if t.key[0] == "SS"]
    hold_tables = tables
    if not setup_tables:
        sys.exit("eco_plan: no SS table")

    # Adjusted slack of each endpoint in each table, and the pins of its paths
    slack = {}
    through = {}
    for table in tables:
        for delay in ("min", "max"):
            for endpoint, (value, points) in table.paths[delay].items():
                slack[(table.key, delay, endpoint)] = value
                for name, _ in points:
                    through.setdefault(name, set()).add((table.key, delay, endpoint))

    # Delay of one hold cell at each table, from the hold cells already on
    # the paths: the median, taken low for hold and high for setup
    cell_cost = {}
    for table in tables:
        for delay in ("min", "max"):
            delays = [d for inst, d in table.cell_delays(delay).items() if table.cells.get(inst) == HOLD_CELL]
            if len(delays) < 5:
                sys.exit(f"eco_plan: {table.key}: only {len(delays)} {HOLD_CELL} on the paths to measure")
            median = statistics.median(delays)
            # a new cell's short wires: a little less than the median for
            # hold, a little more for setup
            cell_cost[(table.key, delay)] = 0.97 * median if delay == "min" else 1.05 * median + 0.5
    removal = {}
    for table in tables:
        for delay in ("min", "max"):
            removal[(table.key, delay)] = table.cell_delays(delay)

    def apply(pins, shift):
        """shift: {(table key, delay): ps added to the paths through any of pins}"""
        hit = set()
        for pin in pins:
            hit |= through.get(pin, set())
        for key in hit:
            table_key, delay, endpoint = key
            change = shift.get((table_key, delay), 0.0)
            # more delay: setup slack falls, hold slack rises
            slack[key] += -change if delay == "max" else change

    def affected(pins):
        hit = set()
        for pin in pins:
            hit |= through.get(pin, set())
        return hit

    plan = []
    report = []
    removed = set()
    pin_shift = {}   # ps added in front of a pin, by (table, delay)

    def pin_slack(table, pin, delay):
        value = table.pins.get(pin)
        if value is None:
            return None
        raw = value[0] if delay == "max" else value[1]
        shift = pin_shift.get((pin, table.key, delay), 0.0)
        return raw - shift if delay == "max" else raw + shift

    # Setup misses: hold buffers out, nearest the endpoint first, while every
    # endpoint behind the buffer keeps its hold target at every corner
    misses = sorted({e for t in setup_tables for e, (s, _) in t.paths["max"].items() if s < SETUP_TARGET})
    for endpoint in misses:
        worst = min(slack[(t.key, "max", endpoint)] for t in setup_tables if endpoint in t.paths["max"])
        if worst < -LARGEST_FIX:
            report.append(f"setup {worst:.1f} ps at {endpoint}: beyond the ECO's reach")
            continue
        table = min((t for t in setup_tables if endpoint in t.paths["max"]), key=lambda t: slack[(t.key, "max", endpoint)])
        points = table.paths["max"][endpoint][1]
        candidates = [instance_of(name) for name, _ in reversed(points)
                      if name.endswith("/A") and HOLD_BUFFER.search(instance_of(name))]
        for inst in dict.fromkeys(candidates):
            worst = min(slack[(t.key, "max", endpoint)] for t in setup_tables if endpoint in t.paths["max"])
            if worst >= SETUP_TARGET:
                break
            if inst in removed or table.cells.get(inst) is None:
                continue
            pins = [inst + "/A", inst + "/Y"]
            ok = True
            shift = {}
            for t in tables:
                for delay in ("min", "max"):
                    d = removal[(t.key, delay)].get(inst)
                    if d is None:
                        # not on this table's recorded paths: take the largest
                        # delay of this cell seen anywhere
                        seen = [removal[(u.key, delay)][inst] for u in tables
                                if inst in removal[(u.key, delay)] and u.key[0] == t.key[0]]
                        d = max(seen) if seen else None
                    if d is None:
                        continue
                    # removing takes the delay off; hold loses all of it,
                    # setup gains most of it
                    shift[(t.key, delay)] = -(d if delay == "min" else 0.85 * d)
            for key in affected(pins):
                table_key, delay, other = key
                if delay == "min" and slack[key] + shift.get((table_key, "min"), 0.0) < HOLD_TARGET:
                    ok = False
            for t in hold_tables:
                value = pin_slack(t, inst + "/Y", "min")
                if value is not None and value + shift.get((t.key, "min"), 0.0) < HOLD_TARGET:
                    ok = False
            if not ok:
                continue
            removed.add(inst)
            plan.append(f"remove\t{inst}")
            apply(pins, shift)
            report.append(f"setup at {endpoint}: {inst} out")
        worst = min(slack[(t.key, "max", endpoint)] for t in setup_tables if endpoint in t.paths["max"])
        if worst < SETUP_TARGET:
            report.append(f"setup {worst:.1f} ps at {endpoint}: left, no hold buffer on its path can go")

    # Hold misses: hold cells in front of the pin nearest the endpoint whose
    # every path keeps its setup target at SS
    misses = sorted({e for t in hold_tables for e, (s, _) in t.paths["min"].items() if slack[(t.key, "min", e)] < HOLD_TARGET})
    for endpoint in misses:
        needs = {t.key: HOLD_TARGET - slack[(t.key, "min", endpoint)] for t in hold_tables if endpoint in t.paths["min"]}
        if max(needs.values()) > LARGEST_FIX:
            report.append(f"hold at {endpoint}: needs {max(needs.values()):.1f} ps, beyond the ECO's reach")
            continue
        table = min((t for t in hold_tables if endpoint in t.paths["min"]), key=lambda t: slack[(t.key, "min", endpoint)])
        points = table.paths["min"][endpoint][1]
        chosen = None
        for cell in (HOLD_CELL, SMALL_CELL):
            scale = {key: 1.0 if cell == HOLD_CELL else SMALL_SCALE[key[0]] for key in needs}
            count = max(math.ceil(need / (scale[key] * cell_cost[(key, "min")])) for key, need in needs.items() if need > 0)
            shift = {(t.key, d): count * cell_cost[(t.key, d)] * (1.0 if cell == HOLD_CELL else SMALL_SCALE[t.key[0]])
                     for t in tables for d in ("min", "max")}
            for name, _ in reversed(points):
                if name.rpartition("/")[1] == "" or name == points[0][0]:
                    continue
                inst = instance_of(name)
                if table.cells.get(inst) is None:
                    continue
                # input pins only: a pin that is followed by its own cell's output
                index = [n for n, _ in points].index(name)
                if index + 1 < len(points) and instance_of(points[index + 1][0]) != inst:
                    continue
                ok = True
                for key in affected([name]):
                    table_key, delay, other = key
                    if delay == "max" and table_key[0] == "SS" and slack[key] - shift[(table_key, "max")] < SETUP_TARGET:
                        ok = False
                for t in setup_tables:
                    value = pin_slack(t, name, "max")
                    if value is None or value - shift[(t.key, "max")] < SETUP_TARGET:
                        ok = False
                if ok:
                    chosen = name
                    break
            if chosen is not None:
                break
        if chosen is None:
            report.append(f"hold {min(-n + HOLD_TARGET for n in needs.values()):.1f} ps at {endpoint}: "
                          f"no pin on its path has setup room for {count} cells")
            continue
        plan.append(f"insert\t{chosen}\t{count}\t{cell}")
        apply([chosen], shift)
        for t in tables:
            for d in ("min", "max"):
                pin_shift[(chosen, t.key, d)] = pin_shift.get((chosen, t.key, d), 0.0) + shift[(t.key, d)]
        report.append(f"hold at {endpoint}: {count} x {cell} at {chosen}")

    # Predicted worst slacks after the plan
    for t in tables:
        for delay in ("max", "min"):
            values = [(slack[(t.key, delay, e)], e) for e in t.paths[delay]]
            if values:
                value, endpoint = min(values)
                report.append(f"predicted {'setup' if delay == 'max' else 'hold'} {t.key[0]} {t.key[1]}: "
                              f"{value:.1f} ps at {endpoint}")
    with open(args.out, "w") as handle:
        handle.write("".join(line + "\n" for line in plan))
    with open(args.report, "w") as handle:
        handle.write(f"{sum(1 for l in plan if l.startswith('remove'))} removals, "
                     f"{sum(1 for l in plan if l.startswith('insert'))} insertions\n")
        handle.write("".join(line + "\n" for line in report))
    print(open(args.report).read())


if __name__ == "__main__":
    main()
