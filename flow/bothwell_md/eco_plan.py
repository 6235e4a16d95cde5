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
# Clock edits of round 2
CLOCK_MARGIN = 1.0      # ps kept beyond the target where a clock edit costs slack
SPREAD_LIMIT = 40.0     # ps from the mean late arrival; the port registers' limit is 44.4
LEAF_NET = re.compile(r"^clknet_leaf_[0-9]+_clk_regs$")
LEAF_FANOUT = 28
MOVE_DISTANCE = 25.0    # um, to the nearest sink of the new leaf
# ps a um of that distance, added to the late arrival only, which errs on
# the safe side of every check; run eco2 moved clock pins 16 um from a
# leaf's nearest sink and found them 6.6 ps later at FF than its sinks, where
# it had planned with 0.15 ps a um and no load
MOVE_WIRE = 0.45
MOVES_PER_LEAF = 3
# ps a sink added to or taken from a leaf, at its other sinks; run eco2
# measured 0.1 to 0.5 ps a sink for several and 1 to 2 ps for one far sink
LEAF_LOAD = 1.0
FAST_TRIM = "BUFx2_ASAP7_75t_SL"   # a trim buffer that can't go is made faster


class Sink:
    """A clock pin: early and late arrival, net, place (um), and the worst
    setup and hold slack through its cell's data inputs and outputs"""

    def __init__(self, early, late, net, x, y, bounds):
        self.early, self.late, self.net, self.x, self.y = early, late, net, x, y
        if len(bounds) != 4:
            raise ValueError("sink bounds")
        self.bounds = bounds


class Table:
    def __init__(self, key, path):
        self.key = key
        self.paths = {"min": {}, "max": {}}
        self.pins = {}
        self.cells = {}
        self.sinks = {}
        self.trims = {}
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
                    elif kind == "sink":
                        name = fields[1].replace("\\", "")
                        self.sinks[name] = Sink(float(fields[2]), float(fields[3]), fields[4].replace("\\", ""),
                                                float(fields[5]), float(fields[6]), [float(f) for f in fields[7:11]])
                    elif kind == "trim":
                        self.trims[fields[1]] = ([float(f) for f in fields[3:7]],
                                                 [f.replace("\\", "") for f in fields[7:]], fields[2])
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
    parser.add_argument("--clock-out", help="round 2: write the clock edits (trim buffers out, sinks moved)")
    parser.add_argument("--latest-limit", type=float, default=None,
                        help="round 2: latest late clock arrival at SS in the functional table, ps")
    parser.add_argument("--window", type=float, default=None,
                        help="round 2: the tables hold every endpoint within this many ps of its limit")
    parser.add_argument("--move-wire", type=float, default=MOVE_WIRE,
                        help="ps a um from a leaf's nearest sink, added to a moved pin's late arrival")
    parser.add_argument("--leaf-load", type=float, default=LEAF_LOAD,
                        help="ps a sink more or less on a leaf, for the leaves' other sinks (0: not modelled)")
    parser.add_argument("--moves-per-leaf", type=int, default=MOVES_PER_LEAF, help="0: no limit")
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
    clock_plan = []

    # Clock edits (round 2). A clock pin that moves by (early, late) ps at a
    # corner moves its cell's capture and launch alike: paths into the cell
    # gain the early shift in setup and lose the late one in hold, paths out
    # of it the reverse. The worst slack through the cell's pins bounds the
    # paths that the tables leave out.
    if args.clock_out:
        if args.latest_limit is None or args.window is None:
            sys.exit("eco_plan: --clock-out needs --latest-limit and --window")
        reference = next((t for t in tables if t.key == ("SS", "func")), None)
        if reference is None or not reference.sinks:
            sys.exit("eco_plan: no clock sinks in the SS functional table")
        for t in tables:
            if not t.sinks:
                sys.exit(f"eco_plan: {t.key}: no clock sinks")
        ends_at = {}
        starts_at = {}
        for t in tables:
            for delay in ("min", "max"):
                for endpoint, (_, points) in t.paths[delay].items():
                    key = (t.key, delay, endpoint)
                    if "/" in endpoint:
                        ends_at.setdefault(instance_of(endpoint), set()).add(key)
                    if points and "/" in points[0][0]:
                        starts_at.setdefault(instance_of(points[0][0]), set()).add(key)
        bounds = {(t.key, instance_of(pin)): list(sink.bounds) for t in tables for pin, sink in t.sinks.items()}
        arrival = {(t.key, pin): [sink.early, sink.late] for t in tables for pin, sink in t.sinks.items()}
        means = {t.key: statistics.mean(sink.late for sink in t.sinks.values()) for t in tables}

    def clock_shift_check(pin, deltas, fixing=None, keep=CLOCK_MARGIN):
        """Worst margin over the bounds and paths of the cell at pin, for
        deltas {table key: (early, late)}; fixing names the endpoint whose
        miss the shift mends, which may stay below its target if it gains"""
        inst = instance_of(pin)
        worst = math.inf
        for t in tables:
            early, late = deltas[t.key]
            old = bounds[(t.key, inst)]
            new = [old[0] + early, old[1] - late, old[2] - late, old[3] + early]
            for index, (before, after) in enumerate(zip(old, new)):
                target = SETUP_TARGET if index in (0, 2) else HOLD_TARGET
                if after < before - 1e-9:
                    # made worse: keep a margin for the new arrival's error
                    worst = min(worst, after - target - keep)
            # the cell stays within the port registers' spread of the mean
            if abs(arrival[(t.key, pin)][1] + late - means[t.key]) > SPREAD_LIMIT:
                worst = min(worst, -1.0)
        for key in ends_at.get(inst, set()) | starts_at.get(inst, set()):
            table_key, delay, endpoint = key
            early, late = deltas[table_key]
            change = 0.0
            if key in ends_at.get(inst, ()):
                change += early if delay == "max" else -late
            if key in starts_at.get(inst, ()):
                change += -late if delay == "max" else early
            target = SETUP_TARGET if delay == "max" else HOLD_TARGET
            after = slack[key] + change
            if change < 0 and endpoint != fixing:
                worst = min(worst, after - target - keep)
        return worst

    def clock_shift_apply(pin, deltas):
        inst = instance_of(pin)
        for t in tables:
            early, late = deltas[t.key]
            old = bounds[(t.key, inst)]
            bounds[(t.key, inst)] = [old[0] + early, old[1] - late, old[2] - late, old[3] + early]
            arrival[(t.key, pin)] = [arrival[(t.key, pin)][0] + early, arrival[(t.key, pin)][1] + late]
        for key in ends_at.get(inst, ()):
            early, late = deltas[key[0]]
            slack[key] += early if key[1] == "max" else -late
            mark_setup_loss(key, -early)
        for key in starts_at.get(inst, ()):
            early, late = deltas[key[0]]
            slack[key] += -late if key[1] == "max" else early
            mark_setup_loss(key, late)

    # The pins' own setup slack predates the clock edits: the pins on the
    # paths of a cell whose clock moved carry its setup loss
    pin_setup_loss = {}

    def mark_setup_loss(key, loss):
        if loss <= 0:
            return
        table_key, delay, endpoint = key
        table = next(t for t in tables if t.key == table_key)
        for name, _ in table.paths[delay][endpoint][1]:
            pin_setup_loss[(name, table_key)] = max(pin_setup_loss.get((name, table_key), 0.0), loss)

    # Trim buffers out of the latest clusters, where every sink behind the
    # buffer keeps its margins
    if args.clock_out:
        latest = max(arrival[(("SS", "func"), pin)][1] for pin in reference.sinks)
        report.append(f"latest clock arrival at SS {latest:.1f} ps in the table, limit {args.latest_limit:.1f} ps")
        for name, (_, sinks, _) in sorted(reference.trims.items()):
            behind = max((arrival[(("SS", "func"), pin)][1] for pin in sinks if (("SS", "func"), pin) in arrival),
                         default=0.0)
            if behind <= args.latest_limit:
                continue
            deltas = {}
            for t in tables:
                a_early, a_late, y_early, y_late = t.trims[name][0]
                deltas[t.key] = (a_early - y_early, a_late - y_late)
            margin = min((clock_shift_check(pin, deltas) for pin in sinks if pin in reference.sinks),
                         default=math.inf)
            if margin < 0:
                # an SLVT cell of the same size instead, its delay scaled as
                # the hold cell's
                master = reference.trims[name][2]
                fast = {key: tuple(d * (1.0 - SMALL_SCALE[key[0]]) for d in value) for key, value in deltas.items()}
                fast_margin = min((clock_shift_check(pin, fast) for pin in sinks if pin in reference.sinks),
                                  default=math.inf)
                if master.endswith("_L") and master.replace("_L", "_SL") == FAST_TRIM and fast_margin >= 0:
                    for pin in sinks:
                        if pin in reference.sinks:
                            clock_shift_apply(pin, fast)
                    clock_plan.append(f"speed\t{name}\t{FAST_TRIM}")
                    report.append(f"clock: {name} to {FAST_TRIM}, latest sink behind it {behind:.1f} ps, "
                                  f"{-fast[('SS', 'func')][1]:.1f} ps earlier at SS")
                    continue
                report.append(f"clock: {name} stays, latest sink behind it {behind:.1f} ps; "
                              f"a sink would keep {margin:.1f} ps less than its target")
                continue
            for pin in sinks:
                if pin in reference.sinks:
                    clock_shift_apply(pin, deltas)
            clock_plan.append(f"untrim\t{name}\t{behind:.1f}")
            report.append(f"clock: {name} out, latest sink behind it {behind:.1f} ps, "
                          f"{-deltas[('SS', 'func')][1]:.1f} ps earlier at SS")
        latest, pin = max((arrival[(("SS", "func"), pin)][1], pin) for pin in reference.sinks)
        report.append(f"latest clock arrival at SS after the trims {latest:.1f} ps in the table, at {pin}")

    def pin_slack(table, pin, delay):
        value = table.pins.get(pin)
        if value is None:
            return None
        raw = value[0] if delay == "max" else value[1]
        if delay == "max":
            raw -= pin_setup_loss.get((pin, table.key), 0.0)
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
    def fix_hold():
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

    fix_hold()

    # Sinks moved to a nearby leaf of the register tree that clocks them
    # early enough for hold or late enough for setup, where no buffer fits
    if args.clock_out:
        by_net = {}
        for pin, sink in reference.sinks.items():
            by_net.setdefault(sink.net, []).append(pin)
        added = {}
        moved = set()
        left = []
        for t in hold_tables:
            for endpoint in t.paths["min"]:
                if slack[(t.key, "min", endpoint)] < HOLD_TARGET and "/" in endpoint:
                    left.append((endpoint, "min"))
        for t in setup_tables:
            for endpoint in t.paths["max"]:
                if slack[(t.key, "max", endpoint)] < SETUP_TARGET and "/" in endpoint:
                    left.append((endpoint, "max"))
        for endpoint, delay in sorted(set(left)):
            inst = instance_of(endpoint)
            pin = next((p for p in reference.sinks if instance_of(p) == inst), None)
            if pin is None or pin in moved:
                continue
            sink = reference.sinks[pin]
            if not LEAF_NET.match(sink.net):
                report.append(f"move: {pin} is not on a leaf of the register tree")
                continue
            keys = [(t.key, delay, endpoint) for t in tables if (t.key, delay, endpoint) in slack]
            target = HOLD_TARGET if delay == "min" else SETUP_TARGET
            best = None
            source = next(net for net, pins in by_net.items() if pin in pins)
            for net, pins in by_net.items():
                if net == source or not LEAF_NET.match(net) or len(pins) >= LEAF_FANOUT:
                    continue
                if args.moves_per_leaf and added.get(net, 0) >= args.moves_per_leaf:
                    continue
                distance = min(abs(reference.sinks[p].x - sink.x) + abs(reference.sinks[p].y - sink.y) for p in pins)
                if distance > MOVE_DISTANCE:
                    continue
                deltas = {}
                load = {t.key: (args.leaf_load, args.leaf_load) for t in tables}
                lighter = {key: (-early, -late) for key, (early, late) in load.items()}
                for t in tables:
                    # the net's earliest early and latest late arrival, the
                    # side that each check dislikes, with one sink more
                    early = min(arrival[(t.key, p)][0] for p in pins) + load[t.key][0]
                    late = max(arrival[(t.key, p)][1] for p in pins) + load[t.key][1]
                    deltas[t.key] = (early - arrival[(t.key, pin)][0],
                                     late + args.move_wire * distance - arrival[(t.key, pin)][1])
                gain = min(slack[k] + (deltas[k[0]][0] if delay == "max" else -deltas[k[0]][1]) for k in keys)
                if gain <= min(slack[k] for k in keys) + 0.5:
                    continue
                margin = clock_shift_check(pin, deltas, fixing=endpoint)
                # the sinks of both leaves: later on the new one, earlier on the old
                for other in pins:
                    margin = min(margin, clock_shift_check(other, load, keep=0.0))
                for other in by_net[source]:
                    if other != pin:
                        margin = min(margin, clock_shift_check(other, lighter, keep=0.0))
                if margin < 0:
                    continue
                score = (min(gain, target + 3.0), -distance)
                if best is None or score > best[0]:
                    best = (score, net, deltas, distance, gain, load, lighter)
            if best is None:
                report.append(f"move: no leaf near {pin} mends {'hold' if delay == 'min' else 'setup'} "
                              f"at {endpoint} ({min(slack[k] for k in keys):.1f} ps)")
                continue
            _, net, deltas, distance, gain, load, lighter = best
            before = min(slack[k] for k in keys)
            clock_shift_apply(pin, deltas)
            # with no load modelled the leaves stay as the tables have them
            if args.leaf_load:
                for other in by_net[net]:
                    clock_shift_apply(other, load)
                by_net[source].remove(pin)
                for other in by_net[source]:
                    clock_shift_apply(other, lighter)
                by_net[net].append(pin)
            added[net] = added.get(net, 0) + 1
            moved.add(pin)
            clock_plan.append(f"move\t{pin}\t{net}\t{distance:.1f}")
            report.append(f"move: {pin} to {net} ({distance:.1f} um), "
                          f"{'hold' if delay == 'min' else 'setup'} at {endpoint} {before:.1f} -> {gain:.1f} ps")

    # Hold cells where a move left a miss and some setup room
    if args.clock_out:
        fix_hold()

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
    if args.clock_out:
        with open(args.clock_out, "w") as handle:
            handle.write("# Clock edits planned with the port edits\n")
            handle.write("".join(line + "\n" for line in clock_plan))
    with open(args.report, "w") as handle:
        handle.write(f"{sum(1 for l in plan if l.startswith('remove'))} removals, "
                     f"{sum(1 for l in plan if l.startswith('insert'))} insertions\n")
        handle.write("".join(line + "\n" for line in report))
    print(open(args.report).read())


if __name__ == "__main__":
    main()
