# Run as: openroad -python -exit tests/cases/floorplan_faults.py GOOD.odb BAD.odb
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# Two south pads trade places.
first = block.findInst("u_pad_link_d_0")
second = block.findInst("u_pad_link_d_1")
first_x, first_y = first.getLocation()
second_x, second_y = second.getLocation()
for inst in (first, second):
    inst.setPlacementStatus("PLACED")
first.setLocation(second_x, second_y)
second.setLocation(first_x, first_y)

# A level 0 bank is turned with its pins away from the channel.
for inst in block.getInsts():
    if inst.getMaster().isBlock() and "u_lvl0_b2" in inst.getName():
        inst.setPlacementStatus("PLACED")
        inst.setOrient("MX")
        inst.setPlacementStatus("LOCKED")

odb.write_db(db, sys.argv[2])
