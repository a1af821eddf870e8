#!/usr/bin/env python3
# Run as: openroad -no_splash -python -exit flow/check_decap.py DESIGN.odb
import os
import sys

import odb

MIN_SHARE = 0.04
SQUARE = 100.0
STEP = 10.0
MIN_ROW_COVER = 0.25
DECAP = ("sg13g2_decap_4", "sg13g2_decap_8")


def fail(reason):
    print("CHECK FAIL decap %s" % reason)
    sys.exit(1)


def main():
    if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
        fail("cannot read %s" % " ".join(sys.argv[1:]))
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, sys.argv[1])
        block = db.getChip().getBlock()
    except Exception as error:
        fail("cannot read %s (%s)" % (sys.argv[1], error))
    units = block.getDbUnitsPerMicron()
    problems = []

    # ROWS
    # Row area is the area of every placement row in the database, after the cuts around macros.
    rows = block.getRows()
    if not rows:
        fail("no rows in %s" % sys.argv[1])
    row_boxes = [r.getBBox() for r in rows]
    row_area = sum(b.dx() * b.dy() for b in row_boxes) / units / units

    # DECAP CELLS
    # Each lies in a row on its site grid, overlaps no other cell, and has both supplies.
    decaps = [i for i in block.getInsts() if i.getMaster().getName() in DECAP]
    if not decaps:
        fail("share 0.00%%: no %s cells" % " or ".join(DECAP))
    decap_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in decaps) / units / units
    share = decap_area / row_area
    if share < MIN_SHARE:
        problems.append("share %.2f%% is below %.0f%%" % (100 * share, 100 * MIN_SHARE))

    by_row = {}
    for inst in block.getInsts():
        if inst.isPlaced() and not inst.getMaster().isBlock() and not inst.getMaster().isPad():
            box = inst.getBBox()
            by_row.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst))
    for cells in by_row.values():
        cells.sort(key=lambda c: c[0])
        reach = cells[0]
        for cell in cells[1:]:
            if cell[0] < reach[1] and (reach[2].getMaster().getName() in DECAP or cell[2].getMaster().getName() in DECAP):
                problems.append("%s overlaps %s" % (reach[2].getName(), cell[2].getName()))
            if cell[1] > reach[1]:
                reach = cell
    rows_at = {}
    for row in rows:
        rows_at.setdefault(row.getBBox().yMin(), []).append(row)
    for inst in decaps:
        box = inst.getBBox()
        if not inst.isPlaced():
            problems.append("%s is not placed" % inst.getName())
            continue
        home = [r for r in rows_at.get(box.yMin(), []) if r.getBBox().xMin() <= box.xMin() and box.xMax() <= r.getBBox().xMax()]
        if not home or (box.xMin() - home[0].getOrigin()[0]) % home[0].getSite().getWidth():
            problems.append("%s is off the row sites" % inst.getName())
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind in ("POWER", "GROUND") and (iterm.getNet() is None or iterm.getNet().getSigType() != kind):
                problems.append("%s/%s has no %s net" % (inst.getName(), iterm.getMTerm().getName(), kind.lower()))

    # SPREAD
    # Squares of 100 um step by 10 um from the core's lower left corner, over the core. A square
    # counts when rows cover at least a quarter of its area, and it passes when the centre of a
    # decap cell lies in it. Bins of 10 um hold the row area and decap count of each step.
    core = block.getCoreArea()
    step = int(STEP * units)
    columns = -(-core.dx() // step)
    lines = -(-core.dy() // step)
    cover = [[0.0] * columns for _ in range(lines)]
    count = [[0] * columns for _ in range(lines)]
    for box in row_boxes:
        for line in range(max(0, (box.yMin() - core.yMin()) // step), min(lines, (box.yMax() - core.yMin() - 1) // step + 1)):
            low_y = core.yMin() + line * step
            height = min(box.yMax(), low_y + step) - max(box.yMin(), low_y)
            for column in range(max(0, (box.xMin() - core.xMin()) // step), min(columns, (box.xMax() - core.xMin() - 1) // step + 1)):
                low_x = core.xMin() + column * step
                width = min(box.xMax(), low_x + step) - max(box.xMin(), low_x)
                if width > 0 and height > 0:
                    cover[line][column] += width * height
    for inst in decaps:
        box = inst.getBBox()
        column = ((box.xMin() + box.xMax()) // 2 - core.xMin()) // step
        line = ((box.yMin() + box.yMax()) // 2 - core.yMin()) // step
        if 0 <= column < columns and 0 <= line < lines:
            count[line][column] += 1

    span = int(SQUARE / STEP)
    squares = 0
    empty = []
    fewest = None
    for line in range(max(1, lines - span + 1)):
        for column in range(max(1, columns - span + 1)):
            area = sum(sum(cover[y][column:column + span]) for y in range(line, min(lines, line + span)))
            if area < MIN_ROW_COVER * (SQUARE * units) ** 2:
                continue
            squares += 1
            held = sum(sum(count[y][column:column + span]) for y in range(line, min(lines, line + span)))
            if fewest is None or held < fewest:
                fewest = held
            if held == 0:
                empty.append((core.xMin() / units + column * STEP, core.yMin() / units + line * STEP))
    if empty:
        problems.append("%d squares hold rows and no decap, first at (%.0f, %.0f) um" % (len(empty), *empty[0]))
    if squares == 0:
        problems.append("no square holds rows")

    figure = "share %.2f%% (%.0f of %.0f um2 of rows), %d cells, %d squares of %.0f um with rows, fewest cells in one %s" % (
        100 * share, decap_area, row_area, len(decaps), squares, SQUARE, fewest)
    for problem in problems[:20]:
        print("  " + problem)
    if problems:
        fail("%s: %d problems, first: %s" % (figure, len(problems), problems[0]))
    print("CHECK PASS decap %s" % figure)


main()
