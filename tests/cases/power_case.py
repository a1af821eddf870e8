# Run as: openroad -no_splash -python -exit tests/cases/power_case.py DESIGN.odb FOLDER
# Writes a small stand-in for a signoff run (FOLDER/good, FOLDER/bad) and for a drain-window run
# (FOLDER/drain), on shapes of the database's own supply grid. The bad run has one Metal1 rail
# segment at 10 mA and a VDD drop of 30 mV, both far over the limits at the composed peak.
import csv
import json
import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
folder = sys.argv[2]


def um(value):
    return "%.4f" % (value / units)


def report(path, power_mw, pad_mw, window):
    os.makedirs(path, exist_ok=True)
    power = {"figures": {"power_mw": {"value": power_mw}, "pad_power_mw": {"value": pad_mw}}, "notes": [window]}
    with open(os.path.join(path, "report.json"), "w") as stream:
        json.dump({"checks": {"power": power}}, stream, indent=1)


report(os.path.join(folder, "good"), 100.0, 10.0, "activity is counted from 1000 to 2000 ns of the run's 5000")
report(os.path.join(folder, "bad"), 100.0, 10.0, "activity is counted from 1000 to 2000 ns of the run's 5000")
report(os.path.join(folder, "drain"), 20.0, 2.0, "activity is counted from 3000 to 4000 ns of the run's 5000")

for net_name, nominal in (("VDD", 1.2), ("VSS", 0.0)):
    net = block.findNet(net_name)
    segments = []
    rail = None
    taken = {}
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                pair = (via.getBottomLayer().getName(), via.getTopLayer().getName())
                if taken.get(pair, 0) < 20:
                    x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
                    segments.append([pair[0], um(x), um(y), pair[1], um(x), um(y), "1.000e-05"])
                    taken[pair] = taken.get(pair, 0) + 1
                continue
            layer = box.getTechLayer().getName()
            if taken.get(layer, 0) >= 20:
                continue
            taken[layer] = taken.get(layer, 0) + 1
            # A piece of at most 10 um along the middle of the wire.
            if box.getDX() >= box.getDY():
                y = (box.yMin() + box.yMax()) // 2
                end = min(box.xMax(), box.xMin() + 10 * units)
                segments.append([layer, um(box.xMin()), um(y), layer, um(end), um(y), "1.000e-05"])
            else:
                x = (box.xMin() + box.xMax()) // 2
                end = min(box.yMax(), box.yMin() + 10 * units)
                segments.append([layer, um(x), um(box.yMin()), layer, um(x), um(end), "1.000e-05"])
            if layer == "Metal1" and rail is None:
                rail = len(segments) - 1
    if rail is None:
        sys.exit("%s has no Metal1 rail in %s" % (net_name, sys.argv[1]))

    cells = [iterm.getInst() for iterm in net.getITerms() if iterm.getInst().getMaster().getType() == "CORE"][:50]
    header = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    for case in ("good", "bad"):
        path = os.path.join(folder, case, "ir")
        os.makedirs(path, exist_ok=True)
        rows = [list(row) for row in segments]
        drop = 0.005
        if case == "bad":
            rows[rail][6] = "1.000e-02"
            drop = 0.030 if net_name == "VDD" else 0.005
        with open(os.path.join(path, "%s.current.csv" % net_name), "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                             "Node1 X location", "Node1 Y location", "Current"])
            writer.writerows(rows)
        with open(os.path.join(path, "%s.voltage.csv" % net_name), "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(header)
            for index, inst in enumerate(cells):
                box = inst.getBBox()
                sign = -1 if nominal else 1
                volts = nominal + sign * drop * (index + 1) / len(cells)
                writer.writerow([inst.getName(), net_name, "Metal1", um(box.xMin()), um(box.yMin()), "%.6f" % volts])
    print("%s: %d segments and vias" % (net_name, len(segments)))
