# Run as: openroad -no_splash -python -exit tests/cases/power_case.py DESIGN.odb FOLDER
# Writes small stand-ins for a signoff run (FOLDER/good, FOLDER/bad), a drain-window run
# (FOLDER/drain) and an idle-window run (FOLDER/idle), on shapes of the database's own supply
# grid, and idle runs that each carry one fault. The bad run has one Metal1 rail segment at 10 mA
# and a VDD drop of 30 mV, both far over the limits at the composed peak. The pins run loads the
# narrowest cell supply-pin stub of each net to 120% of its own limit and puts a segment where the
# net has no Metal1 shape.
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


def amperes(ratio, width):
    """Current in the CSV that the check, at its scale of 1.5, finds at ratio times the 70% limit
    (of 1 mA per um) of a Metal1 wire width um wide."""
    return "%.6e" % (ratio * 0.70 * 1.0 * width / 1.5 / 1e3)


def report(path, power_mw, pad_mw, window, database="case", status="pass", pad=True):
    os.makedirs(path, exist_ok=True)
    figures = {"power_mw": {"value": power_mw}}
    if pad:
        figures["pad_power_mw"] = {"value": pad_mw}
    notes = ["activity comes from a run without cell delays, so glitch power is left out"]
    if window:
        notes.append(window)
    power = {"status": status, "figures": figures, "notes": notes}
    inputs = {"build/flow/results/ihp-sg13g2/firebug/base/6_final.odb": database}
    with open(os.path.join(path, "report.json"), "w") as stream:
        json.dump({"checks": {"power": power}, "inputs": inputs}, stream, indent=1)


# RUNS
# Peak 90 mW and a drain of 18 mW of its own (36 less 18) give a scale of exactly 1.5.
peak_window = "activity is counted from 1000 to 2000 ns of the run's 5000"
idle_window = "activity is counted from 4200 to 4900 ns of the run's 5000"
report(os.path.join(folder, "good"), 100.0, 10.0, peak_window)
report(os.path.join(folder, "bad"), 100.0, 10.0, peak_window)
report(os.path.join(folder, "pins"), 100.0, 10.0, peak_window)
report(os.path.join(folder, "drain"), 40.0, 4.0, "activity is counted from 3000 to 4000 ns of the run's 5000")
report(os.path.join(folder, "idle"), 20.0, 2.0, idle_window)

# FAULTY IDLE RUNS
report(os.path.join(folder, "idle_busy"), 42.0, 2.0, idle_window)
report(os.path.join(folder, "idle_other_database"), 20.0, 2.0, idle_window, database="other")
report(os.path.join(folder, "idle_other_workload"), 20.0, 2.0, "activity is counted from 4200 to 4900 ns of the run's 6000")
report(os.path.join(folder, "idle_no_window"), 20.0, 2.0, None)
report(os.path.join(folder, "idle_unread_window"), 20.0, 2.0, "activity is counted from 4200 ns to the end of the run")
report(os.path.join(folder, "idle_no_pad"), 20.0, 2.0, idle_window, pad=False)
report(os.path.join(folder, "idle_failed"), 20.0, 2.0, idle_window, status="fail")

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

    # CELL PIN STUB
    # The narrowest stub sets the skip threshold, so a segment along it at 80% of its own limit
    # is looked up and gives the good run's worst density.
    shapes = [box for wire in net.getSWires() for box in wire.getWires()
              if not box.isVia() and box.getTechLayer().getName() == "Metal1"]
    stub, owner = None, None
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            if layer is None or layer.getName() != "Metal1":
                continue
            shapes.append(rect)
            if iterm.getInst().getMaster().getType() == "CORE" and (stub is None or min(rect.dx(), rect.dy()) < min(stub.dx(), stub.dy())):
                stub, owner = rect, iterm.getInst()
    if stub is None:
        sys.exit("%s has no Metal1 pin on a cell in %s" % (net_name, sys.argv[1]))
    if stub.dx() >= stub.dy():
        middle = (stub.yMin() + stub.yMax()) // 2
        ends = (stub.xMin(), middle, stub.xMax(), middle)
    else:
        middle = (stub.xMin() + stub.xMax()) // 2
        ends = (middle, stub.yMin(), middle, stub.yMax())
    width = min(stub.dx(), stub.dy()) / units
    segments.append(["Metal1", um(ends[0]), um(ends[1]), "Metal1", um(ends[2]), um(ends[3]), amperes(0.8, width)])
    along_stub = len(segments) - 1

    # Across the middle of the stub's cell, clear of every Metal1 shape of the net.
    cell = owner.getBBox()
    row_middle = (cell.yMin() + cell.yMax()) // 2
    for shape in shapes:
        if shape.yMin() <= row_middle <= shape.yMax() and shape.xMin() <= cell.xMax() and cell.xMin() <= shape.xMax():
            sys.exit("%s has a Metal1 shape across the middle of %s" % (net_name, owner.getName()))
    off_shape = ["Metal1", um(cell.xMin()), um(row_middle), "Metal1", um(cell.xMax()), um(row_middle), amperes(0.8, width)]

    cells = [iterm.getInst() for iterm in net.getITerms() if iterm.getInst().getMaster().getType() == "CORE"][:50]
    header = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    for case in ("good", "bad", "pins"):
        path = os.path.join(folder, case, "ir")
        os.makedirs(path, exist_ok=True)
        rows = [list(row) for row in segments]
        drop = 0.005
        if case == "bad":
            rows[rail][6] = "1.000e-02"
            drop = 0.030 if net_name == "VDD" else 0.005
        if case == "pins":
            rows[along_stub][6] = amperes(1.2, width)
            rows.append(off_shape)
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
    print("%s: %d segments and vias, stub of %.3f um on %s from (%s, %s) to (%s, %s)"
          % ((net_name, len(segments), width, owner.getName()) + tuple(um(value) for value in ends)))
