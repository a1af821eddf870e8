# Run as: openroad -no_splash -python -exit tests/cases/spare_faults.py GOOD.odb BAD.odb
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
if not spares:
    sys.exit("no spare_ cells in %s" % sys.argv[1])


def remove(inst):
    nets = {iterm.getNet().getName() for iterm in inst.getITerms() if iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL"}
    inst.setDoNotTouch(False)
    odb.dbInst_destroy(inst)
    for name in nets:
        net = block.findNet(name)
        if net is not None and not net.getITerms():
            odb.dbNet_destroy(net)


# The cluster at the lower left corner is gone.
for inst in spares:
    if inst.getName().startswith("spare_x00_y0_"):
        remove(inst)

# Another cluster loses its set-reset flops.
for inst in spares:
    if inst.getName().startswith("spare_x01_y1_") and inst.getMaster().getName().startswith("sg13g2_sdfbbp"):
        remove(inst)

odb.write_db(db, sys.argv[2])
