# Reserved M7 tracks of a routed block or of its abstract (openroad -python)
import argparse
import os
import sys

import odb

PLATFORM = os.path.expandvars("$FLOW_HOME/platforms/asap7")
TECH_LEF = "asap7_tech_1x_201209.lef"
LEFS = [TECH_LEF, "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_256x32.lef"]

# M7 grid from the die origin; every third track is the array's
FIRST_TRACK = 0.016
PITCH = 0.064
EVERY = 3

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="routed .odb, a .def read over the kit's LEFs, or an abstract .lef")
args = parser.parse_args()
if not os.path.exists(args.layout):
    sys.exit(f"FAIL m7: no {args.layout}")

db = odb.dbDatabase.create()
shapes = []


def add(box, owner, x=0, y=0):
    if box.getTechLayer() is not None and box.getTechLayer().getName() == "M7":
        shapes.append((box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y, owner))


# A via's layer boxes are stored about its own origin
def add_via(shape, via, owner):
    x, y = shape.getViaXY()
    for box in via.getBoxes():
        add(box, owner, x, y)


# Abstract: the macro's obstructions and pins
if args.layout.endswith(".lef"):
    odb.read_lef(db, os.path.join(PLATFORM, "lef", TECH_LEF))
    library = odb.read_lef(db, args.layout)
    masters = list(library.getMasters())
    if len(masters) != 1:
        sys.exit(f"FAIL m7: {args.layout} holds {len(masters)} macros, not one")
    master = masters[0]
    scale = db.getTech().getDbUnitsPerMicron()
    outline = (0, master.getWidth())
    for box in master.getObstructions():
        add(box, "obstruction")
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                add(box, f"pin {mterm.getName()}")
    grid = None

# Routed block: wires, vias, special wires, pins, fill and any cell's own M7
else:
    if args.layout.endswith(".def"):
        for lef in LEFS:
            odb.read_lef(db, os.path.join(PLATFORM, "lef", lef))
        odb.read_def(db.getTech(), args.layout)
    else:
        odb.read_db(db, args.layout)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    outline = (die.xMin(), die.xMax())
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            step = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(step):
                    if step.shape.isVia():
                        add_via(step.shape, step.shape.getTechVia() or step.shape.getVia(), f"via of {net.getName()}")
                    else:
                        add(step.shape, f"wire of {net.getName()}")
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    add_via(box, box.getTechVia() or box.getBlockVia(), f"special via of {net.getName()}")
                else:
                    add(box, f"special wire of {net.getName()}")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                add(box, f"pin {bterm.getName()}")
    for fill in block.getFills():
        add(fill, "fill")
    for inst in block.getInsts():
        master = inst.getMaster()
        boxes = list(master.getObstructions())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                boxes.extend(mpin.getGeometry())
        for box in boxes:
            if box.getTechLayer() is not None and box.getTechLayer().getName() == "M7":
                rect = box.getBox()
                inst.getTransform().apply(rect)
                shapes.append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), f"cell {inst.getName()}"))
    grid = block.findTrackGrid(db.getTech().findLayer("M7"))

# Track grid as planned
layer = db.getTech().findLayer("M7")
first = round(FIRST_TRACK * scale)
pitch = round(PITCH * scale)
if layer.getDirection() != "VERTICAL":
    sys.exit(f"FAIL m7: M7 is {layer.getDirection()}, planned VERTICAL")
if grid is not None:
    patterns = [grid.getGridPatternX(i) for i in range(grid.getNumGridPatternsX())]
    if len(patterns) != 1 or patterns[0][0] != first or patterns[0][2] != pitch:
        sys.exit(f"FAIL m7: M7 tracks {patterns} (origin, count, step in dbu), planned {first} + {pitch} k")
    print(f"M7 tracks at {first / scale:.3f} + {pitch / scale:.3f} k um, {patterns[0][1]} tracks")
elif not args.layout.endswith(".lef"):
    sys.exit("FAIL m7: no M7 track grid in the database")

# Reserved band: the track's centre line widened by half the minimum width
half = layer.getMinWidth() // 2
period = EVERY * pitch
tracks = range(first, outline[1] + 1, period)
print(f"{os.path.basename(args.layout)}: {len(tracks)} reserved tracks, band {2 * half / scale:.3f} um wide, "
      f"{len(shapes)} M7 shapes")

misses = []
for x_min, y_min, x_max, y_max, owner in shapes:
    low = max(0, -(-(x_min - half - first) // period))
    for k in range(low, (x_max + half - first) // period + 1):
        centre = first + k * period
        if x_min < centre + half and x_max > centre - half:
            misses.append(f"{owner} at x {x_min / scale:.3f} to {x_max / scale:.3f}, y {y_min / scale:.3f} "
                          f"to {y_max / scale:.3f} covers the track at {centre / scale:.3f}")
for line in misses[:20]:
    print("  " + line)
if misses:
    print(f"FAIL m7: {len(misses)} overlaps of M7 shapes with reserved tracks")
    sys.exit(1)
print("PASS m7: every reserved track is open")
