# Pin order of bothwell_md from the routed database, checked against the abstract LEF (openroad -python)
import argparse
import csv
import os
import re
import sys

import odb

GROUPS = [
    (re.compile(r"fdi_"), "feed in"),
    (re.compile(r"fdo_"), "feed out"),
    (re.compile(r"cand_"), "candidates"),
    (re.compile(r"dec_"), "decisions"),
    (re.compile(r"reg_"), "register port"),
    (re.compile(r"scan_"), "scan"),
    (re.compile(r"(clk|rclk)$"), "clocks"),
    (re.compile(r"(rst_n|rrst_n)$"), "resets"),
    (re.compile(r"(VDD|VSS)$"), "supply"),
]
SIDES = ["north", "west", "south", "east", "over"]
COLUMNS = ["pin", "interface", "direction", "side", "order", "layer", "x_um", "y_um",
           "width_um", "height_um", "shapes", "pair", "pair_dx_um"]

parser = argparse.ArgumentParser()
parser.add_argument("odb", help="routed database of bothwell_md")
parser.add_argument("--lef", required=True, help="abstract LEF of the block")
parser.add_argument("--macro", default="bothwell_md")
parser.add_argument("--out", required=True, help="pin table (.csv); a summary goes beside it (.txt)")
parser.add_argument("--tolerance", type=float, default=0.001, help="um, for positions and sizes")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)


def group_of(name):
    for pattern, group in GROUPS:
        if pattern.match(name):
            return group
    return None


# A pin is on the edge that its shapes touch; supply straps touch none
def side_of(boxes, width, height):
    touched = set()
    for x0, y0, x1, y1 in boxes:
        if y1 >= height - args.tolerance:
            touched.add("north")
        if y0 <= args.tolerance:
            touched.add("south")
        if x0 <= args.tolerance:
            touched.add("west")
        if x1 >= width - args.tolerance:
            touched.add("east")
    if len(touched) > 1:
        return None
    return touched.pop() if touched else "over"


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


# Routed database
if not os.path.exists(args.odb):
    sys.exit(f"FAIL pin order: no {args.odb}")
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width = (die.xMax() - die.xMin()) / scale
die_height = (die.yMax() - die.yMin()) / scale

database_pins = {}
for bterm in block.getBTerms():
    layers = set()
    boxes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layers.add(box.getTechLayer().getName())
            boxes.append(((box.xMin() - die.xMin()) / scale, (box.yMin() - die.yMin()) / scale,
                          (box.xMax() - die.xMin()) / scale, (box.yMax() - die.yMin()) / scale))
    database_pins[bterm.getName()] = {
        "direction": bterm.getIoType().lower(),
        "use": bterm.getSigType().lower(),
        "layers": layers,
        "boxes": sorted(boxes, key=lambda box: (box[1], box[0])),
    }

# Abstract LEF: every line must be one of the statements that the abstract holds
lef_pins = {}
lef_size = None
lef_origin = (0.0, 0.0)
macros = []
if not os.path.exists(args.lef):
    sys.exit(f"FAIL pin order: no {args.lef}")
with open(args.lef) as lef:
    lines = lef.read().splitlines()
number = r"-?\d+(\.\d+)?"
header = re.compile(r"(VERSION \S+|BUSBITCHARS \S+|DIVIDERCHAR \S+|UNITS|DATABASE MICRONS \d+|END UNITS"
                    r"|CLASS BLOCK|FOREIGN \S+ " + number + " " + number + r"|SYMMETRY [XYR90 ]+)( ;)?$")
rect = re.compile(r"RECT +(" + number + r") +(" + number + r") +(" + number + r") +(" + number + r") ;$")
pin = None
port_layer = None
in_obstruction = False
for index, raw in enumerate(lines, 1):
    line = raw.split("#", 1)[0].strip()
    if not line or header.match(line):
        continue
    fields = line.split()
    if fields[0] == "MACRO" and len(fields) == 2:
        macros.append(fields[1])
    elif fields[0] == "SIZE" and re.match(r"SIZE (" + number + r") BY (" + number + r") ;$", line):
        lef_size = (float(fields[1]), float(fields[3]))
    elif fields[0] == "ORIGIN" and re.match(r"ORIGIN " + number + " " + number + " ;$", line):
        lef_origin = (float(fields[1]), float(fields[2]))
    elif fields[0] == "PIN" and len(fields) == 2 and pin is None and not in_obstruction:
        pin = {"name": fields[1], "direction": None, "use": None, "layers": set(), "boxes": []}
    elif pin is not None and re.match(r"DIRECTION (INPUT|OUTPUT|INOUT) ;$", line):
        pin["direction"] = fields[1].lower()
    elif pin is not None and re.match(r"USE (SIGNAL|POWER|GROUND|CLOCK) ;$", line):
        pin["use"] = fields[1].lower()
    elif pin is not None and line == "PORT":
        port_layer = None
    elif (pin is not None or in_obstruction) and re.match(r"LAYER \S+ ;$", line):
        port_layer = fields[1]
    elif pin is not None and port_layer is not None and rect.match(line):
        x0, y0, x1, y1 = (float(value) for value in fields[1:5])
        pin["layers"].add(port_layer)
        pin["boxes"].append((x0 + lef_origin[0], y0 + lef_origin[1], x1 + lef_origin[0], y1 + lef_origin[1]))
    elif in_obstruction and rect.match(line):
        pass
    elif line == "OBS" and pin is None:
        in_obstruction = True
    elif line == "END" and (pin is not None or in_obstruction):
        port_layer = None
        in_obstruction = False
    elif pin is not None and line == f"END {pin['name']}":
        pin["boxes"].sort(key=lambda box: (box[1], box[0]))
        lef_pins[pin["name"]] = pin
        pin = None
    elif line in (f"END {macros[-1]}" if macros else "", "END LIBRARY"):
        continue
    else:
        fail(f"{os.path.basename(args.lef)} line {index} not parsed: {line}")

if macros != [args.macro]:
    fail(f"{args.lef} holds macros {macros}, not {args.macro} alone")
if lef_size is None:
    fail(f"{args.lef} gives no SIZE")
elif abs(lef_size[0] - die_width) > args.tolerance or abs(lef_size[1] - die_height) > args.tolerance:
    fail(f"LEF size {lef_size[0]} x {lef_size[1]} um, database die {die_width} x {die_height} um")

# Table rows, one a pin
rows = {}
for name, pin in database_pins.items():
    group = group_of(name)
    if group is None:
        fail(f"{name}: no interface for its prefix")
    side = side_of(pin["boxes"], die_width, die_height)
    if side is None:
        fail(f"{name}: shapes on more than one edge")
    elif (side == "over") != (group == "supply"):
        fail(f"{name}: {group} pin {'off the edges' if side == 'over' else 'on the ' + side + ' edge'}")
    if len(pin["layers"]) != 1:
        fail(f"{name}: shapes on layers {sorted(pin['layers'])}")
    if not pin["boxes"]:
        fail(f"{name}: no shapes")
        continue
    x, y = centre(pin["boxes"][0])
    box = pin["boxes"][0]
    rows[name] = {
        "pin": name, "interface": group, "direction": pin["direction"], "side": side or "?",
        "layer": ",".join(sorted(pin["layers"])), "x_um": f"{x:.3f}", "y_um": f"{y:.3f}",
        "width_um": f"{box[2] - box[0]:.3f}", "height_um": f"{box[3] - box[1]:.3f}",
        "shapes": len(pin["boxes"]), "pair": "", "pair_dx_um": "",
    }


# Feed pins: fdo_X[i] leaves the south edge at the x where fdi_X[i] enters the north edge
def feed_pairs(pins, source):
    pairs = 0
    for name in sorted(pins):
        if not name.startswith("fdi_"):
            continue
        partner = "fdo_" + name[4:]
        if partner not in pins:
            fail(f"{source}: {name} has no {partner}")
            continue
        inward, outward = pins[name], pins[partner]
        if not inward["boxes"] or not outward["boxes"]:
            continue
        dx = centre(inward["boxes"][0])[0] - centre(outward["boxes"][0])[0]
        if abs(dx) > args.tolerance:
            fail(f"{source}: {name} at x {centre(inward['boxes'][0])[0]:.3f} um, "
                 f"{partner} at x {centre(outward['boxes'][0])[0]:.3f} um")
        if inward["layers"] != outward["layers"]:
            fail(f"{source}: {name} on {sorted(inward['layers'])}, {partner} on {sorted(outward['layers'])}")
        if name in rows and partner in rows:
            rows[name]["pair"], rows[name]["pair_dx_um"] = partner, f"{round(dx, 3) + 0.0:.3f}"
            rows[partner]["pair"], rows[partner]["pair_dx_um"] = name, f"{round(-dx, 3) + 0.0:.3f}"
        pairs += 1
    for name in pins:
        if name.startswith("fdo_") and "fdi_" + name[4:] not in pins:
            fail(f"{source}: {name} has no fdi_{name[4:]}")
    return pairs


database_pairs = feed_pairs(database_pins, "database")
lef_pairs = feed_pairs(lef_pins, "LEF")

# Database against LEF
for name in sorted(set(database_pins) - set(lef_pins)):
    fail(f"{name}: in the database, missing from the LEF")
for name in sorted(set(lef_pins) - set(database_pins)):
    fail(f"{name}: in the LEF, missing from the database")
for name in sorted(set(database_pins) & set(lef_pins)):
    ours, theirs = database_pins[name], lef_pins[name]
    if ours["direction"] != theirs["direction"]:
        fail(f"{name}: direction {ours['direction']} in the database, {theirs['direction']} in the LEF")
    if ours["use"] != theirs["use"]:
        fail(f"{name}: use {ours['use']} in the database, {theirs['use']} in the LEF")
    if ours["layers"] != theirs["layers"]:
        fail(f"{name}: layer {','.join(sorted(ours['layers']))} in the database, "
             f"{','.join(sorted(theirs['layers'])) or 'none'} in the LEF")
    if len(ours["boxes"]) != len(theirs["boxes"]):
        fail(f"{name}: {len(ours['boxes'])} shapes in the database, {len(theirs['boxes'])} in the LEF")
        continue
    for box, other in zip(ours["boxes"], theirs["boxes"]):
        offset = max(abs(a - b) for a, b in zip(box, other))
        if offset > args.tolerance:
            fail(f"{name}: shape at ({centre(box)[0]:.3f}, {centre(box)[1]:.3f}) um in the database, "
                 f"({centre(other)[0]:.3f}, {centre(other)[1]:.3f}) um in the LEF")
            break


# Order along each edge: north and south west to east, west and east north to south
def order_key(row):
    x, y = float(row["x_um"]), float(row["y_um"])
    if row["side"] in ("north", "south"):
        return (SIDES.index(row["side"]), x, y)
    return (SIDES.index(row["side"]) if row["side"] in SIDES else len(SIDES), -y, x)


ordered = sorted(rows.values(), key=order_key)
counts = {}
for row in ordered:
    counts[row["side"]] = counts.get(row["side"], 0) + 1
    row["order"] = counts[row["side"]]

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w", newline="") as table:
    writer = csv.DictWriter(table, fieldnames=COLUMNS, lineterminator="\n")
    writer.writeheader()
    writer.writerows(ordered)

# Summary
equal = sum(1 for row in ordered if row["interface"] == "feed in" and row["pair_dx_um"] == "0.000")
groups = {}
for row in ordered:
    groups[row["interface"]] = groups.get(row["interface"], 0) + 1
layers = {}
for row in ordered:
    key = (row["side"], row["layer"])
    layers[key] = layers.get(key, 0) + 1
summary = [
    f"{args.macro}: {len(rows)} pins from {args.odb}",
    f"die {die_width:.3f} x {die_height:.3f} um, offsets in um of each pin shape's centre from the lower-left corner",
    "pins by side: " + ", ".join(f"{side} {counts[side]}" for side in SIDES if side in counts),
    "pins by side and layer: " + ", ".join(f"{side} {layer} {count}" for (side, layer), count in sorted(
        layers.items(), key=lambda item: (SIDES.index(item[0][0]) if item[0][0] in SIDES else 9, item[0][1]))),
    "pins by interface: " + ", ".join(f"{group} {count}" for group, count in groups.items()),
    f"feed pairs: {database_pairs} in the database, {lef_pairs} in the LEF; "
    f"{equal} of {database_pairs} with fdi_ and fdo_ at the same x",
]
if failures:
    for message in failures[:40]:
        summary.append(f"FAIL pin order: {message}")
    if len(failures) > 40:
        summary.append(f"FAIL pin order: {len(failures) - 40} more")
    summary.append(f"FAIL pin order: {len(failures)} {'fault' if len(failures) == 1 else 'faults'} against {args.lef}")
else:
    summary.append(f"PASS pin order: {len(rows)} pins match {args.lef} in direction, layer and shape "
                   f"within {args.tolerance} um; every feed pair at the same x")
with open(os.path.splitext(args.out)[0] + ".txt", "w") as text:
    text.write("\n".join(summary) + "\n")
print("\n".join(summary))
sys.exit(1 if failures else 0)
