#!/usr/bin/env python3
# Run as: openroad -no_splash -python -exit flow/check_spares.py DESIGN.odb [--used NAME ...]
# On an ECO'd database, --used names the spare cells that the ECO wired in. Each of them must be a
# spare cell that drives a load; the rest of the spares are judged as on the frozen design, and the
# share, the clusters and the flop distances count only the spares left.
import math
import os
import re
import sys

import odb

MIN_SHARE = 0.015
MAX_DISTANCE = 200.0
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp)")
SPARE = re.compile(r"^spare_(x\d+_y\d+)_")
# Every cluster needs one cell of each kind, the set-reset flop for the word_order ECO.
KINDS = {
    "inverter": r"^sg13g2_inv_",
    "nand2": r"^sg13g2_nand2_",
    "nor2": r"^sg13g2_nor2_",
    "mux2": r"^sg13g2_mux2_",
    "flop": r"^sg13g2_sdfbbp_",
    "tiehi": r"^sg13g2_tiehi$",
    "tielo": r"^sg13g2_tielo$",
}


def fail(reason):
    print("CHECK FAIL spares %s" % reason)
    sys.exit(1)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2000.0, (box.yMin() + box.yMax()) / 2000.0


def is_tie(inst):
    return inst.getMaster().getName() in ("sg13g2_tiehi", "sg13g2_tielo")


def drives_load(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None and any(
                other.getInst() != inst for other in net.getITerms()):
            return True
    return False


def main():
    problems = []
    if len(sys.argv) < 2 or len(sys.argv) > 2 and (sys.argv[2] != "--used" or len(sys.argv) == 3):
        fail("usage: check_spares.py DESIGN.odb [--used NAME ...]")
    used_names = sys.argv[3:]
    if len(set(used_names)) != len(used_names):
        fail("a used spare is named twice: %s" % " ".join(used_names))
    if not os.path.isfile(sys.argv[1]):
        fail("cannot read %s" % sys.argv[1])
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, sys.argv[1])
        block = db.getChip().getBlock()
    except Exception as error:
        fail("cannot read %s (%s)" % (sys.argv[1], error))
    units = block.getDbUnitsPerMicron()

    # CELLS
    # Standard-cell area counts every cell of LEF class CORE, spares included. Fill, decap and
    # antenna cells (CORE SPACER, CORE ANTENNACELL), pads and macros are left out.
    cell_area = 0.0
    clusters = {}
    flops = []
    used = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE":
            continue
        cell_area += master.getWidth() * master.getHeight() / units / units
        match = SPARE.match(inst.getName())
        if match and inst.getName() in used_names:
            used.append(inst)
        elif match:
            clusters.setdefault(match.group(1), []).append(inst)
        elif SEQUENTIAL.match(master.getName()):
            flops.append(inst)
    if not clusters:
        fail("no spare_ cells in %s" % sys.argv[1])
    if not flops:
        fail("no sequential cells in %s" % sys.argv[1])

    # USED SPARES
    # Each cell named as used must be a placed, supplied spare whose output reaches a load.
    found = {inst.getName() for inst in used}
    for name in used_names:
        if name not in found:
            problems.append("%s is named as used and is no spare cell of the design" % name)
    for inst in used:
        if not drives_load(inst):
            problems.append("%s is named as used and drives no load" % inst.getName())
        if not inst.getPlacementStatus() in ("PLACED", "FIXED", "LOCKED", "FIRM"):
            problems.append("%s is not placed" % inst.getName())
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                net = iterm.getNet()
                if net is None or net.getSigType() != iterm.getSigType():
                    problems.append("%s/%s has no %s net" % (inst.getName(), iterm.getMTerm().getName(), iterm.getSigType().lower()))

    # SHARE
    spare_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for c in clusters.values() for i in c)
    share = spare_area / units / units / cell_area
    if share < MIN_SHARE:
        problems.append("spare share %.2f%% is below %.1f%%" % (100 * share, 100 * MIN_SHARE))

    # COMPLETENESS
    # Inputs tie to the cluster's own tie cells, outputs stay open, supplies are connected, gates
    # are dont_touch and flops are not.
    for name, cells in sorted(clusters.items()):
        masters = [i.getMaster().getName() for i in cells]
        for kind, pattern in KINDS.items():
            if not any(re.match(pattern, m) for m in masters):
                problems.append("cluster %s has no %s" % (name, kind))
        for inst in cells:
            if not inst.getPlacementStatus() in ("PLACED", "FIXED", "LOCKED", "FIRM"):
                problems.append("%s is not placed" % inst.getName())
            sequential = bool(SEQUENTIAL.match(inst.getMaster().getName()))
            if inst.isDoNotTouch() == sequential:
                problems.append("%s is %sdont_touch" % (inst.getName(), "" if sequential else "not "))
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if iterm.getSigType() in ("POWER", "GROUND"):
                    if net is None or net.getSigType() != iterm.getSigType():
                        problems.append("%s/%s has no %s net" % (inst.getName(), iterm.getMTerm().getName(), iterm.getSigType().lower()))
                    continue
                if is_tie(inst):
                    continue
                if iterm.isOutputSignal():
                    if net is not None:
                        problems.append("%s/%s drives %s" % (inst.getName(), iterm.getMTerm().getName(), net.getName()))
                    continue
                # A spare flop's clock hangs on the clock tree, every other input on a tie cell.
                if sequential and iterm.getMTerm().getName() == "CLK":
                    if net is None or net.getSigType() != "CLOCK" and not net.getName().startswith("clknet"):
                        problems.append("%s/CLK is not on the clock tree" % inst.getName())
                    continue
                driver = None if net is None else net.getFirstOutput()
                if driver is None or not is_tie(driver.getInst()) or driver.getInst() not in cells:
                    problems.append("%s/%s is not tied in its cluster" % (inst.getName(), iterm.getMTerm().getName()))

    # DISTANCE
    # Euclidean distance from each flop's centre to the nearest cluster centre, which is the
    # mean of its cells' centres.
    centres = []
    for name, cells in clusters.items():
        points = [centre(i) for i in cells]
        centres.append((name, sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
    worst = (0.0, None, None)
    far = 0
    for inst in flops:
        x, y = centre(inst)
        distance, cluster = min((math.hypot(x - cx, y - cy), name) for name, cx, cy in centres)
        if distance > MAX_DISTANCE:
            far += 1
        if distance > worst[0]:
            worst = (distance, inst.getName(), cluster)
    if far:
        problems.append("%d flops lie over %.0f um from a cluster" % (far, MAX_DISTANCE))

    figure = "share %.2f%% (%.0f of %.0f um2), %d clusters, farthest flop %.1f um (%s to %s)" % (
        100 * share, spare_area / units / units, cell_area, len(clusters), worst[0], worst[1], worst[2])
    if used_names:
        figure += ", %d used by the ECO and left out (%s)" % (len(used_names), ", ".join(used_names))
    for problem in problems[:20]:
        print("  " + problem)
    if problems:
        fail("%s: %d problems, first: %s" % (figure, len(problems), problems[0]))
    print("CHECK PASS spares %s" % figure)


main()
