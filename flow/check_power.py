#!/usr/bin/env python3
# Run as: openroad -no_splash -python -exit flow/check_power.py DESIGN.odb SIGNOFF_RUN DRAIN_RUN IDLE_RUN [TECH.lef]
import csv
import json
import os
import re
import sys

import odb

SUPPLY = 1.2
NOMINAL = {"VDD": SUPPLY, "VSS": 0.0}
DROP_LIMIT = 0.02
PEAK_MARGIN = 1.25
DENSITY_SHARE = 0.70
BIN = 20000
# Segments under half the limit of the narrowest wire, or of the via with fewest cuts, on their
# layer are not looked up, so the worst figure is exact from 50% up.
# Cell pin stubs (0.16 um) now set the Metal1 bound, which keeps the skip safe on them for 3x the lookups.
SKIP = 0.5


def fail(reason):
    print("CHECK FAIL power %s" % reason)
    sys.exit(1)


WINDOW = re.compile(r"activity is counted from (\d+(?:\.\d*)?) to (\d+(?:\.\d*)?) ns of the run's (\d+(?:\.\d*)?)$")


def core_power(folder):
    """Power of one signoff run in mW, pads left out as in its ir check, with the window that it
    counted and the database that it read."""
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
        check = report["checks"]["power"]
        status = check["status"]
        figures = {name: entry["value"] for name, entry in check["figures"].items()}
        power = figures["power_mw"] - figures["pad_power_mw"]
        notes = list(check.get("notes", []))
        databases = {name: digest for name, digest in report["inputs"].items() if name.endswith(".odb")}
    except (OSError, KeyError, TypeError, ValueError) as error:
        fail("no power figures in %s (%s)" % (path, error))
    if status != "pass":
        fail("the power check of %s did not pass (%s)" % (path, status))
    if not power > 0:
        fail("%s gives a core power of %s mW" % (path, power))
    if not databases:
        fail("%s names no database among its inputs" % path)
    counted = [note for note in notes if "counted from" in note]
    if not counted:
        fail("%s counts no window of the workload, so it holds the whole run" % path)
    match = WINDOW.match(counted[0])
    if match is None:
        fail("cannot read the window of %s from '%s'" % (path, counted[0]))
    window = tuple(float(value) for value in match.groups())
    return {"folder": folder, "power": power, "window": window, "databases": databases}


def tech_limits(path):
    """Layers in stack order, each with its type and DCCURRENTDENSITY AVERAGE value."""
    layers = []
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error))
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        limit = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body)
        if kind and kind.group(1) in ("ROUTING", "CUT"):
            layers.append((name, kind.group(1), float(limit.group(1)) if limit else None))
    if not layers:
        fail("no routing or cut layers in %s" % path)
    return layers


def cut_between(layers, lower, upper):
    names = [layer[0] for layer in layers]
    if lower not in names or upper not in names:
        return None
    low, high = sorted((names.index(lower), names.index(upper)))
    between = [layer for layer in layers[low + 1:high] if layer[1] == "CUT"]
    return between[0] if len(between) == 1 and high - low == 2 else None


def bins(box):
    for x in range(box[0] // BIN, box[2] // BIN + 1):
        for y in range(box[1] // BIN, box[3] // BIN + 1):
            yield x, y


def shapes_of(net):
    """Wire boxes by layer, and via boxes with their cut counts by cut layer, each in bins of 20 um."""
    wires, vias = {}, {}
    for wire in net.getSWires():
        for box in wire.getWires():
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                cuts = {}
                for shape in via.getBoxes():
                    if shape.getTechLayer().getType() == "CUT":
                        cuts[shape.getTechLayer().getName()] = cuts.get(shape.getTechLayer().getName(), 0) + 1
                for layer, count in cuts.items():
                    for key in bins(rect):
                        vias.setdefault((layer,) + key, []).append((rect, count))
            else:
                for key in bins(rect):
                    wires.setdefault((box.getTechLayer().getName(),) + key, []).append(rect)
    # Supply pins of cells, macros and pads, and the net's own pins, carry current too. The
    # solver puts nodes on the Metal1 stubs of a cell's supply pin and runs the rail current
    # through them where a stub meets the rail.
    pins = []
    for iterm in net.getITerms():
        pins += [(layer, (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())) for layer, rect in iterm.getGeometries()]
    for port in net.getBTerms():
        for pin in port.getBPins():
            pins += [(box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())) for box in pin.getBoxes()]
    for layer, box in pins:
        if layer is not None and layer.getType() == "ROUTING":
            for key in bins(box):
                wires.setdefault((layer.getName(),) + key, []).append(box)
    return wires, vias


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def wire_width(wires, layer, start, end):
    """Narrowest of the wires that carry the segment, which may run over several abutting shapes.
    None where the shapes leave part of it uncovered."""
    low = (min(start[0], end[0]), min(start[1], end[1]))
    high = (max(start[0], end[0]), max(start[1], end[1]))
    across = 1 if high[0] - low[0] >= high[1] - low[1] else 0
    found = set()
    for key in bins(low + high):
        found.update(box for box in wires.get((layer,) + key, [])
                     if box[across] <= low[across] and high[across] <= box[across + 2]
                     and box[1 - across] <= high[1 - across] and low[1 - across] <= box[3 - across])
    if low == high:
        found = [box for box in found if inside(low, box)]
        return min((min(box[2] - box[0], box[3] - box[1]) for box in found), default=None)
    # Walk along the segment over the shapes that hold it.
    along = 1 - across
    position = low[along]
    while position < high[along]:
        reach = max((box[along + 2] for box in found if box[along] <= position < box[along + 2]), default=None)
        if reach is None:
            return None
        position = reach
    return min(box[across + 2] - box[across] for box in found)


def via_cuts(vias, layer, point):
    found = [count for box, count in vias.get((layer, point[0] // BIN, point[1] // BIN), []) if inside(point, box)]
    return sum(found) if found else None


def main():
    if len(sys.argv) not in (5, 6):
        fail("usage: check_power.py DESIGN.odb SIGNOFF_RUN DRAIN_RUN IDLE_RUN [TECH.lef]")
    odb_path, run = sys.argv[1:3]
    lef = sys.argv[5] if len(sys.argv) == 6 else os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")

    # COMPOSED PEAK
    # The drain never overlaps the peak window, so only the power that the drain adds is
    # composed with the peak. That is the drain window's power less that of the idle window,
    # which runs the same clocks with no traffic, so the clock tree, leakage and idle
    # switching are counted once. Drop and currents scale linearly from signoff's solution
    # at the peak, which keeps the peak's distribution of current over the grid.
    runs = {role: core_power(folder) for role, folder in zip(("peak", "drain", "idle"), sys.argv[2:5])}
    for role, entry in runs.items():
        print("  %s %.3f mW, %.0f to %.0f ns of %.0f (%s)" % ((role, entry["power"]) + entry["window"] + (entry["folder"],)))
    roles = list(runs)
    for index, first in enumerate(roles):
        for second in roles[index + 1:]:
            one, other = runs[first], runs[second]
            if one["databases"] != other["databases"]:
                fail("the %s run %s and the %s run %s read different databases" % (first, one["folder"], second, other["folder"]))
            if one["window"][2] != other["window"][2]:
                fail("the %s and %s windows come from workload runs of %.0f and %.0f ns" % (first, second, one["window"][2], other["window"][2]))
            if one["window"][0] < other["window"][1] and other["window"][0] < one["window"][1]:
                fail("the %s window of %s overlaps the %s window of %s" % (first, one["folder"], second, other["folder"]))
    peak = runs["peak"]["power"]
    drain = runs["drain"]["power"] - runs["idle"]["power"]
    if not drain > 0:
        fail("the drain window draws %.3f mW, no more than the idle window's %.3f mW, so the drain has no power of its own"
             % (runs["drain"]["power"], runs["idle"]["power"]))
    scale = PEAK_MARGIN * (peak + drain) / peak
    print("  drain's own %.3f mW, composed scale %.4f" % (drain, scale))

    layers = tech_limits(lef)
    limits = {name: limit for name, _, limit in layers}
    if not os.path.isfile(odb_path):
        fail("cannot read %s" % odb_path)
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, odb_path)
        block = db.getChip().getBlock()
    except Exception as error:
        fail("cannot read %s (%s)" % (odb_path, error))
    units = block.getDbUnitsPerMicron()
    problems = []
    figures = []

    for net_name, nominal in NOMINAL.items():
        net = block.findNet(net_name)
        if net is None:
            fail("no net %s in %s" % (net_name, odb_path))

        # DROP
        path = os.path.join(run, "ir", "%s.voltage.csv" % net_name)
        try:
            with open(path) as stream:
                rows = list(csv.DictReader(stream))
            worst = max(rows, key=lambda row: abs(float(row["Voltage"]) - nominal))
        except (OSError, KeyError, ValueError) as error:
            fail("cannot read %s (%s)" % (path, error))
        drop = abs(float(worst["Voltage"]) - nominal) * scale
        where = "%s (%s, %s)" % (worst["Instance"], worst["X location"], worst["Y location"])
        figures.append("%s drop %.2f%% (%.1f mV at %s)" % (net_name, 100 * drop / SUPPLY, 1e3 * drop, where))
        if drop > DROP_LIMIT * SUPPLY:
            problems.append("%s drops %.1f mV at the composed peak, above %.1f mV, at %s" % (net_name, 1e3 * drop, 1e3 * DROP_LIMIT * SUPPLY, where))

        # CURRENT DENSITY
        # Wires are judged in mA per um of their width across the current, vias in mA per cut,
        # against 70% of the LEF's DCCURRENTDENSITY AVERAGE (read per cut on via layers, 0.4 mA
        # for Via1 to Via4). The CSV gives amperes. A segment or
        # via that matches no shape of the net cannot be judged and counts as a miss. The solver
        # joins each cell pin to the nearest grid node by a diagonal resistor that is no wire, so
        # diagonal segments are left out. The two nodes of a via array may lie apart.
        wires, vias = shapes_of(net)
        narrowest = {}
        for entries in wires.items():
            narrowest[entries[0][0]] = min([narrowest.get(entries[0][0], float("inf"))] + [min(b[2] - b[0], b[3] - b[1]) for b in entries[1]])
        fewest = {}
        for entries in vias.items():
            fewest[entries[0][0]] = min([fewest.get(entries[0][0], float("inf"))] + [count for _, count in entries[1]])
        path = os.path.join(run, "ir", "%s.current.csv" % net_name)
        worst = (0.0, None)
        over = unmatched = segments = joins = judged = 0
        try:
            stream = open(path)
        except OSError as error:
            fail("cannot read %s (%s)" % (path, error))
        with stream:
            reader = csv.reader(stream)
            next(reader, None)
            for row in reader:
                try:
                    lower, upper = row[0], row[3]
                    start = (round(float(row[1]) * units), round(float(row[2]) * units))
                    end = (round(float(row[4]) * units), round(float(row[5]) * units))
                    milliamps = abs(float(row[6])) * 1e3 * scale
                except (IndexError, ValueError):
                    fail("cannot read the row %s of %s" % (row, path))
                segments += 1
                if lower == upper and start[0] != end[0] and start[1] != end[1]:
                    joins += 1
                    continue
                if lower == upper:
                    layer, limit = lower, limits.get(lower)
                    if limit is None:
                        fail("%s gives no DCCURRENTDENSITY for %s" % (lef, lower))
                    if milliamps <= SKIP * DENSITY_SHARE * limit * narrowest.get(layer, 0) / units:
                        continue
                    width = wire_width(wires, layer, start, end)
                    allowed = None if width is None else DENSITY_SHARE * limit * width / units
                else:
                    cut = cut_between(layers, lower, upper)
                    if cut is None or cut[2] is None:
                        fail("no DCCURRENTDENSITY for the cut between %s and %s in %s" % (lower, upper, lef))
                    layer, limit = cut[0], cut[2]
                    if milliamps <= SKIP * DENSITY_SHARE * limit * fewest.get(layer, 0):
                        continue
                    cuts = via_cuts(vias, layer, start) or via_cuts(vias, layer, end)
                    allowed = None if cuts is None else DENSITY_SHARE * limit * cuts
                judged += 1
                if allowed is None:
                    unmatched += 1
                    if unmatched == 1:
                        problems.append("%s: a %.3f mA segment on %s at (%s, %s) lies on no shape of the net" % (net_name, milliamps, layer, row[1], row[2]))
                    continue
                ratio = milliamps / allowed
                if ratio > worst[0]:
                    worst = (ratio, "%.3f mA on %s at (%s, %s)" % (milliamps, layer, row[1], row[2]))
                if ratio > 1.0:
                    over += 1
        if segments == 0:
            fail("%s holds no segment" % path)
        print("  %s: %d segments and vias, %d pin joins left out, %d looked up" % (net_name, segments - joins, joins, judged))
        if over:
            problems.append("%s: %d segments or vias exceed 70%% of the DC limit, worst %.2f times it, %s" % (net_name, over, worst[0], worst[1]))
        if unmatched:
            problems.append("%s: %d segments lie on no shape of the net" % (net_name, unmatched))
        if worst[0] >= SKIP:
            figures.append("%s density %.0f%% of the 70%% limit (%s)" % (net_name, 100 * worst[0], worst[1]))
        else:
            figures.append("%s density below %.0f%% of the 70%% limit" % (net_name, 100 * SKIP))

    figure = "scale %.3f, %s" % (scale, ", ".join(figures))
    for problem in problems[:20]:
        print("  " + problem)
    if problems:
        fail("%s: %d problems, first: %s" % (figure, len(problems), problems[0]))
    print("CHECK PASS power %s" % figure)


main()
