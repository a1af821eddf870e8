import os
import re
import sys

LEVELS = (0.5, 0.65, 0.8, 0.9, 1.0)
COLORS = (0xffe680, 0xffb040, 0xf07020, 0xd02020, 0x700070)
LIMITS = (0.5, 0.8, 1.0)


def adjustments():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "fastroute.tcl")
    found = re.findall(r"set_global_routing_layer_adjustment\s+(\S+)\s+([\d.]+)", open(path).read())
    if not found:
        sys.exit("congestion: no layer adjustment found in %s" % path)
    return {name: float(value) for name, value in found}


def read_guides(path, layers):
    if not os.path.isfile(path):
        sys.exit("congestion: cannot read %s" % path)
    nets, xs1, ys1, xs2, ys2, codes = [], [], [], [], [], []
    net = -1
    with open(path) as guides:
        for line in guides:
            parts = line.split()
            if len(parts) == 5:
                if parts[4] in layers:
                    nets.append(net)
                    xs1.append(int(parts[0]))
                    ys1.append(int(parts[1]))
                    xs2.append(int(parts[2]))
                    ys2.append(int(parts[3]))
                    codes.append(layers[parts[4]])
            elif len(parts) == 1 and parts[0] not in "()":
                net += 1
    if not nets:
        sys.exit("congestion: no guide boxes on %s in %s" % (", ".join(layers), path))
    return net + 1, nets, xs1, ys1, xs2, ys2, codes


def cell_ranges(grid, low, high):
    import numpy as np

    first = np.searchsorted(grid, low, "right") - 1
    last = np.searchsorted(grid, high, "left")
    return np.clip(first, 0, len(grid) - 2), np.clip(last, 1, len(grid) - 1)


def blockages(block):
    import odb

    shapes = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not (master.isBlock() or master.isPad()):
            continue
        transform = inst.getTransform()
        pins = [box for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        for box in master.getObstructions() + pins:
            if box.getTechLayer() is None:
                continue
            corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs, ys = sorted(c.x() for c in corners), sorted(c.y() for c in corners)
            shapes.append((box.getTechLayer().getName(), xs[0], ys[0], xs[1], ys[1]))

    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                    continue
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for part in via.getBoxes():
                    if part.getTechLayer() is not None:
                        shapes.append((part.getTechLayer().getName(),
                                       x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax()))

    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def dump(guide_path, odb_path, png):
    import numpy as np
    import odb

    # DATABASE
    for stale in (png, png + ".boxes"):
        if os.path.exists(stale):
            os.remove(stale)
    if not os.path.isfile(odb_path):
        sys.exit("congestion: cannot read %s" % odb_path)
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit("congestion: no block in %s" % odb_path)
    die = block.getDieArea()
    grid = block.getGCellGrid()
    if grid is None or not grid.getGridX():
        sys.exit("congestion: %s holds no gcell grid, so it is not a global-routing result" % odb_path)
    grid_x = np.array(list(grid.getGridX()) + [die.xMax()])
    grid_y = np.array(list(grid.getGridY()) + [die.yMax()])
    columns, rows = len(grid_x) - 1, len(grid_y) - 1

    # CAPACITY
    adjustment = adjustments()
    bottom = os.environ.get("MIN_ROUTING_LAYER", "Metal2")
    top = os.environ.get("MAX_ROUTING_LAYER", "Metal5")
    tech = db.getTech()
    levels = range(tech.findLayer(bottom).getRoutingLevel(), tech.findLayer(top).getRoutingLevel() + 1)
    layers = [tech.findRoutingLayer(level) for level in levels]
    names = {layer.getName(): index for index, layer in enumerate(layers)}
    shapes = blockages(block)
    capacity = np.zeros((len(layers), rows, columns))
    for index, layer in enumerate(layers):
        horizontal = layer.getDirection() == "HORIZONTAL"
        tracks = block.findTrackGrid(layer)
        coords = tracks.getGridY() if horizontal else tracks.getGridX()
        if not coords:
            pitch = layer.getPitch()
            span = die.yMax() if horizontal else die.xMax()
            coords = range(pitch // 2, span, pitch)
        coords = np.array(sorted(coords))
        across, along = (grid_y, grid_x) if horizontal else (grid_x, grid_y)
        covered = np.zeros((len(coords), len(along) - 1))
        reach = layer.getWidth() // 2 + layer.getSpacing()
        for name, x1, y1, x2, y2 in shapes:
            if name != layer.getName():
                continue
            low, high, start, stop = (y1, y2, x1, x2) if horizontal else (x1, x2, y1, y2)
            first, last = np.searchsorted(coords, [low - reach, high + reach], "left")
            cells = slice(*cell_ranges(along, start, stop))
            overlap = np.minimum(along[1:][cells], stop) - np.maximum(along[:-1][cells], start)
            covered[first:last, cells] += np.maximum(overlap, 0)
        free = 1 - np.minimum(covered / np.diff(along), 1)
        owner = np.searchsorted(across, coords, "right") - 1
        per_cell = np.zeros((len(across) - 1, len(along) - 1))
        np.add.at(per_cell, np.clip(owner, 0, len(across) - 2), free)
        per_cell = per_cell if horizontal else per_cell.T
        capacity[index] = np.floor(per_cell * (1 - adjustment.get(layer.getName(), 0)))

    # DEMAND
    count, nets, xs1, ys1, xs2, ys2, codes = read_guides(guide_path, names)
    col0, col1 = cell_ranges(grid_x, np.array(xs1), np.array(xs2))
    row0, row1 = cell_ranges(grid_y, np.array(ys1), np.array(ys2))
    codes = np.array(codes)
    horizontal = np.array([layer.getDirection() == "HORIZONTAL" for layer in layers])[codes]
    # Demand is counted on the gcell edges as the global router counts it, so a cell holds the nets
    # that cross its right (or upper) edge. Each box loses its last gcell along the layer, and pin
    # access and via landings, which are one gcell long, drop out.
    col1 = np.where(horizontal, col1 - 1, col1)
    row1 = np.where(horizontal, row1, row1 - 1)
    width, height = np.maximum(col1 - col0, 0), np.maximum(row1 - row0, 0)
    repeat = width * height
    box = np.repeat(np.arange(len(nets)), repeat)
    offset = np.arange(repeat.sum()) - np.repeat(np.cumsum(repeat) - repeat, repeat)
    column = col0[box] + offset % width[box]
    row = row0[box] + offset // width[box]
    cell = (codes[box] * rows + row) * columns + column
    used = np.unique(np.array(nets, dtype=np.int64)[box] * capacity.size + cell) % capacity.size
    demand = np.bincount(used, minlength=capacity.size).reshape(capacity.shape)

    # TABLE
    with np.errstate(divide="ignore", invalid="ignore"):
        ratio = np.where(capacity > 0, demand / capacity, np.where(demand > 0, np.inf, 0))
    print("congestion: %d nets on %d x %d gcells, demand on gcell edges, capacity after layer adjustment"
          " and blockages" % (count, columns, rows))
    print("%-8s %8s %8s %8s %8s %8s %8s" % ("layer", "gcells", ">50%", ">80%", ">100%", "max", "blocked"))
    for index, layer in enumerate(layers):
        open_cells = capacity[index] > 0
        shares = ["%7.2f%%" % (100.0 * np.mean(ratio[index][open_cells] > limit)) for limit in LIMITS]
        peak = ratio[index][open_cells].max()
        blocked = np.count_nonzero(demand[index][~open_cells])
        print("%-8s %8d %s %7.0f%% %8d" % (layer.getName(), open_cells.sum(), " ".join(shares), 100 * peak, blocked))
    print("blocked: gcells with demand but no capacity left on that layer")

    # BOXES
    worst = np.digitize(ratio.max(axis=0), LEVELS, right=True)
    with open(png + ".boxes", "w") as out:
        out.write("die %d %d %d %d\n" % (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
        for row in range(rows):
            starts = np.flatnonzero(np.diff(np.concatenate(([-1], worst[row]))))
            for start, stop in zip(starts, list(starts[1:]) + [columns]):
                if worst[row][start] > 0:
                    out.write("level%d %d %d %d %d\n" % (worst[row][start], grid_x[start], grid_y[row],
                                                        grid_x[stop], grid_y[row + 1]))
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                b = inst.getBBox()
                out.write("macro %d %d %d %d\n" % (b.xMin(), b.yMin(), b.xMax(), b.yMax()))


def draw(png, width=1600):
    import klayout.db as kdb
    import klayout.lay as lay

    # SHAPES
    layout = kdb.Layout()
    top = layout.create_cell("congestion")
    kinds = ["level%d" % level for level in range(1, len(COLORS) + 1)] + ["macro", "die"]
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}
    if not os.path.isfile(png + ".boxes"):
        sys.exit("congestion: cannot read %s.boxes, run the first step under openroad" % png)
    die = None
    for line in open(png + ".boxes"):
        kind, *coords = line.split()
        box = kdb.Box(*map(int, coords))
        top.shapes(layers[kind]).insert(box)
        if kind == "die":
            die = box
    if die is None:
        sys.exit("congestion: no die in %s.boxes" % png)

    # LEGEND
    key = die.height() // 40
    bounds = ["%d" % (100 * level) for level in (0,) + LEVELS]
    labels = ["%s-%s%%" % pair for pair in zip(bounds, bounds[1:])] + ["over 100%"]
    for level, label in enumerate(labels):
        left = die.left + level * 8 * key
        box = kdb.Box(left, die.bottom - 3 * key, left + 2 * key, die.bottom - key)
        top.shapes(layers["level%d" % level if level else "die"]).insert(box)
        top.shapes(layers["die"]).insert(kdb.Text(label, kdb.Trans(left + 5 * key // 2, die.bottom - 2 * key)))
    title = "demand / capacity of the worst layer per gcell, Metal2 to Metal5"
    top.shapes(layers["die"]).insert(kdb.Text(title, kdb.Trans(die.left + 50 * key, die.bottom - 2 * key)))

    # VIEW
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for kind in kinds:
        node = lay.LayerPropertiesNode()
        node.source = "%d/0" % (kinds.index(kind) + 1)
        if kind.startswith("level"):
            node.fill_color = node.frame_color = COLORS[int(kind[5:]) - 1]
            node.dither_pattern = 0
        else:
            node.frame_color = 0x2040a0 if kind == "macro" else 0x000000
            node.dither_pattern = 1
            node.width = 2 if kind == "macro" else 1
        view.insert_layer(view.end_layers(), node)
    for key_name, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                            ("text-color", "#000000"), ("default-text-size", "%g" % (key * 1.6 * layout.dbu))):
        view.set_config(key_name, value)
    view.max_hier()
    frame = kdb.DBox(die.left, die.bottom - 4 * key, die.right, die.top) * layout.dbu
    view.zoom_box(frame)
    view.save_image(png, width, int(width * frame.height() / frame.width()))


if __name__ == "__main__":
    if len(sys.argv) == 4:
        dump(*sys.argv[1:])
    elif len(sys.argv) == 2:
        draw(sys.argv[1])
    else:
        sys.exit("usage: congestion.py GUIDES ODB OUT.png (under openroad -python), then congestion.py OUT.png")
