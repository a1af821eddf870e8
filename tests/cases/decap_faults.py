# Run as: openroad -no_splash -python -exit tests/cases/decap_faults.py GOOD.odb BAD.odb
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()

# Decap is cleared from a 300 um square at the core's lower left corner.
core = block.getCoreArea()
hole = (core.xMin(), core.yMin(), core.xMin() + 300 * units, core.yMin() + 300 * units)
removed = 0
for inst in list(block.getInsts()):
    box = inst.getBBox()
    if inst.getMaster().getName().startswith("sg13g2_decap_") and hole[0] <= box.xMin() and box.xMax() <= hole[2] \
            and hole[1] <= box.yMin() and box.yMax() <= hole[3]:
        odb.dbInst_destroy(inst)
        removed += 1
if not removed:
    sys.exit("no decap in the lower left 300 um of %s" % sys.argv[1])
print("removed %d decap cells" % removed)

# One decap cell is moved onto a logic cell of its row.
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("sg13g2_decap_"):
        decap = inst
        break
row_y = decap.getBBox().yMin()
target = next(i for i in block.getInsts() if i.getMaster().getType() == "CORE" and i.getBBox().yMin() == row_y)
decap.setPlacementStatus("PLACED")
decap.setLocation(target.getBBox().xMin(), row_y)
print("%s placed onto %s" % (decap.getName(), target.getName()))

odb.write_db(db, sys.argv[2])
