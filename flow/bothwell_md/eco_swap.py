"""Threshold-voltage swaps of the ECO stage, planned from sign-off's timing.

Usage:
    eco_swap.py candidates --out FILE --margin PS CORNER:MODE=TABLE ...
    eco_swap.py choose --out PLAN --report REPORT --target PS --floor PS CORNER:MODE=MEASURED ...
    eco_swap.py verify --report REPORT CORNER:MODE=VERIFIED ...

A swap between the RVT, LVT and SLVT flavours of a cell keeps its outline
and pins, so no wire moves, and the timer's figures with the swap applied to
sign-off's parasitics are sign-off's own. That makes it the finest step that
the routed block has: a BUFx2 made LVT gives back about a third of its delay
at SS and much less at FF, where taking it out costs all of it.

candidates: the tables of eco_timing.tcl (one corner and mode each). Every
endpoint whose worst path misses by less than MARGIN ps lists the cells on
that path: a setup miss the flavours that are faster than the cell's own, a
hold miss those that are slower, and a register every other flavour. The
other registers on the endpoint's clock leaf come with every other flavour
too (MASTER '*', which eco_swap.tcl expands), since theirs moves the leaf's
load.
    candidate  CELL  MASTER

choose: the tables of eco_swap.tcl's measure step, which time each
candidate alone at every corner and mode. Deltas of one endpoint's slack add
up over the swaps on its paths. The endpoints are taken worst first; for
each, the fewest swaps (at most three, from the twelve that do most alone)
that lift every endpoint they touch to TARGET ps at every corner and mode;
else the set that lifts the least slack of those endpoints most. No set may
take an endpoint from FLOOR ps or more to below it. The endpoint is taken
again while its slack is short of TARGET and a set still lifts; one that no
set lifts is left, and the report says so. With --open-below, only endpoints
below that slack are taken up (a later round that mends the last misses
leaves the others as they are).
    swap  CELL  MASTER

verify: the tables of eco_swap.tcl's verify step, which time the whole plan
at once. The report gives each corner's and mode's worst slack, total
negative slack and missing endpoints before and after. It is a prediction,
not sign-off: the plan stands or falls by signoff run.

Each command fails (exit 1) on a missing, empty or unreadable table.
"""

import argparse
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_plan import Table  # noqa: E402

FLAVOURS = ["R", "L", "SL"]  # slowest first
MASTER = re.compile(r"^(.+)_ASAP7_75t_(R|L|SL)$")
# Cells that the swaps leave alone: clock gates, latches, SRAMs and the
# clock tree's own buffers
FIXED_MASTER = re.compile(r"ICG|DHL|DLL|fakeram")
REGISTER = re.compile(r"DFF|SDF")
CLOCK_CELL = re.compile(r"(^|/)(clkbuf|delaybuf|clock_buffer|clkload)")
MAX_SET = 3
OPTIONS = 12            # the swaps tried together for one endpoint
BIG = 1e5


def tables_from(args):
    """{(corner, mode): path} from CORNER:MODE=PATH arguments."""
    found = {}
    for argument in args:
        key, _, path = argument.partition("=")
        corner, _, mode = key.partition(":")
        if not path or not corner or not mode:
            sys.exit(f"eco_swap: can't read the table argument {argument}")
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"eco_swap: no table {path}")
        found[(corner, mode)] = path
    return found


def other_flavours(master, faster):
    """Flavours to try: faster ones on a setup miss and slower ones on a hold
    miss; a register every other flavour, since its setup and hold times and
    its clock pin's load move with the flavour as well as its delay."""
    match = MASTER.match(master)
    if not match or FIXED_MASTER.search(match.group(1)):
        return []
    base, flavour = match.groups()
    index = FLAVOURS.index(flavour)
    if REGISTER.search(base):
        chosen = [f for f in FLAVOURS if f != flavour]
    else:
        chosen = FLAVOURS[index + 1:] if faster else FLAVOURS[:index]
    return [f"{base}_ASAP7_75t_{f}" for f in chosen]


def candidates(args):
    found = set()
    for key, path in tables_from(args.tables).items():
        table = Table(key, path)
        leaves = {}
        for sink, record in table.sinks.items():
            leaves.setdefault(record.net, []).append(sink.rpartition("/")[0])
        for delay, paths in table.paths.items():
            for endpoint, (slack, points) in paths.items():
                if slack >= args.margin:
                    continue
                # the other registers on the endpoint's clock leaf, whose
                # flavour moves the leaf's load
                register = endpoint.rpartition("/")[0]
                for sink, record in table.sinks.items():
                    if sink.rpartition("/")[0] != register:
                        continue
                    for other in leaves[record.net]:
                        if other != register:
                            found.add((other, "*"))
                for name, _ in points:
                    cell = name.rpartition("/")[0]
                    if not cell or cell not in table.cells or CLOCK_CELL.search(cell):
                        continue
                    for master in other_flavours(table.cells[cell], faster=(delay == "max")):
                        found.add((cell, master))
    with open(args.out, "w") as out:
        out.write(f"# VT swap candidates on paths within {args.margin} ps of their limit\n")
        for cell, master in sorted(found):
            out.write(f"candidate\t{cell}\t{master}\n")
    print(f"eco_swap: {len(found)} candidates")


def read_measured(path):
    """base {endpoint: (setup, hold)}, swaps {(cell, master): {endpoint: (setup, hold)}}, skips.
    A swap without constrained endpoints in the session has no endpoint lines."""
    base, swaps, skips = {}, {}, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "base" and len(fields) == 4:
                    base[fields[1]] = (float(fields[2]), float(fields[3]))
                elif fields[0] == "swap" and len(fields) == 6:
                    swaps.setdefault((fields[1], fields[2]), {})[fields[3]] = (float(fields[4]), float(fields[5]))
                elif fields[0] == "measured" and len(fields) == 3:
                    swaps.setdefault((fields[1], fields[2]), {})
                elif fields[0] == "skip" and len(fields) == 4:
                    skips.append(tuple(fields[1:]))
                else:
                    raise ValueError(fields[0])
            except (ValueError, IndexError):
                sys.exit(f"eco_swap: {path}:{number}: can't read: {line.strip()[:120]}")
    if not base and not skips:
        sys.exit(f"eco_swap: {path}: nothing measured")
    return base, swaps, skips


def choose(args):
    sessions = {key: read_measured(path) for key, path in tables_from(args.tables).items()}
    # slack[endpoint][(session, check)] without swaps, and each swap's delta
    slack = {}
    delta = {}
    skipped = set()
    for key, (base, swaps, skips) in sessions.items():
        for endpoint, values in base.items():
            for check, value in zip(("setup", "hold"), values):
                slack.setdefault(endpoint, {})[(key, check)] = value
        for swap, endpoints in swaps.items():
            for endpoint, values in endpoints.items():
                for check, value in zip(("setup", "hold"), values):
                    was = base[endpoint][0 if check == "setup" else 1]
                    change = 0.0 if value >= BIG or was >= BIG else value - was
                    delta.setdefault(swap, {}).setdefault(endpoint, {})[(key, check)] = change
        skipped.update((cell, master) for cell, master, _ in skips)
    # A swap counts only where every session measured it
    usable = {swap: d for swap, d in delta.items() if swap not in skipped
              and all(swap in sessions[key][1] for key in sessions)}

    def worst(endpoint, chosen):
        values = []
        for place, value in slack[endpoint].items():
            if value >= BIG:
                continue
            values.append(value + sum(usable[s].get(endpoint, {}).get(place, 0.0) for s in chosen))
        return min(values) if values else BIG

    def judge(plan, chosen, endpoint, before):
        """(the endpoint's slack, the least slack of every endpoint that the
        swaps touch) with the swaps added, or None where they take an
        endpoint from at least the floor to below it."""
        trial = plan + chosen
        lifted = worst(endpoint, trial)
        least = lifted
        for other in set().union(*(usable[s].keys() for s in chosen)) - {endpoint}:
            if other not in before:
                before[other] = worst(other, plan)
            after = worst(other, trial)
            if before[other] >= args.floor and after < args.floor:
                return None
            least = min(least, after)
        return lifted, least

    plan = []
    report = [f"VT swaps, target {args.target} ps at every corner and mode, "
              f"no endpoint taken below {args.floor} ps"]
    done = set()
    while True:
        open_endpoints = [(worst(e, plan), e) for e in slack if e not in done and worst(e, plan) < args.open_below]
        if not open_endpoints:
            break
        margin, endpoint = min(open_endpoints)
        options = [s for s in usable if endpoint in usable[s] and s not in plan
                   and all(s[0] != p[0] for p in plan)]
        before = {}
        # the swaps that lift the least slack around this endpoint most alone
        ranked = []
        for option in options:
            judged = judge(plan, [option], endpoint, before)
            if judged is not None and judged[0] > margin:
                ranked.append((judged[1], judged[0], option))
        options = [option for _, _, option in sorted(ranked, reverse=True)[:OPTIONS]]
        best = None
        for size in range(1, MAX_SET + 1):
            for chosen in itertools.combinations(options, size):
                if len({cell for cell, _ in chosen}) < size:
                    continue
                judged = judge(plan, list(chosen), endpoint, before)
                if judged is None:
                    continue
                lifted, least = judged
                # the least slack that the swaps touch must rise
                floor_before = min([margin] + [before[o] for o in set().union(
                    *(usable[s].keys() for s in chosen)) if o in before])
                if least <= floor_before:
                    continue
                meets = least >= args.target
                score = (meets, -size if meets else 0, least, lifted)
                if best is None or score > best[0]:
                    best = (score, list(chosen), lifted)
            if best is not None and best[0][0]:
                break
        if best is None:
            done.add(endpoint)
            report.append(f"{endpoint}: {margin:.2f} ps, left: no swap on its paths lifts it without a worse miss")
            continue
        plan.extend(best[1])
        names = ", ".join(f"{cell} to {master}" for cell, master in best[1])
        state = "met" if best[2] >= args.target else "short of the target"
        report.append(f"{endpoint}: {margin:.2f} to {best[2]:.2f} ps ({state}): {names}")
    with open(args.out, "w") as out:
        out.write(f"# VT swaps on the routed block, {len(plan)} cells\n")
        for cell, master in plan:
            out.write(f"swap\t{cell}\t{master}\n")
    report.insert(1, f"{len(plan)} swaps, {len(usable)} measured at every corner and mode, "
                     f"{len(skipped)} skipped")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report[:2]))


def verify(args):
    lines = []
    for (corner, mode), path in sorted(tables_from(args.tables).items()):
        figures = {}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if line.startswith("#") or fields[0] == "endpoint":
                    continue
                if fields[0] not in ("before", "after") or len(fields) != 5:
                    sys.exit(f"eco_swap: {path}:{number}: can't read: {line.strip()[:120]}")
                figures[(fields[0], fields[1])] = fields[2:]
        for check in ("setup", "hold"):
            if ("before", check) not in figures or ("after", check) not in figures:
                sys.exit(f"eco_swap: {path}: no {check} summary")
            before, after = figures[("before", check)], figures[("after", check)]
            lines.append(f"{corner} {mode} {check}: worst {float(before[0]):.2f} to {float(after[0]):.2f} ps, "
                         f"total {float(before[1]):.2f} to {float(after[1]):.2f} ps, "
                         f"missing {before[2]} to {after[2]}")
    with open(args.report, "a") as out:
        out.write("Predicted with the whole plan applied (eco_swap.tcl verify):\n")
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("candidates")
    one.add_argument("--out", required=True)
    one.add_argument("--margin", type=float, required=True)
    one.add_argument("tables", nargs="+")
    two = commands.add_parser("choose")
    two.add_argument("--out", required=True)
    two.add_argument("--report", required=True)
    two.add_argument("--target", type=float, required=True)
    two.add_argument("--floor", type=float, required=True)
    two.add_argument("--open-below", type=float, default=None,
                     help="take up endpoints below this slack (ps; TARGET if not given)")
    two.add_argument("tables", nargs="+")
    three = commands.add_parser("verify")
    three.add_argument("--report", required=True)
    three.add_argument("tables", nargs="+")
    args = parser.parse_args()
    if args.command == "choose" and args.open_below is None:
        args.open_below = args.target
    {"candidates": candidates, "choose": choose, "verify": verify}[args.command](args)


if __name__ == "__main__":
    main()
