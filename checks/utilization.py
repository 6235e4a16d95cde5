# Utilization of a placed block (openroad -python)
import argparse
import os
import re
import sys

import odb

PLATFORM = os.path.expandvars("$FLOW_HOME/platforms/asap7")
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_256x32.lef"]
FILL = re.compile(r"(FILLER|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("layout", help=".odb, or a .def read over the kit's LEFs")
# The flow was planned to route with standard cells at up to 70% of the
# core that the SRAMs leave free; above that the outline must be revisited.
parser.add_argument("--limit", type=float, default=70.0, help="most cell area over the free core, percent")
args = parser.parse_args()

if not os.path.exists(args.layout):
    sys.exit(f"FAIL utilization: no {args.layout}")
db = odb.dbDatabase.create()
if args.layout.endswith(".def"):
    for lef in LEFS:
        odb.read_lef(db, os.path.join(PLATFORM, "lef", lef))
    odb.read_def(db.getTech(), args.layout)
else:
    odb.read_db(db, args.layout)
block = db.getChip().getBlock()
scale = float(block.getDbUnitsPerMicron())

core = block.getCoreArea()
core_area = core.dx() * core.dy() / scale ** 2
if core_area <= 0:
    sys.exit(f"FAIL utilization: {args.layout} has no rows, so no core")

# Areas: SRAMs by their outlines (halos not taken off), standard cells with
# taps and without fillers and decaps
cells = srams = 0.0
count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / scale ** 2
    if master.isBlock():
        srams += area
    elif not FILL.match(master.getName()):
        cells += area
        count += 1
if count == 0:
    sys.exit(f"FAIL utilization: no standard cells in {args.layout}")

free = 100.0 * cells / (core_area - srams)
total = 100.0 * (cells + srams) / core_area
print(f"{os.path.basename(args.layout)}: core {core_area:.1f} um2, SRAMs {srams:.1f} um2, "
      f"{count} standard cells {cells:.1f} um2")
print(f"cells and SRAMs over the core: {total:.1f}%")
verdict = "PASS" if free <= args.limit else "FAIL"
print(f"{verdict} utilization: cells over the core less SRAMs {free:.1f}% (limit {args.limit:.0f}%)")
sys.exit(0 if verdict == "PASS" else 1)
