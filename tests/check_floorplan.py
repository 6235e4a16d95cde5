#!/usr/bin/env python3
"""Hold a placed bothwell_md to its floorplan and scan targets.

Run with python3. The layout is read by a second copy of this script inside
openroad -python, which writes what the checks need as JSON.
"""
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW = os.path.join(ROOT, "flow", "bothwell_md")
PLATFORM = os.path.expandvars("$FLOW_HOME/platforms/asap7")
LEFS = ["lef/asap7_tech_1x_201209.lef", "lef/asap7sc7p5t_28_L_1x_220121a.lef",
        "lef/asap7sc7p5t_28_R_1x_220121a.lef", "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
        "lef/fakeram_256x128.lef", "lef/fakeram7_256x32.lef"]

# SRAM row from west to east: column, orientation (MY puts the pins east)
PLAN = {
    "pse_hi": (1, "MY"), "pso_hi": (2, "R0"), "pse_lo": (3, "MY"), "pso_lo": (3, "MY"),
    "cur_hi": (4, "R0"), "cur_lo": (5, "MY"), "pre_lo": (5, "MY"), "pre_hi": (6, "R0"),
    "pro_hi": (7, "MY"), "pro_lo": (8, "R0"),
}
CHANNEL_MIN = 14.0
ASPECT = 1.6
CHAINS_CLK = 31
CHAIN_MAX = 640
GROUPS = ("outline", "utilization", "macros", "pins", "layers", "scan")


# Inside openroad: read the layout and write what the checks need

def dump(source, kind, output):
    import odb

    db = odb.dbDatabase.create()
    if kind == "odb":
        odb.read_db(db, source)
    else:
        for lef in LEFS:
            odb.read_lef(db, os.path.join(PLATFORM, lef))
        odb.read_def(db.getTech(), source)
    block = db.getChip().getBlock()
    scale = float(block.getDbUnitsPerMicron())

    def box(rect):
        return [rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale]

    def driver(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def clock_root(iterm):
        net = iterm.getNet()
        for _ in range(64):
            if net is None:
                return None
            bterms = list(net.getBTerms())
            if bterms:
                return bterms[0].getName()
            source_pin = driver(net)
            if source_pin is None:
                return None
            inst = source_pin.getInst()
            master = inst.getMaster().getName()
            if master.startswith("ICG"):
                net = inst.findITerm("CLK").getNet()
            elif re.match(r"(BUF|HB|INV|CKINV)", master):
                net = inst.findITerm("A").getNet()
            else:
                return None
        return None

    data = {
        "die": box(block.getDieArea()), "core": box(block.getCoreArea()),
        "rows": [box(row.getBBox()) for row in block.getRows()],
        "row_heights": sorted({row.getBBox().yMin() / scale for row in block.getRows()}),
        "insts": [], "pins": [], "flops": [], "ports": {}, "buffers": {},
    }
    for inst in block.getInsts():
        master = inst.getMaster()
        data["insts"].append({
            "name": inst.getName(), "master": master.getName(), "block": master.isBlock(),
            "area": master.getWidth() * master.getHeight() / scale / scale,
            "box": box(inst.getBBox()), "orient": inst.getOrient(),
            "placed": inst.getPlacementStatus() not in ("NONE", "UNPLACED"),
        })
        if re.match(r"(BUF|HB)", master.getName()):
            source_net = inst.findITerm("A").getNet()
            output_net = inst.findITerm("Y").getNet()
            if source_net is not None and output_net is not None:
                data["buffers"].setdefault(source_net.getName(), []).append(output_net.getName())
        if master.getName().startswith("SDFH"):
            si = inst.findITerm("SI").getNet()
            qn = inst.findITerm("QN").getNet()
            data["flops"].append({
                "name": inst.getName(), "si": si.getName() if si else None,
                "qn": qn.getName() if qn else None, "clock": clock_root(inst.findITerm("CLK")),
            })
    for bterm in block.getBTerms():
        entry = {"name": bterm.getName(), "layer": None, "box": None,
                 "supply": bterm.getSigType() in ("POWER", "GROUND")}
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                entry["layer"] = shape.getTechLayer().getName()
                entry["box"] = box(shape)
        data["pins"].append(entry)
        net = bterm.getNet()
        if net is None:
            continue
        # Scan ports, looked at through a port buffer
        names = [net.getName()]
        if bterm.getIoType() == "INPUT":
            for iterm in net.getITerms():
                if iterm.getInst().getMaster().getName().startswith("BUF") and iterm.getMTerm().getName() == "A":
                    names.append(iterm.getInst().findITerm("Y").getNet().getName())
        else:
            source_pin = driver(net)
            if source_pin is not None and source_pin.getInst().getMaster().getName().startswith("BUF"):
                names.append(source_pin.getInst().findITerm("A").getNet().getName())
        data["ports"][bterm.getName()] = names
    with open(output, "w") as out:
        json.dump(data, out)


# Plain Python: the checks

class Report:
    def __init__(self):
        self.failed = 0

    def note(self, group, text):
        print(f"NOTE {group}: {text}")

    def result(self, ok, group, text):
        print(f"{'PASS' if ok else 'FAIL'} {group}: {text}")
        if not ok:
            self.failed += 1


def settings():
    """Exported variables of the flow's config.mk and outline.mk."""
    values = {}
    for name in ("config.mk", "outline.mk"):
        for line in open(os.path.join(FLOW, name)):
            match = re.match(r"export\s+(\w+)\s*\??=\s*(.*)$", line.strip())
            if match:
                values[match.group(1)] = match.group(2).strip()
    return values


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def grow(box, x, y):
    return [box[0] - x, box[1] - y, box[2] + x, box[3] + y]


def check_outline(data, config, report):
    die, core = data["die"], data["core"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.result(abs(width / height - ASPECT) <= 0.005 * ASPECT, "outline",
                  f"die {width:.3f} x {height:.3f} um, {width / height:.3f}:1")
    planned_die = [float(v) for v in config["DIE_AREA"].split()]
    planned_core = [float(v) for v in config["CORE_AREA"].split()]
    same = all(abs(a - b) < 0.002 for a, b in zip(die + core, planned_die + planned_core))
    report.result(same, "outline", "die and core as outline.mk sets them" if same
                  else f"die {die} core {core} differ from outline.mk")


def check_utilization(data, config, report):
    core = data["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = sum(i["area"] for i in data["insts"] if i["block"])
    planned = 100 * (float(config["OUTLINE_CELL_AREA"]) + macros) / core_area
    target = float(config["OUTLINE_UTILIZATION"])
    report.result(abs(planned - target) <= 0.5, "utilization",
                  f"synthesized cells and SRAMs fill {planned:.1f}% of the core (target {target:.0f}%)")
    cells = sum(i["area"] for i in data["insts"] if not i["block"])
    placed = 100 * (cells + macros) / core_area
    growth = 100 * (cells / float(config["OUTLINE_CELL_AREA"]) - 1)
    # Scan flops, port buffers and repair add to the synthesized area, and the
    # stock tree and hold repair will add more, so the placed figure may grow
    # by a quarter of the cells at most before the outline must be revisited.
    report.result(growth <= 25.0, "utilization",
                  f"placed cells, taps and SRAMs fill {placed:.1f}% of the core, cells {growth:+.1f}% since synthesis")


def macro_layout(data):
    macros = {}
    for inst in data["insts"]:
        if inst["block"]:
            match = re.search(r"u_store/u_(\w+_(?:hi|lo))/u_macro$", inst["name"])
            macros[match.group(1) if match else inst["name"]] = inst
    return macros


def check_macros(data, config, report):
    macros = macro_layout(data)
    core = data["core"]
    report.result(sorted(macros) == sorted(PLAN), "macros",
                  f"{len(macros)} SRAMs: {', '.join(sorted(macros))}")
    for name, (column, orient) in sorted(PLAN.items(), key=lambda item: item[1][0]):
        inst = macros.get(name)
        if inst is None:
            report.result(False, "macros", f"u_store/u_{name}/u_macro missing")
            continue
        report.result(inst["orient"] == orient, "macros",
                      f"u_store/u_{name}/u_macro in column {column}, {inst['orient']} (planned {orient})")
        box = inst["box"]
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        report.result(inside and inst["placed"], "macros", f"u_{name} placed inside the core at {box[0]:.3f} {box[1]:.3f}")
    names = sorted(macros)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlaps(macros[first]["box"], macros[second]["box"]):
                report.result(False, "macros", f"u_{first} overlaps u_{second}")
    if sorted(macros) != sorted(PLAN):
        return

    # Columns west to east, flush with the core's top edge
    columns = {}
    for name, (column, _) in PLAN.items():
        columns.setdefault(column, []).append(macros[name]["box"])
    spans = []
    for column in sorted(columns):
        boxes = columns[column]
        left = min(b[0] for b in boxes)
        right = max(b[2] for b in boxes)
        top = max(b[3] for b in boxes)
        stacked = all(abs(b[0] - left) < 1e-3 for b in boxes)
        report.result(stacked and abs(top - core[3]) < 0.01, "macros",
                      f"column {column} at x {left:.3f} to {right:.3f}, top {top:.3f} (core top {core[3]:.3f})")
        spans.append((column, left, right))
    ordered = [column for column, _, _ in sorted(spans, key=lambda s: s[1])]
    report.result(ordered == sorted(columns), "macros", f"columns west to east: {ordered}")

    # Every pin edge faces a channel of 14 um or more
    gaps = {}
    for (_, _, right), (_, left, _) in zip(spans, spans[1:]):
        gaps[round(right, 3)] = left - right
        gaps[round(left, 3)] = left - right
    for name in PLAN:
        box = macros[name]["box"]
        edge = round(box[2] if macros[name]["orient"] == "MY" else box[0], 3)
        width = gaps.get(edge, 0.0)
        report.result(width >= CHANNEL_MIN, "macros",
                      f"u_{name} pins face a channel {width:.2f} um wide")

    # Keep-outs: no cell and no row within the halo of an SRAM
    halo_x = float(config["MACRO_ROWS_HALO_X"])
    halo_y = float(config["MACRO_ROWS_HALO_Y"])
    zones = [grow(inst["box"], halo_x - 0.01, halo_y - 0.01) for inst in macros.values()]
    intruders = [i["name"] for i in data["insts"] if not i["block"] and i["placed"]
                 and any(overlaps(i["box"], zone) for zone in zones)]
    rows_y = set(round(y, 3) for y in data["row_heights"])
    cells = [i for i in data["insts"] if not i["block"]]
    legal = sum(1 for i in cells if round(i["box"][1], 3) in rows_y)
    if legal < len(cells):
        # Global placement overlaps fixed objects freely; the legalizer then
        # keeps to the rows, which the keep-out has already cut
        report.note("macros", f"{len(cells) - legal} of {len(cells)} cells are not on a row yet, so cells are "
                    f"judged after legalization; {len(intruders)} lie within the keep-out now")
    else:
        report.result(not intruders, "macros",
                      f"{len(intruders)} cells within the {halo_x:.1f} um keep-out" + (f": {intruders[:5]}" if intruders else ""))
    rows = [row for row in data["rows"] if any(overlaps(row, zone) for zone in zones)]
    report.result(not rows, "macros", f"{len(rows)} rows within the keep-out")


def check_pins(data, config, report):
    die, core = data["die"], data["core"]
    pins = {pin["name"]: pin for pin in data["pins"] if not pin["supply"]}
    unplaced = [name for name, pin in pins.items() if pin["box"] is None]
    report.result(not unplaced, "pins", f"{len(pins)} ports, {len(unplaced)} without a pin")
    macros = [i["box"] for i in data["insts"] if i["block"]]
    row_bottom = min((b[1] for b in macros), default=core[3])

    feed_in = {n[4:]: p for n, p in pins.items() if n.startswith("fdi_")}
    feed_out = {n[4:]: p for n, p in pins.items() if n.startswith("fdo_")}
    report.result(sorted(feed_in) == sorted(feed_out) and len(feed_in) == 334, "pins",
                  f"{len(feed_in)} feed pins in and {len(feed_out)} out")
    wrong = []
    for name, pin in feed_in.items():
        out = feed_out.get(name)
        if pin["box"] is None or out is None or out["box"] is None:
            wrong.append(name)
            continue
        x = (pin["box"][0] + pin["box"][2]) / 2
        x_out = (out["box"][0] + out["box"][2]) / 2
        over_macro = any(b[0] - 0.5 < x < b[2] + 0.5 for b in macros)
        if (pin["layer"] != "M5" or out["layer"] != "M5" or abs(pin["box"][3] - die[3]) > 1e-3
                or abs(out["box"][1] - die[1]) > 1e-3 or abs(x - x_out) > 1e-3 or over_macro):
            wrong.append(name)
    report.result(not wrong, "pins", "feed on M5, in at the north edge and out at the south edge at the same x, over the channels"
                  + (f"; not so: {wrong[:5]}" if wrong else ""))

    west = [n for n in pins if not n.startswith(("fdi_", "fdo_"))]
    wrong = [n for n in west if pins[n]["box"] is None or pins[n]["layer"] not in ("M4", "M6")
             or abs(pins[n]["box"][0] - die[0]) > 1e-3
             or not core[1] <= (pins[n]["box"][1] + pins[n]["box"][3]) / 2 <= row_bottom]
    report.result(not wrong, "pins", f"{len(west)} west pins on M4 or M6 within the band below the SRAM row"
                  + (f"; not so: {wrong[:5]}" if wrong else ""))


def check_layers(data, config, report):
    low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    allowed = [f"M{i}" for i in range(1, 8)]
    report.result(low in allowed and high == "M7" and allowed.index(low) <= allowed.index(high), "layers",
                  f"signal routing {low} to {high} (allowed M1 to M7, top M7)")


def check_scan(data, netlist, report):
    names = {i["name"]: i["master"] for i in data["insts"]}
    if not netlist or not os.path.exists(netlist):
        report.result(False, "scan", f"no synthesized netlist at {netlist} to find the synchronizers")
        return
    units = subprocess.run([sys.executable, os.path.join(FLOW, "units.py"), "--synchronizers", netlist],
                           capture_output=True, text=True, check=True).stdout.split()
    plain = [n for n, m in names.items() if re.match(r"(DFF|DHL|DLL)", m)]
    stray = [n for n in plain if not any(n.startswith(u + "/") for u in units)]
    report.result(not stray, "scan", f"{len(data['flops'])} SDFH flops, {len(plain) - len(stray)} synchronizer stages kept plain"
                  + (f", {len(stray)} other plain flops: {stray[:5]}" if stray else ""))

    flops = data["flops"]
    loads = {}
    for flop in flops:
        loads.setdefault(flop["si"], []).append(flop)
    if all(flop["si"] == flop["qn"] for flop in flops):
        report.result(False, "scan", "chains are not stitched")
        return
    seen = set()
    for chain in range(CHAINS_CLK + 1):
        start = data["ports"].get(f"scan_in[{chain}]", [])
        end = set(data["ports"].get(f"scan_out[{chain}]", []))
        # Follow each link through any buffers that repair put on it
        def reach(net):
            nets, frontier = {net}, [net]
            while frontier:
                for following in data["buffers"].get(frontier.pop(), []):
                    if following not in nets:
                        nets.add(following)
                        frontier.append(following)
            return nets

        net = start[0] if start else None
        members = []
        ended = False
        while net is not None and len(members) <= CHAIN_MAX + 1:
            nets = reach(net)
            if nets & end:
                ended = True
                break
            following = [flop for n in nets for flop in loads.get(n, [])]
            if len(following) != 1:
                break
            members.append(following[0])
            net = following[0]["qn"]
        clocks = {flop["clock"] for flop in members}
        expected = "rclk" if chain == CHAINS_CLK else "clk"
        ok = ended and 0 < len(members) <= CHAIN_MAX and clocks == {expected}
        report.result(ok, "scan", f"chain {chain}: {len(members)} flops on {', '.join(sorted(map(str, clocks)))}"
                      + ("" if ended else ", does not reach its scan_out"))
        seen.update(flop["name"] for flop in members)
    missing = [flop["name"] for flop in flops if flop["name"] not in seen]
    report.result(not missing, "scan", f"{len(flops) - len(missing)} of {len(flops)} scan flops on a chain"
                  + (f"; off: {missing[:5]}" if missing else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--netlist", help="synthesized netlist; default 1_2_yosys.v beside the database")
    parser.add_argument("--only", help="comma-separated groups: " + ", ".join(GROUPS))
    args = parser.parse_args()

    path = args.odb or args.def_file
    groups = args.only.split(",") if args.only else list(GROUPS)
    unknown = [g for g in groups if g not in GROUPS]
    if unknown or not os.path.exists(path):
        sys.exit(f"unknown group {unknown}" if unknown else f"{path}: no such file")

    with tempfile.TemporaryDirectory() as scratch:
        output = os.path.join(scratch, "layout.json")
        env = dict(os.environ, CHECK_FLOORPLAN_SOURCE=os.path.abspath(path),
                   CHECK_FLOORPLAN_KIND="odb" if args.odb else "def", CHECK_FLOORPLAN_OUTPUT=output)
        run = subprocess.run(["openroad", "-python", "-exit", os.path.abspath(__file__)],
                             env=env, capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(output):
            print(run.stdout[-2000:] + run.stderr[-2000:])
            sys.exit("FAIL: openroad could not read the layout")
        data = json.load(open(output))

    config = settings()
    netlist = args.netlist or os.path.join(os.path.dirname(os.path.abspath(path)), "1_2_yosys.v")
    report = Report()
    for group in groups:
        if group == "outline":
            check_outline(data, config, report)
        elif group == "utilization":
            check_utilization(data, config, report)
        elif group == "macros":
            check_macros(data, config, report)
        elif group == "pins":
            check_pins(data, config, report)
        elif group == "layers":
            check_layers(data, config, report)
        elif group == "scan":
            check_scan(data, netlist, report)
    print(f"floorplan check: {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    if "CHECK_FLOORPLAN_OUTPUT" in os.environ:
        dump(os.environ["CHECK_FLOORPLAN_SOURCE"], os.environ["CHECK_FLOORPLAN_KIND"],
             os.environ["CHECK_FLOORPLAN_OUTPUT"])
    else:
        main()
