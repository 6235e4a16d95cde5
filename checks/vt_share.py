# SLVT share of the standard cells (openroad -python)
import argparse
import os
import re
import sys

import odb

PLATFORM = os.path.expandvars("$FLOW_HOME/platforms/asap7")
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_256x32.lef"]

# Fillers, decaps and taps carry no logic, so they are not counted
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")

parser = argparse.ArgumentParser()
parser.add_argument("layout", help=".odb, or a .def read over the kit's LEFs")
parser.add_argument("--limit", type=float, default=35.0, help="most SLVT cells allowed, percent")
args = parser.parse_args()

if not os.path.exists(args.layout):
    sys.exit(f"FAIL vt: no {args.layout}")
db = odb.dbDatabase.create()
if args.layout.endswith(".def"):
    for lef in LEFS:
        odb.read_lef(db, os.path.join(PLATFORM, "lef", lef))
    odb.read_def(db.getTech(), args.layout)
else:
    odb.read_db(db, args.layout)
block = db.getChip().getBlock()

# Count by flavour
counts = {"L": 0, "R": 0, "SL": 0}
skipped = {"SRAM": 0, "physical": 0}
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        skipped["SRAM"] += 1
        continue
    if PHYSICAL.match(name):
        skipped["physical"] += 1
        continue
    flavour = FLAVOUR.search(name)
    if flavour is None:
        sys.exit(f"FAIL vt: {inst.getName()} is a {name}, of no known flavour")
    counts[flavour.group(1)] += 1

total = sum(counts.values())
if total == 0:
    sys.exit(f"FAIL vt: no standard cells in {args.layout}")
share = 100.0 * counts["SL"] / total
print(f"{os.path.basename(args.layout)}: {total} standard cells counted "
      f"({skipped['physical']} fillers, decaps and taps, {skipped['SRAM']} SRAMs left out)")
print(f"LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}")
verdict = "PASS" if share <= args.limit else "FAIL"
print(f"{verdict} vt: SLVT {share:.1f}% of cells (limit {args.limit:.0f}%)")
sys.exit(0 if verdict == "PASS" else 1)
